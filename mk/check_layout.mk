# Layout and cell checks of both levels, run after the final stage
LAYOUT_LEVELS := transpose_partition transpose_buffer
LAYOUT_BUILD ?= build
LAYOUT_REPORTS ?= build/check_layout
# an ECO built in a folder of its own is added here
CELL_CHECK_FOLDERS ?= $(foreach level,$(LAYOUT_LEVELS),$(LAYOUT_BUILD)/$(level))

.PHONY: check-layout check-layout-faults check-stage-cells check-stage-cells-faults check-cell-list \
	check-metal-rules

# Every check must fail on a known fault before its verdict on the real
# layout counts. The faults are put into the loaded databases in memory.
# Each case is level:fault:the line that the check must print.
layout_faults := transpose_partition:wide_channel:plain_channels:.*20.00 \
	transpose_partition:lost_cells:starting_utilization: \
	transpose_buffer:wide_channel:plain_channels:.*20.00 \
	transpose_buffer:stretched_outline:outline: \
	transpose_buffer:lost_cells:starting_utilization:

check-layout-faults:
	mkdir -p $(LAYOUT_REPORTS)
	for case in $(layout_faults); do \
		level=$${case%%:*}; rest=$${case#*:}; fault=$${rest%%:*}; expected=$${rest#*:}; \
		report=$(LAYOUT_REPORTS)/$${level}_$${fault}.txt; \
		if python3 checks/layout/check_layout.py $$level $(LAYOUT_BUILD)/$$level --fault $$fault > $$report 2>&1; then \
			echo "check_layout passed $$level with the fault $$fault"; exit 1; fi; \
		grep "^FAIL $$expected" $$report || \
			{ tail -3 $$report; echo "check_layout missed the fault $$fault on $$level"; exit 1; }; \
	done

# one swapped cell in the partition's final database, a netlist of
# approved cells that is over the SLVT share, and a netlist with a
# four-input NAND and an SLVT flop
check-stage-cells-faults:
	mkdir -p $(LAYOUT_REPORTS)
	if python3 scripts/check_cells.py --fault unapproved_swap $(LAYOUT_BUILD)/transpose_partition/6_final.odb \
		> $(LAYOUT_REPORTS)/cells_unapproved_swap.txt 2>&1; then \
		echo "check_cells passed a database with an unapproved cell"; exit 1; fi
	grep "^check_cells: FAIL .*: [0-9]* cells, 1 unapproved" $(LAYOUT_REPORTS)/cells_unapproved_swap.txt || \
		{ tail -3 $(LAYOUT_REPORTS)/cells_unapproved_swap.txt; exit 1; }
	if python3 scripts/check_cells.py tests/cases/slvt_heavy.v > $(LAYOUT_REPORTS)/cells_slvt_heavy.txt 2>&1; then \
		echo "check_cells passed tests/cases/slvt_heavy.v"; exit 1; fi
	grep "FAIL tests/cases/slvt_heavy.v: 17 cells, 0 unapproved, SLVT 4 of 15 " $(LAYOUT_REPORTS)/cells_slvt_heavy.txt
	if python3 scripts/check_cells.py tests/cases/unapproved_cell.v > $(LAYOUT_REPORTS)/cells_unapproved.txt 2>&1; then \
		echo "check_cells passed tests/cases/unapproved_cell.v"; exit 1; fi
	grep "FAIL tests/cases/unapproved_cell.v: 2 cells, 2 unapproved" $(LAYOUT_REPORTS)/cells_unapproved.txt

# The approved list itself. Its rules must first fail a list with one cell
# of each forbidden kind, then the committed list must pass them and equal
# a fresh derivation from the installed kit, since every stage's check
# reads it.
check-cell-list:
	mkdir -p $(LAYOUT_REPORTS)/cell_list
	if python3 scripts/cell_list.py --check tests/cases/forbidden_cells.txt \
		> $(LAYOUT_REPORTS)/cell_list_forbidden.txt 2>&1; then \
		cat $(LAYOUT_REPORTS)/cell_list_forbidden.txt; echo "cell_list passed tests/cases/forbidden_cells.txt"; exit 1; fi
	grep "FAIL tests/cases/forbidden_cells.txt: 12 cells, 8 against the rules" $(LAYOUT_REPORTS)/cell_list_forbidden.txt
	python3 scripts/cell_list.py --check $(cells_approved)
	python3 scripts/cell_list.py --out $(LAYOUT_REPORTS)/cell_list
	diff $(cells_approved) $(LAYOUT_REPORTS)/cell_list/approved_cells.txt
	diff flow/cells/dont_use.txt $(LAYOUT_REPORTS)/cell_list/dont_use.txt

# Every stage of the main flow must have left its netlist or database, so
# that a stage that is missing fails instead of being passed over. Stages
# beyond these (an ECO among them) are found by their number.
cells_approved := flow/cells/approved_cells.txt
cell_stage_files := 1_synth.v 2_1_scan.odb 2_2_floorplan.odb 2_3_macros.odb 2_4_pins.odb 2_5_pdn.odb 2_6_taps.odb \
	3_1_gplace.odb 3_2_stitch.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.odb 6_final.def 6_final.v

# every netlist and database of every stage, ECO included
check-stage-cells: check-stage-cells-faults check-cell-list
	mkdir -p $(LAYOUT_REPORTS)
	status=0; \
	for level in $(LAYOUT_LEVELS); do for file in $(cell_stage_files); do \
		test -f $(LAYOUT_BUILD)/$$level/$$file || { echo "check_cells: FAIL: no $$file of $$level"; status=1; }; \
	done; done; \
	python3 scripts/check_cells.py --stages $(CELL_CHECK_FOLDERS) \
		> $(LAYOUT_REPORTS)/cells.txt 2>&1 || status=1; cat $(LAYOUT_REPORTS)/cells.txt; exit $$status

# Metal widths and line-end gaps over the whole die. The kit's deck measures
# these only in sampled windows, and some not at all. The script writes its
# own fault layout into the report folder, and each fault must be reported
# with its count, so that a correct neighbour that is flagged fails too.
metal_reports := $(LAYOUT_REPORTS)/metal_rules
metal_faults := M1.S.3:1 M2.S.2:2 M2.S.5:1 M3.S.4:1 M4.S.3-4:1 M5.S.2:1 M6.W.3:1 M6.WT:1 \
	M7.W.3:1 M7.WT:1 M8.S.2:1 M8.S.4:1 M9.S.3:1

check-metal-rules:
	mkdir -p $(metal_reports)
	if python3 checks/layout/metal_rules.py transpose_buffer --fault --out $(metal_reports) \
		> $(metal_reports)/fault.txt 2>&1; then \
		cat $(metal_reports)/fault.txt; echo "metal_rules passed its fault layout"; exit 1; fi
	for case in $(metal_faults); do \
		grep "^FAIL metal_rules: $${case%%:*}: $${case#*:} markers," $(metal_reports)/fault.txt || \
			{ cat $(metal_reports)/fault.txt; echo "metal_rules missed $$case"; exit 1; }; \
	done
	grep "^FAIL metal_rules: transpose_buffer: $(words $(metal_faults)) of 34 rules broken, 0 layers missing" \
		$(metal_reports)/fault.txt || { cat $(metal_reports)/fault.txt; exit 1; }
	status=0; for level in $(LAYOUT_LEVELS); do \
		python3 checks/layout/metal_rules.py $$level $(LAYOUT_BUILD)/$$level/6_final.gds --out $(metal_reports) \
			> $(metal_reports)/$$level.txt 2>&1 || status=1; \
		cat $(metal_reports)/$$level.txt; \
	done; exit $$status

# Both levels are checked before the verdict, so that every figure is printed.
check-layout: check-layout-faults check-stage-cells check-metal-rules
	mkdir -p $(LAYOUT_REPORTS)
	status=0; for level in $(LAYOUT_LEVELS); do \
		python3 checks/layout/check_layout.py $$level $(LAYOUT_BUILD)/$$level \
			> $(LAYOUT_REPORTS)/$$level.txt 2>&1 || status=1; \
		cat $(LAYOUT_REPORTS)/$$level.txt; \
	done; exit $$status
