# Global route of the top with repair at both corners
source flow/common/platform.tcl
source flow/common/reports.tcl
set_thread_count 4

read_db $::env(BUILD_DIR)/4_cts.odb
pad_close_edge_pins
set partition_dir $::env(PARTITION_DIR)
read_kit_corners {SS FF} [dict create \
  SS [list $partition_dir/transpose_partition_SS.lib] \
  FF [list $partition_dir/transpose_partition_FF.lib]]
set ::clock_tree_built 1
read_sdc constraints/transpose_buffer/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
apply_cell_list flow/cells/approved_cells.txt
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# Global route
# The top routes up to M7, and only M7 crosses a partition. Its clock
# stays on M5 to M7, so that the trunk along the strip runs on M6.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.15
pin_access

# The tree builder gives the column tree's root nets a non-default rule,
# and the global router then drops such rules one net at a time, restarting
# its congestion iterations for each. Only the trunk keeps its rule.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && ![string match clktrunk* [$net getName]]} {
    $net setNonDefaultRule NULL
  }
}
set route_options {}
if {[info exists ::env(ALLOW_CONGESTION)]} {
  lappend route_options -allow_congestion
}
global_route -congestion_iterations 30 -verbose {*}$route_options \
  -congestion_report_file $report_dir/5_1_grt_congestion.rpt
estimate_parasitics -global_routing
report_clock_figures 5_1_grt_before_repair $report_dir
report_corner_figures 5_1_grt_before_repair $report_dir

# Repair on the global-route parasitics
# Each repair runs with the router idle and its changes are routed
# incrementally after it. Repair inside an open incremental route stopped
# the router with GRT-0228 on this block. A full route after repair undid
# it (-98 ps from +5 ps), and the incremental route ran 16 minutes while
# a reorder pin channel overflowed, so its iterations are bounded. The scan
# enable is released and its own paths cut for setup, as after the tree,
# so that shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
# Slew and load are repaired with a margin: the routed top of run 52 kept
# 12 pins up to 331.7 ps against the 320 ps limit after its ECO, and run 54
# with a 10% margin 166 pins up to 436.2 ps, on nets that met the limit on
# the global route's estimate.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 30 {*}$route_options \
  -congestion_report_file $report_dir/5_1_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 5 -hold_margin 4 -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_iterations 30 {*}$route_options \
  -congestion_report_file $report_dir/5_1_grt_congestion_timing.rpt
set_case_analysis 0 [get_ports scan_en]
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_cell_figures 5_1_grt
report_clock_figures 5_1_grt $report_dir
report_setup_figures 5_1_grt $report_dir
report_corner_figures 5_1_grt $report_dir

# Congestion map. The heat map is filled by the first picture that shows
# it, and only then can it be dumped.
save_image -width 640 -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(BUILD_DIR)/congestion_layout.png
gui::dump_heatmap Routing $report_dir/5_1_grt_congestion.csv
write_db $::env(BUILD_DIR)/5_1_grt.odb
