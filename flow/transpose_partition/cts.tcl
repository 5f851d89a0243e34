# Clock tree, post-tree timing repair at both corners and legal placement
source flow/common/platform.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl

read_db $::env(BUILD_DIR)/3_place.odb
pad_close_edge_pins
read_kit_corners {SS FF}
read_sdc constraints/transpose_partition/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
apply_cell_list flow/cells/approved_cells.txt
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]

# Bank clock pins off the tree
# The tree builder would put the banks on a macro tree of their own, clocked
# well ahead of the registers. They are hung on the register tree afterwards.
set clock_net [[$block findBTerm core_clk] getNet]
set bank_pins {}
set plain_flops {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend bank_pins $iterm
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}
foreach iterm $bank_pins {
  $iterm disconnect
}

# Tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
rehang_trunk_registers $clock_net

# Bank clock buffers
# Each bank gets its own leaf buffer, driven from two levels above the
# nearest leaf of the ungated register tree. Its two clock pins load 50 fF,
# which made a shared leaf 40 ps late, and a buffer on the leaf's parent
# still clocked the banks 40 to 80 ps after the registers.
set leaves {}
foreach inst $plain_flops {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq $clock_net || [lsearch -exact $leaves $net] >= 0} continue
  lappend leaves $net
}
set bank_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
# Banks in name order: a list of database objects sorts by the objects'
# addresses, which change from one session to the next, and the order in
# which the buffers are made changes the database that the router reads.
set banks_by_name [dict create]
foreach iterm $bank_pins {
  dict set banks_by_name [[$iterm getInst] getName] [$iterm getInst]
}
foreach bank [lmap bank_name [lsort [dict keys $banks_by_name]] {dict get $banks_by_name $bank_name}] {
  lassign [[$bank findITerm rclk] getAvgXY] found x y
  set best ""
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [$driver getInst]
        set best_distance $distance
      }
    }
  }
  set source [[$best findITerm A] getNet]
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set source [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set name [string map {. _} [$bank getName]]
  set buffer [odb::dbInst_create $block $bank_buffer clkbuf_$name]
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source
  set leaf [odb::dbNet_create $block clknet_$name]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  foreach pin {rclk wclk} {
    [$bank findITerm $pin] connect $leaf
  }
  puts [format "cts: %s clocked by clkbuf_%s beside %s" [$bank getName] $name [$best getName]]
}

# Clock port buffer
# The SDC drives core_clk from a BUFx4 with 4 fF on the port, and the tree
# builder places its root buffer among the sinks, tens of um from the pin
# on the south edge. On that wire the root buffer's input is over the 90 ps
# clock path limit at SS (Transpose buffer specification, section Clock
# tree), so a BUFx12 at the pin drives it.
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_loads [lmap iterm [$clock_net getITerms] {
  expr {[$iterm isInputSignal] ? "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" : [continue]}}]
if {[llength $port_loads] == 0} {
  error "cts: core_clk drives no pin after the tree"
}
set dbu [$block getDbUnitsPerMicron]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $port_loads \
  -location [list [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}] [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]] \
  -buffer_name clkbuf_port -net_name clknet_port
foreach net [$block getNets] {
  if {[string match clknet_port* [$net getName]]} {
    $net setSigType CLOCK
  }
}
puts "cts: clock port buffer for [join $port_loads {, }]"
detailed_placement

# Timing with the built tree
set ::clock_tree_built 1
read_sdc constraints/transpose_partition/func.sdc
estimate_parasitics -placement

# Delay buffers that widen the spread, then port registers still far from
# the mean clock arrival (vrf_wr_valid's register was 58 ps late at sign-off
# in run 50, against 45.5 ps)
trim_tree_delay_buffers core_clk
balance_port_registers core_clk [list $clock_net] 40 20 {core_clk}
estimate_parasitics -placement
report_clock_figures 4_cts_tree $report_dir
report_corner_figures 4_cts_tree $report_dir

# Repair at both corners. The scan enable is released so that the shift
# paths (QN to SI) get hold repair too.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -hold -setup_margin 5 -hold_margin 8 -repair_tns 100 -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints
estimate_parasitics -placement

report_cell_figures 4_cts
report_clock_figures 4_cts $report_dir
report_setup_figures 4_cts $report_dir
report_corner_figures 4_cts $report_dir

write_db $::env(BUILD_DIR)/4_cts.odb
