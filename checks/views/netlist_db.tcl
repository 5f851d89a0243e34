# Hand-off netlist of one level against the routed database it was written from
source flow/common/platform.tcl

set level $::env(VIEW_LEVEL)
set failures 0
proc fail {kind message} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "FAIL $kind: $message"
  }
}

# routed database, in a database of its own
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(BUILD_DIR)/6_final.odb
set routed [[$routed_db getChip] getBlock]

# netlist, linked against the kit's and the partition's abstracts
set extra_lefs {}
if {$level eq "transpose_buffer"} {
  lappend extra_lefs $::env(PARTITION_DIR)/transpose_partition.lef
}
read_kit_lefs $extra_lefs
read_verilog $::env(CHECK_NETLIST)
link_design $level
set netlist [ord::get_db_block]

proc is_supply {object} {
  expr {[$object getSigType] in {POWER GROUND}}
}

# The Verilog reader keeps the escape of a bracket that is no bus index
# (line_out_data\[112\]3968), and the database does not.
proc plain {name} {
  string map {\\ {}} $name
}

# The netlist writer ties an open output of a block (partition 3's line
# bus, which ends the chain) to a net of its own (_NC512), so a net on that
# one pin counts as no net.
proc dangling {net} {
  expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}
}

# ports
set routed_ports [dict create]
foreach bterm [$routed getBTerms] {
  if {![is_supply $bterm]} {
    dict set routed_ports [plain [$bterm getName]] [$bterm getIoType]
  }
}
set port_count 0
foreach bterm [$netlist getBTerms] {
  if {[is_supply $bterm]} continue
  incr port_count
  set name [plain [$bterm getName]]
  if {![dict exists $routed_ports $name]} {
    fail ports "$name is a port of the netlist only"
  } elseif {[dict get $routed_ports $name] ne [$bterm getIoType]} {
    fail ports "$name is [$bterm getIoType] in the netlist and [dict get $routed_ports $name] in the database"
  }
  dict unset routed_ports $name
}
foreach name [dict keys $routed_ports] {
  fail ports "$name is a port of the database only"
}

# Instances with their masters and the net on every signal pin. Taps and
# fill are left out of the netlist on purpose.
set routed_instances [dict create]
foreach inst [$routed getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    dict set routed_instances [plain [$inst getName]] $inst
  }
}
set instance_count 0
set pin_count 0
foreach inst [$netlist getInsts] {
  incr instance_count
  set name [plain [$inst getName]]
  if {![dict exists $routed_instances $name]} {
    fail instances "$name ([[$inst getMaster] getName]) is in the netlist only"
    continue
  }
  set twin [dict get $routed_instances $name]
  dict unset routed_instances $name
  if {[[$inst getMaster] getName] ne [[$twin getMaster] getName]} {
    fail instances "$name is [[$inst getMaster] getName] in the netlist and [[$twin getMaster] getName] in the database"
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[is_supply $iterm]} continue
    incr pin_count
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set routed_net [[$twin findITerm $pin] getNet]
    set net_name [expr {$net eq "NULL" ? "none" : [plain [$net getName]]}]
    set routed_name [expr {$routed_net eq "NULL" ? "none" : [plain [$routed_net getName]]}]
    if {$net_name ne $routed_name && !([dangling $net] && [dangling $routed_net])} {
      fail connections "$name/$pin is on $net_name in the netlist and on $routed_name in the database"
    }
  }
}
foreach name [dict keys $routed_instances] {
  fail instances "$name is in the database only"
}

set verdict [expr {$failures ? "FAIL ($failures differences)" : "PASS"}]
puts "netlist_db: $level: $port_count ports, $instance_count instances, $pin_count signal pins compared"
puts "netlist_db: $verdict $::env(CHECK_NETLIST) against $::env(BUILD_DIR)/6_final.odb"
exit [expr {$failures > 0}]
