# Feed points of a level's sign-off [power] section, from its grid
#
#   DB=build/transpose_buffer/2_5_pdn.odb LEVEL=transpose_buffer FEED_FILE=feed.toml \
#     openroad -exit scripts/feed_points.tcl
#
# The top is fed at the bumps: one square pad a rail every 50 um in two rows
# 50 um apart, centred on the die's height, VDD and VSS in a checkerboard. A
# pad reaches every M9 strap of its rail that it covers, over the whole
# overlap, so the overlap is tiled with squares of the strap's width.
# A partition is fed where the top's M7 straps cross its M6 straps of the
# same rail.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# straps of one net on one layer, as {xmin ymin xmax ymax} in um
proc straps {net_name layer_name} {
  global block dbu
  set result {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
      lappend result [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  return $result
}

proc point {net layer x y width} {
  global boxes dbu
  set half [expr {round($width * $dbu / 2)}]
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  dict lappend boxes $net [list $layer [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]]
  return [format {["%s", %.3f, %.3f]} $layer $x $y]
}

set points [dict create VDD {} VSS {}]
set boxes [dict create VDD {} VSS {}]

if {$::env(LEVEL) eq "transpose_buffer"} {
  # bump pattern
  set pad 16.0
  set bump_pitch 50.0
  set rows [list [expr {$die_height / 2 - 25.0}] [expr {$die_height / 2 + 25.0}]]
  set first_pad [dict create VDD {25.0 50.0} VSS {50.0 25.0}]

  foreach net {VDD VSS} {
    set m9 [straps $net M9]
    foreach row_y $rows first [dict get $first_pad $net] {
      for {set pad_x $first} {$pad_x + $pad / 2 <= $die_width} {set pad_x [expr {$pad_x + $bump_pitch}]} {
        if {$pad_x - $pad / 2 < 0} continue
        foreach strap $m9 {
          lassign $strap x0 y0 x1 y1
          set width [expr {$x1 - $x0}]
          if {$x0 < $pad_x - $pad / 2 || $x1 > $pad_x + $pad / 2} continue
          set x [expr {($x0 + $x1) / 2}]
          set low [expr {max($row_y - $pad / 2, $y0)}]
          set high [expr {min($row_y + $pad / 2, $y1)}]
          set count [expr {int(floor(($high - $low) / $width))}]
          for {set i 0} {$i < $count} {incr i} {
            dict lappend points $net [point $net M9 $x [expr {$low + ($i + 0.5) * $width}] $width]
          }
        }
      }
    }
  }
} else {
  # top M7 straps over a partition, from its origin (specification,
  # section Power grid and IR drop)
  set m7_pitch $::env(M7_PITCH)
  set m7_first [dict create VSS $::env(M7_VSS) VDD $::env(M7_VDD)]
  foreach net {VDD VSS} {
    set m6 [lsort -real -index 1 [straps $net M6]]
    foreach strap $m6 {
      lassign $strap x0 y0 x1 y1
      set y [expr {($y0 + $y1) / 2}]
      for {set x [dict get $m7_first $net]} {$x < $die_width} {set x [expr {$x + $m7_pitch}]} {
        if {$x >= $x0 && $x <= $x1} {
          dict lappend points $net [point $net M6 $x $y [expr {$y1 - $y0}]]
        }
      }
    }
  }
}

# The lines are written to a file, because the tool's log garbles lines
# longer than 4 kB.
set channel [open $::env(FEED_FILE) w]
foreach net {VDD VSS} {
  puts $channel "sources.$net = \[[join [dict get $points $net] {, }]\]"
  puts "feed_points: $net [llength [dict get $points $net]] points"
}
close $channel

# the same points as boxes in database units, for a run of the solver outside sign-off
if {[info exists ::env(BOXES)]} {
  foreach net {VDD VSS} {
    set channel [open $::env(BOXES).$net w]
    foreach box [dict get $boxes $net] { puts $channel $box }
    close $channel
  }
}
