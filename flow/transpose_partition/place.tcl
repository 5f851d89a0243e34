# Timing-driven global placement
source flow/common/platform.tcl

read_db $::env(BUILD_DIR)/2_6_taps.odb
read_kit_libs SS
read_sdc constraints/transpose_partition/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
apply_cell_list flow/cells/approved_cells.txt

# Buffer columns of the line hop
# The line register sits at the west edge, and each line_out net crosses
# the corridor to its port buffer at the east edge. The port buffer columns
# at both edges and a repeater column in the middle of the corridor are kept
# at low density here, because the port buffers, repeaters and the inputs'
# hold delay cells are only added after global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set corridor_low [expr {[$core yMin] / double($dbu)}]
set corridor_high [expr {[$core yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set corridor_high [expr {min($corridor_high, [[$inst getBBox] yMin] / double($dbu) - 2.0)}]
  }
}
set column_width 6.0
set middle [expr {($core_left + $core_right) / 2}]
create_blockage -region [list $core_left $corridor_low \
  [expr {$core_left + $column_width}] $corridor_high] -max_density 25
create_blockage -region [list [expr {$middle - $column_width / 2}] $corridor_low \
  [expr {$middle + $column_width / 2}] $corridor_high] -max_density 25
create_blockage -region [list [expr {$core_right - $column_width}] $corridor_low \
  $core_right $corridor_high] -max_density 25
puts [format "place: buffer columns at x = %.2f, %.2f and %.2f um, y = %.2f to %.2f um" \
  [expr {$core_left + $column_width / 2}] $middle [expr {$core_right - $column_width / 2}] \
  $corridor_low $corridor_high]

# Crossbar screen
# The east half of the corridor carries the line hop's repeated nets and
# most of the crossbar: on run 53's placement 368 of the 512 select-data
# registers sat there, each driving about 15 mux cells spread over 30 by
# 40 um. The global route of that placement (4_groute) covered 107, 97 and
# 83% of the M2, M3 and M4 tracks there with its guides, against 63, 47 and
# 53% in the west half, with 82 gcells in overflow, and the detailed
# route's last markers of runs 53 and 76 sat there. A screen of 50% between
# the repeater column and the east port buffer column moves part of the
# crossbar west: on the same netlist the two halves read 76, 70, 70% and 78,
# 64, 60%, with no overflow (a screen of 70% left the east half at 87, 80
# and 78%). It is for global placement only.
set screen_left [expr {$middle + $column_width / 2 + 0.5}]
set screen_right [expr {$core_right - $column_width - 0.5}]
create_blockage -region [list $screen_left $corridor_low $screen_right $corridor_high] \
  -max_density 50
puts [format "place: crossbar screen at x = %.2f to %.2f um, 50%%" $screen_left $screen_right]

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# The detailed placer takes every blockage as a full one, and the repair
# stage finds the columns by their screens, so the crossbar screen goes here.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {abs([$box xMin] / double($dbu) - $screen_left) < 0.01} {
    odb::dbBlockage_destroy $blockage
  }
}

write_db $::env(BUILD_DIR)/3_1_gplace.odb
