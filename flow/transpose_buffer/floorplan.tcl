# Top outline: the column of the top's own logic and the row of partitions
source flow/common/platform.tcl
set_thread_count 4

read_db $::env(BUILD_DIR)/2_1_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# cell and reorder macro area, the partitions apart
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getName] eq "transpose_partition"} {
    set partition_width [expr {[$master getWidth] / double($dbu)}]
    set partition_height [expr {[$master getHeight] / double($dbu)}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The die is the partition's height over a 6 um strip along the south edge,
# with a 2 um margin to the north edge, in whole rows. The column takes the
# top's cells and reorder macros at 52% over the full core height.
set utilization 0.52
set partition_bottom 6.144
set north_margin 2.0
set row_height 0.27
set die_height [expr {$row_height * ceil(($partition_bottom + $partition_height + $north_margin) / $row_height)}]
set core_margin 1.08
set core_height [expr {$die_height - 2 * $core_margin}]
set site 0.054
set column_width [expr {$site * ceil(($cell_area + $macro_area) / $utilization / $core_height / $site)}]

# Partitions stand on a 0.576 um grid in x and 0.192 um in y, so that
# their pins stay on the top's routing tracks, with 3 um channels between
# them and the column.
set channel 3.0
set east_margin 2.0
set x_grid 0.576
set first_partition [expr {$x_grid * ceil(($core_margin + $column_width + $channel) / $x_grid)}]
set partition_pitch [expr {$x_grid * ceil(($partition_width + $channel) / $x_grid)}]
set die_width [expr {$site * ceil(($first_partition + 3 * $partition_pitch + $partition_width + $east_margin) / $site)}]
puts [format "floorplan: cells %.1f um2, reorder macros %.1f um2, column %.2f um" $cell_area $macro_area $column_width]
puts [format "floorplan: partitions %.3f x %.3f um every %.3f um from x = %.3f" \
  $partition_width $partition_height $partition_pitch $first_partition]
puts [format "floorplan: die %.3f x %.3f um, %.2f:1" $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# the macro stage reads the partition positions from here
set properties [list first_partition $first_partition partition_pitch $partition_pitch column_right \
  [expr {$core_margin + $column_width}] partition_bottom $partition_bottom]
foreach {name value} $properties {
  odb::dbDoubleProperty_create $block $name $value
}

write_db $::env(BUILD_DIR)/2_2_floorplan.odb
