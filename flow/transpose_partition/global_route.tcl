# Global route with repair at both corners
source flow/common/platform.tcl
source flow/common/reports.tcl

read_db $::env(BUILD_DIR)/4_cts.odb
pad_close_edge_pins
read_kit_corners {SS FF}
set ::clock_tree_built 1
read_sdc constraints/transpose_partition/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
apply_cell_list flow/cells/approved_cells.txt
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# Global route
# The partition routes up to M6, and its clock stays on M4 to M6.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M6 0.15
pin_access

# The tree builder gives the root nets a non-default rule, and the global
# router then drops such rules one net at a time, restarting its congestion
# iterations for each. The partition's tree is short enough without them.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set route_options {}
if {[info exists ::env(ALLOW_CONGESTION)]} {
  lappend route_options -allow_congestion
}
global_route -congestion_iterations 30 -congestion_report_iter_step 6 -verbose {*}$route_options \
  -congestion_report_file $report_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_corner_figures 5_1_grt_before_repair $report_dir

# Repair on the global-route parasitics. The scan enable is released, as
# after the tree, so that shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
repair_design
global_route -start_incremental
repair_timing -setup -hold -setup_margin 5 -hold_margin 8 -repair_tns 100 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_grt_congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_cell_figures 5_1_grt
report_setup_figures 5_1_grt $report_dir
report_corner_figures 5_1_grt $report_dir
write_db $::env(BUILD_DIR)/5_1_grt.odb
