# Hand-off views of both levels for chip integration, and their checks
VIEWS_DIR ?= $(BACKEND_BUILD)/views
VIEWS_CHECKS ?= $(VIEWS_DIR)/checks
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift capture
VIEWS_LEVELS := transpose_partition transpose_buffer
views_top := $(BACKEND_BUILD)/transpose_buffer
views_clocks_transpose_partition := core_clk
views_clocks_transpose_buffer := core_clk fabric_clk

# A timing model may differ from flat timing of its own database by this
# much at any port. The outputs' setup, which rests on the model's delay
# tables alone, agrees to 2 ps on runs 12 and 16.
VIEWS_SLACK_TOLERANCE_PS := 5

.PHONY: check-model-script views views-manifest pin-table check-views check-views-faults $(foreach level,$(VIEWS_LEVELS),handoff-$(level))

# top: abstract and a timing model a corner, as the partition's views
$(eval $(call backend_stage,transpose_buffer,6_abstract,flow/transpose_buffer/views.tcl,\
	$(views_top)/6_final.odb,$(views_top)/transpose_buffer.lef,VIEW=abstract))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call backend_stage,transpose_buffer,6_lib_$(corner),flow/transpose_buffer/views.tcl,\
	$(views_top)/6_final.odb $(views_top)/6_final.spef constraints/transpose_buffer/func.sdc \
	$(partition_build)/transpose_partition_$(corner).lib $(partition_build)/transpose_partition_$(corner)_min.lib \
	scripts/model_checks.py,$(views_top)/transpose_buffer_$(corner).lib,VIEW=$(corner))))
$(foreach corner,$(VIEWS_CORNERS),$(eval $(views_top)/transpose_buffer_$(corner)_min.lib: $(views_top)/transpose_buffer_$(corner).lib ;))

# plain SDC of every mode at both levels
views_sdc_libs_transpose_partition :=
views_sdc_libs_transpose_buffer := $(partition_build)/transpose_partition_SS.lib $(partition_build)/transpose_partition_FF.lib
$(foreach level,$(VIEWS_LEVELS),$(foreach mode,$(VIEWS_MODES),$(eval $(call backend_stage,$(level),6_sdc_$(mode),flow/views/sdc.tcl,\
	$(BACKEND_BUILD)/$(level)/6_final.odb $(BACKEND_BUILD)/$(level)/6_final.spef constraints/$(level)/$(mode).sdc \
	$(views_sdc_libs_$(level)),$(VIEWS_DIR)/$(level)/$(level)_$(mode).sdc,\
	VIEW_LEVEL=$(level) VIEW_MODE=$(mode) VIEW_OUT=$(VIEWS_DIR)/$(level)/$(level)_$(mode).sdc))))

# The views folder holds copies under the names that integration reads.
# ASAP7 has one set of extraction rules, so the SPEF of every corner is the
# same extraction.
define views_copy
$(VIEWS_DIR)/$(1)/$(2): $(3)
	mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(VIEWS_LEVELS),\
	$(eval $(call views_copy,$(level),$(level).gds,$(BACKEND_BUILD)/$(level)/6_final.gds)) \
	$(eval $(call views_copy,$(level),$(level).lef,$(BACKEND_BUILD)/$(level)/$(level).lef)) \
	$(eval $(call views_copy,$(level),$(level).v,$(BACKEND_BUILD)/$(level)/6_final.v)) \
	$(foreach corner,$(VIEWS_CORNERS),\
		$(eval $(call views_copy,$(level),$(level)_$(corner).lib,$(BACKEND_BUILD)/$(level)/$(level)_$(corner).lib)) \
		$(eval $(call views_copy,$(level),$(level)_$(corner)_min.lib,$(BACKEND_BUILD)/$(level)/$(level)_$(corner)_min.lib)) \
		$(eval $(call views_copy,$(level),$(level)_$(corner).spef,$(BACKEND_BUILD)/$(level)/6_final.spef))))

views_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner)_min.lib _$(corner).spef) \
	$(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
$(foreach level,$(VIEWS_LEVELS),$(eval handoff-$(level): $(call views_files,$(level))))

views: $(foreach level,$(VIEWS_LEVELS),handoff-$(level)) check-views views-manifest

# Manifest of every view with the run and commit it came from. RUN names
# the run in the records. The generator must first fail on a folder where
# the partition's abstract is missing.
RUN ?= unnamed
views-manifest: $(foreach level,$(VIEWS_LEVELS),$(call views_files,$(level)))
	rm -rf $(VIEWS_CHECKS)/manifest_fault && mkdir -p $(VIEWS_CHECKS)/manifest_fault/transpose_partition
	for file in $(VIEWS_DIR)/transpose_partition/*; do \
		case $$file in *.lef) ;; *) ln -s $$(realpath $$file) $(VIEWS_CHECKS)/manifest_fault/transpose_partition/ ;; esac; done
	if python3 scripts/views_manifest.py $(VIEWS_CHECKS)/manifest_fault --levels transpose_partition \
		--run fault --out $(VIEWS_CHECKS)/manifest_fault/MANIFEST.tsv 2> $(VIEWS_CHECKS)/manifest_fault.txt; then \
		echo "views_manifest passed a folder without the partition's abstract"; exit 1; fi
	grep -q 'missing or empty view .*transpose_partition.lef' $(VIEWS_CHECKS)/manifest_fault.txt
	python3 scripts/views_manifest.py $(VIEWS_DIR) --levels $(VIEWS_LEVELS) --run $(RUN) --out $(VIEWS_DIR)/MANIFEST.tsv

# pin tables of the integration notes, from the hand-off abstracts
pin-table: $(foreach level,$(VIEWS_LEVELS),$(VIEWS_DIR)/$(level)/$(level).lef)
	python3 scripts/pin_table.py --out doc/integration_pins.inc \
		$(foreach level,$(VIEWS_LEVELS),$(level)=$(VIEWS_DIR)/$(level)/$(level).lef)

# The Liberty check of one level at one corner. $(1) level, $(2) corner,
# $(3) report name, $(4) Liberty, read with its model for hold (_min.lib)
# beside it. The flat session is left out where its report exists.
views_liberty_sessions = \
	if [ ! -s $(3)_flat.txt ]; then \
		VIEW_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_ROLE=flat BUILD_DIR=$(BACKEND_BUILD)/$(1) PARTITION_DIR=$(partition_build) \
		CHECK_OUT=$(3)_flat.txt $(BACKEND_RUN) checks/views/liberty_timing.tcl > $(3)_flat.log 2>&1 || \
		{ rm -f $(3)_flat.txt; echo "FAIL read: the flat session failed, see $(3)_flat.log"; }; fi; \
	python3 checks/views/check_liberty.py wrapper $(1) $(4) $(3)_wrapper.v && \
	VIEW_LEVEL=$(1) CHECK_CORNER=$(2) CHECK_ROLE=model MODEL_LIB=$(4) MODEL_MIN_LIB=$(patsubst %.lib,%_min.lib,$(4)) \
		MODEL_WRAPPER=$(3)_wrapper.v \
		CHECK_OUT=$(3)_model.txt $(STA_RUN) checks/views/liberty_timing.tcl > $(3)_model.log 2>&1 || \
		{ rm -f $(3)_model.txt; echo "FAIL read: the model session failed, see $(3)_model.log"; }; \
	python3 checks/views/check_liberty.py compare $(1) $(4) $(3)_flat.txt $(3)_model.txt \
		--clocks $(views_clocks_$(1)) --tolerance $(VIEWS_SLACK_TOLERANCE_PS)

# A hand-off SDC read back on the hand-off netlist. $(1) level, $(2) SDC,
# $(3) report name. A warning that something is not found fails it.
views_sdc_read = \
	VIEW_LEVEL=$(1) CHECK_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v CHECK_SDC=$(2) \
		PARTITION_LIB=$(VIEWS_DIR)/transpose_partition/transpose_partition_SS.lib \
		$(STA_RUN) checks/views/sdc_read.tcl > $(3).log 2>&1; \
	grep -h 'not found\|^Error\|^sdc_read' $(3).log > $(3).txt; \
	grep -q '^sdc_read' $(3).txt && ! grep -q 'not found\|^Error' $(3).txt

# every check of one level, a recipe line each
define views_level_checks
$(PYTHON_EXE) checks/views/lef_gds.py $(1) $(VIEWS_DIR)/$(1)/$(1).lef $(VIEWS_DIR)/$(1)/$(1).gds \
	$(BACKEND_BUILD)/$(1)/klayout.lyt > $(VIEWS_CHECKS)/$(1)_lef_gds.txt 2>&1 || touch $(VIEWS_CHECKS)/failed
VIEW_LEVEL=$(1) BUILD_DIR=$(BACKEND_BUILD)/$(1) PARTITION_DIR=$(partition_build) CHECK_NETLIST=$(VIEWS_DIR)/$(1)/$(1).v \
	$(BACKEND_RUN) checks/views/netlist_db.tcl > $(VIEWS_CHECKS)/$(1)_netlist.log 2>&1 || touch $(VIEWS_CHECKS)/failed
grep '^FAIL\|^netlist_db' $(VIEWS_CHECKS)/$(1)_netlist.log > $(VIEWS_CHECKS)/$(1)_netlist.txt || \
	{ echo "netlist_db: FAIL: no result, see $(VIEWS_CHECKS)/$(1)_netlist.log" > $(VIEWS_CHECKS)/$(1)_netlist.txt; touch $(VIEWS_CHECKS)/failed; }
$(foreach mode,$(VIEWS_MODES),$(call views_sdc_read,$(1),$(VIEWS_DIR)/$(1)/$(1)_$(mode).sdc,$(VIEWS_CHECKS)/$(1)_$(mode)_sdc) \
	|| touch $(VIEWS_CHECKS)/failed
)
$(foreach corner,$(VIEWS_CORNERS),{ $(call views_liberty_sessions,$(1),$(corner),$(VIEWS_CHECKS)/$(1)_$(corner),$(VIEWS_DIR)/$(1)/$(1)_$(corner).lib); } \
	> $(VIEWS_CHECKS)/$(1)_$(corner).txt 2>&1 || touch $(VIEWS_CHECKS)/failed
)
endef

# Each check must fail on a copy of a partition view with a known fault
# before its verdict on the real views counts: a pin moved by 1 um and the
# M4 obstruction dropped in the LEF, the banks' empty cells with no empty
# cell allowed, the clock flag and 100 ps of one setup arc taken from the Liberty,
# two pins' nets swapped in the netlist, and a reference pin of the SDC
# renamed. It runs from check-views, on
# views that are already built.
views_faults := $(VIEWS_CHECKS)/faults
views_fault_lib := $(views_faults)/transpose_partition_SS.lib
check-views-faults:
	mkdir -p $(views_faults)
	rm -f $(views_faults)/*.txt
	python3 checks/views/fault.py lef_pin_moved $(VIEWS_DIR)/transpose_partition/transpose_partition.lef \
		$(views_faults)/transpose_partition.lef
	if $(PYTHON_EXE) checks/views/lef_gds.py transpose_partition $(views_faults)/transpose_partition.lef \
		$(VIEWS_DIR)/transpose_partition/transpose_partition.gds $(partition_build)/klayout.lyt \
		> $(views_faults)/lef_gds.txt 2>&1; then \
		cat $(views_faults)/lef_gds.txt; echo "lef_gds passed a LEF with a moved pin"; exit 1; fi
	grep "^FAIL pins: .* has no pin shape in the GDS" $(views_faults)/lef_gds.txt
	grep "^FAIL obstructions: M4: " $(views_faults)/lef_gds.txt
	if $(PYTHON_EXE) checks/views/lef_gds.py transpose_partition $(VIEWS_DIR)/transpose_partition/transpose_partition.lef \
		$(VIEWS_DIR)/transpose_partition/transpose_partition.gds $(partition_build)/klayout.lyt --empty \
		> $(views_faults)/lef_gds_empty.txt 2>&1; then \
		cat $(views_faults)/lef_gds_empty.txt; echo "lef_gds passed the banks' empty cells with none allowed"; exit 1; fi
	grep "^FAIL cells: 1 cells without layout, first \['fakeregfile_128x64'\]" $(views_faults)/lef_gds_empty.txt
	python3 checks/views/fault.py liberty_clock_lost $(VIEWS_DIR)/transpose_partition/transpose_partition_SS.lib \
		$(views_faults)/transpose_partition_SS.lib
	cp $(VIEWS_DIR)/transpose_partition/transpose_partition_SS_min.lib $(views_faults)/transpose_partition_SS_min.lib
	if [ -s $(VIEWS_CHECKS)/transpose_partition_SS_flat.txt ]; then \
		cp $(VIEWS_CHECKS)/transpose_partition_SS_flat.txt $(views_faults)/transpose_partition_SS_flat.txt; fi
	if { $(call views_liberty_sessions,transpose_partition,SS,$(views_faults)/transpose_partition_SS,$(views_fault_lib)); } \
		> $(views_faults)/liberty.txt 2>&1; then \
		cat $(views_faults)/liberty.txt; echo "check_liberty passed a model without its clock"; exit 1; fi
	grep "^FAIL clock: core_clk is not marked as a clock" $(views_faults)/liberty.txt
	grep "^FAIL slack: the model is optimistic by up to 1[0-9][0-9]\.[0-9] ps" $(views_faults)/liberty.txt
	python3 checks/views/fault.py netlist_pins_swapped $(VIEWS_DIR)/transpose_partition/transpose_partition.v \
		$(views_faults)/transpose_partition.v
	if VIEW_LEVEL=transpose_partition BUILD_DIR=$(partition_build) CHECK_NETLIST=$(views_faults)/transpose_partition.v \
		$(BACKEND_RUN) checks/views/netlist_db.tcl > $(views_faults)/netlist_db.txt 2>&1; then \
		grep '^netlist_db' $(views_faults)/netlist_db.txt; echo "netlist_db passed a netlist with swapped pins"; exit 1; fi
	test $$(grep -c "^FAIL connections:" $(views_faults)/netlist_db.txt) -eq 2
	python3 checks/views/fault.py sdc_pin_renamed $(VIEWS_DIR)/transpose_partition/transpose_partition_func.sdc \
		$(views_faults)/transpose_partition_func.sdc
	if $(call views_sdc_read,transpose_partition,$(views_faults)/transpose_partition_func.sdc,$(views_faults)/sdc_read); then \
		cat $(views_faults)/sdc_read.txt; echo "sdc_read passed an SDC whose reference pin is not in the netlist"; exit 1; fi
	grep "_renamed/CLK' not found" $(views_faults)/sdc_read.txt

# Every check runs before the verdict, the partition's first, since the
# fault case reuses its flat report at SS.
check-views: $(foreach level,$(VIEWS_LEVELS),$(call views_files,$(level)))
	mkdir -p $(VIEWS_CHECKS)
	rm -f $(VIEWS_CHECKS)/*.txt $(VIEWS_CHECKS)/failed
	$(foreach level,$(VIEWS_LEVELS),$(call views_level_checks,$(level)))
	$(MAKE) check-views-faults || touch $(VIEWS_CHECKS)/failed
	cat $(VIEWS_CHECKS)/*_lef_gds.txt $(VIEWS_CHECKS)/*_netlist.txt $(VIEWS_CHECKS)/*_sdc.txt
	grep -H '^check_liberty\|^FAIL\|^worst\|^model slack\|^note\|insertion:' $(foreach level,$(VIEWS_LEVELS),$(foreach corner,$(VIEWS_CORNERS),\
		$(VIEWS_CHECKS)/$(level)_$(corner).txt))
	test ! -e $(VIEWS_CHECKS)/failed

# The model's input checks and its model for hold from a hand-written case
# with three inputs and an output: the table is turned into checks over the
# transition, a reset's check is its bound less its slack, the model for
# hold holds the output's earliest delays; a table with one transition
# missing for one check, and one with an output load missing, fail.
check-model-script:
	mkdir -p build/checks/model_script
	python3 scripts/model_checks.py tests/cases/model_arcs.lib tests/cases/model_checks.tsv --period clk=909 \
		--min-arcs tests/cases/model_min_arcs.tsv --min-out build/checks/model_script/model_min.lib \
		--out build/checks/model_script/model.lib
	grep -q 'related_pin : "clk"' build/checks/model_script/model.lib
	grep -q 'values("9.0000, 29.0000")' build/checks/model_script/model.lib
	grep -q 'values("50.0000, 60.0000")' build/checks/model_script/model.lib
	test $$(grep -c 'max_transition : 90.0' build/checks/model_script/model.lib) -eq 4
	grep -q 'values("100.0,110.0")' build/checks/model_script/model.lib
	! grep -q 'values("80.0000, 95.0000")' build/checks/model_script/model.lib
	grep -q '^library (model_case_min)' build/checks/model_script/model_min.lib
	grep -q 'values("80.0000, 95.0000")' build/checks/model_script/model_min.lib
	grep -q 'values("20.0000, 29.0000")' build/checks/model_script/model_min.lib
	! grep -q 'values("100.0,110.0")' build/checks/model_script/model_min.lib
	grep -q 'values("50.0000, 60.0000")' build/checks/model_script/model_min.lib
	if python3 scripts/model_checks.py tests/cases/model_arcs.lib tests/cases/model_checks.tsv --period clk=909 \
		--min-arcs tests/cases/model_min_arcs_missing.tsv --min-out build/checks/model_script/missing_min.lib \
		--out build/checks/model_script/missing_load.lib 2> build/checks/model_script/missing_load.txt; then \
		echo "model_checks passed an output table with a load missing"; exit 1; fi
	grep -q 'FAIL: 1 output arcs without their earliest arrivals' build/checks/model_script/missing_load.txt
	if python3 scripts/model_checks.py tests/cases/model_arcs.lib tests/cases/model_checks_missing.tsv --period clk=909 \
		--out build/checks/model_script/missing.lib 2> build/checks/model_script/missing.txt; then \
		echo "model_checks passed a table with a transition missing"; exit 1; fi
	grep -q 'FAIL: d setup fall: transitions' build/checks/model_script/missing.txt
