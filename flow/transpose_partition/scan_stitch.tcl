# Scan chains stitched by location
source flow/common/platform.tcl
source flow/common/scan.tcl
set_thread_count 4

read_db $::env(BUILD_DIR)/3_1_gplace.odb
set block [ord::get_db_block]

# Every scan flop is on core_clk here, in four chains.
set domains [scan_flop_domains core_clk]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![dict exists $domains [$inst getName]]} {
      error "scan flop [$inst getName] is not clocked from core_clk"
    }
    lappend flops $inst
  }
}

set chains {}
set index 0
foreach order [order_chains $flops 4] {
  set names [stitch_chain $order "scan_in\[$index\]" "scan_out\[$index\]" $domains]
  lappend chains [list "scan_in\[$index\]" "scan_out\[$index\]" core_clk $names]
  puts "scan: chain $index has [llength $names] flops"
  incr index
}
write_chain_list $::env(BUILD_DIR)/scan_chains.txt $chains

write_db $::env(BUILD_DIR)/3_2_stitch.odb
