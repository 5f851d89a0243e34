# Well taps and tie cells
source flow/common/platform.tcl
set_thread_count 4

read_db $::env(BUILD_DIR)/2_5_pdn.odb
read_kit_libs SS [list $::env(PARTITION_DIR)/transpose_partition_SS.lib]

# The kit's taps must stand within 25 um of every cell along its row. The
# rows were cut 1 um around every macro at the macro stage. Here the halo
# above and below a macro is one row, because tapcell cuts the rows again
# and a 1 um halo would drop the port buffer rows, which start 0.276 um
# over the partitions.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 \
  -halo_width_x 1.0 \
  -halo_width_y 0.27 \
  -row_min_width 14.0

# one tie cell for each constant input, placed beside its load
set block [ord::get_db_block]
set tie_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master] && $master ni $tie_masters} {
    lappend tie_masters $master
  }
}
foreach master $tie_masters {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout -separation 0 */$master/$port
}

# One tie cell then drives each reorder slice's whole write mask, the one
# beside its middle bit. A tie for every mask bit put 64 cells against each
# slice's pin edge, among the pins that the router must reach (runs 14 to 16).
foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "fakeregfile_64x64"} continue
  set mask [[$slice findITerm {wmask_in[32]}] getNet]
  foreach iterm [$slice getITerms] {
    if {![string match wmask_in* [[$iterm getMTerm] getName]]} continue
    set net [$iterm getNet]
    if {$net eq $mask} continue
    set tie [[$net getFirstOutput] getInst]
    if {![string match TIEHI* [[$tie getMaster] getName]] || [llength [$net getITerms]] != 2} {
      error "[$slice getName] [[$iterm getMTerm] getName] has no tie cell of its own"
    }
    $iterm disconnect
    $iterm connect $mask
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
  puts "taps: [$slice getName] write mask on one tie cell"
}
global_connect

write_db $::env(BUILD_DIR)/2_6_taps.odb
