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

global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

write_db $::env(BUILD_DIR)/3_1_gplace.odb
