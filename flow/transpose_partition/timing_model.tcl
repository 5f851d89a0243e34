# Timing model of the placed partition at one corner
source flow/common/platform.tcl
set_thread_count 4

# One corner a session, because with several loaded every view gets the
# slow clock-to-output. The views SDC has no driving cell, since
# write_timing_model would count it into every arc.
set corner $::env(CORNER)
read_db $::env(BUILD_DIR)/3_place.odb
read_kit_libs $corner
read_sdc constraints/transpose_partition/views.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name transpose_partition_$corner -cell_name transpose_partition \
  $::env(BUILD_DIR)/transpose_partition_$corner.lib
