# Scan chains of the top's own flops, stitched by location
source flow/common/platform.tcl
source flow/common/scan.tcl
set_thread_count 4

read_db $::env(BUILD_DIR)/3_1_gplace.odb
set block [ord::get_db_block]

# Four core chains on scan_in[19:16] and one fabric chain on scan_in[20].
# The partitions' own chains reach scan_in[15:0] through the netlist.
set domains [scan_flop_domains {core_clk fabric_clk}]
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![dict exists $domains [$inst getName]]} {
    error "scan flop [$inst getName] is on neither clock"
  }
  if {[dict get $domains [$inst getName]] eq "core_clk"} {
    lappend core_flops $inst
  } else {
    lappend fabric_flops $inst
  }
}

set chains {}
set index 16
foreach order [order_chains $core_flops 4] {
  set names [stitch_chain $order "scan_in\[$index\]" "scan_out\[$index\]" $domains]
  lappend chains [list "scan_in\[$index\]" "scan_out\[$index\]" core_clk $names]
  puts "scan: chain $index has [llength $names] core flops"
  incr index
}
set order [lindex [order_chains $fabric_flops 1] 0]
set names [stitch_chain $order "scan_in\[20\]" "scan_out\[20\]" $domains]
lappend chains [list "scan_in\[20\]" "scan_out\[20\]" fabric_clk $names]
puts "scan: chain 20 has [llength $names] fabric flops"
write_chain_list $::env(BUILD_DIR)/scan_chains.txt $chains

write_db $::env(BUILD_DIR)/3_2_stitch.odb
