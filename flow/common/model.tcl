# Input checks of a level's timing model, from timing of its own routed
# database. write_timing_model gives each input one scalar setup and hold
# value, taken without the SDC's derates and at an ideal transition. Here
# each data input is timed with the derates, no clock uncertainty and zero
# input delay against its own clock, at each input transition, and the worst
# setup and hold slack of the paths that the same clock captures in a
# register or macro are written to table_file, a line for each port, edge
# and transition:
#   port clock rise|fall transition setup_slack hold_slack   (ps, or none)
# Paths that end at an output port or are captured by the other clock are
# left out, and the worst of up to 20 endpoints a clock is taken, so that a
# path to an output port hides no register. scripts/model_checks.py turns the table into the model's checks.
proc write_input_checks {clocks transitions table_file} {
  # each input's clocks, from its input delays as the session holds them
  set sdc_file [file join [file dirname $table_file] [file rootname [file tail $table_file]]_inputs.sdc]
  write_sdc -no_timestamp $sdc_file
  set port_clocks [dict create]
  set file [open $sdc_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
      if {[dict exists $port_clocks $port] && $clock in [dict get $port_clocks $port]} continue
      dict lappend port_clocks $port $clock
    }
  }
  close $file
  set clock_ports {}
  foreach clock $clocks {
    foreach source [get_property [get_clocks $clock] sources] {
      lappend clock_ports [get_full_name $source]
    }
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
  }
  # An input with one clock gets a zero delay against it in place of its
  # own. The sign-off's SDC procedures refuse any other change to a delay with a
  # reference pin, so an input with two clocks keeps its delays and must
  # have no path (scan_en and test_mode, held by the mode).
  set data_inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {VDD VSS}} continue
    lappend data_inputs $port
    if {![dict exists $port_clocks $name]} {
      dict set port_clocks $name {}
    }
    set own [dict get $port_clocks $name]
    if {[llength $own] == 1} {
      set_input_delay 0 -clock [lindex $own 0] $port
    }
  }
  # An input without a delay (the resets, bounded by set_max_delay
  # -ignore_clock_latency from the port) keeps the paths that its bound
  # times, and its check goes against the clock that captures them, as the
  # period less the slack. That check cannot hold the bound: on run 64 it is
  # 10.9 ps optimistic for core_rst_n and 1,578 ps pessimistic for
  # fabric_rst_n (2,500 ps period against the 900 ps bound), where
  # write_timing_model's own was 472.8 ps optimistic (run 59). The hand-off
  # SDC carries the bound.
  set found [dict create]
  set table [open $table_file w]
  foreach transition $transitions {
    set_input_transition $transition $data_inputs
    foreach port $data_inputs {
      set name [get_full_name $port]
      set own [dict get $port_clocks $name]
      foreach rf {rise fall} {
        set slacks {}
        foreach path_delay {max min} {
          set worst none
          foreach path [find_timing_paths -${rf}_from $port -path_delay $path_delay -group_path_count 20 -endpoint_path_count 1] {
            if {[get_property [get_property $path endpoint] is_port]} continue
            set end_clock [get_property $path endpoint_clock]
            if {$end_clock eq "NULL" || $end_clock eq ""} continue
            set clock [get_full_name $end_clock]
            if {[llength $own] > 1} {
              error "model: input $name has delays against [join $own { and }] and a path to [get_full_name [get_property $path endpoint]]"
            }
            if {[llength $own] == 0} {
              if {[dict exists $found $name] && [dict get $found $name] ne $clock} {
                error "model: input $name has paths captured by [dict get $found $name] and $clock"
              }
              dict set found $name $clock
            } elseif {$clock ne [lindex $own 0]} continue
            set slack [get_property $path slack]
            if {$worst eq "none" || $slack < $worst} {
              set worst $slack
            }
          }
          lappend slacks [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
        }
        set clock [lindex $own 0]
        if {[llength $own] == 0} {
          set clock [expr {[dict exists $found $name] ? [dict get $found $name] : [lindex $clocks 0]}]
        }
        puts $table [join [list $name $clock $rf $transition {*}$slacks] "\t"]
      }
    }
  }
  close $table
}

# The --period arguments of scripts/model_checks.py for the clocks
proc model_periods {clocks} {
  set arguments {}
  foreach clock $clocks {
    lappend arguments --period "$clock=[get_property [get_clocks $clock] period]"
  }
  return $arguments
}
