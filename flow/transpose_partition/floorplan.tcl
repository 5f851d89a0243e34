# Partition outline, rows and tracks
source flow/common/platform.tcl

read_db $::env(BUILD_DIR)/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The height is chosen for the top's outline: four partitions in a row
# beside the top's column come to about 4:1 with the measured cell area
# when a partition is 107.5 um tall (the top adds a 2 um margin and a 6 um
# south strip). The width follows from the starting utilization of 46% over
# the core, but never falls below what the bank row needs: four banks and
# two shared pin channels of 15 um.
set utilization 0.46
set die_height 107.52
set core_margin 1.08
set core_height [expr {$die_height - 2 * $core_margin}]
set area_width [expr {($cell_area + $macro_area) / $utilization / $core_height + 2 * $core_margin}]
set bank_row_width [expr {4 * 8.36 + 2 * (15.0 + 2 * 2.0) + 2 * $core_margin}]
set width_step 0.432
set die_width [expr {$width_step * ceil(max($area_width, $bank_row_width) / $width_step)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, width %.2f um from area, %.2f um for the bank row" \
  $cell_area $macro_area $area_width $bank_row_width]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

write_db $::env(BUILD_DIR)/2_2_floorplan.odb
