# Hand-off views of the routed top: VIEW is abstract, or SS, TT or FF
source flow/common/platform.tcl
source flow/common/model.tcl

read_db $::env(BUILD_DIR)/6_final.odb
set view $::env(VIEW)
set partition_dir $::env(PARTITION_DIR)

# Abstract
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/transpose_buffer.lef
  exit
}

# Timing model, one corner a session
# With several corners loaded every view gets the slow clock-to-output.
read_kit_libs $view [list $partition_dir/transpose_partition_$view.lib]
read_hold_model $partition_dir/transpose_partition_${view}_min.lib
set ::clock_tree_built 1
set ::views_without_driver 1

# The functional SDC sets a driving cell on every input, and
# write_timing_model would count that cell into every arc, so the model
# is written without it. The SDC is read in the global namespace.
rename ::set_driving_cell ::functional_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc constraints/transpose_buffer/func.sdc
rename ::set_driving_cell {}
rename ::functional_set_driving_cell ::set_driving_cell

read_spef $::env(BUILD_DIR)/6_final.spef
set arcs $::env(BUILD_DIR)/transpose_buffer_${view}_arcs.lib
write_timing_model -library_name transpose_buffer_$view -cell_name transpose_buffer $arcs

# Input checks timed on the database with the derates, over the input
# transition up to 90 ps, as for the partition's model. The resets keep
# their set_max_delay here, so their checks give the same slack as that
# bound (written as a setup check against their clock).
write_input_checks {core_clk fabric_clk} {0 30 60 90} $::env(BUILD_DIR)/transpose_buffer_${view}_checks.tsv

# Mean insertion of the top's own registers and macros
set insertion [open $::env(BUILD_DIR)/transpose_buffer_$view.insertion w]
puts $insertion [format %.1f [mean_clock_arrival core_clk]]
close $insertion

# Earliest clock-to-output of each output (flow/common/model.tcl), for the
# model for hold, read with read_liberty -min beside the model: it takes
# the derates out of the session, so it comes last.
write_output_min_arcs {core_clk fabric_clk} [model_loads $arcs] $::env(BUILD_DIR)/transpose_buffer_${view}_min_arcs.tsv
puts [exec python3 scripts/model_checks.py $arcs $::env(BUILD_DIR)/transpose_buffer_${view}_checks.tsv \
  --min-arcs $::env(BUILD_DIR)/transpose_buffer_${view}_min_arcs.tsv --min-out $::env(BUILD_DIR)/transpose_buffer_${view}_min.lib \
  {*}[model_periods {core_clk fabric_clk}] --out $::env(BUILD_DIR)/transpose_buffer_$view.lib]
