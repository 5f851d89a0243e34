# Port buffers, electrical repair, legal placement and the placed timing
source flow/common/platform.tcl
source flow/common/reports.tcl

read_db $::env(BUILD_DIR)/3_2_stitch.odb
pad_close_edge_pins
read_kit_libs SS
read_sdc constraints/transpose_partition/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
apply_cell_list flow/cells/approved_cells.txt
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

estimate_parasitics -placement
report_cell_figures 3_1_gplace

# The functional SDC holds scan_en at 0, and repair_design leaves a net
# under case analysis alone. Release it for the repair, so that the scan
# enable gets its buffer tree, and hold it again for the timing report.
unset_case_analysis [get_ports scan_en]
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R

# Line hop
# Each line_out net runs from the line register at the west edge to its port
# buffer at the east edge, past the crossbar's taps. A repeater in the middle
# column takes the loads east of it, and the port buffers of both sides are
# spread over their own columns at the edges. The columns are the
# low-density regions that global placement left in the corridor, and the
# buffers stand four a row in staggered places.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend columns [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set columns [lsort -real -index 0 $columns]
if {[llength $columns] != 3} {
  error "expected the two port buffer columns and the repeater column, found [llength $columns] blockages"
}

# The detailed placer takes every blockage as a full one, so the density
# screens go once their columns are known.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
lassign [lindex $columns 0] input_left
lassign [lindex $columns 1] repeater_left repeater_right row_low row_high
lassign [lindex $columns 2] output_left
set repeater_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set slot_step 1.2

proc place_in_column {inst left slot y} {
  global dbu slot_step row_low row_high
  set y [expr {min(max($y, $row_low), $row_high - 0.27)}]
  $inst setLocation [expr {round(($left + 0.3 + $slot * $slot_step) * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc line_ports {pattern} {
  global block dbu
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      set box [$bterm getBBox]
      lappend ports [list $bterm [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  return [lsort -real -index 1 $ports]
}

set index 0
foreach entry [line_ports line_in_*] {
  lassign $entry bterm pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    place_in_column [$iterm getInst] $input_left [expr {$index % 4}] $pin_y
  }
  incr index
}

set index 0
set moved_loads 0
foreach entry [line_ports line_out_*] {
  lassign $entry bterm pin_y
  set slot [expr {$index % 4}]
  set port_buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    error "port [$bterm getName] has no port buffer"
  }
  place_in_column $port_buffer $output_left $slot $pin_y

  set line_net [[$port_buffer findITerm A] getNet]
  set repeater [odb::dbInst_create $block $repeater_master line_repeater_$index]
  place_in_column $repeater $repeater_left $slot $pin_y
  set repeater_x [expr {($repeater_left + $repeater_right) / 2 * $dbu}]
  set east_loads {}
  foreach iterm [$line_net getITerms] {
    if {[$iterm isInputSignal] && [lindex [$iterm getAvgXY] 1] > $repeater_x} {
      lappend east_loads $iterm
    }
  }
  set repeated [odb::dbNet_create $block line_repeated_$index]
  [$repeater findITerm A] connect $line_net
  [$repeater findITerm Y] connect $repeated
  foreach iterm $east_loads {
    $iterm disconnect
    $iterm connect $repeated
  }
  incr moved_loads [llength $east_loads]
  incr index
}
puts "hop: $index line_out repeaters, $moved_loads loads east of them"

# The scan flops have only QN, so a line_out bit that synthesis kept in its
# true sense has an inverter between the line register and its repeater. On
# run 46 those bits missed by up to 40.5 ps at global route: an SDFHx1 drove
# its neighbour's scan input and an INVx1 at 240 ps of slew, and the INVx1
# drove the wire to the repeater at 136 ps. Such an inverter becomes an
# INVx3 and its flop an SDFHx3 of the same threshold; repair_timing had not
# sized either (it sized 24 gates in 125 passes).
set sized_inverters 0
set sized_flops 0
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
foreach bterm [$block getBTerms] {
  if {![string match line_out_* [$bterm getName]]} continue
  set port_buffer [net_driver [$bterm getNet]]
  set repeater [net_driver [[$port_buffer findITerm A] getNet]]
  set driver [net_driver [[$repeater findITerm A] getNet]]
  if {$driver eq "" || ![string match INV* [[$driver getMaster] getName]]} continue
  regsub {^INV[a-z0-9]+_} [[$driver getMaster] getName] INVx3_ inverter_master
  $driver swapMaster [[ord::get_db] findMaster $inverter_master]
  incr sized_inverters
  set flop [net_driver [[$driver findITerm A] getNet]]
  if {$flop ne "" && [regexp {^SDFHx[12]_(.*)$} [[$flop getMaster] getName] -> flavour]} {
    $flop swapMaster [[ord::get_db] findMaster SDFHx3_$flavour]
    incr sized_flops
  }
}
puts "hop: $sized_inverters line_out inverters to INVx3, $sized_flops of their flops to SDFHx3"

repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# setup repair on the placed parasitics, before the clock tree
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -verbose
detailed_placement
check_placement -verbose
global_connect
check_supplies
check_constraints
estimate_parasitics -placement

report_cell_figures 3_place
report_setup_figures 3_place $report_dir

write_db $::env(BUILD_DIR)/3_place.odb
