# Port registers near the mean clock arrival
#
# The sign-off holds every register on a port path within 5% of the period
# (45.5 ps at 909 ps) of the mean register clock arrival, at every corner.
# The tree builder clusters sinks by place only, so a port register can land
# on a late or an early leaf: vrf_wr_valid on a leaf 58 ps late in the
# partition (run 50), twelve response registers up to 58 ps early at the top
# (run 52).
#
# After the tree, each port register whose late arrival or early arrival
# (the derates apart) lies more than `window` ps from the mean at the slow
# corner moves to the net of the tree, driven from within `reach`
# um, whose sinks arrive nearest the mean: another leaf, or a leaf's parent
# where every leaf nearby is late. Only nets reached from `roots` through
# buffers are candidates, and only registers already on such a net move, so
# that no register changes its clock gate. Returns the number of registers
# moved.
proc balance_port_registers {clock roots window reach skip_ports} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # the ungated tree: every net below the roots through buffers, with the
  # mean arrival of its sinks
  set leaves [dict create]
  set pending $roots
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $leaves [$net getName]]} continue
    dict set leaves [$net getName] $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }

  # registers of this clock on port paths
  set clocked [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name [get_cells -of_objects $pin]] 1
  }
  set registers [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[lsearch -exact $skip_ports $name] >= 0} continue
    if {[get_property $port direction] eq "input"} {
      set pins [sta::get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [sta::get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $clocked [get_full_name $cell]]} {
        dict set registers [$inst getName] $inst
      }
    }
  }

  set mean [mean_clock_arrival $clock SS]
  set leaf_arrival [dict create]
  dict for {name net} $leaves {
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum [expr {$sum + [get_property $pin arrival_max_rise] * (1.0 + 0.95 / 1.05) / 2.0}]
      incr count
    }
    if {$count > 0} {
      dict set leaf_arrival $name [expr {$sum / $count}]
    }
  }

  set moved 0
  set outliers 0
  set worst 0.0
  set worst_name none
  dict for {name inst} $registers {
    set clock_iterm [$inst findITerm CLK]
    # The late arrival against the mean, and the early one. The early
    # arrival is read from the late one through the SDC's cell and net
    # derates (0.95 and 1.05), because with the fast corner loaded too the
    # early property gives the fast corner's arrival.
    set late [get_property [get_pins "$name/CLK"] arrival_max_rise]
    set early [expr {$late * 0.95 / 1.05}]
    set arrival [expr {($late + $early) / 2.0}]
    set half [expr {($late - $early) / 2.0}]
    set deviation [expr {max($late - $mean, $mean - $early)}]
    if {$deviation > $worst} {
      set worst $deviation
      set worst_name [format "%s at %.1f to %.1f ps" $name $early $late]
    }
    if {$deviation <= $window} continue
    incr outliers
    set current [[$clock_iterm getNet] getName]
    if {![dict exists $leaf_arrival $current]} {
      puts [format "cts: port register %s at %.1f to %.1f ps (mean %.1f ps) is not on an ungated leaf" $name $early $late $mean]
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_error $deviation
    dict for {leaf value} $leaf_arrival {
      set net [dict get $leaves $leaf]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} continue
      lassign [$driver getLocation] dx dy
      if {(abs($dx - $x) + abs($dy - $y)) / double($dbu) > $reach} continue
      if {$leaf ne $current && abs($value - $mean) + $half < $best_error} {
        set best $leaf
        set best_error [expr {abs($value - $mean) + $half}]
      }
    }
    if {$best eq ""} {
      puts [format "cts: port register %s at %.1f to %.1f ps (mean %.1f ps) has no nearer net within %.0f um" \
        $name $early $late $mean $reach]
      continue
    }
    $clock_iterm disconnect
    $clock_iterm connect [dict get $leaves $best]
    puts [format "cts: port register %s at %.1f to %.1f ps (mean %.1f ps) moved from %s to %s (sinks at %.1f ps)" \
      $name $early $late $mean $current $best [dict get $leaf_arrival $best]]
    incr moved
  }
  puts [format "figures cts: %d port registers, %d more than %.0f ps from the mean %.1f ps (worst %.1f ps, %s), %d moved" \
    [dict size $registers] $outliers $window $mean $worst $worst_name $moved]
  return $moved
}


# Spread of the register clock arrivals at the slow corner, macros included:
# earliest, latest and standard deviation
proc register_arrival_spread {clock} {
  set arrivals [lmap pin [all_registers -clock $clock -clock_pins] {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
  set squares 0.0
  foreach arrival $arrivals {
    set squares [expr {$squares + ($arrival - $mean) ** 2}]
  }
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {sqrt($squares / [llength $arrivals])}]]
}

# Delay buffers of the tree builder
#
# The tree builder balances its subtrees with chains of delay buffers
# (delaybuf_*). In run 50 it put six BUFx12 between the clock port and the
# ungated register tree, and on the placed estimate that tree's sinks
# arrived at 350 to 385 ps at SS while most gated registers arrived at 280 to
# 335 ps: the line_out and vrf_wr_valid registers sat 50 to 70 ps after the
# mean (port skew, 45.5 ps), and the partition's own spread of about 105 ps
# left nothing of the hierarchy's 100 ps for the top. Each delay buffer is
# taken out in turn, its loads joined to its input, and kept out where
# neither the standard deviation of all register clock arrivals nor their
# range grows; otherwise it is put back. Returns the number of buffers taken out.
proc trim_tree_delay_buffers {clock} {
  set block [ord::get_db_block]
  set removed 0
  set names [lsort -dictionary -decreasing [lmap inst [$block getInsts] {
    expr {[string match delaybuf_* [$inst getName]] ? [$inst getName] : [continue]}}]]
  lassign [register_arrival_spread $clock] first last deviation
  foreach name $names {
    set cell [$block findInst $name]
    set master [[$cell getMaster] getName]
    lassign [$cell getLocation] x y
    set location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    set input_net [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    estimate_parasitics -placement
    lassign [register_arrival_spread $clock] new_first new_last new_deviation
    if {$new_deviation > $deviation || $new_last - $new_first > $last - $first} {
      # put back where the tree builder had placed it (without -location,
      # insert_buffer chooses the place itself)
      insert_buffer -buffer_cell $master -load_pins $loads -location $location -buffer_name $name
      estimate_parasitics -placement
      puts [format "cts: %s kept (without it %.1f to %.1f ps, deviation %.1f ps)" $name $new_first $new_last $new_deviation]
      continue
    }
    puts [format "cts: %s taken out, register clock arrivals %.1f to %.1f ps, deviation %.1f ps (before %.1f to %.1f ps, %.1f ps)" \
      $name $new_first $new_last $new_deviation $first $last $deviation]
    lassign [list $new_first $new_last $new_deviation] first last deviation
    incr removed
  }
  puts [format "figures cts: %d of %d delay buffers taken out, register clock arrivals %.1f to %.1f ps, deviation %.1f ps" \
    $removed [llength $names] $first $last $deviation]
  return $removed
}

# Early port registers
#
# At the top, the response port's registers sat on early leaves of the
# column's tree: twelve of them read up to 58.3 ps before the mean at
# sign-off in run 52 (u_rob.in_data[377] at 415.3 ps against 473.5 ps),
# while the tree's placed estimate had them 20 to 30 ps early. Every
# register of `clock` on a port path whose arrival lies more than `window`
# ps before the mean on this estimate, and whose own paths keep `min_slack`
# ps of setup, gets a delay buffer ahead of its clock pin, one buffer for
# the registers of one leaf. Returns the number of buffers.
proc delay_early_port_registers {clock window min_slack skip_ports} {
  set clocked [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name [get_cells -of_objects $pin]] 1
  }
  set registers [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $skip_ports [get_full_name $port]] >= 0} continue
    if {[get_property $port direction] eq "input"} {
      set pins [sta::get_fanout -from $port -endpoints_only -flat]
    } else {
      set pins [sta::get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[string match SDFH* [get_property $cell ref_name]] && [dict exists $clocked [get_full_name $cell]]} {
        dict set registers [get_full_name $cell] $cell
      }
    }
  }
  set mean [mean_clock_arrival $clock SS]
  set leaves [dict create]
  set early 0
  set held 0
  dict for {name cell} $registers {
    set pin [get_pins $name/CLK]
    set arrival [get_property $pin arrival_max_rise]
    if {$mean - $arrival <= $window} continue
    incr early
    set slack 1e30
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set value [get_property $output slack_max]
      if {[string is double -strict $value]} {
        set slack [expr {min($slack, $value)}]
      }
    }
    if {$slack < $min_slack} {
      puts [format "cts: early port register %s at %.1f ps (mean %.1f ps) keeps its clock, setup slack %.1f ps" \
        $name $arrival $mean $slack]
      incr held
      continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $name/CLK
  }
  dict for {net pins} $leaves {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pins -buffer_name clkdelay_port
  }
  puts [format "figures cts: %d port registers of %s, %d more than %.0f ps before the mean %.1f ps, %d delay buffers for %d of them, %d held by setup" \
    [dict size $registers] $clock $early $window $mean [dict size $leaves] [expr {$early - $held}] $held]
  return [dict size $leaves]
}

# Registers on trunk nets
# The tree builder can leave a sink on a net that also drives tree buffers.
# In run 82 it hung skew_current[63] on clknet_2_3_0_core_clk_regs, 41.5 um
# from its BUFx12, beside eleven leaf buffers: 50.6 ps at SS on the placed
# estimate where every other register read 23.6 ps or less, and 60.118 ps
# at TT at sign-off against the 60 ps limit. Each register on such a net
# goes onto the leaf below that net (through buffers only, so that it stays
# in its gating domain; nets below clock gates are searched as roots) whose driver lies nearest to it. Returns the number
# of registers moved.
proc rehang_trunk_registers {root_net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set moved 0
  set pending [list $root_net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set children {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend children [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {![[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $iterm
      }
    }
    set pending [concat $pending $children]
    if {[llength $children] == 0 || [llength $registers] == 0} continue
    # leaves below this net
    set leaves {}
    set below $children
    while {[llength $below] > 0} {
      set child [lindex $below 0]
      set below [lrange $below 1 end]
      set deeper {}
      foreach iterm [$child getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          lappend deeper [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {[llength $deeper] == 0} {
        lappend leaves $child
      } else {
        set below [concat $below $deeper]
      }
    }
    foreach iterm $registers {
      lassign [$iterm getAvgXY] found x y
      set best ""
      foreach leaf $leaves {
        foreach driver [$leaf getITerms] {
          if {![$driver isOutputSignal]} continue
          lassign [$driver getAvgXY] found dx dy
          set distance [expr {abs($dx - $x) + abs($dy - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect $best
      incr moved
      puts [format "cts: %s taken off trunk net %s onto leaf %s, %.1f um from its driver" \
        [[$iterm getInst] getName] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
    }
  }
  puts "figures cts: $moved registers taken off trunk nets"
  return $moved
}
