# Port buffers, electrical repair, legal placement and the placed timing
source flow/common/platform.tcl
source flow/common/reports.tcl
set_thread_count 4

read_db $::env(BUILD_DIR)/3_2_stitch.odb
read_kit_libs SS [list $::env(PARTITION_DIR)/transpose_partition_SS.lib]
read_sdc constraints/transpose_buffer/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
apply_cell_list flow/cells/approved_cells.txt
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [[odb::dbDoubleProperty_find $block column_right] getValue] [expr {[$core yMax] / double($dbu)}]]

estimate_parasitics -placement
report_cell_figures 3_1_gplace

# The functional SDC holds scan_en and test_mode at 0, and repair_design
# leaves a net under case analysis alone. Release them for the repair, so
# that both get their buffer trees, and hold them again for the report.
unset_case_analysis [get_ports {scan_en test_mode}]

# The register-file writes run 2 um from each partition's own output
# buffers to the north edge, where no row is left for another buffer.
set write_nets {}
foreach bterm [$block getBTerms] {
  if {[string match vrf_wr_* [$bterm getName]]} {
    lappend write_nets [get_nets [[$bterm getNet] getName]]
  }
}
set_dont_touch $write_nets
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
unset_dont_touch $write_nets
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# setup repair on the placed parasitics, before the clock tree
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -verbose
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints
estimate_parasitics -placement

report_cell_figures 3_place
report_cell_figures 3_place_column $column
report_setup_figures 3_place $report_dir

write_db $::env(BUILD_DIR)/3_place.odb
