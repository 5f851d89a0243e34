# Transpose partition, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 909 [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Every pin of the clock tree, at both levels and every corner, is held to
# 90 ps, about a tenth of the functional period (Transpose buffer
# specification, section Clock tree).
set_max_transition -clock_path 90 [all_clocks]

# Functional mode holds the scan enable low. test_mode is unread here.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The timing views for the top leave the driver out, since the top adds its own.
if {![info exists ::views_without_driver] || !$::views_without_driver} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The banks have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeregfile_*]

set outside [at_mean_arrival core_clk]

# line bus, register to register over one hop
# The output side crosses the corridor from the line register at the west
# edge, so it gets the larger share of the hop.
set_input_delay {*}$outside -max 545 [get_ports line_in_*]
set_input_delay {*}$outside -min 0 [get_ports line_in_*]
set_output_delay {*}$outside -max 447 [get_ports line_out_*]
set_output_delay {*}$outside -min 0 [get_ports line_out_*]

# register-file writes: the top's budget plus its port buffer and wire to
# the north edge (Transpose buffer specification, section Partition ports)
set_output_delay {*}$outside -max 410 [get_ports vrf_wr_*]
set_output_delay {*}$outside -min 0 [get_ports vrf_wr_*]

# reset, drain report and lane index
set_input_delay {*}$outside -max 364 [get_ports core_rst_n]
set_input_delay {*}$outside -min 0 [get_ports core_rst_n]
set_output_delay {*}$outside -max 545 [get_ports drain_done]
set_output_delay {*}$outside -min 0 [get_ports drain_done]
set_input_delay {*}$outside -max 91 [get_ports part_index]
set_input_delay {*}$outside -min 0 [get_ports part_index]

# scan
set_input_delay {*}$outside -max 364 [get_ports {scan_en test_mode scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in}]
set_output_delay {*}$outside -max 364 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
