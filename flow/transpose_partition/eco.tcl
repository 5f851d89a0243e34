# Post-route ECO: threshold swaps and hold delay cells
source flow/common/platform.tcl
source flow/common/reports.tcl
source flow/transpose_partition/eco_common.tcl

read_db $::env(BUILD_DIR)/5_2_clock.odb
pad_close_edge_pins
read_kit_corners {SS FF}
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
apply_cell_list flow/cells/approved_cells.txt
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_name 5_2_eco

read_extraction 5_2_eco_before
# The constraints come after the extraction, as at sign-off: the inputs'
# delays refer to the port register whose clock arrival is nearest the
# mean, and that register is picked when the constraints are read. Read
# before the extraction, run 78's ECO timed line_in_mark_valid to a clock
# gate at +5.7 ps or better, and the sign-off at -7.1 ps.
read_sdc constraints/transpose_partition/func.sdc
report_corner_figures 5_2_eco_before $report_dir

# Pins over the slew limit at any of the given corners. The sign-off checks
# every corner: in the release run (run 83) the ECO, which judged SS alone,
# left 36 crossbar pins at 320.7 to 333.1 ps at FF whose drivers it had
# swapped to SLVT for SS.
proc slew_violators {corners report} {
  set pins {}
  set redirect >
  foreach corner $corners {
    report_check_types -max_slew -violators -corner $corner $redirect $report
    set redirect >>
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]
        && $name ni $pins} {
      lappend pins $name
    }
  }
  close $file
  return $pins
}
set slow_pins [slew_violators {SS FF} $report_dir/5_2_eco_before_slew.rpt]
puts "figures 5_2_eco_before: [llength $slow_pins] pins over the slew limit at SS or FF"
clock_slew_violators 0 5_2_eco_before

# every cell as routed, to tell later which ones changed footprint
set widths [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# SLVT budget
# The share is counted over the logic cells, as the cell check counts it,
# and the swaps stop half a percent under the 25% cap.
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
set slvt_budget [expr {int(0.245 * $logic_cells) - $slvt_cells}]
puts [format "eco: SLVT %d of %d logic cells (%.1f%%), %d swaps allowed" \
  $slvt_cells $logic_cells [expr {100.0 * $slvt_cells / $logic_cells}] $slvt_budget]

# Setup by threshold swaps
# Cells on the worst path of each endpoint under 5 ps take their SLVT twin.
# The twins share the footprint and the pin shapes, so no wire moves and
# the extraction stays valid. Flops and clock gates have no approved twin.
set approved [approved_cells]
set swaps 0
proc setup_swaps {label} {
  global approved swaps slvt_budget
  for {set pass 1} {$pass <= 4 && $swaps < $slvt_budget} {incr pass} {
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max 5 -sort_by_slack] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {![regsub {_ASAP7_75t_[LR]$} $ref _ASAP7_75t_SL twin] || ![dict exists $approved $twin]} continue
        dict set cells [get_full_name $cell] [list $cell $twin]
      }
    }
    if {[dict size $cells] == 0} break
    dict for {name swap} $cells {
      if {$swaps >= $slvt_budget} break
      lassign $swap cell twin
      [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $twin]
      incr swaps
    }
    puts "eco: ${label}pass $pass, [dict size $cells] cells on failing paths, $swaps threshold swaps so far"
  }
}
setup_swaps ""

# Slew
# The driver of every net over the limit takes its SLVT twin too. A scan
# flop has no approved SLVT twin, so a flop that drives such a net becomes
# an SDFHx3 of its own threshold; on run 50 the slow nets were those of
# crossbar select flops (SDFHx1 driving their logic and the next scan
# input, up to 348 ps). A resized flop is legalized and its nets routed
# again below. No repeater is added to the routed block: in run 19 the
# repeaters of 58 slow line nets did not route in the corridor (231
# markers after 12 passes), and the line nets get their repeaters at
# placement instead.
set slew_swaps 0
set slew_flops 0
foreach name $slow_pins {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[regexp {^SDFHx[12]_(ASAP7_75t_[LR])$} $ref -> flavour]} {
      [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster SDFHx3_$flavour]
      incr slew_flops
      continue
    }
    if {$swaps >= $slvt_budget || ![regsub {_ASAP7_75t_[LR]$} $ref _ASAP7_75t_SL twin]
        || ![dict exists $approved $twin]} continue
    [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $twin]
    incr swaps
    incr slew_swaps
  }
}

proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

# From here on the global router follows every change to the netlist.
global_route -start_incremental

# Hold at the fast corner
# Flat timing across the hierarchy reads hold inside the partition 4 to 6 ps
# worse than the partition alone, so every endpoint under 6 ps at FF gets an
# RVT delay cell at its pin, where setup at SS can pay for it.
#
# A hold cell reconnects the endpoint's net, and the route of the changed
# nets then routes that net afresh. Where the net is long it crosses the
# corridor, which the incremental global route reads as full: in the
# release run (run 83) the line hop net of line_out_data[201], 32 um from
# its buffer to its repeater with the scan input of u_skew.select_data[201]
# beside the repeater, went from 7.3 fF to 52.5 fF when that scan input got
# a hold cell for margin, the repeater's input read 677.8 ps and the port
# path -18.1 ps. An endpoint that meets hold at FF and whose net spans more
# than 20 um therefore keeps its margin as it is; one that misses hold gets
# its cell all the same.
set hold_cells 0
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 500 \
    -endpoint_path_count 1 -slack_max 6 -sort_by_slack] {
  set endpoint [get_property $path_end endpoint]
  if {![get_property $endpoint is_port]} {
    lappend endpoints [list $endpoint [get_property $path_end slack]]
  }
}
proc net_span {pin} {
  set xs {}
  set ys {}
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
}
set long_nets 0
foreach entry $endpoints {
  lassign $entry endpoint hold_slack
  set setup_path [find_timing_paths -path_delay max -corner SS -to $endpoint]
  if {$setup_path ne "" && [get_property $setup_path slack] < 60} {
    puts "eco: no hold cell at [get_full_name $endpoint], setup slack [get_property $setup_path slack] ps"
    continue
  }
  set span [net_span $endpoint]
  if {$hold_slack >= 0.0 && $span > 20.0} {
    puts [format "eco: no hold cell at %s, hold %.1f ps at FF, its net spans %.1f um" \
      [get_full_name $endpoint] $hold_slack $span]
    incr long_nets
    continue
  }
  lassign [pin_location $endpoint] x y
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $endpoint \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
  incr hold_cells
}
puts "eco: $swaps threshold swaps ($slew_swaps for slew), $slew_flops flops to SDFHx3 for slew, $hold_cells hold cells"
puts "figures 5_2_eco: $long_nets hold endpoints on nets over 20 um left without a hold cell"

route_changed $widths

# Figures on a fresh extraction
read_extraction 5_2_eco_routed

# Second slew pass
# Routing the touched nets again moves their neighbours' wires too: in run
# 50 one net that was under the limit before the ECO rose to 321.5 ps after
# its route (a BUFx5 driving 12 crossbar loads). The driver of each net still
# over the limit takes its SLVT twin, which keeps the footprint and the pin
# shapes, so the wires and this extraction stay valid.
set late_swaps 0
foreach name [slew_violators {SS FF} $report_dir/5_2_eco_routed_slew.rpt] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {$swaps >= $slvt_budget || ![regsub {_ASAP7_75t_[LR]$} $ref _ASAP7_75t_SL twin]
        || ![dict exists $approved $twin]} {
      puts "eco: no threshold twin for $ref at [get_full_name $cell], which drives $name"
      continue
    }
    [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $twin]
    incr swaps
    incr late_swaps
  }
}
puts "eco: $late_swaps threshold swaps for slew after the route"

# Third slew pass
# A driver still over the limit with no threshold twin left takes the next
# drive of its own kind and threshold, or, at the largest, gives its far
# loads a buffer, and its nets are routed again: in run 67 a crossbar
# select flop already sized to SDFHx3 drove 385.2 ps and an SLVT OR4x1
# 337.6 ps after the route. These are single nets outside the corridor,
# whose line nets get their repeaters at placement instead. Clock pins
# within 5 ps of the SDC's clock path limit give their driver the next
# drive too.
proc larger_master {ref approved} {
  if {![regexp {^(\w+?)x(p?)(\d+)(f?)_(ASAP7_75t_\w+)$} $ref -> base point digits suffix flavour]} {
    return ""
  }
  set drive [expr {$point eq "p" ? "0.$digits" : $digits}]
  set best ""
  set best_drive 1e9
  foreach name [dict keys $approved] {
    if {![regexp {^(\w+?)x(p?)(\d+)(f?)_(ASAP7_75t_\w+)$} $name -> other_base other_point other_digits other_suffix other_flavour]} continue
    if {$other_base ne $base || $other_flavour ne $flavour || $other_suffix ne $suffix} continue
    set other [expr {$other_point eq "p" ? "0.$other_digits" : $other_digits}]
    if {$other > $drive && $other < $best_drive} {
      set best $name
      set best_drive $other
    }
  }
  return $best
}
set widths [dict create]
foreach inst [$block getInsts] {
  dict set widths [$inst getName] [[$inst getMaster] getWidth]
}
set resized 0
set split_drivers {}
global_route -start_incremental
foreach name [concat [slew_violators {SS FF} $report_dir/5_2_eco_swapped_slew.rpt] [clock_slew_violators 5 5_2_eco_swapped]] {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} continue
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $drivers] == 0} {
    puts "eco: no driver cell for $name"
  }
  foreach driver $drivers {
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    set larger [larger_master $ref $approved]
    if {$larger eq ""} {
      # At the largest drive already, the loads more than 15 um from the
      # driver get a buffer at their centre (run 67: the select flop at
      # SDFHx4 still drove 366.4 ps to loads 20 to 31 um west of it).
      set inst [sta::sta_to_db_inst $cell]
      lassign [$inst getLocation] dx dy
      set far {}
      set sum_x 0.0
      set sum_y 0.0
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found lx ly
        if {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu) <= 15.0} continue
        lappend far $load
        set sum_x [expr {$sum_x + $lx}]
        set sum_y [expr {$sum_y + $ly}]
      }
      if {[llength $far] == 0 || [get_full_name $cell] in $split_drivers} {
        puts "eco: no larger drive for $ref at [get_full_name $cell], which drives $name"
        continue
      }
      lappend split_drivers [get_full_name $cell]
      set centre [list [expr {$sum_x / [llength $far] / $dbu}] [expr {$sum_y / [llength $far] / $dbu}]]
      # A single far load gains nothing from a buffer beside it, because
      # the driver still drives the whole wire, so that buffer goes beside
      # the driver.
      if {[llength $far] == 1} {
        set centre [list [expr {$dx / double($dbu)}] [expr {$dy / double($dbu)}]]
      }
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $far -location $centre \
        -buffer_name eco_slew_$resized -net_name eco_slew_net_$resized
      puts "eco: [llength $far] far loads of [get_full_name $cell] ($ref) on a buffer at $centre for $name"
      incr resized
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getName] eq $larger} continue
    $inst swapMaster [[ord::get_db] findMaster $larger]
    puts "eco: [get_full_name $cell] from $ref to $larger for $name"
    incr resized
  }
}
if {$resized > 0} {
  route_changed $widths
  read_extraction 5_2_eco_resized
} else {
  global_route -end_incremental -allow_congestion
}
puts "eco: $resized cells to a larger drive for slew after the route"

# Setup after the slew passes
# The third slew pass's buffers and larger drives sit on timed paths: in
# run 78 the far-load buffers of one BUFx24 (333 ps at the B2 pins of bank
# 0's write data logic) left skew_valid to bank 0's write data at -27.4 ps.
# Cells on the worst path of each endpoint under 5 ps take their SLVT twin
# again, on the extraction of the final routes; the twins keep the wires.
setup_swaps "setup after the slew passes, "
report_cell_figures 5_2_eco
report_setup_figures 5_2_eco $report_dir
report_corner_figures 5_2_eco $report_dir
set slvt_cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
}
puts [format "figures 5_2_eco: SLVT %.1f%% of %d logic cells" [expr {100.0 * $slvt_cells / $logic_cells}] $logic_cells]
puts "figures 5_2_eco: [llength [slew_violators {SS FF} $report_dir/5_2_eco_slew.rpt]] pins over the slew limit at SS or FF"
clock_slew_violators 0 5_2_eco

write_db $::env(BUILD_DIR)/5_2_eco.odb
