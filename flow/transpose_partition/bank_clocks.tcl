# Bank clocks on the routed database, a stage of its own before the ECO
source flow/common/platform.tcl
source flow/common/reports.tcl
source flow/transpose_partition/eco_common.tcl

read_db $::env(BUILD_DIR)/5_route.odb
pad_close_edge_pins
read_kit_corners {SS FF}
set ::clock_tree_built 1
read_sdc constraints/transpose_partition/func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
apply_cell_list flow/cells/approved_cells.txt
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_name 5_2_clock
read_extraction 5_2_clock_before

# Bank clocks
# Each bank's clock buffer hangs on the root net of the register tree with
# the tree's second level, beside the nearest leaf driver. In run 53 bank
# 0's buffer stood 18 um and bank 3's 32 um from their clock pins: their
# 50 fF of clock pins behind about 790 ohm of wire read 93.2 to 96.0 ps at
# SS, and bank 3's buffer input, at the far end of the root net, 97.7 ps,
# against the SDC's clock-path limit of 90 ps. Run 70 kept the places and
# took BUFx24, and the rerouted bank nets read 109.0 and 92.6 ps.
# Here each bank buffer moves beside its bank's clock pins, onto the core
# grid's nearest VDD M5 strap that spans the pins' height outside every
# bank: the rows inside a bank's grid halo have no M2 to M5 vias, and run
# 67's buffers at the pins' halo edge read 0.90% IR drop against 0.59%. A
# buffer whose input read over the limit less 15 ps also gets a driver of
# its own: a copy of its source net's driver beside that driver and on its
# input, so that the bank keeps its stage count.
set clock_limit ""
set sdc_file [open constraints/transpose_partition/func.sdc]
foreach line [split [read $sdc_file] "\n"] {
  if {[regexp {^\s*set_max_transition\s+-clock_path\s+([\d.]+)} $line -> value]} {
    set clock_limit $value
  }
}
close $sdc_file
if {$clock_limit eq ""} {
  error "clock: no set_max_transition -clock_path in the func SDC"
}
proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
set widths [dict create]
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
}
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
# the core grid's VDD straps on M5
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
    set inside 0
    foreach bank $banks {
      set bbox [$bank getBBox]
      if {[$box xMax] > [$bbox xMin] && [$box xMin] < [$bbox xMax]
          && [$box yMax] > [$bbox yMin] && [$box yMin] < [$bbox yMax]} {
        set inside 1
      }
    }
    if {!$inside} {
      lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }
}
if {[llength $straps] == 0} {
  error "clock: no core VDD strap on M5"
}
set max_input [expr {$clock_limit - 15.0}]
global_route -start_incremental
set bank_changes 0
set own_drivers 0
set lost_loads {}
foreach bank $banks {
  set clock_net [[$bank findITerm rclk] getNet]
  set buffer ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "clock: the clock of [$bank getName] has no buffer driver"
  }
  set output_slew 0.0
  foreach pin {rclk wclk} {
    set output_slew [expr {max($output_slew, [pin_slew [get_pins [$bank getName]/$pin]])}]
  }
  set input_slew [pin_slew [get_pins [$buffer getName]/A]]
  # the strap nearest the pins
  set px 0
  set py 0
  foreach pin {rclk wclk} {
    lassign [[$bank findITerm $pin] getAvgXY] found x y
    set px [expr {$px + $x / 2}]
    set py [expr {$py + $y / 2}]
  }
  set best ""
  foreach strap $straps {
    lassign $strap sx sy0 sy1
    if {$py < $sy0 || $py > $sy1} continue
    if {$best eq "" || abs($sx - $px) < abs($best - $px)} {
      set best $sx
    }
  }
  if {$best eq ""} {
    error "clock: no core VDD strap spans the clock pins of [$bank getName]"
  }
  lassign [$buffer getLocation] old_x old_y
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$best - $width / 2}] [expr {$py - [[$buffer getMaster] getHeight] / 2}]
  # a changed width tells route_changed to place and route the cell again
  dict set widths [$buffer getName] -1
  incr bank_changes
  set note ""
  if {$input_slew > $max_input} {
    set source [[$buffer findITerm A] getNet]
    set source_driver ""
    foreach iterm [$source getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set source_driver [$iterm getInst]
      }
    }
    if {$source_driver eq ""} {
      error "clock: the clock source net [$source getName] of [$buffer getName] has no buffer driver"
    }
    set driver [odb::dbInst_create $block [$source_driver getMaster] [$buffer getName]_drive]
    $driver setLocation {*}[$source_driver getLocation]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect [[$source_driver findITerm A] getNet]
    set drive_net [odb::dbNet_create $block [$buffer getName]_drive_net]
    $drive_net setSigType CLOCK
    [$driver findITerm Y] connect $drive_net
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $drive_net
    lappend lost_loads $source
    incr own_drivers
    set note ", driven by a copy of [$source_driver getName]"
  } else {
    lappend lost_loads [[$buffer findITerm A] getNet]
  }
  puts [format "clock: %s clock pins %.1f ps, buffer input %.1f ps at SS: %s moved from (%.2f, %.2f) to the strap at x = %.2f um beside the pins at (%.2f, %.2f)%s" \
    [$bank getName] $output_slew $input_slew [$buffer getName] [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] \
    [expr {$best / double($dbu)}] [expr {$px / double($dbu)}] [expr {$py / double($dbu)}] $note]
}
# Bank clock arrival
# A bank buffer beside its pins with a driver of its own reaches the bank
# well before the registers' leaves: the earliest of the 16,808 sinks in
# flat timing was a bank clock pin in runs 87 and 88 (401.2 and 402.8 ps,
# against 528.5 and 533.2 ps at the latest), and the skew over both levels
# failed at 127.3 and 130.5 ps against 100 ps. On the placed tree of run 89 the banks had read 288 to
# 324 ps and the registers 278 to 351 ps. Each bank buffer therefore gets
# delay buffers at its input, beside it, until its pins reach the
# registers' earliest arrival less 5 ps, on the placement estimate, where
# the moved buffers and the registers are timed alike. Arrivals are taken
# midway between early and late, as the flat skew check takes them.
proc sink_arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
estimate_parasitics -placement
set register_first 1e30
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set register_first [expr {min($register_first, [sink_arrival $pin])}]
}
set bank_delays 0
foreach bank $banks {
  set buffer ""
  foreach iterm [[[$bank findITerm rclk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set first [expr {min([sink_arrival [get_pins [$bank getName]/rclk]], [sink_arrival [get_pins [$bank getName]/wclk]])}]
  set arrival $first
  set added 0
  while {$added < 8 && $arrival < $register_first - 5.0} {
    lassign [$buffer getLocation] bx by
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$buffer getName]/A] \
      -location [list [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}]] -buffer_name clkdelay_bank
    incr added
    estimate_parasitics -placement
    set arrival [expr {min([sink_arrival [get_pins [$bank getName]/rclk]], [sink_arrival [get_pins [$bank getName]/wclk]])}]
  }
  incr bank_delays $added
  if {$added > 0} {
    incr bank_changes
  }
  puts [format "clock: %s clock pins at %.1f ps, %.1f ps after %d delay buffers, registers from %.1f ps (placement estimate, SS)" \
    [$bank getName] $first $arrival $added $register_first]
}
puts "figures 5_2_clock: $bank_delays bank delay buffers"

if {$bank_changes > 0} {
  # nets in name order, not by address
  set lost_by_name [dict create]
  foreach net $lost_loads {
    dict set lost_by_name [$net getName] $net
  }
  route_changed $widths [lmap net_name [lsort [dict keys $lost_by_name]] {dict get $lost_by_name $net_name}]
} else {
  global_route -end_incremental -allow_congestion
}
puts "figures 5_2_clock: $bank_changes bank clock buffers moved, $own_drivers with a driver of their own"

# The bank clock figures on a fresh extraction
if {$bank_changes > 0} {
  read_extraction 5_2_clock_routed
}
foreach bank [$block getInsts] {
  if {![[$bank getMaster] isBlock]} continue
  set buffer ""
  foreach iterm [[[$bank findITerm rclk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set output_slew 0.0
  foreach pin {rclk wclk} {
    set output_slew [expr {max($output_slew, [pin_slew [get_pins [$bank getName]/$pin]])}]
  }
  puts [format "figures 5_2_clock: %s clock pins %.1f ps, buffer %s input %.1f ps at SS" [$bank getName] \
    $output_slew [[$buffer getMaster] getName] [pin_slew [get_pins [$buffer getName]/A]]]
}
set register_first 1e30
foreach pin [all_registers -clock core_clk -clock_pins] {
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set register_first [expr {min($register_first, [sink_arrival $pin])}]
}
foreach bank $banks {
  puts [format "figures 5_2_clock: %s clock pins at %.1f ps, registers from %.1f ps (extracted, SS)" [$bank getName] \
    [expr {min([sink_arrival [get_pins [$bank getName]/rclk]], [sink_arrival [get_pins [$bank getName]/wclk]])}] $register_first]
}
report_corner_figures 5_2_clock $report_dir

write_db $::env(BUILD_DIR)/5_2_clock.odb
