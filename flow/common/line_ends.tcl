# Line-end keep-outs beside the power grid's shapes on M4 to M7
#
# The ASAP7 Design Rule Manual, sections 3.14 and 3.16 (M4.S.3, M4.S.4 and
# the same rules on M5 to M7), asks 40 nm along the track between two line
# ends on adjacent tracks. The router keeps that gap between its own wires,
# but not against the ends of the grid's via pads and straps: those lie on the
# supply rails, off the signal tracks, and the kit's keep-out rule reaches
# only 24.25 nm to the side. A signal wire that ends on a via one or two
# tracks beside such an end then stops 3 to 15 nm short of it (run 93: 18
# times in the partition, 16 on M4 and once on M6 at the top).
#
# A signal wire on these layers ends on a via, so the router is kept from
# placing a via where its metal would end within 40 nm of a grid shape's end
# on a nearby track: a blockage on the cut layers below and above, beside
# each end. Wires that pass by are not blocked. The blockages stay in the
# database through the routes and ECOs and are taken out before the final
# database is written.

proc line_end_keepout_layers {} {
  # metal, then the cut layer and default via below and above it
  return {
    M4 {V3 VIA34 V4 VIA45}
    M5 {V4 VIA45 V5 VIA56}
    M6 {V5 VIA56 V6 VIA67}
    M7 {V6 VIA67 V7 VIA78}
  }
}

proc add_line_end_keepouts {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDefUnits]
  set tip [expr {round(0.040 * $dbu)}]
  set margin 1
  set count 0
  set ends 0
  dict for {metal cuts} [line_end_keepout_layers] {
    set layer [$tech findLayer $metal]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]
    set half_width [expr {[$layer getWidth] / 2}]
    # For each cut layer: the reach of the via's metal past its centre along
    # the track, and the cut's half size along and across the track.
    set rules {}
    foreach {cut via_name} $cuts {
      set via [$tech findVia $via_name]
      if {$via eq "NULL"} {
        error "line ends: no via $via_name in the technology"
      }
      set reach 0
      set along 0
      set across 0
      foreach box [$via getBoxes] {
        set name [[$box getTechLayer] getName]
        set dx [expr {max(abs([$box xMin]), abs([$box xMax]))}]
        set dy [expr {max(abs([$box yMin]), abs([$box yMax]))}]
        if {$name eq $metal} {
          set reach [expr {$horizontal ? $dx : $dy}]
        } elseif {$name eq $cut} {
          set along [expr {$horizontal ? $dx : $dy}]
          set across [expr {$horizontal ? $dy : $dx}]
        }
      }
      if {$reach == 0 || $along == 0} {
        error "line ends: via $via_name has no $metal or $cut shape"
      }
      lappend rules [$tech findLayer $cut] $reach $along $across
    }
    set spans [dict create]
    foreach net [$block getNets] {
      if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          set boxes {}
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            lassign [$sbox getViaXY] x y
            foreach shape [$via getBoxes] {
              set shape_layer [$shape getTechLayer]
              if {$shape_layer ne "NULL" && [$shape_layer getName] eq $metal} {
                lappend boxes [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                  [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
              }
            }
          } elseif {[[$sbox getTechLayer] getName] eq $metal} {
            lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
          foreach box $boxes {
            lassign $box x0 y0 x1 y1
            # along the track: low and high end; across: the shape's sides
            if {$horizontal} {
              dict lappend spans "$y0 $y1" [list $x0 $x1]
            } else {
              dict lappend spans "$x0 $x1" [list $y0 $y1]
            }
          }
        }
      }
    }
    # Shapes with the same sides that overlap along the track (the pads of
    # one via stack, a pad inside its strap) are one shape with two ends.
    dict for {sides intervals} $spans {
      lassign $sides side0 side1
      set merged {}
      foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
          lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
        } else {
          lappend merged [list $low $high]
        }
      }
      foreach interval $merged {
        lassign $interval low high
        incr ends 2
        # a signal wire on a track whose stretched end overlaps this one,
        # that is, with less than a pitch between the facing sides
        foreach {cut_layer reach along across} $rules {
          set band0 [expr {$side0 - $pitch - $half_width + $across}]
          set band1 [expr {$side1 + $pitch + $half_width - $across}]
          # cut centres whose metal ends within the tip gap before the low
          # end, or after the high end
          foreach {from to} [list \
              [expr {$low - $tip - $reach + $along}] [expr {$low - $reach - $along + $margin}] \
              [expr {$high + $reach + $along - $margin}] [expr {$high + $tip + $reach - $along}]] {
            if {$horizontal} {
              odb::dbObstruction_create $block $cut_layer $from $band0 $to $band1
            } else {
              odb::dbObstruction_create $block $cut_layer $band0 $from $band1 $to
            }
            incr count
          }
        }
      }
    }
  }
  set property [odb::dbIntProperty_find $block line_end_keepouts]
  if {$property ne "NULL"} {
    error "line ends: the database already holds [$property getValue] keep-outs"
  }
  odb::dbIntProperty_create $block line_end_keepouts $count
  puts "line ends: $count cut blockages beside $ends ends of grid shapes on M4 to M7"
  return $count
}

# Every cut-layer obstruction is one of these (the flow makes no other);
# their number must be the one that was added.
proc remove_line_end_keepouts {} {
  set block [ord::get_db_block]
  set property [odb::dbIntProperty_find $block line_end_keepouts]
  if {$property eq "NULL"} {
    error "line ends: the database records no keep-outs"
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  if {$removed != [$property getValue]} {
    error "line ends: $removed cut blockages found, [$property getValue] added"
  }
  odb::dbProperty_destroy $property
  puts "line ends: $removed cut blockages taken out"
}
