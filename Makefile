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
# fails at the end if one of them failed.
signoff: final-$(PARTITION) views-$(PARTITION) final-$(TOP)
	status=0; \
	signoff run signoff/$(PARTITION).toml -j $(THREADS) --out build/signoff/$(PARTITION) || status=1; \
	signoff run signoff/$(TOP).toml -j $(THREADS) --out build/signoff/$(TOP) || status=1; \
	for check in check-timing check-sim check-layout views; do $(MAKE) $$check || status=1; done; \
	exit $$status
