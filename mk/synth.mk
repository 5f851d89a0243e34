# Cell list, synthesis of both levels and the cell check
THREADS ?= 4
SYNTH_LEVELS := transpose_partition transpose_buffer

.PHONY: cells check-cells $(addprefix synth-,$(SYNTH_LEVELS)) FORCE

# approved cells and the dont-use list, from the installed kit
cells:
	python3 scripts/cell_list.py

# ORFS through synthesis, in a folder of its own: the level's netlist is
# replaced only once a new one has passed. The full Yosys log keeps the
# front end's messages on the RTL.
orfs_synth = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/build/$(1)/synth RESULTS_DIR=$(CURDIR)/build/$(1)/synth \
	LOG_DIR=$(CURDIR)/build/$(1)/synth/logs REPORTS_DIR=$(CURDIR)/build/$(1)/synth/reports \
	OBJECTS_DIR=$(CURDIR)/build/$(1)/synth/objects NUM_CORES=$(THREADS) YOSYS_FLAGS=

# A level is synthesized again when the content of one of its inputs changes:
# the hash file is rewritten only then, and the netlist depends on its date.
synth_sources = $(shell MAKEFLAGS= make -s -f flow/$(1)/config.mk --eval 'print: ; @echo $$(VERILOG_FILES)' print)
synth_inputs = flow/$(1)/config.mk flow/synth/settings.mk flow/synth/synth.tcl flow/synth/clock_gates.tcl \
	flow/cells/approved_cells.txt flow/cells/dont_use.txt constraints/$(1)/func.sdc \
	$(patsubst $(CURDIR)/%,%,$(call synth_sources,$(1)))

.PRECIOUS: build/%/synth.hash
build/%/synth.hash: FORCE
	mkdir -p $(@D)
	{ yosys -V; sha256sum $(call synth_inputs,$*); } > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The netlist is copied last, so that a failed cell check leaves it out of date.
build/%/1_synth.v: build/%/synth.hash
	$(call orfs_synth,$*) clean_synth
	$(call orfs_synth,$*) $(CURDIR)/build/$*/synth/1_2_yosys.v
	python3 scripts/check_cells.py build/$*/synth/1_2_yosys.v --stat build/$*/synth_stat.txt
	cp build/$*/synth/1_2_yosys.v $@.tmp
	mv $@.tmp $@

$(addprefix synth-,$(SYNTH_LEVELS)): synth-%: build/%/1_synth.v

# every netlist of every stage at both levels, after a check that the
# checker still fails on a netlist with an unapproved cell
check-cells: $(foreach level,$(SYNTH_LEVELS),build/$(level)/1_synth.v)
	if python3 scripts/check_cells.py tests/cases/unapproved_cell.v > build/check_cells_case.txt; then \
		echo "check_cells passed tests/cases/unapproved_cell.v"; exit 1; fi
	grep -q "FAIL tests/cases/unapproved_cell.v: 2 cells, 2 unapproved" build/check_cells_case.txt
	python3 scripts/check_cells.py $(foreach level,$(SYNTH_LEVELS),$(wildcard build/$(level)/*.v build/$(level)/*.def build/$(level)/*.odb))

# reset folding ahead of the clock gates, proved against the RTL on a small
# case, with the enable-priority fault that the folding prevents expected to fail
CLOCK_GATE_SETTINGS = $(shell MAKEFLAGS= make -s -f flow/synth/settings.mk --eval 'print: ; @echo CLOCK_GATE_CELL=$$(CLOCK_GATE_CELL) CLOCK_GATE_MIN_FLOPS=$$(CLOCK_GATE_MIN_FLOPS)' print)

.PHONY: check-clock-gates
check-clock-gates:
	mkdir -p build/synth
	cd flow/synth/proof && env $(CLOCK_GATE_SETTINGS) sby -f -j 2 --prefix $(CURDIR)/build/synth/reset_gates reset_gates.sby
	grep -q PASS build/synth/reset_gates_folded/status
	grep -q FAIL build/synth/reset_gates_enable_priority/status
