# Transpose buffer top level, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# clocks
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every pin of the clock tree, at both levels and every corner, is held to
# 90 ps, about a tenth of the functional period (Transpose buffer
# specification, section Clock tree).
set_max_transition -clock_path 90 [all_clocks]

# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# command and response links
set link_inputs [get_ports -filter "direction == input" {cmd_* rsp_*}]
set link_outputs [get_ports -filter "direction == output" {cmd_* rsp_*}]
set_input_delay {*}$core_outside -max 450 $link_inputs
set_input_delay {*}$core_outside -min 0 $link_inputs
set_output_delay {*}$core_outside -max 450 $link_outputs
set_output_delay {*}$core_outside -min 0 $link_outputs

# vector-length report
set_output_delay {*}$core_outside -max 410 [get_ports vl_*]
set_output_delay {*}$core_outside -min 0 [get_ports vl_*]

# register-file writes
set_output_delay {*}$core_outside -max 360 [get_ports vrf_*]
set_output_delay {*}$core_outside -min 0 [get_ports vrf_*]

# AHB-Lite slave and status
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" {ahb_* status_*}]
set_input_delay {*}$fabric_outside -max 1100 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1100 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan, 20 core chains and the fabric chain, at 40% of their clock
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 364 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 364 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[20]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[20]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[20]}]

# scan enable and test mode reach registers of both clocks
set_input_delay {*}$core_outside -max 364 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric_outside -max 1000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$fabric_outside -min 0 -add_delay [get_ports {scan_en test_mode}]

# Both resets are asynchronous and enter their synchronizers, and the core
# reset also clears the ready outputs directly. Bound each path to one core
# cycle instead of timing it against a clock.
set_max_delay 900 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# The CTRL sender's synchronizer takes the core reset pin on a D input, and
# the timer counts that endpoint as constrained only with a clock at the
# pin. The bound above still applies to it.
set_input_delay 0 -clock fabric_clk [get_ports core_rst_n]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Every path between the clocks passes a synchronizer or is data held by a
# handshake, so it is bounded to one core cycle instead of timed.
set_max_delay 900 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 900 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
