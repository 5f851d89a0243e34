# Physical flow of both levels from the placed database: clock tree, routing,
# final database with its GDS, and the partition's views for the top
BACKEND_LEVELS := transpose_partition transpose_buffer
BACKEND_BUILD ?= build
backend_common = $(if $(wildcard $(1)),$(sort $(shell grep -o 'flow/common/[a-z_]*\.[a-z]*' $(1))))
BACKEND_RUN := openroad -no_init -exit -threads $(THREADS)

.PHONY: $(foreach level,$(BACKEND_LEVELS),cts-$(level) groute-final-$(level) route-$(level) final-$(level)) views-transpose_partition \
	eco-transpose_buffer eco-transpose_partition \
	backend-pictures FORCE

# One stage, as in the placement flow: the hash file changes only when the
# content of an input, the tool or the stage's variables change, and the
# stage runs again only then.
# $(1) level, $(2) stage, $(3) script, $(4) inputs, $(5) output, $(6) variables
# The FF libraries lack a few of the SS arcs (STA-1111), which is no
# constraint matching nothing.
define backend_stage
.PRECIOUS: $(BACKEND_BUILD)/$(1)/$(2).hash
$(BACKEND_BUILD)/$(1)/$(2).hash: FORCE $(3) $(4) $(call backend_common,$(3))
	@mkdir -p $$(@D)
	@{ openroad -version; echo "$(6)"; sha256sum $(3) $(4) $(call backend_common,$(3)); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(or $(5),$(BACKEND_BUILD)/$(1)/$(2).odb): $(BACKEND_BUILD)/$(1)/$(2).hash
	@echo "backend: $(1) $(2)"
	@start=$$$$(date +%s); \
	if ! BUILD_DIR=$(BACKEND_BUILD)/$(1) PARTITION_DIR=$(partition_build) $(6) $(BACKEND_RUN) $(3) > $(BACKEND_BUILD)/$(1)/$(2).log 2>&1; then \
		grep -v 'STA-1212\|STA-1111' $(BACKEND_BUILD)/$(1)/$(2).log | tail -20; echo "backend: $(1) $(2) failed"; exit 1; fi; \
	if grep -E 'WARNING STA-[0-9]+\] .* not found' $(BACKEND_BUILD)/$(1)/$(2).log | grep -v STA-1111; then \
		echo "backend: $(1) $(2): a constraint matches nothing"; exit 1; fi; \
	grep '^figures\|^cts:' $(BACKEND_BUILD)/$(1)/$(2).log || true; \
	echo "$(2) $$$$(( $$$$(date +%s) - start )) s" >> $(BACKEND_BUILD)/$(1)/runtimes.txt; \
	echo "backend: $(1) $(2) took $$$$(( $$$$(date +%s) - start )) s"
endef

cells := flow/cells/approved_cells.txt
level_sdc = constraints/$(1)/func.sdc
partition_build := $(BACKEND_BUILD)/transpose_partition
partition_libs := $(foreach corner,SS TT FF,$(partition_build)/transpose_partition_$(corner).lib)
partition_min_libs := $(foreach corner,SS TT FF,$(partition_build)/transpose_partition_$(corner)_min.lib)

# both levels; the top also reads the partition's views
backend_views_transpose_partition :=
backend_views_transpose_buffer := $(partition_build)/transpose_partition.lef $(partition_libs) \
	$(partition_build)/transpose_partition_SS.insertion
backend_layout_transpose_partition :=
backend_layout_transpose_buffer := $(partition_build)/transpose_partition.lef $(partition_build)/6_final.gds
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),4_cts,flow/$(level)/cts.tcl,\
	$(BACKEND_BUILD)/$(level)/3_place.odb $(call level_sdc,$(level)) $(cells) $(backend_views_$(level)))))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),5_1_grt,flow/$(level)/global_route.tcl,\
	$(BACKEND_BUILD)/$(level)/4_cts.odb $(call level_sdc,$(level)) $(cells) $(backend_views_$(level)))))
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),5_route,flow/$(level)/route.tcl,\
	$(BACKEND_BUILD)/$(level)/5_1_grt.odb)))

# Post-route ECO stages, between detailed route and finish
$(eval $(call backend_stage,transpose_partition,5_2_clock,flow/transpose_partition/bank_clocks.tcl,\
	$(partition_build)/5_route.odb flow/transpose_partition/eco_common.tcl $(call level_sdc,transpose_partition) $(cells)))
$(eval $(call backend_stage,transpose_partition,5_2_eco,flow/transpose_partition/eco.tcl,\
	$(partition_build)/5_2_clock.odb flow/transpose_partition/eco_common.tcl $(call level_sdc,transpose_partition) $(cells)))
$(eval $(call backend_stage,transpose_buffer,5_eco,flow/transpose_buffer/eco.tcl,\
	$(BACKEND_BUILD)/transpose_buffer/5_route.odb $(call level_sdc,transpose_buffer) \
	constraints/transpose_buffer/capture.sdc $(cells) \
	$(backend_views_transpose_buffer)))
backend_routed_transpose_partition := $(partition_build)/5_2_eco.odb
backend_routed_transpose_buffer := $(BACKEND_BUILD)/transpose_buffer/5_eco.odb
$(foreach level,$(BACKEND_LEVELS),$(eval $(call backend_stage,$(level),6_final,flow/$(level)/finish.tcl,\
	$(backend_routed_$(level)) $(backend_layout_$(level)))))
$(foreach level,$(BACKEND_LEVELS),$(eval $(BACKEND_BUILD)/$(level)/6_final.gds: $(BACKEND_BUILD)/$(level)/6_final.odb ;))

# partition views for the top, one session a view
$(eval $(call backend_stage,transpose_partition,6_abstract,flow/transpose_partition/views.tcl,\
	$(partition_build)/6_final.odb,$(partition_build)/transpose_partition.lef,VIEW=abstract))
$(partition_build)/6_final.spef: $(partition_build)/transpose_partition.lef ;
$(foreach corner,SS TT FF,$(eval $(call backend_stage,transpose_partition,6_lib_$(corner),flow/transpose_partition/views.tcl,\
	$(partition_build)/6_final.odb $(partition_build)/6_final.spef constraints/transpose_partition/views.sdc \
	constraints/transpose_partition/func.sdc scripts/model_checks.py,$(partition_build)/transpose_partition_$(corner).lib,VIEW=$(corner))))
$(partition_build)/transpose_partition_SS.insertion: $(partition_build)/transpose_partition_SS.lib ;
$(foreach corner,SS TT FF,$(eval $(partition_build)/transpose_partition_$(corner)_min.lib: \
	$(partition_build)/transpose_partition_$(corner).lib ;))

$(foreach level,$(BACKEND_LEVELS),$(eval cts-$(level): $(BACKEND_BUILD)/$(level)/4_cts.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval groute-final-$(level): $(BACKEND_BUILD)/$(level)/5_1_grt.odb))
$(foreach level,$(BACKEND_LEVELS),$(eval route-$(level): $(BACKEND_BUILD)/$(level)/5_route.odb))
eco-transpose_buffer: $(BACKEND_BUILD)/transpose_buffer/5_eco.odb
eco-transpose_partition: $(partition_build)/5_2_eco.odb
$(foreach level,$(BACKEND_LEVELS),$(eval final-$(level): $(BACKEND_BUILD)/$(level)/6_final.gds))
views-transpose_partition: $(partition_build)/transpose_partition.lef $(partition_libs) $(partition_min_libs)

# layout pictures of the routed levels
backend-pictures:
	mkdir -p $(BACKEND_BUILD)/backend
	for level in $(BACKEND_LEVELS); do \
		if [ -f $(BACKEND_BUILD)/$$level/6_final.odb ]; then \
			PICTURE_DB=$(BACKEND_BUILD)/$$level/6_final.odb PICTURE_FILE=$(BACKEND_BUILD)/backend/$$level.png \
			PICTURE_VIEW=placement QT_QPA_PLATFORM=offscreen $(BACKEND_RUN) flow/common/picture.tcl \
			> $(BACKEND_BUILD)/backend/picture_$$level.log 2>&1; fi; \
	done
