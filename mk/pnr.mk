# Physical flow of both levels, from the netlist through global placement
PNR_LEVELS := transpose_partition transpose_buffer
PNR_BUILD ?= build
# the shared files that a stage script sources
pnr_common = $(sort $(shell grep -o 'flow/common/[a-z_]*\.[a-z]*' $(1)))
OPENROAD_RUN := openroad -no_init -exit -threads $(THREADS)
export QT_QPA_PLATFORM := offscreen

.PHONY: $(foreach level,$(PNR_LEVELS),floorplan-$(level) place-$(level)) \
	groute-transpose_partition check-floorplan pictures FORCE

partition_dir := $(PNR_BUILD)/transpose_partition
top_dir := $(PNR_BUILD)/transpose_buffer
NETLIST_transpose_partition ?= build/transpose_partition/1_synth.v
NETLIST_transpose_buffer ?= build/transpose_buffer/1_synth.v
# the routed partition's views, made by the backend flow
partition_views := $(partition_dir)/transpose_partition.lef $(partition_dir)/transpose_partition_SS.lib

# One stage: its script reads the previous database and writes
# $(dir)/$(stage).odb. The hash file is rewritten only when the content of an
# input changes, and the stage runs again only then.
# $(1) level, $(2) stage, $(3) script, $(4) inputs, $(5) output if not
# the database, $(6) environment settings of the run
define pnr_stage
.PRECIOUS: $(PNR_BUILD)/$(1)/$(2).hash
$(PNR_BUILD)/$(1)/$(2).hash: FORCE $(3) $(4) $(call pnr_common,$(3))
	@mkdir -p $$(@D)
	@{ openroad -version; sha256sum $(3) $(4) $(call pnr_common,$(3)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(or $(5),$(PNR_BUILD)/$(1)/$(2).odb): $(PNR_BUILD)/$(1)/$(2).hash
	@echo "pnr: $(1) $(2)"
	@start=$$$$(date +%s); \
	if ! BUILD_DIR=$(PNR_BUILD)/$(1) NETLIST=$(NETLIST_$(1)) PARTITION_DIR=$(partition_dir) $(6) \
		$(OPENROAD_RUN) $(3) > $(PNR_BUILD)/$(1)/$(2).log 2>&1; then \
		grep -v STA-1212 $(PNR_BUILD)/$(1)/$(2).log | tail -20; echo "pnr: $(1) $(2) failed"; exit 1; fi; \
	if grep -E 'WARNING STA-[0-9]+\] .* not found' $(PNR_BUILD)/$(1)/$(2).log; then \
		echo "pnr: $(1) $(2): a constraint matches nothing"; exit 1; fi; \
	grep '^figures\|^scan:\|^floorplan:\|^macros:\|^pins:' $(PNR_BUILD)/$(1)/$(2).log || true; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(PNR_BUILD)/$(1)/runtimes.txt; \
	echo "pnr: $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

sdc = constraints/$(1)/func.sdc
cells_list := flow/cells/approved_cells.txt

# partition
$(eval $(call pnr_stage,transpose_partition,2_1_scan,flow/transpose_partition/scan_swap.tcl,$(NETLIST_transpose_partition)))
$(eval $(call pnr_stage,transpose_partition,2_2_floorplan,flow/transpose_partition/floorplan.tcl,$(partition_dir)/2_1_scan.odb))
$(eval $(call pnr_stage,transpose_partition,2_3_macros,flow/transpose_partition/macros.tcl,$(partition_dir)/2_2_floorplan.odb))
$(eval $(call pnr_stage,transpose_partition,2_4_pins,flow/transpose_partition/pins.tcl,$(partition_dir)/2_3_macros.odb))
$(eval $(call pnr_stage,transpose_partition,2_5_pdn,flow/transpose_partition/pdn.tcl,$(partition_dir)/2_4_pins.odb))
$(eval $(call pnr_stage,transpose_partition,2_6_taps,flow/transpose_partition/taps.tcl,$(partition_dir)/2_5_pdn.odb))
$(eval $(call pnr_stage,transpose_partition,3_1_gplace,flow/transpose_partition/place.tcl,$(partition_dir)/2_6_taps.odb $(call sdc,transpose_partition) $(cells_list)))
$(eval $(call pnr_stage,transpose_partition,3_2_stitch,flow/transpose_partition/scan_stitch.tcl,$(partition_dir)/3_1_gplace.odb))
$(eval $(call pnr_stage,transpose_partition,3_place,flow/transpose_partition/repair.tcl,$(partition_dir)/3_2_stitch.odb $(call sdc,transpose_partition) $(cells_list)))
$(eval $(call pnr_stage,transpose_partition,4_groute,flow/transpose_partition/groute.tcl,$(partition_dir)/3_place.odb $(call sdc,transpose_partition)))

# top
$(eval $(call pnr_stage,transpose_buffer,2_1_scan,flow/transpose_buffer/scan_swap.tcl,$(NETLIST_transpose_buffer) $(partition_dir)/transpose_partition.lef))
$(eval $(call pnr_stage,transpose_buffer,2_2_floorplan,flow/transpose_buffer/floorplan.tcl,$(top_dir)/2_1_scan.odb))
$(eval $(call pnr_stage,transpose_buffer,2_3_macros,flow/transpose_buffer/macros.tcl,$(top_dir)/2_2_floorplan.odb))
$(eval $(call pnr_stage,transpose_buffer,2_4_pins,flow/transpose_buffer/pins.tcl,$(top_dir)/2_3_macros.odb))
$(eval $(call pnr_stage,transpose_buffer,2_5_pdn,flow/transpose_buffer/pdn.tcl,$(top_dir)/2_4_pins.odb))
$(eval $(call pnr_stage,transpose_buffer,2_6_taps,flow/transpose_buffer/taps.tcl,$(top_dir)/2_5_pdn.odb))
$(eval $(call pnr_stage,transpose_buffer,3_1_gplace,flow/transpose_buffer/place.tcl,$(top_dir)/2_6_taps.odb $(call sdc,transpose_buffer) $(cells_list) $(partition_views)))
$(eval $(call pnr_stage,transpose_buffer,3_2_stitch,flow/transpose_buffer/scan_stitch.tcl,$(top_dir)/3_1_gplace.odb))
$(eval $(call pnr_stage,transpose_buffer,3_place,flow/transpose_buffer/repair.tcl,$(top_dir)/3_2_stitch.odb $(call sdc,transpose_buffer) $(cells_list) $(partition_views)))

$(foreach level,$(PNR_LEVELS),$(eval floorplan-$(level): $(PNR_BUILD)/$(level)/2_6_taps.odb))
$(foreach level,$(PNR_LEVELS),$(eval place-$(level): $(PNR_BUILD)/$(level)/3_place.odb))
groute-transpose_partition: $(partition_dir)/congestion.png

# small congestion map from the global route's heat map
$(partition_dir)/congestion.png: $(partition_dir)/4_groute.odb scripts/congestion_map.py
	python3 scripts/congestion_map.py $(partition_dir)/reports/4_groute_congestion.csv $@

# The check must fail on a database with a known fault before it is trusted
# on the real one; each fault is put into the loaded database in memory.
floorplan_faults := macro_in_corridor:corridor bank_turned:bank_orientation pin_side:line_pins broken_chain:chain
check-floorplan: $(partition_dir)/3_place.odb
	for case in $(floorplan_faults); do \
		fault=$${case%%:*}; expected=$${case##*:}; \
		if python3 scripts/check_floorplan.py transpose_partition $(partition_dir) --fault $$fault \
			> $(partition_dir)/check_floorplan_$$fault.txt 2>&1; then \
			echo "check_floorplan passed with the fault $$fault"; exit 1; fi; \
		grep -q "^FAIL $$expected" $(partition_dir)/check_floorplan_$$fault.txt || \
			{ echo "check_floorplan missed the fault $$fault"; exit 1; }; \
	done
	python3 scripts/check_floorplan.py transpose_partition $(partition_dir)
	if [ -f $(top_dir)/3_place.odb ]; then \
		if python3 scripts/check_floorplan.py transpose_buffer $(top_dir) --fault cell_on_partition \
			> $(top_dir)/check_floorplan_cell_on_partition.txt 2>&1; then \
			echo "check_floorplan passed with the fault cell_on_partition"; exit 1; fi; \
		grep -q "^FAIL halos" $(top_dir)/check_floorplan_cell_on_partition.txt || \
			{ echo "check_floorplan missed the fault cell_on_partition"; exit 1; }; \
		python3 scripts/check_floorplan.py transpose_buffer $(top_dir); \
		else echo "check_floorplan: the top is not placed, so only the partition was checked"; fi

# layout pictures of both placed levels and the partition's congestion map
pictures: $(partition_dir)/congestion.png $(partition_dir)/3_place.odb $(top_dir)/3_place.odb
	PICTURE_DB=$(partition_dir)/3_place.odb PICTURE_FILE=$(partition_dir)/placement.png \
		$(OPENROAD_RUN) flow/common/picture.tcl > $(partition_dir)/picture.log 2>&1
	PICTURE_DB=$(top_dir)/3_place.odb PICTURE_FILE=$(top_dir)/placement.png \
		$(OPENROAD_RUN) flow/common/picture.tcl > $(top_dir)/picture.log 2>&1
