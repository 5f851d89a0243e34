# Transpose buffer top level, scan capture mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks from the tester
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every pin of the clock tree, at both levels and every corner, is held to
# 90 ps, about a tenth of the functional period (Transpose buffer
# specification, section Clock tree).
set_max_transition -clock_path 90 [all_clocks]

# Capture mode holds the scan enable low and test mode high. The
# synchronizers then pass the resets through, and the tester drives them
# like any other input, so they are timed here.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The reorder macros have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_*]

set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# every port at 40% of the test clock, core ports
set core_inputs [get_ports -filter "direction == input" {cmd_* rsp_*}]
set core_outputs [get_ports -filter "direction == output" {cmd_* rsp_* vl_* vrf_*}]
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 4000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 4000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# fabric ports
set fabric_inputs [get_ports -filter "direction == input" {ahb_* scan_in[20]}]
set fabric_outputs [get_ports -filter "direction == output" {ahb_* status_* scan_out[20]}]
set_input_delay {*}$fabric_outside -max 4000 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 4000 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0 $fabric_outputs

# scan enable and test mode reach registers of both clocks
set_input_delay {*}$core_outside -max 4000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric_outside -max 4000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports {scan_en test_mode}]

# resets, driven by the tester
# The core reset also enters two fabric registers, the first stages of the
# synchronizers that show the core reset to the fabric domain, so it is
# timed against both clocks like the scan enable.
set_input_delay {*}$core_outside -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -max 4000 -add_delay [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports core_rst_n]
set_input_delay {*}$fabric_outside -max 4000 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]

# Every path between the clocks passes a synchronizer or is data held by a
# handshake, so it keeps the functional bound instead of being timed. The
# bound starts at registers only: the tester's core reset is an input of
# both clocks, and with its 4,000 ps input delay counted in the bound it
# would read about -3,200 ps into the fabric and -7,200 ps into the core.
set_max_delay 900 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks fabric_clk]
set_max_delay 900 -ignore_clock_latency -from [all_registers -clock fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
