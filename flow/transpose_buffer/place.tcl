# Timing-driven global placement
source flow/common/platform.tcl
set_thread_count 4

read_db $::env(BUILD_DIR)/2_6_taps.odb
read_kit_libs SS [list $::env(PARTITION_DIR)/transpose_partition_SS.lib]
read_sdc constraints/transpose_buffer/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
apply_cell_list flow/cells/approved_cells.txt

# Logic in the column
# The strip east of the column is blocked while the netlist is placed, so
# that the column's clock tree never reaches along it. Left free, the placer
# drew the drain-done registers out to the partitions' pins, up to 310 um
# east. We use a blockage, not a region, because the placer counts no fixed
# instance inside a region: it left 5,100 cells on the reorder slices, and
# legalization packed them against the slices' pin edges at 85 to 99%
# (runs 14 to 16).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set column_right [[odb::dbDoubleProperty_find $block column_right] getValue]
set strip [odb::dbBlockage_create $block [expr {round(($column_right + 1.0) * $dbu)}] [$core yMin] \
  [$core xMax] [$core yMax]]

# Reorder pin channels
# Each gap between two slices of a row is held to 40% of its sites, so that
# the slices' pins keep their tracks. Left at the placer's density, the
# aligner filled the channel between slices 2 and 3 to 90% and the global
# route overflowed there after repair.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    lappend slices [list [$box yMin] [$box xMin] [$box xMax] [$box yMax]]
  }
}
set channels {}
set previous {}
foreach slice [lsort -integer -index 0 [lsort -integer -index 1 $slices]] {
  lassign $slice y0 x0 x1 y1
  if {$previous ne "" && [lindex $previous 0] == $y0 && $x0 - [lindex $previous 2] > 2.0 * $dbu} {
    set channel [odb::dbBlockage_create $block [lindex $previous 2] $y0 $x0 $y1]
    $channel setMaxDensity 40
    lappend channels $channel
  }
  set previous $slice
}
puts "place: [llength $channels] reorder pin channels held to 40% of their sites"

# Pin edge keep-outs
# Each slice has its 210 pins on one edge at 0.096 um. Placement and every
# later legalization keep the sites within 3.5 um of that edge free (beyond
# the 1 um halo and the end caps), so that the pins can escape on M4 and turn
# down to the cells.
set reach [expr {round(3.5 * $dbu)}]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend fixed [$inst getBBox]
  }
}
set keepouts 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set edge [expr {$mirrored ? [$box xMax] : [$box xMin]}]
  set far [expr {$mirrored ? $edge + $reach : $edge - $reach}]

  # the keep-out starts past the end caps and taps beside the edge
  set near $edge
  foreach cell $fixed {
    if {[$cell yMax] <= $y0 || [$cell yMin] >= $y1} continue
    if {$mirrored && [$cell xMin] >= $edge && [$cell xMin] < $far} {
      set near [expr {max($near, [$cell xMax])}]
    } elseif {!$mirrored && [$cell xMax] <= $edge && [$cell xMax] > $far} {
      set near [expr {min($near, [$cell xMin])}]
    }
  }
  if {$mirrored} {
    odb::dbBlockage_create $block $near $y0 $far $y1
  } else {
    odb::dbBlockage_create $block $far $y0 $near $y1
  }
  puts [format "place: %s pin edge free from %.3f to %.3f um" [$inst getName] \
    [expr {min($near, $far) / double($dbu)}] [expr {max($near, $far) / double($dbu)}]]
  incr keepouts
}
puts "place: $keepouts slice pin edges kept free to 3.5 um"

# The density penalty grows by at most 3% an iteration (the placer's
# default is 5%). At 5%, in runs 75, 81, 83 and 86, the overflow rose again
# at about iteration 340 (from 0.22 to 0.24); runs 75 and 81 came back and
# finished at iteration 426, but in runs 83 and 86, on the partition's
# later views, it kept rising, the wire length grew tenfold and the placer
# stopped on an infinite step (GPL-0305). A target density of 0.74 diverged
# the same way. At 3%, on run 84's views, the overflow fell without a rise
# and the placement finished at iteration 668 with 20% less wire than run
# 81's (2.02e5 um against 2.53e5 um).
global_placement -timing_driven -density 0.65 -pad_left 1 -pad_right 1 -max_phi_coef 1.03

# The legalizer would keep every later port and repair buffer out of the
# strip and the channels, so they go once the netlist's cells are placed.
odb::dbBlockage_destroy $strip
foreach channel $channels {
  odb::dbBlockage_destroy $channel
}

write_db $::env(BUILD_DIR)/3_1_gplace.odb
