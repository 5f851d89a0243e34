# Well taps and tie cells
source flow/common/platform.tcl
set_thread_count 4

read_db $::env(BUILD_DIR)/2_5_pdn.odb
read_kit_libs SS [list $::env(PARTITION_DIR)/transpose_partition_SS.lib]

# The kit's taps must stand within 25 um of every cell along its row. The
# rows were cut with the same halo at the macro stage.
tapcell \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 \
  -halo_width_x 1.0 \
  -halo_width_y 1.0 \
  -row_min_width 14.0

# one tie cell for each constant input, placed beside its load later
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master] && $master ni $tie_masters} {
    lappend tie_masters $master
  }
}
foreach master $tie_masters {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout -separation 0 */$master/$port
}
global_connect

write_db $::env(BUILD_DIR)/2_6_taps.odb
