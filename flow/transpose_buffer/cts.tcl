# Column clock tree, core clock trunk along the south strip, and post-tree repair
source flow/common/platform.tcl
source flow/common/reports.tcl
source flow/common/clock.tcl

set partition_dir $::env(PARTITION_DIR)
read_db $::env(BUILD_DIR)/3_place.odb
pad_close_edge_pins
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
# buffers of their own after the tree, so that the tree builder sees only
# the column's registers and clock gates.
set clock_net [[$block findBTerm core_clk] getNet]
set partition_pins {}
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "transpose_partition"} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend macro_pins $iterm
  }
}
foreach iterm [concat $partition_pins $macro_pins] {
  $iterm disconnect
}

# Column and fabric trees
# The stock builder balances the gated branches against the free ones
# level by level. It runs before the trunk exists, so it leaves it alone.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
set column_roots [$clock_net getITerms]

# Clock gates with a long output wire
# The builder puts a gated subtree's first buffer at the centre of its
# sinks, and two gates of the smallest drive drove 22 and 30 um to it, 95
# and 125 ps at SS (run 59). A gate whose output pins span more than 10 um
# takes the x3 gate of its threshold flavour.
set gates_sized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx1_ASAP7_75t_(.+)$} $master -> flavour]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > 10.0} {
    $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_$flavour]
    puts [format "cts: clock gate %s drives %.1f um, sized to ICGx3" [$inst getName] $span]
    incr gates_sized
  }
}
puts "figures cts: $gates_sized clock gates sized up for their output wire"

# Spread leaves
# The builder clusters a clock gate's few registers by place, and a leaf
# behind one gate in run 54 drove six AHB registers 33 to 113 um apart from
# one buffer, 70 ps at TT at the far pin against the 60 ps limit. The sinks
# of a leaf reaching more than 40 um from its driver are cut in halves
# across their longer side until each group spans at most 30 um. The group
# nearest the driver stays on it, and every other group gets a copy of the
# driver at its centre on the driver's input net, so that no sink gets a
# stage more. A trial that hung a buffer for each group on the leaf net put
# those sinks 25 ps after the column's latest leaf. The copies' long input
# wires read 101 to 108 ps at SS (run 59), against the tree's 90 ps. A trial
# that fed each copy from a copy of the driver's parent beside that parent
# made the copies the column's latest leaves, and the leaf balance then
# delayed the rest of the column to them (run 61: leaf means up to 527 ps,
# 593 leaf buffers against 327).
proc leaf_groups {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] < 2 || $width + $height <= $span} {
    return [list $sinks]
  }
  set index [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -real -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $span] \
    [leaf_groups [lrange $sorted $half end] $span]]
}

proc split_spread_leaves {ports reach span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set pending [lmap port $ports {[$block findBTerm $port] getNet}]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
      if {[regexp {^(SDFH|ICG)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    if {[llength $sinks] > 0} {
      lappend leaves [list $net $sinks]
    }
  }

  set split 0
  set copies 0
  set moved 0
  set fed [dict create]
  foreach leaf $leaves {
    lassign $leaf net sinks
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] dx dy
    set dx [expr {$dx / double($dbu)}]
    set dy [expr {$dy / double($dbu)}]
    set farthest 0.0
    foreach sink $sinks {
      set farthest [expr {max($farthest, abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy))}]
    }
    if {$farthest <= $reach} continue
    set groups [leaf_groups $sinks $span]
    if {[llength $groups] < 2} {
      # The sinks sit together, away from their driver: the driver moves to
      # them (run 64: twelve of the aligner's select copies within 16 by
      # 5 um, 76 um from their buffer, 62.1 ps at TT).
      set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
      $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      incr moved
      puts [format "cts: leaf %s reached %.1f um from its driver, driver moved to its %d sinks" \
        [$net getName] $farthest [llength $sinks]]
      continue
    }

    set centres {}
    set nearest 0
    set nearest_distance 1e30
    foreach group $groups {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance < $nearest_distance} {
        set nearest [llength $centres]
        set nearest_distance $distance
      }
      lappend centres [list $x $y]
    }
    set input_net [[$driver findITerm A] getNet]
    set master [[$driver getMaster] getName]
    dict set fed [$input_net getName] $input_net
    foreach group $groups centre $centres index [lsearch -all [lrepeat [llength $groups] x] x] {
      if {$index == $nearest} continue
      lassign $centre x y
      set group_net [add_clock_buffer "[$driver getName]_spread$index" $master $x $y $input_net]
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr copies
    }
    # The group that stays on the driver can itself lie far from it (run 65:
    # the AHB trap registers' leaf kept two sinks 72 um north of its buffer,
    # 66.7 ps at TT), so the driver moves to that group's centre when its
    # farthest sink is out of reach.
    set near_group [lindex $groups $nearest]
    set near_reach 0.0
    foreach sink $near_group {
      set near_reach [expr {max($near_reach, abs([lindex $sink 1] - $dx) + abs([lindex $sink 2] - $dy))}]
    }
    if {$near_reach > $reach} {
      lassign [lindex $centres $nearest] x y
      $driver setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      incr moved
      puts [format "cts: leaf %s kept %d sinks %.1f um from its driver, driver moved to them" \
        [$net getName] [llength $near_group] $near_reach]
    }
    incr split
    puts [format "cts: leaf %s reached %.1f um from its driver, %d sinks in %d groups" \
      [$net getName] $farthest [llength $sinks] [llength $groups]]
  }
  puts "figures cts: $split spread leaves split with $copies copies of their drivers, $moved drivers moved to their sinks"
  return [dict values $fed]
}
set fed_nets [split_spread_leaves {core_clk fabric_clk} 40.0 30.0]

# Trunk
# It runs east along the middle of the strip from the corner port to the
# centre of the four partition clock pins, then splits twice into branches
# of equal length, so that every partition pin sees the same arrival.
# Its buffers are SLVT, because the partitions' own insertion leaves the
# trunk only about 230 ps of the hierarchy's 595 ps at SS, and LVT took
# about 30 ps more.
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

set trunk [add_clock_buffer clktrunk_root BUFx16f_ASAP7_75t_SL $port_x $strip_y $clock_net]
set trunk_nets [list $trunk]
set column_net [add_clock_buffer clktrunk_column BUFx12_ASAP7_75t_L [expr {$port_x + 4.0}] $strip_y $trunk]
set repeat_distance 90.0
set repeaters [expr {int(ceil(($centre_x - $port_x) / $repeat_distance)) - 1}]
for {set i 1} {$i <= $repeaters} {incr i} {
  set x [expr {$port_x + $i * ($centre_x - $port_x) / ($repeaters + 1)}]
  set trunk [add_clock_buffer clktrunk_repeat$i BUFx16f_ASAP7_75t_SL $x $strip_y $trunk]
  lappend trunk_nets $trunk
}
# Each tap stands under its partition's pin, and a buffer at the middle of
# the pair drives the two taps. With both taps at the middle, a tap drove
# 48 um of strip and the partition's own wire to its first clock buffer, and
# that edge reached 101 ps at SS (run 16).
foreach side {west east} pair {{0 1} {2 3}} {
  set branch_x [expr {([lindex $pin_x [lindex $pair 0]] + [lindex $pin_x [lindex $pair 1]]) / 2}]
  set branch [add_clock_buffer clktrunk_$side BUFx16f_ASAP7_75t_SL $centre_x $strip_y $trunk]
  lappend trunk_nets $branch
  set pair_net [add_clock_buffer clktrunk_pair_$side BUFx16f_ASAP7_75t_SL $branch_x $strip_y $branch]
  lappend trunk_nets $pair_net
  foreach index $pair {
    set tap [add_clock_buffer clktrunk_tap$index BUFx12_ASAP7_75t_SL [lindex $pin_x $index] $strip_y $pair_net]
    [lindex $pins $index 1] connect $tap
    lappend trunk_nets $tap
  }
}
foreach iterm $column_roots {
  $iterm disconnect
  $iterm connect $column_net
}

# The trunk's own wires keep each layer's width at twice its spacing, on
# M5 to M7. The kit allows no M6 or M7 wire of twice the width (M6.W.3 and
# M7.W.3: a width across the track may not be an even multiple of the
# minimum; the technology LEF's width table lists 1, 5, 9, 13 and 17 times
# it), and three times the width would reach the neighbouring tracks' edges
# (M6.AUX.4). At twice the width on M5 the router left rect-only markers
# (18 in run 36, 60 in run 48), and a copy of run 36 with M5's width routed
# clean.
create_ndr -name clock_trunk -width {M5:M7 *2} -spacing {M5:M7 *2}
foreach layer_name {M5 M6 M7} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  [[$block findNonDefaultRule clock_trunk] getLayerRule $layer] setWidth [$layer getWidth]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# Reorder macro clock buffers
# Each macro clock pin gets its own leaf buffer beside it, driven from two
# levels above the nearest leaf of the ungated register tree, as in the
# partition, because a macro's clock pins load a shared leaf too much and
# one buffer for both pins left a slow edge at rclk. Only buffers are
# followed from the column's root, so that no macro lands behind a clock
# gate.
set leaves {}
set pending [list $column_net]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    } elseif {[string match SDFH* [$master getName]] && [lsearch -exact $leaves $net] < 0} {
      lappend leaves $net
    }
  }
}
# Macros in name order (a list of database objects sorts by address, which
# changes from one session to the next)
set macros_by_name [dict create]
foreach iterm $macro_pins {
  dict set macros_by_name [[$iterm getInst] getName] [$iterm getInst]
}
foreach macro [lmap macro_name [lsort [dict keys $macros_by_name]] {dict get $macros_by_name $macro_name}] {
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
  set source [[$best findITerm A] getNet]
  set parent $best
  foreach iterm [$source getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set parent [$iterm getInst]
      set source [[$parent findITerm A] getNet]
    }
  }
  # The pair's own driver stands beside the leaf's parent buffer, so that
  # the long wire from there to the macro has a driver of its own. With the
  # two macro buffers hung straight on the source net, their inputs and
  # those of the leaf delay buffers on that net saw 143 to 195 ps at SS
  # (run 52), against the tree's 90 ps.
  lassign [$parent getLocation] dx dy
  set name [string map {. _} [$macro getName]]
  set pair [add_clock_buffer clkbuf_${name}_pair BUFx12_ASAP7_75t_L \
    [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] $source]
  foreach pin {rclk wclk} {
    lassign [[$macro findITerm $pin] getAvgXY] found px py
    set leaf [add_clock_buffer clkbuf_${name}_$pin BUFx12_ASAP7_75t_L \
      [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] $pair]
    [$macro findITerm $pin] connect $leaf
  }
  puts "cts: [$macro getName] clocked from [$source getName] through a driver beside [$parent getName]"
}
detailed_placement

# Delay of the column branch
# The column's registers and macros are delayed to the arrival of the
# partitions' registers, which is the arrival at a partition clock pin plus
# the routed partition's own mean insertion (written with its views). That
# mean lies midway between the early and late arrivals, so the branch is
# balanced with the derates off, where the two are equal.
set ::clock_tree_built 1
read_sdc constraints/transpose_buffer/func.sdc
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set insertion_file [open $partition_dir/transpose_partition_SS.insertion]
set partition_insertion [string trim [read $insertion_file]]
close $insertion_file

# The trunk is routed on M6, at the layer's width with twice the spacing,
# with less resistance a micron than the tree's M5 estimate gives it.
# Estimated on M5, the partition pins read 235 ps where the extracted
# layout of run 16 gave 181 to 189 ps, and the column came out 60 ps late.
# The pins are therefore timed with the platform's M6 values.
set_wire_rc -clock -resistance 1.18619e-2 -capacitance 1.76146e-01
estimate_parasitics -placement
set pin_arrival 0.0
foreach pin $pins {
  set iterm [lindex $pin 1]
  set name "[[$iterm getInst] getName]/core_clk"
  set arrival [get_property [get_pins $name] arrival_max_rise]
  puts [format "cts: %s clock pin %.1f ps" [[$iterm getInst] getName] $arrival]
  set pin_arrival [expr {max($pin_arrival, $arrival)}]
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Nets that feed spread-leaf copies
# The copies hang on their drivers' input nets, which then reach every
# group. In run 66 the root net of the AHB's gated clock, clknet_0__16068_,
# fed nine buffers over 53 by 103 um from one BUFx12 and read 91.8 to
# 100.8 ps at SS routed, against the SDC's clock-path limit of 90 ps; this
# estimate gave 86.2 ps at its worst pin and 77.2 ps at the pin that read
# 100.8 ps. A fed net whose estimate passes the limit less 25 ps is cut at
# its driver across the longer side of its loads, and the loads south or
# west of the driver get a copy of it beside it on its input, so that no
# sink gets a stage more. Both halves are judged again, up to three rounds:
# in run 81 the first cut took the two southern loads of clknet_0__16068_
# off it, and the six left, 45 um north over 55 um, read 78.0 ps on this
# estimate and 96.1 ps at SS routed; cut again across x they read 50.5 ps.
set sdc_file [open constraints/transpose_buffer/func.sdc]
if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([\d.]+)} [read $sdc_file] -> clock_limit]} {
  error "cts: no set_max_transition -clock_path in the func SDC"
}
close $sdc_file
set fed_split 0
set cut_nets $fed_nets
for {set round 1} {$round <= 3 && [llength $cut_nets] > 0} {incr round} {
  set next_nets {}
  foreach net $cut_nets {
    set driver ""
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lappend loads $iterm
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || $worst <= $clock_limit - 25.0} continue
    lassign [$driver getLocation] dx dy
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set far {}
    foreach iterm $loads x $xs y $ys {
      if {$wide ? $x < $dx : $y < $dy} {
        lappend far $iterm
      }
    }
    if {[llength $far] == 0 || [llength $far] == [llength $loads]} continue
    set suffix [expr {$round == 1 ? "_half" : "_half$round"}]
    set half [add_clock_buffer "[$driver getName]$suffix" [[$driver getMaster] getName] \
      [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}] [[$driver findITerm A] getNet]]
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $half
    }
    incr fed_split
    lappend next_nets $net $half
    puts [format "cts: %s read %.1f ps at its worst load, %d of its %d loads on %s%s (round %d)" \
      [$net getName] $worst [llength $far] [llength $loads] [$driver getName] $suffix $round]
  }
  if {[llength $next_nets] > 0} {
    estimate_parasitics -placement
  }
  set cut_nets $next_nets
}
puts "figures cts: $fed_split cuts of nets feeding spread-leaf copies"

# Leaf balance in the column
# The builder balances the gated leaves against the free ones only coarsely,
# and in run 16 the column's sinks spread over 94 ps at SS (475 to 569 ps),
# from the beat and held registers to the line register behind its byte
# clock gates. With the partitions' own 80 ps that left no room in the
# hierarchy's 100 ps. Each leaf is judged by the mean arrival of its sinks.
# A leaf below a clock gate through buffers is judged with the gate's other
# leaves and delayed at the gate's clock pin, so that the gating check moves
# with its registers. Delayed below the gate in run 54, the gate _31239_ was
# clocked at 240 ps against 503 ps at the register launching its enable,
# and the path missed setup by 37.5 ps.
# A leaf more than 15 ps before the latest leaf gets one delay buffer at its
# input a pass, but only where every path launched from its sinks keeps
# 30 ps of setup, so that the aligner's paths into the line register keep
# the late capture that they rely on. The latest leaf's mean is taken once,
# before the first pass, so that the target does not move with the buffers.
proc leaf_unit {cell} {
  set current $cell
  for {set depth 0} {$depth < 8} {incr depth} {
    set master [get_property $current ref_name]
    if {[string match ICG* $master]} {
      return $current
    }
    if {![string match BUF* $master]} break
    set input [get_nets -of_objects [get_pins -of_objects $current -filter "direction == input"]]
    set driver [get_pins -quiet -of_objects $input -filter "direction == output"]
    if {[llength $driver] != 1} break
    set current [get_cells -of_objects $driver]
  }
  return $cell
}

proc column_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set sink [get_cells -of_objects $pin]
    if {[get_property $sink ref_name] eq "transpose_partition"} continue
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set slack 1e30
    foreach output [get_pins -quiet -of_objects $sink -filter "direction == output"] {
      set value [get_property $output slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
    set name [get_full_name [leaf_unit [get_cells -of_objects $driver]]]
    dict lappend leaves $name [list [get_property $pin arrival_max_rise] $slack]
  }
  set summary [dict create]
  dict for {name sinks} $leaves {
    set arrivals [lmap sink $sinks {lindex $sink 0}]
    set slacks [lmap sink $sinks {lindex $sink 1}]
    dict set summary $name [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
      [tcl::mathfunc::min {*}$slacks]]
  }
  return $summary
}

set leaves [column_leaves]
set leaf_target 0.0
dict for {name leaf} $leaves {
  set leaf_target [expr {max($leaf_target, [lindex $leaf 0])}]
}
# A delay buffer that takes its leaf more than 10 ps past the target is
# taken out again, and that leaf is left alone: in run 63 a few buffers
# added 35 to 50 ps each, and the column's latest leaf went from 438.9 to
# 474.3 ps against a target of 423.3 ps, which cost the port registers
# 65.1 ps of skew at sign-off.
proc remove_clock_buffer {buffer} {
  set input_net [[$buffer findITerm A] getNet]
  set output_net [[$buffer findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
}
set leaf_buffers 0
set leaf_undone 0
set leaf_done {}
for {set pass 1} {$pass <= 5} {incr pass} {
  set delayed 0
  set added [dict create]
  dict for {name leaf} $leaves {
    lassign $leaf mean slack
    if {$leaf_target - $mean < 15.0 || $slack < 30.0 || $name in $leaf_done} continue
    # A leaf buffer that also drives other buffers of the tree has only its
    # registers delayed: in run 66 the registers on clkbuf_4_3_0_core_clk_regs
    # took three delay buffers ahead of it, which delayed its other
    # leaves too, and their port registers ended 45.4 ps after the mean at
    # sign-off (limit 45.5 ps), about 74 ps after it on this estimate.
    set unit [get_cells $name]
    set registers {}
    set inner 0
    if {[string match BUF* [get_property $unit ref_name]]} {
      set output_net [get_nets -of_objects [get_pins -of_objects $unit -filter "direction == output"]]
      foreach load [get_pins -of_objects $output_net -filter "direction == input"] {
        if {[string match SDFH* [get_property [get_cells -of_objects $load] ref_name]]} {
          lappend registers $load
        } else {
          incr inner
        }
      }
    }
    if {$inner > 0 && [llength $registers] > 0} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $registers -buffer_name clkdelay_leaf
      set buffer [[[[sta::sta_to_db_pin [lindex $registers 0]] getNet] getFirstOutput] getInst]
      dict set added [$buffer getName] $buffer
      incr delayed
      continue
    }
    set input ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {[sta::is_clock $pin]} {
        set input [get_full_name $pin]
      }
    }
    if {$input eq ""} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $input -buffer_name clkdelay_leaf
    set cell_pin [[$block findInst $name] findITerm [file tail $input]]
    dict set added $name [[[$cell_pin getNet] getFirstOutput] getInst]
    incr delayed
  }
  estimate_parasitics -placement
  set leaves [column_leaves]
  # Every leaf more than 10 ps past the target gives back the nearest
  # buffer of this pass on its way to the root, not only a buffer added
  # for that leaf itself: in run 87 the registers that one pass had moved
  # onto a delay buffer of their own below clkbuf_leaf_93_core_clk_regs
  # were moved again by the two buffers that later passes put ahead of
  # that leaf buffer for its other sinks, and read 439.1 ps against a
  # target of 408.7 ps.
  set undone 0
  set added_cells [dict create]
  dict for {name buffer} $added {
    dict set added_cells [$buffer getName] $name
  }
  dict for {name leaf} $leaves {
    if {[lindex $leaf 0] <= $leaf_target + 10.0} continue
    set current [$block findInst $name]
    for {set depth 0} {$depth < 16 && $current ne "NULL"} {incr depth} {
      set current_name [$current getName]
      if {[dict exists $added_cells $current_name]} {
        lappend leaf_done [dict get $added_cells $current_name] $name
        dict unset added_cells $current_name
        remove_clock_buffer $current
        incr undone
        break
      }
      set next "NULL"
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getMTerm] getName] ni {A CLK}} continue
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} {
          set next [$driver getInst]
        }
      }
      set current $next
    }
  }
  if {$undone > 0} {
    estimate_parasitics -placement
    set leaves [column_leaves]
  }
  incr leaf_buffers [expr {$delayed - $undone}]
  incr leaf_undone $undone
  set means [lmap {name leaf} $leaves {lindex $leaf 0}]
  puts [format "cts: leaf pass %d, %d of %d leaves delayed, %d taken back, leaf means %.1f to %.1f ps (target %.1f ps)" \
    $pass $delayed [dict size $leaves] $undone [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $leaf_target]
  if {$delayed == $undone} break
}
puts "figures cts: $leaf_undone leaf delay buffers taken back for passing the target by 10 ps"
set held {}
dict for {name leaf} $leaves {
  lassign $leaf mean slack
  if {$leaf_target - $mean >= 15.0 && $slack < 30.0} {
    lappend held [list $name $mean $slack]
  }
}
foreach entry [lrange [lsort -real -index 1 $held] 0 9] {
  puts [format "cts: leaf %s held at %.1f ps by %.1f ps of setup" {*}$entry]
}
puts "figures cts: [llength $held] leaves held early by setup"

# Column arrival against the partitions
# The partitions' sinks spread about evenly around the pin arrival plus
# their mean insertion, so the middle of the column's range is set there,
# which keeps the hierarchy's spread smallest. The target is held low enough
# that the column's latest sinks stay under the specification's 595 ps.
proc column_range {} {
  set arrivals {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "transpose_partition"} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
lassign [column_range] column_first column_last
set column_middle [expr {($column_first + $column_last) / 2}]
set target [expr {min($pin_arrival + $partition_insertion, 595.0 - ($column_last - $column_middle))}]
puts [format "cts: column %.1f to %.1f ps before delay, target middle %.1f ps" $column_first $column_last $target]

# Delay buffers ahead of the column's head buffer, one at a time, so that
# each drives only the next small input. They are plain LVT buffers, as in
# the partitions' trees, because hold delay cells matched at SS left the
# column early at FF.
set delay_cells 0
while {$delay_cells < 20 && $target - $column_middle > 8.0} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins clktrunk_column/A -buffer_name clkdelay_column
  incr delay_cells
  estimate_parasitics -placement
  lassign [column_range] column_first column_last
  set column_middle [expr {($column_first + $column_last) / 2}]
}
puts [format "cts: partition pins %.1f ps, partition insertion %.1f ps, column %.1f to %.1f ps after %d delay cells and %d leaf buffers" \
  $pin_arrival $partition_insertion $column_first $column_last $delay_cells $leaf_buffers]
detailed_placement

# Column head on a trial global route
# At global route the column's sinks came out about 30 ps later than the
# placement estimate above had them, while the trunk's pins moved by 4 ps,
# which left the hierarchy 3.5 ps over its skew (run 21). The design is
# therefore routed globally here once, only to time the clock on those
# parasitics, and the column's head delay is set again. The chain's cells
# are added or taken out by the delay that one of them has on that route.
# The global-route stage routes everything afresh.
# The column's range on that route is taken as its range on the placement
# estimate moved by the median change of its sinks' arrivals, not as the
# route's own first and last sink: in a trial of the flow on run 81's
# placement one net of the line register's byte clock (clknet_0__16085_)
# took a detour on the congested trial route (209 ps at its load, 54 ps on
# run 81's trial route), its six sinks read 35 ps after every other, and
# the column head lost a delay cell that the route proper would not have
# called for.
estimate_parasitics -placement
set placed_arrivals [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq "transpose_partition"} continue
  dict set placed_arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
}
lassign [column_range] placed_first placed_last
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set pin_arrival 0.0
foreach pin $pins {
  set name "[[[lindex $pin 1] getInst] getName]/core_clk"
  set pin_arrival [expr {max($pin_arrival, [get_property [get_pins $name] arrival_max_rise])}]
}
lassign [column_range] routed_first routed_last
set shifts {}
dict for {name arrival} $placed_arrivals {
  lappend shifts [expr {[get_property [get_pins $name] arrival_max_rise] - $arrival}]
}
set shifts [lsort -real $shifts]
set shift [lindex $shifts [expr {[llength $shifts] / 2}]]
set outliers [llength [lmap value $shifts {expr {$value > $shift + 15.0 ? 1 : [continue]}}]]
set column_first [expr {$placed_first + $shift}]
set column_last [expr {$placed_last + $shift}]
puts [format "cts: trial route moves the column's sinks by %.1f ps (median), %d of %d by 15 ps more; its own first and last sinks %.1f and %.1f ps" \
  $shift $outliers [llength $shifts] $routed_first $routed_last]
set column_middle [expr {($column_first + $column_last) / 2}]
set target [expr {min($pin_arrival + $partition_insertion, 595.0 - ($column_last - $column_middle))}]

set chain {}
set head_pin [[$block findInst clktrunk_column] findITerm A]
set net [$head_pin getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkdelay_column* [[$iterm getInst] getName]]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} break
  lappend chain $driver
  set net [[$driver findITerm A] getNet]
}
# Where the placement estimate needed no delay cells, there is none to
# measure, and the column head stays as it is.
if {[llength $chain] == 0} {
  set cell_delay 0.0
  set change 0
} else {
  set chain_delay [expr {[get_property [get_pins clktrunk_column/A] arrival_max_rise] - \
    [get_property [get_pins [[lindex $chain end] getName]/A] arrival_max_rise]}]
  set cell_delay [expr {$chain_delay / [llength $chain]}]
  set change [expr {round(($target - $column_middle) / $cell_delay)}]
}
puts [format "cts: on the trial route, partition pins %.1f ps, column %.1f to %.1f ps, target middle %.1f ps, %+d delay cells of %.1f ps" \
  $pin_arrival $column_first $column_last $target $change $cell_delay]
for {set i 0} {$i < $change} {incr i} {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins clktrunk_column/A -buffer_name clkdelay_column
}
for {set i 0} {$i < -$change && $i < [llength $chain]} {incr i} {
  set cell [lindex $chain $i]
  set input_net [[$cell findITerm A] getNet]
  set output_net [[$cell findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output_net
}
read_sdc constraints/transpose_buffer/func.sdc
detailed_placement
estimate_parasitics -placement

# Early port registers (twelve response registers up to 58.3 ps early at
# sign-off in run 52, 20 to 30 ps early on this estimate)
if {[delay_early_port_registers core_clk 12 100 {core_clk fabric_clk}] > 0} {
  detailed_placement
  estimate_parasitics -placement
}
report_clock_figures 4_cts_tree $report_dir
report_corner_figures 4_cts_tree $report_dir

# Repair at both corners
# The scan enable is released so that the shift paths (QN to SI) get hold
# repair too. Its own paths to the SE pins are cut for setup, because every
# sign-off mode holds it, and the repair would otherwise chase them through
# the bound between the clocks. Test mode stays held for the same reason.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_timing -setup -hold -setup_margin 5 -hold_margin 4 -repair_tns 100 -verbose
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
