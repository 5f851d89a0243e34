# Hand-off SDC of one level and mode, read back on the hand-off netlist
if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
source flow/common/platform.tcl

set level $::env(VIEW_LEVEL)
set extra_libs {}
if {$level eq "transpose_buffer"} {
  lappend extra_libs $::env(PARTITION_LIB)
}
read_kit_libs SS $extra_libs
read_verilog $::env(CHECK_NETLIST)
link_design $level
read_sdc $::env(CHECK_SDC)

# A port delay whose reference pin is not found is dropped with a warning
# only, so the caller also scans this log for one.
puts "sdc_read: $level [file tail $::env(CHECK_SDC)] read on [file tail $::env(CHECK_NETLIST)],\
  clocks [lmap clock [all_clocks] {get_name $clock}]"
