# Post-route ECO of the top: threshold swaps, then routed buffers for what is left
source flow/common/platform.tcl
source flow/common/reports.tcl

set build_dir $::env(BUILD_DIR)
set partition_dir $::env(PARTITION_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

# Parasitics in a child session
# OpenRCX rewrites the wires of the database that it extracts, and a later
# detailed route then starts from a broken layout, so the routed database is
# extracted by a session of its own and this one only reads the SPEF.
proc extract_routed {database spef log} {
  global platform_dir
  set commands [join [list \
    "read_db $database" \
    "define_process_corner -ext_model_index 0 X" \
    "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
    "write_spef $spef"] "\n"]
  exec openroad -no_init -exit -threads [sta::thread_count] << $commands > $log 2>@1
  if {![file exists $spef]} {
    error "extraction of $database wrote no SPEF, see $log"
  }
}

proc read_corner_parasitics {spef} {
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

set routed $build_dir/5_route.odb
set spef $build_dir/5_eco_route.spef
file delete $spef
extract_routed $routed $spef $build_dir/5_eco_extract.log

read_db $routed
pad_close_edge_pins
read_kit_corners {SS FF} [dict create \
  SS [list $partition_dir/transpose_partition_SS.lib] \
  FF [list $partition_dir/transpose_partition_FF.lib]]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
read_corner_parasitics $spef

# The SDC's port budgets count from the mean clock arrival, which is only
# right once the parasitics are in, so it is read after them. Read before
# them, the stage missed an input path that sign-off failed by 8.3 ps.
set ::clock_tree_built 1
read_sdc constraints/transpose_buffer/func.sdc
apply_cell_list flow/cells/approved_cells.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set approved [dict create]
set list_file [open flow/cells/approved_cells.txt]
foreach line [split [read $list_file] "\n"] {
  set name [string trim [lindex [split $line "#"] 0]]
  if {$name ne ""} {
    dict set approved $name 1
  }
}
close $list_file

# Threshold twin of a cell on the approved list, or nothing
proc vt_twin {master flavour} {
  global approved
  if {![regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour" twin] || $twin eq $master} {
    return ""
  }
  if {![dict exists $approved $twin]} {
    return ""
  }
  return $twin
}

# threshold of a kit cell, empty for a macro or a partition
proc flavour {master} {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> name]} {
    return ""
  }
  return $name
}

# SLVT share of the logic cells, as the cell check counts it, kept up to date
# by swap_cell
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_cells
  }
}

proc slvt_percent {} {
  global logic_cells slvt_cells
  return [expr {100.0 * $slvt_cells / $logic_cells}]
}

# A replaced cell drops the extracted parasitics of its nets, and the
# timer then reads those nets as far slower than they are (an SS setup of
# -1,306 ps after the swaps on run 16, against +2.4 ps with the SPEF read
# again). The SPEF is therefore read again after every batch of swaps; the
# wires are the same, since a twin has the same pins.
proc swap_cell {cell twin} {
  global slvt_cells changed
  set master [get_property $cell ref_name]
  replace_cell [get_full_name $cell] $twin
  incr slvt_cells [expr {[string match *_SL $twin] - [string match *_SL $master]}]
  lappend changed [get_full_name $cell]
}

# Cells of a path's data part, from the launching register to the endpoint
proc path_cells {path_end} {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return $cells
}

proc is_clock_cell {cell} {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

proc worst_output_slack {cell min_max} {
  set worst 1e30
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_$min_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc eco_figures {stage} {
  global report_dir
  report_corner_figures $stage $report_dir
  puts [format "figures %s: %d slew pins, %d capacitance pins, SLVT %.1f%%" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [slvt_percent]]
}

set changed {}
set locked {}
eco_figures 5_eco_before

# Late port registers
# The sign-off holds every port register within 45.45 ps of the port
# registers' mean clock arrival at SS. The tree stage balances the column's
# leaves on placement estimates, and its leaf delay buffers came out later on
# the route than there: in run 91 the nine response registers below
# clkbuf_leaf_50_core_clk_regs, behind three delay buffers, read 553.9 ps at
# sign-off against a mean of 496.0 ps, while the tree stage had put the
# column's latest leaf at 444.7 ps against its target of 436.9 ps (before
# the column head's delay). Here, on the extracted route at SS with the
# derates off, as the tree stage balances, a port register more than 30 ps
# after the mean makes the nearest leaf or port delay buffer above it give
# itself back, one buffer at most, while every register below that buffer
# keeps 10 ps of setup (with the derates) over the buffer's delay. The
# loads' net is routed again and extracted before the swaps, whose hold
# passes repair what the earlier clock costs the paths launched there.
# This reading of run 91 had those registers at 560.7 ps against a mean of
# 511.0 ps, 8 ps less than the sign-off's 57.9 ps, so the 30 ps leave that
# much and more below the limit.
proc port_register_clock_pins {clock skip_ports} {
  set clocked [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set clocked [get_full_name [get_cells -of_objects $pin]] 1
  }
  set pins [dict create]
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[lsearch -exact $skip_ports [get_full_name $port]] >= 0} continue
    if {[get_property $port direction] eq "input"} {
      set ends [sta::get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [sta::get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[string match SDFH* [get_property $cell ref_name]] && [dict exists $clocked [get_full_name $cell]]} {
        dict set pins [get_full_name $cell]/CLK 1
      }
    }
  }
  return [dict keys $pins]
}

# nearest delay buffer of the tree stage above a clock pin, through buffers
# and clock gates, or nothing
proc nearest_delay_buffer {clock_pin} {
  set net [[sta::sta_to_db_pin [get_pins $clock_pin]] getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set name [$driver getName]
    if {[string match clkdelay_leaf* $name] || [string match clkdelay_port* $name]} {
      return $driver
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# register clock pins below a net of the clock tree
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# worst setup slack at the data inputs of the registers of these clock pins
proc capture_setup_slack {clock_pins} {
  set worst 1e30
  foreach clock_pin $clock_pins {
    set cell [get_cells -of_objects [get_pins $clock_pin]]
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[get_full_name $pin] eq $clock_pin} continue
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, $slack)}]
      }
    }
  }
  return $worst
}

set clock_taken {}
# One pass: a taken-out buffer's net has no parasitics until it is routed.
foreach pass {1} {
  set port_pins [port_register_clock_pins core_clk {core_clk fabric_clk}]
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set arrivals [dict create]
  foreach pin $port_pins {
    dict set arrivals $pin [get_property [get_pins $pin] arrival_max_rise]
  }
  set port_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set candidates [dict create]
  dict for {pin arrival} $arrivals {
    if {$arrival - $port_mean <= 30.0} continue
    set buffer [nearest_delay_buffer $pin]
    if {$buffer eq ""} {
      puts [format "eco: late port register %s at %.1f ps (mean %.1f ps) has no delay buffer above it" \
        $pin $arrival $port_mean]
      continue
    }
    set buffer_name [$buffer getName]
    set delay [expr {[get_property [get_pins $buffer_name/Y] arrival_max_rise] - \
      [get_property [get_pins $buffer_name/A] arrival_max_rise]}]
    if {![dict exists $candidates $buffer_name] || $arrival > [lindex [dict get $candidates $buffer_name] 1]} {
      dict set candidates $buffer_name [list $buffer $arrival $delay $pin]
    }
  }
  read_sdc constraints/transpose_buffer/func.sdc
  set taken 0
  dict for {buffer_name entry} $candidates {
    lassign $entry buffer arrival delay pin
    set sinks [clock_sinks [[$buffer findITerm Y] getNet]]
    set slack [capture_setup_slack $sinks]
    if {$slack < $delay + 10.0} {
      puts [format "eco: late port register %s at %.1f ps (mean %.1f ps) keeps %s (%.1f ps), setup %.1f ps at its %d registers" \
        $pin $arrival $port_mean $buffer_name $delay $slack [llength $sinks]]
      continue
    }
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
    lappend clock_taken [$input_net getName]
    incr taken
    puts [format "eco: late port register %s at %.1f ps (mean %.1f ps): %s (%.1f ps) taken out above %d registers, setup %.1f ps" \
      $pin $arrival $port_mean $buffer_name $delay [llength $sinks] $slack]
  }
}
puts "eco: [llength $clock_taken] delay buffers taken out above late port registers"

if {[llength $clock_taken] > 0} {
  global_route -start_incremental
  foreach name [lsort -unique $clock_taken] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_iterations 30
  set_routing_layers -signal M2-M7 -clock M5-M7
  file delete $report_dir/5_eco_clock_drc.rpt
  detailed_route -droute_end_iter 20 -verbose 1 -output_drc $report_dir/5_eco_clock_drc.rpt
  set markers 0
  if {[file exists $report_dir/5_eco_clock_drc.rpt]} {
    set report [open $report_dir/5_eco_clock_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  if {$markers > 0} {
    error "route of the clock nets left $markers markers, see $report_dir/5_eco_clock_drc.rpt"
  }
  set clock_db $build_dir/5_eco_clock.odb
  write_db $clock_db
  set spef $build_dir/5_eco_clock.spef
  file delete $spef
  extract_routed $clock_db $spef $build_dir/5_eco_extract_clock.log
  file delete $clock_db
  read_corner_parasitics $spef
  eco_figures 5_eco_clock
}
set slvt_cap 24.5

# Setup: SLVT twins along the failing paths at SS
# A twin has the same footprint and pins, so no wire moves. The cell list
# has no SLVT registers, so an RVT register on a failing path takes its LVT
# twin, which is faster from clock to output and needs less setup. The
# clock tree stays. A cell whose output holds less than 10 ps of hold is left
# alone, because SLVT is also faster at FF. Each pass picks its cells on
# the timing as it stands and swaps them together, since path objects go
# stale once a cell is replaced or another search runs.
# An input port's budget counts from the mean clock arrival, and flat timing
# across both levels takes that mean over the partitions' sinks as well: in
# run 75 its reference pin arrived 10.1 ps later than the top's own (482.2
# against 472.1 ps at SS), and an input path that this stage left at +2.9 ps,
# scan_in[2] into partition 0, read -4.0 ps flat. Paths from the inputs are
# therefore repaired to a target 12 ps higher.
set setup_target 2.0
set input_setup_target 14.0
proc setup_swap_passes {label} {
  global setup_target input_setup_target slvt_cap spef
  set swapped 0
  for {set pass 1} {$pass <= 6} {incr pass} {
    # each search's paths are read before the next search
    set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $setup_target]
    set path_lists [lmap path_end $ends {path_cells $path_end}]
    set end_cells [lmap path_end $ends {get_cells -quiet -of_objects [get_property $path_end endpoint]}]
    set input_ends [find_timing_paths -path_delay max -scenes SS -from [all_inputs -no_clocks] \
      -group_path_count 2000 -endpoint_path_count 1 -slack_max $input_setup_target]
    set input_count [llength $input_ends]
    lappend path_lists {*}[lmap path_end $input_ends {path_cells $path_end}]
    if {![llength $path_lists]} break
    set picked [dict create]

    # A clock gate whose enable check fails takes its LVT twin, which needs
    # about 17 ps less setup at SS than the RVT gate. The line register's
    # enable into the gate _31239_ missed by 32.1 ps in run 55, on a path of
    # SLVT cells.
    foreach cell $end_cells {
      if {$cell eq "" || ![string match ICG* [get_property $cell ref_name]]} continue
      set twin [vt_twin [get_property $cell ref_name] L]
      if {$twin ne "" && [flavour [get_property $cell ref_name]] eq "R"} {
        dict set picked [get_full_name $cell] [list $cell $twin]
      }
    }
    foreach cells $path_lists {
      foreach cell $cells {
        set name [get_full_name $cell]
        if {[dict exists $picked $name]} continue
        set master [get_property $cell ref_name]
        if {[string match ICG* $master] || [is_clock_cell $cell]} continue
        if {[regexp {^(SDF|DFF)} $master]} {
          set twin [expr {[flavour $master] eq "R" ? [vt_twin $master L] : ""}]
        } else {
          set twin [vt_twin $master SL]
        }
        if {$twin eq ""} continue
        if {[worst_output_slack $cell min] < 10.0} continue
        dict set picked $name [list $cell $twin]
      }
    }
    set swaps 0
    dict for {name entry} $picked {
      if {[slvt_percent] >= $slvt_cap} break
      swap_cell {*}$entry
      incr swaps
      incr swapped
    }
    read_corner_parasitics $spef
    puts "eco: $label pass $pass, [llength $ends] endpoints under $setup_target ps, $input_count input paths under $input_setup_target ps, $swaps SLVT swaps"
    if {$swaps == 0} break
  }
  return $swapped
}
setup_swap_passes setup

# Hold: slower twins along the failing paths at FF and SS
# On each path the cell nearest the launching register that keeps 40 ps of
# setup at its output steps down one threshold (SLVT to LVT, LVT to RVT).
# SS is searched too, since after the setup swaps four scan shift paths of
# run 55 missed hold there by up to 2.2 ps while FF passed.
set hold_target 4.0
for {set pass 1} {$pass <= 4} {incr pass} {
  set ends 0
  set path_lists {}
  foreach scene {FF SS} {
    set found [find_timing_paths -path_delay min -scenes $scene -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $hold_target]
    incr ends [llength $found]
    foreach path_end $found {
      lappend path_lists [path_cells $path_end]
    }
  }
  if {$ends == 0} break
  set picked [dict create]
  foreach cells $path_lists {
    foreach cell $cells {
      if {[is_clock_cell $cell]} continue
      set master [get_property $cell ref_name]
      if {[flavour $master] eq ""} continue
      set twin [vt_twin $master [dict get {SL L L R R ""} [flavour $master]]]
      if {$twin eq "" || [worst_output_slack $cell max] < 40.0} continue
      dict set picked [get_full_name $cell] [list $cell $twin]
      break
    }
  }
  dict for {name entry} $picked {
    swap_cell {*}$entry
  }
  read_corner_parasitics $spef
  puts "eco: hold pass $pass, $ends endpoints under $hold_target ps, [dict size $picked] slower twins"
  if {[dict size $picked] == 0} break
}

# Slew: SLVT drivers on the nets over their limit at SS
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes SS
set slew_report [sta::redirect_string_end]
set picked [dict create]
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set twin [vt_twin $master SL]
    if {$twin eq "" || [regexp {^(SDF|DFF|ICG)} $master] || [is_clock_cell $cell]} continue
    if {[worst_output_slack $cell min] < 10.0} continue
    dict set picked [get_full_name $cell] [list $cell $twin]
  }
}
set swaps 0
dict for {name entry} $picked {
  if {[slvt_percent] >= $slvt_cap} break
  swap_cell {*}$entry
  incr swaps
}
read_corner_parasitics $spef
puts "eco: $swaps SLVT drivers on nets over their slew limit"

eco_figures 5_eco_swaps
puts "eco: [llength [lsort -unique $changed]] cells swapped"

# Cells for what the swaps leave
# An endpoint still under 0 ps of hold at FF or SS gets a delay cell at its pin,
# and the driver of a net still over its slew limit at SS goes one drive
# strength up. Both change the placement, so they are legalized with every
# other cell locked, and only their nets are routed again.
global_route -start_incremental
set hold_pins {}
foreach scene {FF SS} {
  foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 \
    -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port] && [lsearch -exact $hold_pins [get_full_name $pin]] < 0} {
      lappend hold_pins [get_full_name $pin]
    }
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
foreach pin_name $hold_pins {
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin_name -buffer_name eco_hold
}

puts "eco: [llength $hold_pins] hold delay cells"

# Hold in capture mode
# The tester drives both resets in capture mode, with test mode passing them
# through the synchronizers, and this stage and the repairs before it time
# the functional mode only, where the resets are asynchronous. A child
# session times the database as it stands against the capture SDC, and every
# register pin under 0 ps of hold there at FF or SS gets delay cells at its
# pin, one HB1 for each 12 ps short, at most three.
set capture_db $build_dir/5_eco_capture.odb
write_db $capture_db
set commands [join [list \
  "source flow/common/platform.tcl" \
  "read_db $capture_db" \
  "read_kit_corners {SS FF} {SS $partition_dir/transpose_partition_SS.lib FF $partition_dir/transpose_partition_FF.lib}" \
  "source \$platform_dir/setRC.tcl" \
  "set_layer_rc -layer M8 -resistance 8.4e-3" \
  "set_layer_rc -layer M9 -resistance 8.9e-3" \
  "foreach corner {SS FF} { read_spef -corner \$corner $spef }" \
  "set ::clock_tree_built 1" \
  "read_sdc constraints/transpose_buffer/capture.sdc" \
  "foreach scene {FF SS} { foreach path_end \[find_timing_paths -path_delay min -scenes \$scene -group_path_count 200 -endpoint_path_count 1 -slack_max 0\] { set pin \[get_property \$path_end endpoint\]; if {!\[get_property \$pin is_port\]} { puts \"capture hold \[get_full_name \$pin\] \[get_property \$path_end slack\]\" } } }" \
  "puts {capture hold timed}"] "\n"]
# The commands go to the child as a script file, not on its standard input:
# read from standard input, a command that fails is skipped and the session
# still exits with 0, so a capture SDC that did not load would read as no
# hold miss. From a file, the first error ends the child with 1 and exec
# stops this stage; the closing line is required as well.
set capture_script $build_dir/5_eco_capture.tcl
set script_file [open $capture_script w]
puts $script_file $commands
close $script_file
exec openroad -no_init -exit -threads [sta::thread_count] $capture_script > $build_dir/5_eco_capture.log 2>@1
file delete $capture_db $capture_script
set capture_log [open $build_dir/5_eco_capture.log]
set capture_short [dict create]
set capture_timed 0
foreach line [split [read $capture_log] "\n"] {
  if {[regexp {^capture hold (\S+) (\S+)$} $line -> pin_name slack]} {
    if {![dict exists $capture_short $pin_name] || $slack < [dict get $capture_short $pin_name]} {
      dict set capture_short $pin_name $slack
    }
  } elseif {$line eq "capture hold timed"} {
    set capture_timed 1
  }
}
close $capture_log
if {!$capture_timed} {
  error "the capture-mode timing session did not end, see $build_dir/5_eco_capture.log"
}
dict for {pin_name slack} $capture_short {
  set cells [expr {min(3, int(ceil(-$slack / 12.0)))}]
  for {set cell 0} {$cell < $cells} {incr cell} {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin_name -buffer_name eco_capture_hold
  }
  puts [format "eco: capture hold %s %.1f ps, %d delay cells" $pin_name $slack $cells]
}
puts "eco: [dict size $capture_short] capture-mode hold pins"

# Slew that the swaps leave
# No driver is sized up here: a driver sized up in run 52, in place or
# moved by the legalizer, made the ECO route stop with DRT-1231 on a
# neighbouring flop's scan enable pin, even after the driver went back to
# its old size. A net still over its limit gets a new BUFx4 instead, half
# way between its driver and the centre of its loads farther than 15 um,
# which takes those loads. Run 81 left two: a scan flop at the north edge
# driving an inverter 110 um south (329.2 ps against 320 ps), and the last
# repeater of partition 3's core_rst_n, 120 um from the pin (95.2 ps
# against the partition inputs' 90 ps).
sta::redirect_string_begin
report_check_types -max_slew -violators -scenes SS
set slew_report [sta::redirect_string_end]
set split_nets {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [get_full_name $net] in $split_nets} continue
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
  if {$driver eq "" || [is_clock_cell [get_cells -of_objects $driver]]} continue
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found dx dy
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found lx ly
    if {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu) <= 15.0} continue
    lappend far $load
    set sum_x [expr {$sum_x + $lx}]
    set sum_y [expr {$sum_y + $ly}]
  }
  if {[llength $far] == 0} {
    puts "eco: no far loads on [get_full_name $net], over its slew limit at $pin_name"
    continue
  }
  set x [expr {($dx + $sum_x / [llength $far]) / 2.0 / $dbu}]
  set y [expr {($dy + $sum_y / [llength $far]) / 2.0 / $dbu}]
  # A lone far load on a partition's input, whose limit is 90 ps, gets its
  # buffer beside the pin: half way, run 96 left partition 3's core_rst_n
  # at 111.5 ps at SS behind the buffer's half of the wire.
  if {[llength $far] == 1 && [[[[sta::sta_to_db_pin [lindex $far 0]] getInst] getMaster] isBlock]} {
    set x [expr {$sum_x / $dbu}]
    set y [expr {$sum_y / $dbu}]
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins $far -location [list $x $y] \
    -buffer_name eco_slew -net_name eco_slew_net
  lappend split_nets [get_full_name $net]
  puts [format "eco: %d far loads of %s on a buffer at (%.1f, %.1f) for %s" [llength $far] \
    [get_full_name $net] $x $y $pin_name]
}
puts "eco: [llength $split_nets] slew buffers"

set moved {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend moved $inst
  }
}
if {[llength $moved]} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of every net on a new cell
  set touched [dict create]
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_iterations 30
  puts "eco: [llength $moved] cells placed, [dict size $touched] nets to route again"

  # An ECO route can stop with DRT-1231 (a pin without an access point) on
  # a net that it did not touch, beside a new cell. The error names no net to
  # the script, so the wires of every signal net on the cells within 2 um of
  # the new ones go, then within 5 um, and the route runs again.
  set_routing_layers -signal M2-M7 -clock M5-M7
  file delete $report_dir/5_eco_drc.rpt
  foreach attempt {1 2 3} reach {0 2.0 5.0} {
    if {$reach > 0} {
      set released [dict create]
      set margin [expr {round($reach * $dbu)}]
      foreach moved_inst $moved {
        set around [$moved_inst getBBox]
        foreach inst [$block getInsts] {
          set box [$inst getBBox]
          if {[$box xMax] < [$around xMin] - $margin || [$box xMin] > [$around xMax] + $margin} continue
          if {[$box yMax] < [$around yMin] - $margin || [$box yMin] > [$around yMax] + $margin} continue
          if {[[$inst getMaster] isBlock]} continue
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
              dict set released [$net getName] $net
            }
          }
        }
      }
      dict for {name net} $released {
        odb::dbWire_destroy [$net getWire]
      }
      puts "eco: wires of [dict size $released] nets within $reach um of the moved cells released"
    }
    if {![catch {detailed_route -droute_end_iter 20 -verbose 1 -output_drc $report_dir/5_eco_drc.rpt} message]} break
    puts "eco: detailed route stopped: $message"
    if {![string match *DRT-1231* $message] || $attempt == 3} {
      error "ECO detailed route failed: $message"
    }
  }
  # The route of the new cells' nets ends clean or the stage fails: in run
  # 81 three passes left 7 markers and two shorts at the slew buffers.
  set markers 0
  if {[file exists $report_dir/5_eco_drc.rpt]} {
    set report [open $report_dir/5_eco_drc.rpt]
    set markers [regexp -all -line {^violation type:} [read $report]]
    close $report
  }
  if {$markers > 0} {
    error "ECO detailed route left $markers markers, see $report_dir/5_eco_drc.rpt"
  }
  puts "eco: detailed route of the new cells' nets without markers"

  # timing of the routed ECO, extracted again in a child session
  set eco_db $build_dir/5_eco_routed.odb
  write_db $eco_db
  set spef $build_dir/5_eco_routed.spef
  file delete $spef
  extract_routed $eco_db $spef $build_dir/5_eco_extract_routed.log
  read_corner_parasitics $spef
  file delete $eco_db
  # The routes above can cost the setup that the swaps reached: in run 92
  # the line register's path from rotation_select[2] went from +3.2 to
  # -1.2 ps. Twins keep every wire, so the swaps run again on this
  # extraction.
  setup_swap_passes "routed setup"
  eco_figures 5_eco
} else {
  global_route -end_incremental
}

write_db $build_dir/5_eco.odb
