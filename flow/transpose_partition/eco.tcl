# Post-route ECO: threshold swaps and hold delay cells
source flow/common/platform.tcl
source flow/common/reports.tcl
set eco_script [info script]

# Extraction alone, when this script runs as the child session below
if {[info exists ::env(ECO_EXTRACT_DB)]} {
  read_db $::env(ECO_EXTRACT_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT_SPEF)
  exit
}

read_db $::env(BUILD_DIR)/5_route.odb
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

# Extracted parasitics
# OpenRCX rewrites the wires of the database that it extracts, and a
# detailed route after an in-session extraction began with 916,326 markers.
# The database is therefore saved and extracted in a child session, and
# this session only reads the SPEF, once for each corner.
proc read_extraction {name} {
  set odb $::env(BUILD_DIR)/$name.odb
  set spef $::env(BUILD_DIR)/$name.spef
  write_db $odb
  exec env ECO_EXTRACT_DB=$odb ECO_EXTRACT_SPEF=$spef \
    openroad -no_init -exit -threads 1 $::eco_script > $::env(BUILD_DIR)/$name.log 2>@1
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}
read_extraction 5_2_eco_before
report_corner_figures 5_2_eco_before $report_dir

proc slew_violators {corner report} {
  report_check_types -max_slew -violators -corner $corner > $report
  set file [open $report]
  set pins {}
  foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  close $file
  return $pins
}
set slow_pins [slew_violators SS $report_dir/5_2_eco_before_slew.rpt]
puts "figures 5_2_eco_before: [llength $slow_pins] pins over the slew limit at SS"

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
set approved [dict create]
set list_file [open flow/cells/approved_cells.txt]
foreach line [split [read $list_file] "\n"] {
  set name [string trim [lindex [split $line "#"] 0]]
  if {$name ne ""} {
    dict set approved $name 1
  }
}
close $list_file
set swaps 0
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
  puts "eco: pass $pass, [dict size $cells] cells on failing paths, $swaps threshold swaps so far"
}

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
set hold_cells 0
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -corner FF -group_path_count 500 \
    -endpoint_path_count 1 -slack_max 6 -sort_by_slack] {
  set endpoint [get_property $path_end endpoint]
  if {![get_property $endpoint is_port]} {
    lappend endpoints $endpoint
  }
}
foreach endpoint $endpoints {
  set setup_path [find_timing_paths -path_delay max -corner SS -to $endpoint]
  if {$setup_path ne "" && [get_property $setup_path slack] < 60} {
    puts "eco: no hold cell at [get_full_name $endpoint], setup slack [get_property $setup_path slack] ps"
    continue
  }
  lassign [pin_location $endpoint] x y
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $endpoint \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name eco_hold_$hold_cells -net_name eco_hold_net_$hold_cells
  incr hold_cells
}
puts "eco: $swaps threshold swaps ($slew_swaps for slew), $slew_flops flops to SDFHx3 for slew, $hold_cells hold cells"

# Legal places for the new cells alone
# Every cell that kept its footprint is locked while the new ones are
# legalized, so that nothing moves under its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $widths $name]
      && [dict get $widths $name] == [[$inst getMaster] getWidth]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of every net on a new or resized cell are routed again.
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $widths $name] && [dict get $widths $name] == [[$inst getMaster] getWidth]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
destroy_wires [dict values $touched]
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/5_2_eco_congestion.rpt
puts "figures 5_2_eco: [dict size $touched] nets routed again"

# Detailed route
# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch. Those nets lose their wires too, and the route runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -verbose 1 \
      -output_drc $report_dir/5_2_eco_drc.rpt} message]} break
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set stuck {}
  foreach {match inst_name pin_name} [regexp -all -inline {(\S+)/(\S+) \(} $message] {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && [set net [[$inst findITerm $pin_name] getNet]] ne "NULL"} {
      lappend stuck $net
    }
  }
  if {[llength $stuck] == 0} {
    error "DRT-1231 names no pin that could be released: $message"
  }
  puts "eco: detailed route stopped on [llength $stuck] nets, routed again without their wires"
  destroy_wires $stuck
}

# Figures on a fresh extraction
read_extraction 5_2_eco_routed

# Second slew pass
# Routing the touched nets again moves their neighbours' wires too: in run
# 50 one net that was under the limit before the ECO rose to 321.5 ps after
# its route (a BUFx5 driving 12 crossbar loads). The driver of each net still
# over the limit takes its SLVT twin, which keeps the footprint and the pin
# shapes, so the wires and this extraction stay valid.
set late_swaps 0
foreach name [slew_violators SS $report_dir/5_2_eco_routed_slew.rpt] {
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
puts "figures 5_2_eco: [llength [slew_violators SS $report_dir/5_2_eco_slew.rpt]] pins over the slew limit at SS"

write_db $::env(BUILD_DIR)/5_2_eco.odb
