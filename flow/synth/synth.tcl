# Yosys synthesis of one level, run by ORFS as SYNTH_SCRIPT
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil

# cells barred in synthesis alone, on top of the flow's dont-use list
foreach cell $::env(SYNTH_DONT_USE) {
  lappend lib_dont_use_args -dont_use $cell
}
set abc_args [list -script $abc_script {*}$lib_args {*}$lib_dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]
hierarchy -check -top $::env(DESIGN_NAME)

# The front end turns the genvars of a black box into parameters of its
# instances, which OpenSTA can't read. The partition takes no override, so
# every such parameter is dropped.
foreach box [env_var_or_empty SYNTH_BLACKBOXES] {
  set dump [tee -q -s result.string dump t:$box]
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$box
  }
}

# Arrays become flops before synth's memory pass, and synth keeps its
# registers out of read ports. Its memory_share and opt_mem_widen would
# otherwise join neighbouring words into wider ones, and a flop named for
# word 0 would hold a bit of word 1.
yosys proc
flatten
memory_collect
memory_map
opt_clean

# coarse and fine generic synthesis, flat
set synth_args [concat $::env(SYNTH_ARGS) -nordff -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete {t:$print}
opt -purge

# reset folding, register names and clock gates
source [file join [file dirname [info script]] clock_gates.tcl]

# flops from the first Vt named
set flop_library [lindex $::env(LIB_FILES) [lsearch -glob $::env(LIB_FILES) "*SEQ_$::env(PRIMARY_VT)_*"]]
dfflibmap -liberty $flop_library {*}$lib_dont_use_args
opt
setundef -zero

# gates
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
