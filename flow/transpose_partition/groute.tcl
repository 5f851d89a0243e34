# Global route of the placed partition, for its congestion
source flow/common/platform.tcl
source flow/common/reports.tcl

read_db $::env(BUILD_DIR)/3_place.odb
read_kit_libs SS
read_sdc constraints/transpose_partition/func.sdc
source $platform_dir/setRC.tcl
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -allow_congestion -verbose \
  -congestion_report_file $report_dir/4_groute_congestion.rpt

estimate_parasitics -global_routing
report_setup_figures 4_groute $report_dir

write_db $::env(BUILD_DIR)/4_groute.odb

# Congestion map from this session's routing grid. The heat map is filled
# by the first picture that shows it, and only then can it be dumped.
save_image -width 640 -display_option {{Heat Maps/Routing Congestion} true} \
  $::env(BUILD_DIR)/congestion_layout.png
gui::dump_heatmap Routing $report_dir/4_groute_congestion.csv
