# Transpose buffer: build, checks and sign-off
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

THREADS ?= 4
export TMPDIR := /tmp

TOP := transpose_buffer
PARTITION := transpose_partition
LEVELS := $(PARTITION) $(TOP)

include $(sort $(wildcard mk/*.mk))

.PHONY: ci bench early signoff

# testbench, mutants and lock at both levels
bench:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/bench_$(TOP)
	signoff run signoff/$(PARTITION).toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/bench_$(PARTITION)

# constraints and taps before routing, on each level's placed database or netlist
early: place-$(PARTITION) synth-$(TOP)
	signoff run signoff/$(PARTITION).toml --early build/$(PARTITION)/3_place.odb --out build/signoff/early_$(PARTITION)
	signoff run signoff/$(TOP).toml --early build/$(TOP)/1_synth.v --out build/signoff/early_$(TOP)

# what runs on every landing
ci: bench check-cells check-model-script early check-floorplan

# every level from a clean checkout to GDS, the sign-off command at both
# levels, then the project's own checks. Every step runs, and the target
# fails at the end if one of them failed. It runs in three phases so that
# the sign-off runs and checks overlap the build: the partition to its views
# with the top's synthesis beside it; the partition's sign-off run beside
# the top's build; then the top's sign-off run beside the own checks. Every
# flow stage runs on THREADS threads in each phase (a stage's result depends
# on its thread count, not on what runs beside it); the sign-off runs take
# SIGNOFF_JOBS jobs and the checks' timers CHECK_THREADS threads.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the sign-off runs (the
# release run; see runs/release_run.rst).
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
CHECK_THREADS ?= 2
.PHONY: signoff-$(PARTITION) signoff-$(TOP)
signoff-$(PARTITION): final-$(PARTITION)
	signoff run signoff/$(PARTITION).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(PARTITION)
signoff-$(TOP): final-$(TOP)
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(TOP)

signoff:
	status=0; start=$$(date +%s); \
	$(MAKE) -k -j 2 final-$(PARTITION) views-$(PARTITION) synth-$(TOP) || status=1; \
	echo "signoff: phase 1 (partition to its views, top synthesis) ended at $$(( $$(date +%s) - start )) s"; \
	$(MAKE) -k -j 2 signoff-$(PARTITION) final-$(TOP) || status=1; \
	echo "signoff: phase 2 (partition sign-off, top build) ended at $$(( $$(date +%s) - start )) s"; \
	$(MAKE) -k -j 6 THREADS=$(CHECK_THREADS) signoff-$(TOP) check-timing check-sim check-layout views || status=1; \
	echo "signoff: phase 3 (top sign-off, own checks) ended at $$(( $$(date +%s) - start )) s, status $$status"; \
	exit $$status
