# Partition pins by interface and edge
source flow/common/platform.tcl
source flow/common/pins.tcl

read_db $::env(BUILD_DIR)/2_3_macros.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# Line bus: in on the west edge and out on the east edge, each bit at one
# height, in the corridor under the banks. The control fields sit between
# the two halves of the data, since they fan out across the whole partition.
set line_fields {valid slot half last elem phase nf eew vd mark_valid mark_slot mark_vl mark_trap}
set line_in {}
set line_out {}
set data_in [bus_bits line_in_data]
set data_out [bus_bits line_out_data]
lappend line_in {*}[lrange $data_in 0 255]
lappend line_out {*}[lrange $data_out 0 255]
foreach field $line_fields {
  lappend line_in {*}[bus_bits line_in_$field]
  lappend line_out {*}[bus_bits line_out_$field]
}
lappend line_in {*}[lrange $data_in 256 511]
lappend line_out {*}[lrange $data_out 256 511]
set corridor_low 1.5
set corridor_high 34.5
spread_edge_pins $line_in {M4 M6} west $corridor_low $corridor_high
spread_edge_pins $line_out {M4 M6} east $corridor_low $corridor_high
puts "pins: [llength $line_in] line bits on each of the west and east edges"

# Register-file write port on the north edge, one span a lane, data and
# byte enables in bit order; valid, register and chunk in the middle.
set lanes 4
set control_span 3.0
set middle [expr {($core_left + $core_right) / 2}]
set data [bus_bits vrf_wr_data]
set enables [bus_bits vrf_wr_be]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set names {}
  for {set byte 0} {$byte < 8} {incr byte} {
    set bit [expr {$lane * 8 + $byte}]
    lappend names [lindex $enables $bit] {*}[lrange $data [expr {$bit * 8}] [expr {$bit * 8 + 7}]]
  }
  set half_width [expr {($core_right - $core_left - $control_span) / 2}]
  if {$lane < 2} {
    set low [expr {$core_left + $lane * $half_width / 2}]
  } else {
    set low [expr {$middle + $control_span / 2 + ($lane - 2) * $half_width / 2}]
  }
  spread_edge_pins $names {M5} north $low [expr {$low + $half_width / 2}]
}
set control [concat [bus_bits vrf_wr_valid] [bus_bits vrf_wr_reg] [bus_bits vrf_wr_chunk]]
spread_edge_pins $control {M5} north [expr {$middle - $control_span / 2}] [expr {$middle + $control_span / 2}]

# South edge: the clock in the middle, the scan ports of each chain under
# its quarter of the partition, and the rest beside the clock
set pitch 0.48
place_edge_pin core_clk M5 south [nearest_track M5 south $middle]
set west_of_clock [concat [bus_bits core_rst_n] [bus_bits part_index] [bus_bits test_mode] [bus_bits scan_en]]
set east_of_clock [bus_bits drain_done]
set offset 1
foreach name $west_of_clock {
  place_edge_pin $name M5 south [nearest_track M5 south [expr {$middle - $offset * $pitch}]]
  incr offset
}
set offset 1
foreach name $east_of_clock {
  place_edge_pin $name M5 south [nearest_track M5 south [expr {$middle + $offset * $pitch}]]
  incr offset
}
set quarter [expr {($core_right - $core_left) / 4}]
foreach in_name [bus_bits scan_in] out_name [bus_bits scan_out] chain {0 1 2 3} {
  set center [expr {$core_left + ($chain + 0.5) * $quarter}]
  place_edge_pin $in_name M5 south [nearest_track M5 south [expr {$center - $pitch}]]
  place_edge_pin $out_name M5 south [nearest_track M5 south [expr {$center + $pitch}]]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins without a place: $unplaced"
}

write_db $::env(BUILD_DIR)/2_4_pins.odb
