# Port buffers, electrical repair, legal placement and the placed timing
source flow/common/platform.tcl
source flow/common/reports.tcl

read_db $::env(BUILD_DIR)/3_2_stitch.odb
pad_close_edge_pins
read_kit_libs SS [list $::env(PARTITION_DIR)/transpose_partition_SS.lib]
read_sdc constraints/transpose_buffer/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
apply_cell_list flow/cells/approved_cells.txt
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [[odb::dbDoubleProperty_find $block column_right] getValue] [expr {[$core yMax] / double($dbu)}]]

estimate_parasitics -placement
report_cell_figures 3_1_gplace

# The functional SDC holds scan_en and test_mode at 0, and repair_design
# leaves a net under case analysis alone. Release them for the repair, so
# that both get their buffer trees, and hold them again for the report.
unset_case_analysis [get_ports {scan_en test_mode}]

# Port buffers
# Every port gets a buffer of the top. The register-file writes leave each
# partition's north edge 2 um under the die's edge, so their buffers need
# the rows between the partitions and the core's north edge. Where the
# floorplan keeps none there, a buffer would be legalized tens of microns
# off its net, so those ports are left unbuffered and reported.
set partition_top 0
set partition_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "transpose_partition"} {
    set box [$inst getBBox]
    set partition_top [expr {max($partition_top, [$box yMax])}]
    lappend partition_spans [list [$box xMin] [$box xMax]]
  }
}
set band_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $partition_top} continue
  foreach span $partition_spans {
    if {[$box xMin] < [lindex $span 1] && [$box xMax] > [lindex $span 0]} {
      incr band_rows
      break
    }
  }
}
set write_nets {}
foreach bterm [$block getBTerms] {
  if {[string match vrf_wr_* [$bterm getName]]} {
    lappend write_nets [get_nets [[$bterm getNet] getName]]
  }
}
if {$band_rows == 0} {
  puts "repair: no rows above the partitions, [llength $write_nets] register-file ports left without a buffer"
  set_dont_touch $write_nets
}
buffer_ports -buffer_cell BUFx4_ASAP7_75t_R
if {$band_rows == 0} {
  unset_dont_touch $write_nets
} else {
  puts "repair: [llength $write_nets] register-file ports buffered in $band_rows rows above the partitions"
}
# Tie cells of the partitions' constant inputs
# Global placement pulled the tie cells of part_index 10 to 250 um from
# their partition pins, which read up to 281 ps at global route (run 62)
# against the 90 ps that the partition's model allows at its inputs. Each
# goes back just below its pin, into the strip, and the legalizer finds it
# a site there.
set ties_moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "transpose_partition"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    set tie [$driver getInst]
    $tie setLocation $x [expr {$y - round(1.0 * $dbu)}]
    $tie setPlacementStatus PLACED
    incr ties_moved
  }
}
puts "figures 3_place: $ties_moved tie cells put below their partition pins"

# The aligner's select nets drove up to 65 gates over 40 um, and routed
# they read up to 436 ps of slew at SS where the global route had them
# under 288 ps (run 54). A fanout limit for the repair alone splits them.
set_max_fanout 24 [current_design]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# setup repair on the placed parasitics, before the clock tree
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -verbose
detailed_placement
check_placement -verbose

# Port buffer check
# Each register-file write must leave through a buffer in the band over its
# own partition, close to its pin in x, and the flow stops otherwise. The
# legalizer can push a buffer along a full row far from its net.
if {$band_rows > 0} {
  set port_buffer_reach 5.0
  set misplaced {}
  set farthest 0.0
  foreach bterm [$block getBTerms] {
    if {![string match vrf_wr_* [$bterm getName]]} continue
    set driver [[$bterm getNet] getFirstOutput]
    set box [$bterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend misplaced "[$bterm getName] (no buffer)"
      continue
    }
    set cell [[$driver getInst] getBBox]
    set offset [expr {abs(([$cell xMin] + [$cell xMax]) / 2.0 / $dbu - $pin_x)}]
    set farthest [expr {max($farthest, $offset)}]
    set inside 0
    foreach span $partition_spans {
      if {[$cell xMin] >= [lindex $span 0] && [$cell xMax] <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {[$cell yMin] < $partition_top || !$inside || $offset > $port_buffer_reach} {
      lappend misplaced [format "%s (%.2f um off)" [$bterm getName] $offset]
    }
  }
  puts [format "figures 3_place: register-file port buffers farthest %.2f um from their pins in x" $farthest]
  if {[llength $misplaced] > 0} {
    error "[llength $misplaced] register-file ports without a buffer in the band near their pin, first [lrange $misplaced 0 4]"
  }
}
global_connect
check_supplies
check_constraints
estimate_parasitics -placement

report_cell_figures 3_place
report_cell_figures 3_place_column $column
report_setup_figures 3_place $report_dir

write_db $::env(BUILD_DIR)/3_place.odb
