# Pin placement along the die edges, on the routing tracks

set pin_length 0.2

# Track coordinates of a layer across an edge: y for the west and east
# edges, x for the south and north edges.
proc edge_tracks {layer edge low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {west east}} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set tracks {}
  foreach coordinate $coordinates {
    set value [expr {$coordinate / double($dbu)}]
    if {$value >= $low && $value <= $high} {
      lappend tracks $value
    }
  }
  return $tracks
}

proc place_edge_pin {name layer edge coordinate} {
  global pin_length
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set inset [expr {$pin_length / 2}]
  switch $edge {
    west  { set location [list [expr {[$die xMin] / double($dbu) + $inset}] $coordinate]; set size [list $pin_length $width] }
    east  { set location [list [expr {[$die xMax] / double($dbu) - $inset}] $coordinate]; set size [list $pin_length $width] }
    south { set location [list $coordinate [expr {[$die yMin] / double($dbu) + $inset}]]; set size [list $width $pin_length] }
    north { set location [list $coordinate [expr {[$die yMax] / double($dbu) - $inset}]]; set size [list $width $pin_length] }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
}

# Nearest track of a layer to a coordinate on an edge.
proc nearest_track {layer edge coordinate} {
  set best {}
  foreach track [edge_tracks $layer $edge [expr {$coordinate - 1.0}] [expr {$coordinate + 1.0}]] {
    if {$best eq "" || abs($track - $coordinate) < abs($best - $coordinate)} {
      set best $track
    }
  }
  return $best
}

# Spread pins in the given order over the tracks of some layers between two
# coordinates of an edge, evenly over the free tracks. Returns the slots
# used, each as {name layer coordinate}.
proc spread_edge_pins {names layers edge low high} {
  set slots {}
  foreach layer $layers {
    foreach track [edge_tracks $layer $edge $low $high] {
      lappend slots [list $track $layer]
    }
  }
  set slots [lsort -real -index 0 $slots]
  set count [llength $names]
  if {$count > [llength $slots]} {
    error "$count pins do not fit on the $edge edge between $low and $high um ([llength $slots] tracks)"
  }
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    set slot [lindex $slots [expr {int(($i + 0.5) * [llength $slots] / $count)}]]
    lassign $slot coordinate layer
    set name [lindex $names $i]
    place_edge_pin $name $layer $edge $coordinate
    lappend placed [list $name $layer $coordinate]
  }
  return $placed
}

# Port names of a bus (or a single port), bit 0 first.
proc bus_bits {bus} {
  set block [ord::get_db_block]
  set bits {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $bus} {
      return [list $name]
    }
    if {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\[0-9\]+)\\\]$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {[llength $bits] == 0} {
    error "no port matches $bus"
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}
