# Shared steps of the partition's post-route stages (bank clocks and ECO):
# extraction in a child session, the approved cell list, and the legal
# placement and route of changed cells. Sourced after flow/common/platform.tcl;
# the sourcing script names its stage in `stage_name`.

# Extraction alone, when this file runs as the child session below
if {[info exists ::env(ECO_EXTRACT_DB)]} {
  source flow/common/platform.tcl
  read_db $::env(ECO_EXTRACT_DB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT_SPEF)
  exit
}

# Extracted parasitics
# OpenRCX rewrites the wires of the database that it extracts, and a
# detailed route after an in-session extraction began with 916,326 markers.
# The database is therefore saved and extracted in a child session, and
# this session only reads the SPEF, once for each corner.
proc read_extraction {name} {
  set odb $::env(BUILD_DIR)/$name.odb
  set spef $::env(BUILD_DIR)/$name.spef
  write_db $odb
  exec env ECO_EXTRACT_DB=$odb ECO_EXTRACT_SPEF=$spef \
    openroad -no_init -exit -threads 1 flow/transpose_partition/eco_common.tcl > $::env(BUILD_DIR)/$name.log 2>@1
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

# The approved cell list as a dict of names
proc approved_cells {} {
  set approved [dict create]
  set list_file [open flow/cells/approved_cells.txt]
  foreach line [split [read $list_file] "\n"] {
    set name [string trim [lindex [split $line "#"] 0]]
    if {$name ne ""} {
      dict set approved $name 1
    }
  }
  close $list_file
  return $approved
}

# Legal places for the new cells alone
# Every cell that kept its footprint is locked while the new ones are
# legalized, so that nothing moves under its wires. The wires of every net
# on a new or resized cell are routed again. `widths` holds each cell's
# width as routed; the global router must be following changes
# (global_route -start_incremental). `extra_nets` are nets that lost a
# load without touching a changed cell.
proc route_changed {widths {extra_nets {}}} {
  global report_dir block
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $widths $name]
        && [dict get $widths $name] == [[$inst getMaster] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $widths $name] && [dict get $widths $name] == [[$inst getMaster] getWidth]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net $extra_nets {
    dict set touched [$net getName] $net
  }
  destroy_wires [dict values $touched]
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${::stage_name}_congestion.rpt
  puts "figures ${::stage_name}: [dict size $touched] nets routed again"

  # Detailed route
  # The router can stop with DRT-1231 on a pin of a net that the ECO did not
  # touch. Those nets lose their wires too, and the route runs again.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -verbose 1 \
        -output_drc $report_dir/${::stage_name}_drc.rpt} message]} break
    if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set stuck {}
    foreach {match inst_name pin_name} [regexp -all -inline {(\S+)/(\S+) \(} $message] {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [set net [[$inst findITerm $pin_name] getNet]] ne "NULL"} {
        lappend stuck $net
      }
    }
    if {[llength $stuck] == 0} {
      error "DRT-1231 names no pin that could be released: $message"
    }
    puts "eco: detailed route stopped on [llength $stuck] nets, routed again without their wires"
    destroy_wires $stuck
  }
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Clock path slew
# The SDC's set_max_transition -clock_path is not applied by the timer's
# report_check_types (a one-buffer case with a 5 ps clock path limit read
# no violator), so clock pins are measured here: every pin that the timer
# counts as clock network, at the worst of the loaded corners, against the
# func SDC's clock path limit less `margin` ps. Returns the pins over it,
# and prints the worst pin as a figure of stage `label`.
proc clock_path_limit {} {
  set limit ""
  set sdc_file [open constraints/transpose_partition/func.sdc]
  foreach line [split [read $sdc_file] "\n"] {
    if {[regexp {^\s*set_max_transition\s+-clock_path\s+([\d.]+)} $line -> value]} {
      set limit $value
    }
  }
  close $sdc_file
  if {$limit eq ""} {
    error "eco: no set_max_transition -clock_path in the func SDC"
  }
  return $limit
}
proc clock_slew_violators {margin label} {
  set limit [expr {[clock_path_limit] - $margin}]
  set over {}
  set worst 0.0
  set worst_pin ""
  set count 0
  set instances [sta::leaf_instance_iterator]
  while {[$instances has_next]} {
    set pins [[$instances next] pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {![sta::is_clock $pin]} continue
      incr count
      set name [get_full_name $pin]
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $limit} {
        lappend over $name
      }
    }
    $pins finish
  }
  $instances finish
  if {$count == 0} {
    error "eco: no clock network pin found"
  }
  puts [format "figures %s: worst clock path slew %.1f ps at %s of %d clock pins, %d over %.1f ps" \
    $label $worst $worst_pin $count [llength $over] $limit]
  return $over
}
