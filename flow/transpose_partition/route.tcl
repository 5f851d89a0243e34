# Detailed route and antenna repair
source flow/common/platform.tcl
source flow/common/line_ends.tcl

read_db $::env(BUILD_DIR)/5_1_grt.odb
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# The router keeps line ends 40 nm from the grid's ends on nearby tracks
# (see the procedure); the blockages stay until the final stage.
add_line_end_keepouts

# Detailed route
# The router runs to its own iteration limit. Stopped at 30, run 12 kept
# seven markers that it was still clearing a few at a time.
set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -verbose 1 \
  -output_drc $report_dir/5_route_drc.rpt -drc_report_iter_step 10

# Antennas. The kit's technology LEF has no antenna rules, so this normally
# finds nothing; any violation is repaired with jumpers and routed again.
if {[check_antennas -report_file $report_dir/5_route_antennas.rpt]} {
  repair_antennas -jumper_only
  detailed_route -verbose 1 \
    -output_drc $report_dir/5_route_drc.rpt
  check_antennas -report_file $report_dir/5_route_antennas.rpt
}

write_db $::env(BUILD_DIR)/5_route.odb
