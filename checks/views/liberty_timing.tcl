# Slack at every port of one level, timed flat on the routed database
# (openroad) or through the level's own timing model (sta), at one corner
if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
source flow/common/platform.tcl
source flow/common/model.tcl

set level $::env(VIEW_LEVEL)
set corner $::env(CHECK_CORNER)
set role $::env(CHECK_ROLE)

# design
if {$role eq "flat"} {
  read_db $::env(BUILD_DIR)/6_final.odb
  set extra_libs {}
  if {$level eq "transpose_buffer"} {
    set extra_libs [list $::env(PARTITION_DIR)/transpose_partition_$corner.lib]
  }
  read_kit_libs $corner $extra_libs
  if {$level eq "transpose_buffer"} {
    read_hold_model $::env(PARTITION_DIR)/transpose_partition_${corner}_min.lib
  }
} else {
  read_kit_libs $corner [list $::env(MODEL_LIB)]
  read_hold_model $::env(MODEL_MIN_LIB)
  read_verilog $::env(MODEL_WRAPPER)
  link_design ${level}_model
}

# Functional constraints as the models were written, without input drivers.
# The port delays count from the clock port here, not from the register
# nearest the mean arrival, because the model has no registers to pick.
# The SDC is therefore read as before the tree, and the clocks are
# propagated after it.
set ::clock_tree_built 0
set ::views_without_driver 1
rename ::set_driving_cell ::functional_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc constraints/$level/func.sdc
rename ::set_driving_cell {}
rename ::functional_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]
if {$role eq "flat"} {
  read_spef $::env(BUILD_DIR)/6_final.spef
}

set out [open $::env(CHECK_OUT) w]

# clock arrival at the registers, macros left out, for the model's insertion
if {$role eq "flat"} {
  foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        lappend times [expr {$time * 1e12}]
      }
    }
    if {[llength $times]} {
      puts $out [format "insertion %s %.1f %.1f %.1f %d" $name [tcl::mathfunc::min {*}$times] \
        [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }
  }
}
# Worst setup and hold slack of the paths from each input and to each
# output, none where no path passes. Clock ports are left out, since the
# paths through them include the level's internal paths, which a model lacks.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set counted 0
foreach object [get_ports *] {
  set port [get_full_name $object]
  set direction [get_property $object direction]
  if {$direction in {power ground}} {
    puts $out "supply $port $direction"
    continue
  }
  if {$port in $clock_ports} continue
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set slacks {}
  foreach path_delay {max min} {
    set worst none
    foreach path [find_timing_paths $side $object -path_delay $path_delay -group_path_count 1] {
      set slack [get_property $path slack]
      if {abs($slack) < 1e6 && ($worst eq "none" || $slack < $worst)} {
        set worst $slack
      }
    }
    lappend slacks [expr {$worst eq "none" ? "none" : [format %.2f $worst]}]
  }
  puts $out "port $port $direction [join $slacks { }]"
  incr counted
}
close $out
puts "liberty check: $role $level $corner, $counted ports written to $::env(CHECK_OUT)"
