# Scan flops and clock gate test enables
source flow/common/platform.tcl
source flow/common/scan.tcl
set_thread_count 4

read_kit_lefs [list $::env(PARTITION_DIR)/transpose_partition.lef]
read_verilog $::env(NETLIST)
link_design transpose_buffer

set flops [swap_scan_flops scan_en]
set gates [connect_gate_test_enables scan_en]
puts "scan: $flops flops swapped to SDFH, $gates clock gate test enables on scan_en"

write_db $::env(BUILD_DIR)/2_1_scan.odb
