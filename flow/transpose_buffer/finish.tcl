# Filler cells, final database, netlist, parasitics and the GDS stream of the top
source flow/common/platform.tcl
source flow/common/line_ends.tcl
source flow/common/reports.tcl

set partition_dir $::env(PARTITION_DIR)
read_db $::env(BUILD_DIR)/5_eco.odb

# the routes' line-end blockages are not part of the layout
remove_line_end_keepouts
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# Fill every free site
# The placement keep-outs beside the reorder slices' pins go first, or their
# rows get no filler and their n-wells reach no tap.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
check_supplies
report_cell_figures 6_final

set final $::env(BUILD_DIR)/6_final
write_db $final.odb
write_def $final.def

# netlist without the physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v

# Parasitics of the top's own wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final.spef

# Final timing on the extracted parasitics
# The platform gives M8 and M9 no resistance, which stops any report that
# reads the power grid's straps there, so they get the extraction rules'
# values first.
read_kit_corners {SS FF} [dict create \
  SS [list $partition_dir/transpose_partition_SS.lib] \
  FF [list $partition_dir/transpose_partition_FF.lib]]
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set ::clock_tree_built 1
read_sdc constraints/transpose_buffer/func.sdc
foreach corner {SS FF} {
  read_spef -corner $corner $final.spef
}
report_clock_figures 6_final $report_dir
report_setup_figures 6_final $report_dir
report_corner_figures 6_final $report_dir

# GDS stream
# The technology file is written next to the DEF, because KLayout reads its
# LEF paths relative to the DEF's folder and otherwise drops the vias with a
# warning only. The memories have no layout, so they stay empty cells, and
# the partitions come in as their own routed GDS.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach suffix $cell_suffixes {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  lappend lefs $platform_dir/lef/$macro.lef
}
lappend lefs $partition_dir/transpose_partition.lef
set gds_files {}
foreach suffix $cell_suffixes {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${suffix}_220121a.gds
}
lappend gds_files $partition_dir/6_final.gds
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $::env(BUILD_DIR)/klayout.lyt \
  --lef-files {*}$lefs --reference-dir $::env(BUILD_DIR)
set ::env(GDS_ALLOW_EMPTY) {fakeregfile_.*}
exec klayout -zz -rd design_name=[[ord::get_db_block] getName] -rd in_def=$final.def \
  -rd in_files=[join $gds_files " "] -rd seal_file= -rd out_file=$final.gds \
  -rd tech_file=$::env(BUILD_DIR)/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $::env(BUILD_DIR)/6_final_gds.log 2>@1
# The stream writes the pins on the pin purpose only; their metal goes on
# the drawn layer too (flow/common/pin_metal.py).
puts [exec $::env(PYTHON_EXE) flow/common/pin_metal.py $final.gds]
puts "figures 6_final: GDS [file size $final.gds] bytes"
