# Bank placement
source flow/common/platform.tcl

read_db $::env(BUILD_DIR)/2_2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# banks by name, found among the instances of the bank macro
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {u_bank([0-3])} [$inst getName] -> index]} {
    error "bank macro [$inst getName] has no bank index in its name"
  }
  dict set banks $index $inst
}
if {[dict size $banks] != 4} {
  error "expected four bank macros, found [dict size $banks]"
}

# The line corridor runs under the banks. Their lower edge sits on a row
# boundary and on the M4 track grid, so that every bank pin is on a track.
# The corridor is 35.6 um tall: at 20 um the line pins took 84% of its M4
# and M6 tracks and the global route overflowed along it (horizontal
# congestion on the line register's outputs and the crossbar's taps).
set bank_bottom 36.72
set bank_width 8.36

# All bank pins are on one side. Banks 0 and 1 face each other across one
# pin channel, banks 2 and 3 across another, and banks 1 and 2 stand back
# to back. Banks 0 and 3 stand flush with the core's edges, so no short row
# is left beside a bank.
set site 0.054
set channel [expr {floor(($core_right - $core_left - 4 * $bank_width) / 2 / $site) * $site}]
set bank_left [dict create \
  0 $core_left \
  1 [expr {$core_left + $bank_width + $channel}] \
  2 [expr {$core_left + 2 * $bank_width + $channel}] \
  3 [expr {$core_right - $bank_width}]]
set bank_orientation [dict create 0 MY 1 R0 2 MY 3 R0]
puts [format "macros: pin channels %.3f um wide" $channel]

foreach index {0 1 2 3} {
  place_macro -macro_name [[dict get $banks $index] getName] \
    -location [list [dict get $bank_left $index] $bank_bottom] \
    -orientation [dict get $bank_orientation $index]
}

# halos: rows are cut 2 um around each bank
cut_rows -halo_width_x 2.0 -halo_width_y 2.0 -row_min_width 14.0

foreach index {0 1 2 3} {
  set inst [dict get $banks $index]
  set box [$inst getBBox]
  puts [format "macros: %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

write_db $::env(BUILD_DIR)/2_3_macros.odb
