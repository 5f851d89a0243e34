# Views of the routed partition for the top: VIEW is abstract, or SS, TT or FF
source flow/common/platform.tcl
source flow/common/reports.tcl
source flow/common/model.tcl

read_db $::env(BUILD_DIR)/6_final.odb
set view $::env(VIEW)

# Abstract and the extracted parasitics that the timing models read
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/transpose_partition.lef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/6_final.spef
  exit
}

# Timing model
# One corner a session, because with several loaded every view gets the slow
# clock-to-output. The views SDC has no driving cell, since write_timing_model
# would count it into every arc.
read_kit_libs $view
set ::clock_tree_built 1
read_sdc constraints/transpose_partition/views.sdc
read_spef $::env(BUILD_DIR)/6_final.spef
set arcs $::env(BUILD_DIR)/transpose_partition_${view}_arcs.lib
write_timing_model -library_name transpose_partition_$view -cell_name transpose_partition $arcs

# Input checks. write_timing_model gives each input one setup and one hold
# value, without the derates and at an ideal transition, which made the
# model optimistic by about 20 ps at every input and blind to the top's
# slow reset and test nets (700 ps at core_rst_n in run 59). Each data input
# is timed here (flow/common/model.tcl) at transitions up to 90 ps, the
# limit that the Transpose buffer specification (section Clock tree) sets
# on a tenth of the period, and scripts/model_checks.py turns the slacks
# into check tables and limits the inputs to 90 ps.
write_input_checks core_clk {0 30 60 90} $::env(BUILD_DIR)/transpose_partition_${view}_checks.tsv

# Mean insertion of the registers, which the top's clock trunk balances against
set insertion [open $::env(BUILD_DIR)/transpose_partition_$view.insertion w]
puts $insertion [format %.1f [mean_clock_arrival core_clk]]
close $insertion

# Earliest clock-to-output of each output (flow/common/model.tcl), for the
# model for hold, read with read_liberty -min beside the model: it takes
# the derates out of the session, so it comes last.
write_output_min_arcs core_clk [model_loads $arcs] $::env(BUILD_DIR)/transpose_partition_${view}_min_arcs.tsv
puts [exec python3 scripts/model_checks.py $arcs $::env(BUILD_DIR)/transpose_partition_${view}_checks.tsv \
  --min-arcs $::env(BUILD_DIR)/transpose_partition_${view}_min_arcs.tsv --min-out $::env(BUILD_DIR)/transpose_partition_${view}_min.lib \
  {*}[model_periods core_clk] --out $::env(BUILD_DIR)/transpose_partition_$view.lib]
