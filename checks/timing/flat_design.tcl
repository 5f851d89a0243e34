# Both levels read flat in OpenSTA, at one corner and in one mode; with
# CHECK_LEVEL=transpose_partition, the partition alone with its own SDC,
# whose driving cell on core_clk stands for what drives the hardened block.

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set check_level transpose_buffer
if {[info exists ::env(CHECK_LEVEL)]} {
  set check_level $::env(CHECK_LEVEL)
}
if {$check_level ni {transpose_buffer transpose_partition}} {
  puts "FAIL read: unknown level $check_level"
  exit 1
}
set partitions [expr {$check_level eq "transpose_buffer" ? {u_partition_0 u_partition_1 u_partition_2 u_partition_3} : {}}]
set failures {}
set warnings {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Every warning of a reading step is kept and judged below. A step that
# the reader rejects stops the session, since nothing after it can be trusted.
proc read_step {label command} {
  global warnings
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[string match "Warning*" $line]} {
      lappend warnings $line
    }
  }
  if {$failed} {
    fail "read: $label: $message"
    exit 1
  }
}

# Input files
set partition_netlist $::env(PARTITION_NETLIST)
set partition_spef $::env(PARTITION_SPEF)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set sdc constraints/$check_level/$mode.sdc
set inputs [list $partition_netlist $partition_spef $sdc]
if {$check_level eq "transpose_buffer"} {
  lappend inputs $top_netlist $top_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "read: $file is missing"
  }
}
if {[llength $failures]} {
  exit 1
}

# Kit libraries, every threshold flavour
# Libraries are picked as the flow picks them, leaving out the kit's 250407
# reissue of some FF libraries. The register files have one typical view
# for every corner.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    set found {}
    foreach library [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] {
      if {![string match *250407* $library]} {
        lappend found $library
      }
    }
    if {[llength $found] != 1} {
      fail "read: [llength $found] libraries for $group $vt $corner in $lib_dir"
      exit 1
    }
    lappend libraries {*}$found
  }
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib
foreach library $libraries {
  read_step [file tail $library] [list read_liberty $library]
}

# Netlists
read_step $partition_netlist [list read_verilog $partition_netlist]
if {$check_level eq "transpose_buffer"} {
  read_step $top_netlist [list read_verilog $top_netlist]
}
read_step link [list link_design $check_level]

# Parasitics
# The top's SPEF goes first. OpenSTA joins the two halves of a boundary
# net only in this order, and read the other way round it drops the
# partition's half of every net that crosses the boundary.
if {$check_level eq "transpose_buffer"} {
  read_step $top_spef [list read_spef $top_spef]
  foreach instance $partitions {
    read_step "$partition_spef at $instance" [list read_spef -path $instance $partition_spef]
  }
} else {
  read_step $partition_spef [list read_spef $partition_spef]
}

# Constraints of the mode
set ::clock_tree_built 1
read_step $sdc [list read_sdc $sdc]

# Warnings while reading
# The kit's Liberty files warn about timing groups on output pins (1212).
# Black boxes (198) are counted as instances below. The last partition's
# line_out_* ports are open at the top, so the reader finds no outside net
# for them (1655); that is accepted only for a port with no net outside.
set black_boxes {}
set unexpected {}
foreach line $warnings {
  if {[string match "Warning 1212:*" $line]} continue
  if {[regexp {^Warning 198: .* module (\S+) not found} $line -> module]} {
    lappend black_boxes $module
    continue
  }
  if {[regexp {^Warning 1655: .* not connected to net (\S+)\.$} $line -> pin_name]} {
    set pin [get_pins -quiet $pin_name]
    set outside [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin ne "" && ($outside eq "" || $outside eq "NULL")} continue
  }
  lappend unexpected $line
}
foreach line [lrange $unexpected 0 19] {
  puts $line
}
if {[llength $unexpected]} {
  fail "read: [llength $unexpected] unexpected warnings while reading"
}

# Unlinked instances
# Tap, filler and decap cells have no Liberty view and carry no timing.
# Any other black box is an unlinked instance.
set unlinked_limit 0
set unlinked 0
set physical 0
foreach module [lsort -unique $black_boxes] {
  set count [llength [get_cells -hierarchical -filter "ref_name == $module"]]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $module]} {
    incr physical $count
  } else {
    incr unlinked $count
    puts "unlinked: $count instances of $module"
  }
}
puts "link: [sta::network_leaf_instance_count] leaf instances, $physical physical-only, $unlinked unlinked"
if {$unlinked > $unlinked_limit} {
  fail "link: $unlinked unlinked instances (limit $unlinked_limit)"
}

# Unannotated nets
# A driver whose net has no load needs no parasitics (unread AHB data
# bits, for example), so it is counted apart.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated_limit 0
set unannotated {}
set loadless 0
set partial 0
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count kind]} {
    set section [expr {$kind eq "" ? "none" : "partial"}]
    continue
  }
  if {$line eq "" || ($section eq "partial" && [regexp {^  \S+$} $line])} continue
  if {![regexp {^ (\S+)$} $line -> driver]} {
    fail "read: unparsed annotation line '$line'"
    continue
  }
  if {$section eq "partial"} {
    incr partial
    lappend unannotated $driver
    continue
  }

  # A driver that can't be found is counted as loaded.
  set driver_pin [sta::find_pin $driver]
  set loads [expr {$driver_pin eq "NULL"}]
  set net [expr {$driver_pin eq "NULL" ? "" : [get_nets -quiet -of_objects $driver_pin]}]
  if {$net ne "" && $net ne "NULL"} {
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {([$pin is_leaf] || [$pin is_top_level_port]) && [$pin is_load]} {
        incr loads
      }
    }
    $pins finish
  }
  if {$loads == 0} {
    incr loadless
  } else {
    lappend unannotated $driver
  }
}
if {$section eq ""} {
  fail "read: no parasitic annotation report"
}
foreach driver [lrange $unannotated 0 19] {
  puts "unannotated: $driver"
}
puts "parasitics: [llength $unannotated] loaded drivers without full parasitics ($partial partly annotated),\
  $loadless drivers without a load"
if {[llength $unannotated] > $unannotated_limit} {
  fail "parasitics: [llength $unannotated] loaded drivers without full parasitics (limit $unannotated_limit)"
}

# Clocks of the mode
foreach name [expr {$check_level eq "transpose_buffer" ? {core_clk fabric_clk} : {core_clk}}] {
  set clock [get_clocks -quiet $name]
  if {$clock eq ""} {
    fail "section: $mode has no clock $name"
  } elseif {![$clock is_propagated]} {
    fail "section: $name is not propagated in $mode"
  }
}

# Clock gates held open
# The kit's clock gates pass a rising edge only on their CLK to GCLK arc
# without a condition, which the timer takes as disabled once ENA or SE is
# held at 1 (SE in shift mode). Every register behind such a gate would go
# untimed, so a gate input held at 1 is set to unknown instead, and the
# timer's warning that this differs from the propagated value is muted.
set held {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  foreach pin_name {ENA SE} {
    set pin [get_pins [get_full_name $gate]/$pin_name]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held $pin
    }
  }
}
if {[llength $held]} {
  suppress_msg 1521
  set_logic_dc $held
}
puts "clock gates: [llength $held] inputs held at 1 set to unknown"

# Every register clock pin must see a rising edge of a clock.
# The search runs first, because this OpenSTA crashes on an arrival
# property asked for before any search.
worst_slack -max
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "no clock edge at [get_full_name $pin]"
    }
  }
}
if {$unclocked} {
  fail "section: $unclocked register clock pins get no clock edge in $mode"
}
