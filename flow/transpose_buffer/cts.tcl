# Core clock trunk along the south strip, the column's own tree, and post-tree repair
source flow/common/platform.tcl
source flow/common/reports.tcl
set_thread_count 4

set partition_dir $::env(PARTITION_DIR)
read_db $::env(BUILD_DIR)/3_place.odb
read_kit_corners {SS FF} [dict create \
  SS [list $partition_dir/transpose_partition_SS.lib] \
  FF [list $partition_dir/transpose_partition_FF.lib]]
read_sdc constraints/transpose_buffer/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M5-M7
apply_cell_list flow/cells/approved_cells.txt
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A clock buffer at x, y (um) driven by input_net; returns its output net
proc add_clock_buffer {name master x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $net
}

# Sinks off the port net
# The partitions' clock pins go onto the trunk and the reorder macros onto
# buffers of their own after the tree; every other sink moves to the
# column's branch.
set clock_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
set macro_pins {}
set plain_flops {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "transpose_partition"} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend macro_pins $iterm
  } elseif {[string match SDFH* [$master getName]]} {
    lappend plain_flops [$iterm getInst]
  }
}
foreach iterm [concat $partition_pins $macro_pins] {
  $iterm disconnect
}
set column_sinks [$clock_net getITerms]

# Trunk
# It runs east along the middle of the strip from the corner port to the
# centre of the four partition clock pins, then splits twice into branches
# of equal length, so that every partition pin sees the same arrival.
set strip_y [expr {([[$block getCoreArea] yMin] / double($dbu) + \
  [[odb::dbDoubleProperty_find $block partition_bottom] getValue]) / 2}]
set port_box [[$clock_net getBTerms] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set pins {}
foreach iterm $partition_pins {
  lassign [$iterm getAvgXY] found x y
  lappend pins [list [expr {$x / double($dbu)}] $iterm]
}
set pins [lsort -real -index 0 $pins]
set pin_x [lmap pin $pins {lindex $pin 0}]
set centre_x [expr {([lindex $pin_x 1] + [lindex $pin_x 2]) / 2}]

set trunk [add_clock_buffer clktrunk_root BUFx16f_ASAP7_75t_L $port_x $strip_y $clock_net]
set column_net [add_clock_buffer clktrunk_column BUFx12_ASAP7_75t_L [expr {$port_x + 4.0}] $strip_y $trunk]
set repeat_distance 90.0
set repeaters [expr {int(ceil(($centre_x - $port_x) / $repeat_distance)) - 1}]
for {set i 1} {$i <= $repeaters} {incr i} {
  set x [expr {$port_x + $i * ($centre_x - $port_x) / ($repeaters + 1)}]
  set trunk [add_clock_buffer clktrunk_repeat$i BUFx16f_ASAP7_75t_L $x $strip_y $trunk]
}
set trunk_nets [list $trunk]
foreach side {west east} pair {{0 1} {2 3}} {
  set branch_x [expr {([lindex $pin_x [lindex $pair 0]] + [lindex $pin_x [lindex $pair 1]]) / 2}]
  set branch [add_clock_buffer clktrunk_$side BUFx16f_ASAP7_75t_L $centre_x $strip_y $trunk]
  lappend trunk_nets $branch
  foreach index $pair {
    set tap [add_clock_buffer clktrunk_tap$index BUFx12_ASAP7_75t_L $branch_x $strip_y $branch]
    [lindex $pins $index 1] connect $tap
    lappend trunk_nets $tap
  }
}

# The trunk's own wires are twice the width and spacing, on the upper layers.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Column branch
foreach iterm $column_sinks {
  $iterm disconnect
  $iterm connect $column_net
}

# Tree of the column and of the fabric clock. With a list of nets the tree
# builder leaves the trunk alone, and a net behind a clock gate gets a tree
# only if it is listed, so every gated net is named.
set tree_nets {}
set pending [list $column_net [[$block findBTerm fabric_clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets [$net getName]
  foreach iterm [$net getITerms] {
    if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
    if {[[$iterm getMTerm] getName] ne "CLK"} continue
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend pending $gated
    }
  }
}
repair_clock_inverters
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Reorder macro clock buffers, as in the partition: each macro gets its own
# leaf buffer, driven from the parent of the nearest leaf of the ungated tree.
set leaves {}
foreach inst $plain_flops {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq $column_net || [lsearch -exact $leaves $net] >= 0} continue
  lappend leaves $net
}
foreach macro [lsort -unique [lmap iterm $macro_pins {$iterm getInst}]] {
  lassign [[$macro findITerm rclk] getAvgXY] found x y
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
  lassign [$best getLocation] bx by
  set leaf [add_clock_buffer clkbuf_[string map {. _} [$macro getName]] BUFx12_ASAP7_75t_L \
    [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] [[$best findITerm A] getNet]]
  foreach pin {rclk wclk} {
    [$macro findITerm $pin] connect $leaf
  }
  puts "cts: [$macro getName] clocked beside [$best getName]"
}
detailed_placement

# Delay of the column branch
# The column's registers and macros are delayed to the arrival of the
# partitions' registers, which is the arrival at a partition clock pin plus
# the routed partition's own mean insertion (written with its views).
set ::clock_tree_built 1
read_sdc constraints/transpose_buffer/func.sdc
estimate_parasitics -placement
set insertion_file [open $partition_dir/transpose_partition_SS.insertion]
set partition_insertion [string trim [read $insertion_file]]
close $insertion_file
set pin_arrival 0.0
foreach pin $pins {
  set iterm [lindex $pin 1]
  set name "[[$iterm getInst] getName]/core_clk"
  set pin_arrival [expr {max($pin_arrival, [get_property [get_pins $name] arrival_max_rise])}]
}
set target [expr {$pin_arrival + $partition_insertion}]

# Delay cells at the head of the column branch, one at a time and timed
# after each, because a new cell also changes the drive of the ones behind it
set delay_cells 0
set column_arrival [mean_clock_arrival core_clk SS]
puts [format "cts: column branch %.1f ps before delay, target %.1f ps" $column_arrival $target]
while {$delay_cells < 16} {
  set shortfall [expr {$target - $column_arrival}]
  if {$shortfall < 15.0} break
  if {$shortfall > 90.0} {
    set cell HB4xp67_ASAP7_75t_L
  } elseif {$shortfall > 40.0} {
    set cell HB2xp67_ASAP7_75t_L
  } else {
    set cell HB1xp67_ASAP7_75t_L
  }
  insert_buffer -buffer_cell $cell -net [$column_net getName] -buffer_name clkdelay_column$delay_cells
  incr delay_cells
  estimate_parasitics -placement
  set column_arrival [mean_clock_arrival core_clk SS]
  puts [format "cts: %s, column at %.1f ps" $cell $column_arrival]
}
puts [format "cts: partition pins %.1f ps, partition insertion %.1f ps, column %.1f ps after %d delay cells" \
  $pin_arrival $partition_insertion $column_arrival $delay_cells]
detailed_placement
estimate_parasitics -placement
report_clock_figures 4_cts_tree $report_dir
report_corner_figures 4_cts_tree $report_dir

# Repair at both corners, the scan enable and test mode released
unset_case_analysis [get_ports {scan_en test_mode}]
repair_timing -setup -hold -setup_margin 5 -hold_margin 8 -repair_tns 100 -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]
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
