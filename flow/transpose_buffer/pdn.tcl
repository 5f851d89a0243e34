# Top power grid, up to M9
source flow/common/platform.tcl
set_thread_count 4

read_db $::env(BUILD_DIR)/2_4_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Port buffer band
# Rows over each partition's width, between its north edge and the core's,
# take the buffers of its register-file writes. The lowest rail keeps one
# row clear of the partition's edge, because a rail on that edge leaves
# pdngen an M2 channel that it cannot fill (PDN-0179).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set first_orient [[lindex [$block getRows] 0] getOrient]
set band_rows 0
set band_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "transpose_partition"} continue
  set box [$inst getBBox]
  set x0 [expr {[$core xMin] + $site_width * int(ceil(([$box xMin] - [$core xMin]) / double($site_width)))}]
  set x1 [expr {[$core xMin] + $site_width * int(floor(([$box xMax] - [$core xMin]) / double($site_width)))}]
  set index [expr {int(ceil(([$box yMax] - [$core yMin]) / double($row_height))) + 1}]
  for {set y [expr {[$core yMin] + $index * $row_height}]} {$y + $row_height <= [$core yMax]} {incr y $row_height} {
    set orient [expr {$index % 2 == 0 ? $first_orient : ($first_orient eq "R0" ? "MX" : "R0")}]
    odb::dbRow_create $block BAND_[$inst getName]_$index $site $x0 $y $orient HORIZONTAL \
      [expr {($x1 - $x0) / $site_width}] $site_width
    set band_bottom [expr {min($band_bottom, $y)}]
    incr index
    incr band_rows
  }
}
if {$band_rows == 0} {
  error "pdn: no room for port buffer rows above the partitions"
}

# One M6 strap pair over the band joins its M5 straps to the M7 straps,
# since the core's M6 pitch puts none there. The offset is the centre of the
# pair's first strap, 0.1 um above the band's lowest rail: pdngen takes no
# pair that ends less than 0.7 um under the core's top edge (PDN-0185).
set band_m6 [expr {($band_bottom - [$core yMin]) / double($dbu) + 0.1}]
puts [format "pdn: %d port buffer rows from y = %.3f um, band M6 pair from %.3f um" \
  $band_rows [expr {$band_bottom / double($dbu)}] [expr {[$core yMin] / double($dbu) + $band_m6 - 0.144}]]

# M7 straps
# Their pitch is a whole fraction of the partition pitch, so that every
# partition finds them at the same place: a VSS strap centre 3.224 um and a
# VDD strap centre 3.896 um inside its west edge, repeated every 5.344 um.
# The partition's own sign-off takes its feed points there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_partition [[odb::dbDoubleProperty_find $block first_partition] getValue]
set partition_pitch [[odb::dbDoubleProperty_find $block partition_pitch] getValue]
set m7_pitch [expr {$partition_pitch / 18}]
set m7_offset [expr {fmod($first_partition + 3.224 - $core_left, $m7_pitch)}]
if {$m7_offset < 0.5} {
  set m7_offset [expr {$m7_offset + $m7_pitch}]
}
puts [format "pdn: M7 straps every %.4f um, first VSS centre at x = %.4f um" $m7_pitch [expr {$core_left + $m7_offset}]]

# Standard cell grid of the column and the south strip, with M7 straps
# over the whole die and M8 and M9 straps for power alone. M8 and M9 are
# as wide as the kit allows (2 um), 1 um apart because the deck wants 1 um
# beside any edge longer than 1 um.
# The M6 to M7 vias need a wider cut pitch than pdngen's default to keep the
# kit's V6 spacing, and the M8 to M9 vias alike for V8.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 20.0 -offset $band_m6 -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reorder macros: M5 straps across their M4 supply rails, and M6 and M7
# straps over each slice at twice the core's density, because a slice draws
# about 10 mA through its 8 um width. Slices 1 and 2, and 5 and 6, stand
# back to back, so the halo on a slice's side without pins is 0.5 um, to
# keep its edge straps clear of its neighbour's grid. The pin side and the
# gap between the two slice rows keep 1 um, because a narrower gap leaves an
# M7 channel that pdngen cannot fill (PDN-0179). Pins face west in R0 and
# east in MY.
foreach {orientation halo} {R0 {1.0 1.0 0.5 1.0} MY {0.5 1.0 1.0 1.0}} {
  define_pdn_grid -name slice_$orientation -macro -cells fakeregfile_64x64 -orient $orientation \
    -voltage_domains CORE -halo $halo -grid_over_boundary
  add_pdn_stripe -grid slice_$orientation -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.5
  add_pdn_stripe -grid slice_$orientation -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 1.863
  add_pdn_stripe -grid slice_$orientation -layer M7 -width 0.544 -spacing 0.128 -pitch 2.672 -offset 0.7
  add_pdn_connect -grid slice_$orientation -layers {M4 M5}
  add_pdn_connect -grid slice_$orientation -layers {M5 M6}
  add_pdn_connect -grid slice_$orientation -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid slice_$orientation -layers {M7 M8}
}

# Partitions: the M7 straps land on each partition's M6 straps.
define_pdn_grid -name partition -macro -cells transpose_partition -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Supply shapes beside the line pins
# Partition 0's line_in pins face the column across its west edge, and each
# partition's line_out pins face the next one's line_in pins across a
# 3.46 um gap. The core grid put M5 stripes and M6 stripe ends within
# 0.2 um of those pins, and the router could not clear them: 57 and 43
# markers at partition 0's west edge (runs 36 and 48), 16 to 30 in the gap
# between partitions 0 and 1 (run 51), shorts among them. The core grid's
# M5 and M6 shapes and the vias up to them are taken out within 1.2 um of
# partition 0's west edge over its line_in pins, and from every gap above
# the south strip; the gaps hold no rows. The rails' own M1 to M2 vias and
# the M7 to M9 vias stay.
set tech [[ord::get_db] getTech]
set cut_shapes 0
proc clear_supply {x0 x1 y0 y1} {
  global block tech cut_shapes
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getTopLayer] getName] in {M3 M4 M5 M6 M7}} {
            odb::dbSBox_destroy $box
            incr cut_shapes
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M5 M6}} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx0 by0 bx1 by1
        odb::dbSBox_destroy $box
        incr cut_shapes
        if {$layer eq "M6"} {
          if {$bx0 < $x0} { odb::dbSBox_create $swire [$tech findLayer M6] $bx0 $by0 $x0 $by1 STRIPE }
          if {$bx1 > $x1} { odb::dbSBox_create $swire [$tech findLayer M6] $x1 $by0 $bx1 $by1 STRIPE }
        } else {
          if {$by0 < $y0} { odb::dbSBox_create $swire [$tech findLayer M5] $bx0 $by0 $bx1 $y0 STRIPE }
          if {$by1 > $y1} { odb::dbSBox_create $swire [$tech findLayer M5] $bx0 $y1 $bx1 $by1 STRIPE }
        }
      }
    }
  }
}

set partition_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "transpose_partition"} {
    lappend partition_boxes [list [[$inst getBBox] xMin] $inst]
  }
}
set partition_boxes [lsort -integer -index 0 $partition_boxes]
set first_inst [lindex $partition_boxes 0 1]
set edge [[$first_inst getBBox] xMin]
set span_low ""
set span_high ""
foreach iterm [$first_inst getITerms] {
  if {![string match line_in_* [[$iterm getMTerm] getName]]} continue
  set box [$iterm getBBox]
  if {$span_low eq "" || [$box yMin] < $span_low} { set span_low [$box yMin] }
  if {$span_high eq "" || [$box yMax] > $span_high} { set span_high [$box yMax] }
}
if {$span_low eq ""} {
  error "pdn: partition [$first_inst getName] has no line_in pins"
}
clear_supply [expr {$edge - round(1.2 * $dbu)}] $edge [expr {$span_low - $dbu}] [expr {$span_high + $dbu}]
puts [format "pdn: %d supply shapes cut back from partition 0's west edge at x = %.3f um" \
  $cut_shapes [expr {$edge / double($dbu)}]]
if {$cut_shapes == 0} {
  error "pdn: no supply shape found at partition 0's west edge"
}

set die_top [[$block getDieArea] yMax]
foreach west [lrange $partition_boxes 0 end-1] east [lrange $partition_boxes 1 end] {
  set before $cut_shapes
  set gap_left [[[lindex $west 1] getBBox] xMax]
  set gap_right [[[lindex $east 1] getBBox] xMin]
  clear_supply $gap_left $gap_right [[[lindex $west 1] getBBox] yMin] $die_top
  puts [format "pdn: %d supply shapes taken out of the gap at x = %.3f to %.3f um" \
    [expr {$cut_shapes - $before}] [expr {$gap_left / double($dbu)}] [expr {$gap_right / double($dbu)}]]
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/2_5_pdn.odb
