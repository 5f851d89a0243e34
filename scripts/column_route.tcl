# Side detailed route of the top's column alone, on a copy of a global-routed database
# COLUMN_DB names the database and COLUMN_DIR the folder for the log's
# marker reports; COLUMN_PASSES caps the passes (default: the router's own).
source flow/common/platform.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

read_db $::env(COLUMN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {round(([[odb::dbDoubleProperty_find $block column_right] getValue] + 1.0) * $dbu)}]

# Everything east of the column goes: the partitions, the strip's cells,
# the ports there and every net left with fewer than two pins.
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getBBox] xMin] >= $limit} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {[llength $pins] > 0 && [[lindex $pins 0] getBBox] ne "NULL" && [[[lindex $pins 0] getBBox] xMin] >= $limit} {
    odb::dbBTerm_destroy $bterm
  }
}
set nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbNet_destroy $net
    incr nets
  }
}
puts "column: $removed instances and $nets nets outside the column removed"

# guides for what is left, as in the flow's global route
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.15
pin_access
global_route -congestion_iterations 30 -verbose

set options {}
if {[info exists ::env(COLUMN_PASSES)]} {
  lappend options -droute_end_iter [expr {$::env(COLUMN_PASSES) - 1}]
}
detailed_route -verbose 1 {*}$options \
  -output_drc $::env(COLUMN_DIR)/column_drc.rpt -drc_report_iter_step 1
