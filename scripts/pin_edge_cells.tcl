# Cells beside the reorder slices' pin edges, by kind
# PIN_EDGE_DB names the database, PIN_EDGE_REACH the strip width in um (5).
# Prints one line a slice and one for the column, then the cell area in
# 1 um strips beside each pin edge.
source flow/common/platform.tcl
read_db $::env(PIN_EDGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {[info exists ::env(PIN_EDGE_REACH)] ? $::env(PIN_EDGE_REACH) : 5.0}]

# Role of a cell from the slice pin that it drives or reads, through up to
# two buffers or inverters: the write-data port flops drive wdata_in, the
# beat register reads rdata_out, and wmask_in is tied.
proc slice_role {inst {depth 0}} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set load [$other getInst]
      if {[$load getName] eq [$inst getName]} continue
      set pin [[$other getMTerm] getName]
      if {[[$load getMaster] isBlock]} {
        if {[$iterm isOutputSignal] && [string match wdata_in* $pin]} { return write }
        if {[$iterm isOutputSignal] && [string match wmask_in* $pin]} { return mask }
        if {[$iterm isInputSignal] && [string match rdata_out* $pin]} { return read }
        if {[$iterm isOutputSignal] && [regexp {^(raddr|waddr|ren|wen)} $pin]} { return control }
      } elseif {$depth < 2 && [$iterm isOutputSignal] && [$other isInputSignal] &&
                [regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
        set role [slice_role $load [expr {$depth + 1}]]
        if {$role in {write mask control}} { return $role }
      } elseif {$depth < 2 && [$iterm isInputSignal] && [$other isOutputSignal] &&
                [regexp {^(BUF|HB|INV)} [[$load getMaster] getName]]} {
        set role [slice_role $load [expr {$depth + 1}]]
        if {$role eq "read"} { return $role }
      }
    }
  }
  return ""
}

proc cell_kind {inst} {
  set name [[$inst getMaster] getName]
  set role [slice_role $inst]
  if {[string match TIE* $name]} { return tie }
  if {[string match TAPCELL* $name]} { return tap }
  if {[regexp {^(SDF|DFF)} $name]} {
    if {$role eq "write"} { return write_flop }
    if {$role eq "read"} { return beat_flop }
    return flop
  }
  if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
    if {$role ne ""} { return ${role}_buffer }
    return buffer
  }
  if {[string match ICG* $name]} { return clock_gate }
  if {[regexp {^A2O1A1|^AO|^OA|^AOI|^OAI} $name]} { return complex }
  if {[regexp {^(NAND|NOR|AND|OR|XOR|XNOR)} $name]} { return gate }
  return other
}

set kinds {tie write_flop beat_flop flop write_buffer read_buffer control_buffer buffer clock_gate gate complex other tap}
set total [dict create]
foreach kind $kinds { dict set total $kind 0 }
set strips {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set edge [expr {($mirrored ? [$box xMax] : [$box xMin]) / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set counts [dict create]
  foreach kind $kinds { dict set counts $kind 0 }
  set area [lrepeat [expr {int(ceil($reach))}] 0.0]
  foreach cell [$block getInsts] {
    set master [$cell getMaster]
    if {[$master isBlock] || ![$cell isPlaced]} continue
    set cbox [$cell getBBox]
    set cy [expr {([$cbox yMin] + [$cbox yMax]) / 2.0 / $dbu}]
    if {$cy < $y0 || $cy > $y1} continue
    set cx [expr {([$cbox xMin] + [$cbox xMax]) / 2.0 / $dbu}]
    set distance [expr {$mirrored ? $cx - $edge : $edge - $cx}]
    if {$distance < 0 || $distance >= $reach} continue
    set kind [cell_kind $cell]
    dict incr counts $kind
    dict incr total $kind
    set low [expr {($mirrored ? [$cbox xMin] / double($dbu) - $edge : $edge - [$cbox xMax] / double($dbu))}]
    set high [expr {$low + [$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    for {set strip 0} {$strip < [llength $area]} {incr strip} {
      set overlap [expr {min($high, $strip + 1.0) - max($low, double($strip))}]
      if {$overlap > 0} {
        lset area $strip [expr {[lindex $area $strip] + $overlap * $height}]
      }
    }
  }
  set line [format "pin_edge %s %s edge %.3f:" [$inst getName] [$inst getOrient] $edge]
  foreach kind $kinds { append line " $kind [dict get $counts $kind]" }
  puts $line
  set line [format "pin_edge %s strips:" [$inst getName]]
  foreach value $area { append line [format " %.0f%%" [expr {100.0 * $value / ($y1 - $y0)}]] }
  puts $line
}
set line "pin_edge total:"
foreach kind $kinds { append line " $kind [dict get $total $kind]" }
puts $line
