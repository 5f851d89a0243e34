# Clock arrival, skew and slew through both levels (or the partition alone), one mode at one corner

source checks/timing/flat_design.tcl

# Clock tree pins
# A pin of the tree is one that the timer counts as clock network. An
# instance whose outputs are not in it is a sink, and its clock inputs are
# the sink pins (register clocks, the register files' rclk and wclk).
set tree_pins {}
set sinks {}
foreach clock [all_clocks] {
  lappend tree_pins {*}[$clock sources]
}
set instances [sta::leaf_instance_iterator]
while {[$instances has_next]} {
  set instance [$instances next]
  set inputs {}
  set drives_clock 0
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {![sta::is_clock $pin]} continue
    lappend tree_pins $pin
    if {[$pin is_load]} {
      lappend inputs $pin
    } else {
      set drives_clock 1
    }
  }
  $pins finish
  if {!$drives_clock} {
    lappend sinks {*}$inputs
  }
}
$instances finish
puts "clock tree: [llength $tree_pins] pins, [llength $sinks] sinks"
if {![llength $sinks]} {
  fail "section: no clock sink in $mode at $corner"
}

set figures {}

# Insertion and skew of core_clk, in functional mode at the slow corner
# Each sink's arrival is taken midway between its early and late arrival,
# which removes the derates of the SDC. A limit given in the environment
# can only tighten the specification's.
if {$mode eq "func" && $corner eq "SS" && $check_level eq "transpose_buffer"} {
  set insertion_limit 595.0
  if {[info exists ::env(INSERTION_LIMIT_PS)]} {
    set insertion_limit [expr {min($insertion_limit, $::env(INSERTION_LIMIT_PS))}]
  }
  set skew_limit 100.0
  if {[info exists ::env(SKEW_LIMIT_PS)]} {
    set skew_limit [expr {min($skew_limit, $::env(SKEW_LIMIT_PS))}]
  }
  set core_clock [get_clocks core_clk]
  set arrivals {}
  set levels {}
  set macro_pins 0
  foreach pin $sinks {
    if {$core_clock ni [get_property $pin clocks]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e20 || abs($late) > 1e20} {
      fail "section: no core_clk arrival at [get_full_name $pin]"
      continue
    }
    set arrival [expr {($early + $late) / 2.0}]
    lappend arrivals [list $arrival [get_full_name $pin]]
    set level [lindex [split [get_full_name $pin] /] 0]
    if {$level ni $partitions} {
      set level top
    }
    dict lappend levels $level $arrival
    if {[string match fakeregfile_* [get_property [$pin instance] ref_name]]} {
      incr macro_pins
    }
  }

  # Every register file clock pin must be a core_clk sink.
  set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
  set expected_pins [expr {2 * [llength $macros]}]
  if {$macro_pins != $expected_pins || $expected_pins == 0} {
    fail "section: $macro_pins register file clock pins reached by core_clk, of $expected_pins"
  }
  foreach level [concat top $partitions] {
    if {![dict exists $levels $level]} {
      fail "section: no core_clk sink in $level"
      continue
    }
    set values [dict get $levels $level]
    puts [format "arrival %-13s %6d sinks, %.1f to %.1f ps" $level [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  if {[llength $arrivals]} {
    set arrivals [lsort -real -index 0 $arrivals]
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    set sum 0.0
    foreach entry $arrivals {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    puts "earliest $earliest_pin, latest $latest_pin"
    lappend figures [format "core_clk %d sinks (%d register file pins), arrival min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
      [llength $arrivals] $macro_pins $earliest $mean $latest $skew]
    if {$latest > $insertion_limit} {
      fail [format "insertion: core_clk arrives at %s after %.1f ps (limit %.1f ps)" $latest_pin $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "skew: core_clk arrivals spread over %.1f ps, %s to %s (limit %.1f ps)" \
        $skew $earliest_pin $latest_pin $skew_limit]
    }
  }
}

# Clock path slew limit of the SDCs
# The tightest set_max_transition -clock_path of either level's SDCs holds
# at every pin of the flat tree. A value that is not a plain number fails.
set slew_limit ""
foreach file [glob constraints/*/*.sdc] {
  set handle [open $file]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![string match *-clock_path* $line]} continue
    set value ""
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[string is double -strict $word]} {
        set value $word
        break
      }
    }
    if {$value eq ""} {
      fail "section: unparsed clock slew limit in $file: $line"
    } elseif {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}

# The specification's 90 ps binds whatever the SDCs say, and an SDC set
# without the limit fails, since the tree is built against it.
set limit_source "SDC"
if {$slew_limit eq ""} {
  fail "section: no set_max_transition -clock_path in constraints/*/*.sdc"
  set slew_limit 90.0
  set limit_source "specification"
} elseif {$slew_limit > 90.0} {
  set slew_limit 90.0
  set limit_source "specification"
}
if {[info exists ::env(CLOCK_SLEW_LIMIT_PS)] && $::env(CLOCK_SLEW_LIMIT_PS) < $slew_limit} {
  set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
  set limit_source "command line"
}

# Slew at every tree pin
set worst_slew 0.0
set worst_pin ""
set over 0
foreach pin $tree_pins {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "section: no slew at [get_full_name $pin]"
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    incr over
    if {$over <= 20} {
      puts [format "slew %.1f ps at %s" $slew [get_full_name $pin]]
    }
  }
}
lappend figures [format "worst clock slew %.1f ps at %s (limit %.1f ps, %s)" \
  $worst_slew $worst_pin $slew_limit $limit_source]
if {$over} {
  fail [format "slew: %d clock tree pins over %.1f ps in %s at %s, worst %.1f ps at %s" \
    $over $slew_limit $mode $corner $worst_slew $worst_pin]
}

# Result line
set verdict PASS
if {[llength $failures]} {
  set kinds [lsort -unique [lmap failure $failures {lindex [split $failure :] 0}]]
  set verdict "FAIL ([join $kinds ", "])"
}
set line [format "%-8s %-3s %d tree pins, %s %s" $mode $corner [llength $tree_pins] [join $figures ", "] $verdict]
set result_name [expr {$check_level eq "transpose_buffer" ? "clock_tree" : "clock_tree_partition"}]
set result [open $::env(CHECK_DIR)/${result_name}_${mode}_${corner}.txt w]
puts $result $line
close $result
puts "clock tree: $line"
exit [expr {[llength $failures] > 0}]
