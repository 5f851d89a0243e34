# Input checks of a level's timing model, from timing of its own routed
# database. write_timing_model gives each input one scalar setup and hold
# value, taken without the SDC's derates and at an ideal transition. Here
# each data input is timed with the derates, no clock uncertainty and zero
# input delay against its own clock, at each input transition, and the worst
# setup and hold slack of the paths that the same clock captures in a
# register or macro are written to table_file, a line for each port, edge
# and transition:
#   port clock rise|fall transition setup_slack hold_slack reference
# (slacks in ps, or none). The reference is 'period' for an input timed
# against its clock, or the bound in ps of a set_max_delay from the port.
# Paths that end at an output port or are captured by the other clock are
# left out, and the worst of up to 20 endpoints a clock is taken, so that a
# path to an output port hides no register. scripts/model_checks.py turns the table into the model's checks.
proc write_input_checks {clocks transitions table_file} {
  # each input's clocks, from its input delays as the session holds them
  set sdc_file [file join [file dirname $table_file] [file rootname [file tail $table_file]]_inputs.sdc]
  write_sdc -no_timestamp $sdc_file
  set port_clocks [dict create]
  set port_bounds [dict create]
  set file [open $sdc_file]
  # write_sdc continues long commands over lines
  foreach line [split [string map [list "\\\n" " "] [read $file]] "\n"] {
    if {[regexp {^set_input_delay .*-clock \[get_clocks \{([^\}]+)\}\].* \[get_ports \{([^\}]+)\}\]$} $line -> clock port]} {
      if {[dict exists $port_clocks $port] && $clock in [dict get $port_clocks $port]} continue
      dict lappend port_clocks $port $clock
    } elseif {[regexp {^set_max_delay } $line] && [regexp {\-from [^-]*get_ports} $line]} {
      if {[regexp { -to } $line] || ![regexp {([-0-9.e]+)\s*$} $line -> bound]} {
        error "model: a set_max_delay from ports is not handled: $line"
      }
      regexp {\-from (.*)$} $line -> from
      foreach {-> ports} [regexp -all -inline {get_ports \{([^\}]+)\}} $from] {
        foreach port $ports {
          dict set port_bounds $port $bound
        }
      }
    }
  }
  close $file
  set clock_ports {}
  foreach clock $clocks {
    foreach source [get_property [get_clocks $clock] sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  # An input with one clock gets a zero delay against it in place of its
  # own. The sign-off's SDC procedures refuse any other change to a delay with a
  # reference pin, so an input with two clocks keeps its delays and must
  # have no path (scan_en and test_mode, held by the mode).
  set data_inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports || $name in {VDD VSS}} continue
    if {![dict exists $port_clocks $name]} {
      dict set port_clocks $name {}
    }
    set own [dict get $port_clocks $name]
    if {[llength $own] == 1} {
      set_input_delay 0 -clock [lindex $own 0] $port
    }
    lappend data_inputs $port
  }
  # An input without a delay (the resets, bounded by set_max_delay
  # -ignore_clock_latency from the port) keeps the paths that its bound
  # times, and its check goes against the clock that captures them, as the
  # bound less the slack, so that the same bound in the level above gives
  # the model the flat slack. Written as the period less the slack, the
  # check was 10.9 ps optimistic for core_rst_n and 1,578 ps pessimistic for
  # fabric_rst_n (2,500 ps period against the 900 ps bound) on run 64, and
  # write_timing_model's own was 472.8 ps optimistic (run 59). The check
  # holds the bound only with it: the hand-off SDC carries it.
  foreach clock $clocks {
    set_clock_uncertainty -setup 0 [get_clocks $clock]
    set_clock_uncertainty -hold 0 [get_clocks $clock]
  }
  set table [open $table_file w]
  input_check_lines $table $data_inputs $transitions $port_clocks $port_bounds $clocks
  close $table
}

# The table lines of the data inputs, at each transition
proc input_check_lines {table data_inputs transitions port_clocks port_bounds clocks} {
  set found [dict create]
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
            set clock ""
            if {$end_clock ne "NULL" && $end_clock ne ""} {
              set clock [get_full_name $end_clock]
            } elseif {[llength $own] > 0} {
              continue
            }
            if {[llength $own] > 1} {
              error "model: input $name has delays against [join $own { and }] and a path to [get_full_name [get_property $path endpoint]]"
            }
            # A bound also holds at an end without a clock (run 64: core_rst_n's
            # worst path, 42.2 ps, ends at a gate of the reset logic).
            if {[llength $own] == 0 && $clock ne ""} {
              if {[dict exists $found $name] && [dict get $found $name] ne $clock} {
                error "model: input $name has paths captured by [dict get $found $name] and $clock"
              }
              dict set found $name $clock
            } elseif {$clock ne [lindex $own 0] && ![dict exists $port_bounds $name]} continue
            set slack [get_property $path slack]
            if {$worst eq "none" || $slack < $worst} {
              set worst $slack
            }
          }
          lappend slacks [expr {$worst eq "none" ? "none" : [format %.4f $worst]}]
        }
        set clock [lindex $own 0]
        set reference period
        # An input with a clock of its own and a bound from the port is timed
        # by the bound, at every end: the top's core_rst_n has a delay on
        # fabric_clk only so that the CTRL sender's synchronizer, which takes
        # it on a D input, counts as constrained. Written against the period,
        # its check was 1,558 ps pessimistic at SS (run 91).
        if {[llength $own] == 1 && [dict exists $port_bounds $name] && [lindex $slacks 0] ne "none"} {
          set reference [dict get $port_bounds $name]
        }
        if {[llength $own] == 0} {
          set clock [expr {[dict exists $found $name] ? [dict get $found $name] : [lindex $clocks 0]}]
          if {[lindex $slacks 0] ne "none"} {
            if {![dict exists $port_bounds $name]} {
              error "model: input $name has no input delay and no set_max_delay, but a path to $clock"
            }
            set reference [dict get $port_bounds $name]
          }
        }
        puts $table [join [list $name $clock $rf $transition {*}$slacks $reference] "\t"]
      }
    }
  }
}

# The --period arguments of scripts/model_checks.py for the clocks
proc model_periods {clocks} {
  set arguments {}
  foreach clock $clocks {
    lappend arguments --period "$clock=[get_property [get_clocks $clock] period]"
  }
  return $arguments
}

# Earliest clock-to-output of a level's outputs, for the model's hold. A
# write_timing_model arc has one delay table, from the latest path, and
# gives it to hold as well, which made the models' outputs optimistic for
# hold by up to 20.7 ps (partition) and 331.0 ps (top, ahb_hrdata) on runs
# 53 and 64. Each output is timed here at each load of the model's tables,
# without the derates as write_timing_model writes its arcs (the level
# above applies its own), for the earliest arrival from each clock's edge;
# the line of each port, clock, edge and load in table_file is
#   port clock rise|fall load_ff arrival_ps transition_ps
# and scripts/model_checks.py adds a second arc with these delays. The
# derates are taken out of the session, so this comes last in a view stage.
proc write_output_min_arcs {clocks loads table_file} {
  unset_timing_derate
  set outputs {}
  foreach port [all_outputs] {
    if {[get_full_name $port] in {VDD VSS}} continue
    lappend outputs $port
  }
  set table [open $table_file w]
  foreach load $loads {
    set_load $load $outputs
    foreach port $outputs {
      set name [get_full_name $port]
      foreach rf {rise fall} {
        set earliest [dict create]
        foreach path [find_timing_paths -${rf}_to $port -path_delay min -group_path_count 10 -endpoint_path_count 10] {
          set start_clock [get_property $path startpoint_clock]
          if {$start_clock eq "NULL" || $start_clock eq ""} continue
          set clock [get_full_name $start_clock]
          if {$clock ni $clocks} continue
          set last [lindex [get_property $path points] end]
          set arrival [get_property $last arrival]
          if {![dict exists $earliest $clock] || $arrival < [lindex [dict get $earliest $clock] 0]} {
            dict set earliest $clock [list $arrival [get_property [get_property $last pin] slew_min_$rf]]
          }
        }
        dict for {clock found} $earliest {
          lassign $found arrival slew
          puts $table [join [list $name $clock $rf $load [format %.4f $arrival] [format %.4f $slew]] "\t"]
        }
      }
    }
  }
  close $table
}

# The loads of the output tables of a model that write_timing_model wrote
proc model_loads {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if {![regexp {variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)} $text -> loads]} {
    error "model: $lib_file has no output load template"
  }
  return [lmap load [split $loads ","] {string trim $load}]
}

# A level's model for hold, read for the min delays beside its model of the
# same corner (with corner, in a session of several corners)
proc read_hold_model {lib {corner ""}} {
  if {$corner eq ""} {
    read_liberty -min $lib
  } else {
    read_liberty -corner $corner -min $lib
  }
}
