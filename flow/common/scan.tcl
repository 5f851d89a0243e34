# Scan insertion shared by both levels

# Swap every DFFHQN flop for the SDFH flop of the same drive and threshold.
# dbInst swapMaster refuses masters with more pins, so each flop is rebuilt
# under its own name. The reset synchronizer's DFFASRHQNx1 cells keep their
# master because no scan flop has an asynchronous reset.
proc swap_scan_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive suffix]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$suffix]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

# Remove a cell whose output net has lost its last load, and its
# input nets in turn (a tie or constant buffer left behind).
proc remove_unloaded_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_unloaded_driver $input
  }
}

# Every clock gate gets its test enable from the scan enable port, so that
# shift reaches the registers behind it.
proc connect_gate_test_enables {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [$block findNet $scan_enable]
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set old_net [$pin getNet]
    if {$old_net eq $enable_net} continue
    $pin disconnect
    if {$old_net ne "NULL"} {
      remove_unloaded_driver $old_net
    }
    $pin connect $enable_net
    incr gates
  }
  return $gates
}

# Clock domain of every scan flop, by tracing each clock port forward
# through buffers, inverters and clock gates.
proc scan_flop_domains {clock_ports} {
  set block [ord::get_db_block]
  set domains [dict create]
  foreach port $clock_ports {
    set pending [list [[$block findBTerm $port] getNet]]
    set seen [dict create]
    while {[llength $pending] > 0} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "CLK"} {
          dict set domains [$inst getName] $port
        } elseif {[regexp {^(ICG|BUF|INV|HB|CKINV)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend pending [$out getNet]
            }
          }
        }
      }
    }
  }
  return $domains
}

# A synchronizer's first stage is a flop whose D comes from a flop of the
# other clock domain, straight or through buffers and inverters, or the
# first stage of a sync_cell by its kept register name. The core reset seen
# from the fabric domain comes through the reset synchronizer's bypass
# logic, which the trace does not follow (run 54 ended the fabric chain on
# that first stage).
proc is_first_sync_stage {inst domains} {
  if {[regexp {(^|\.)first_stage(\$|$)} [$inst getName]]} {
    return 1
  }
  set own [dict get $domains [$inst getName]]
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set driver_inst [$driver getInst]
    set name [$driver_inst getName]
    if {[dict exists $domains $name]} {
      return [expr {[dict get $domains $name] ne $own}]
    }

    # A plain flop outside the chains is a reset synchronizer cell, so
    # what it drives counts as a first stage too.
    if {[string match DFF* [[$driver_inst getMaster] getName]]} {
      return 1
    }
    if {![regexp {^(BUF|HB|INV)} [[$driver_inst getMaster] getName]]} {
      return 0
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return 0
}

# Order flops for chains by location. The flops are cut into one vertical
# strip a chain with equal counts. Each chain runs up the west half of its
# strip and back down the east half, so that both ends sit near the south
# edge where the scan ports are.
proc order_chains {insts chains} {
  set located {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend located [list $inst $x $y]
  }
  set located [lsort -integer -index 1 $located]
  set total [llength $located]
  set result {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set strip [lrange $located $first $last]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach entry [concat $west $east] {
      lappend order [lindex $entry 0]
    }
    lappend result $order
  }
  return $result
}

# Connect one chain: scan input port, SI to the previous flop's QN, the
# last QN to the scan output port. Returns the chain's instance names.
proc stitch_chain {insts in_port out_port domains} {
  set block [ord::get_db_block]

  # A chain must not end on a synchronizer's first stage, so such a last
  # flop trades places with the nearest one before it that is not.
  if {[is_first_sync_stage [lindex $insts end] $domains]} {
    for {set i [expr {[llength $insts] - 2}]} {$i > 0} {incr i -1} {
      if {![is_first_sync_stage [lindex $insts $i] $domains]} break
    }
    set tail [lindex $insts end]
    set insts [lreplace $insts end end [lindex $insts $i]]
    set insts [lreplace $insts $i $i $tail]
  }

  set in_term [$block findBTerm $in_port]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_port]
    $in_term connect $previous
  }
  set names {}
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $qn connect $previous
    }
    lappend names [$inst getName]
  }

  set out_term [$block findBTerm $out_port]
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    $out_term disconnect
    remove_unloaded_driver $old_net
  }
  $out_term connect $previous
  return $names
}

proc write_chain_list {file_name chains} {
  set file [open $file_name w]
  puts $file "# Scan chains written by the scan stitch stage; one header line a chain, then its flops in shift order."
  puts $file "# Every flop is an SDFH with QN only, so each stage inverts the shifted data."
  foreach chain $chains {
    lassign $chain in_port out_port clock names
    puts $file "chain $in_port $out_port $clock [llength $names]"
    foreach name $names {
      puts $file "  $name"
    }
  }
  close $file
}
