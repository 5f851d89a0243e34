# Filler cells, final database and DEF, and the GDS stream
source flow/common/platform.tcl
source flow/common/line_ends.tcl
source flow/common/reports.tcl

read_db $::env(BUILD_DIR)/5_2_eco.odb

# the routes' line-end blockages are not part of the layout
remove_line_end_keepouts
set report_dir $::env(BUILD_DIR)/reports
file mkdir $report_dir

# Fill every free site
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

# GDS stream
# The technology file is written next to the DEF, because KLayout reads its
# LEF paths relative to the DEF's folder and otherwise drops the vias with a
# warning only. The banks have no layout, so they stay empty cells.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach suffix $cell_suffixes {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  lappend lefs $platform_dir/lef/$macro.lef
}
set gds_files {}
foreach suffix $cell_suffixes {
  lappend gds_files $platform_dir/gds/asap7sc7p5t_28_${suffix}_220121a.gds
}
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
