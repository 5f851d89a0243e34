# Port buffers, electrical repair, legal placement and the placed timing
source flow/common/platform.tcl
source flow/common/reports.tcl
set_thread_count 4

read_db $::env(BUILD_DIR)/3_2_stitch.odb
read_kit_libs SS
read_sdc constraints/transpose_partition/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
apply_cell_list flow/cells/approved_cells.txt
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

estimate_parasitics -placement
report_cell_figures 3_1_gplace

# The functional SDC holds scan_en at 0, and repair_design leaves a net
# under case analysis alone. Release it for the repair, so that the scan
# enable gets its buffer tree, and hold it again for the timing report.
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
repair_design
set_case_analysis 0 [get_ports scan_en]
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
report_setup_figures 3_place $report_dir

write_db $::env(BUILD_DIR)/3_place.odb
