# Flat timing and the clock tree across both levels, in OpenSTA
TIMING_BUILD ?= build
TIMING_REPORTS ?= build/checks/timing
timing_files := $(foreach level,transpose_partition transpose_buffer,\
	$(TIMING_BUILD)/$(level)/6_final.v $(TIMING_BUILD)/$(level)/6_final.spef)
timing_inputs := PARTITION_NETLIST=$(TIMING_BUILD)/transpose_partition/6_final.v \
	PARTITION_SPEF=$(TIMING_BUILD)/transpose_partition/6_final.spef \
	TOP_NETLIST=$(TIMING_BUILD)/transpose_buffer/6_final.v \
	TOP_SPEF=$(TIMING_BUILD)/transpose_buffer/6_final.spef
STA_RUN := sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: check-timing check-timing-faults

# The final stage extracts each level's parasitics with its final database.
build/transpose_buffer/6_final.spef: build/transpose_buffer/6_final.odb ;

# Setup counts at the slow corner and hold at both, in every mode.
# Insertion and skew come from func at SS, and the clock tree's slew is read
# in every mode at every corner, flat and on the partition alone with its
# own SDC (the hardened block as its constraints drive it).
flat_sessions := func:SS shift:SS capture:SS func:FF shift:FF capture:FF
clock_sessions := func:SS shift:SS capture:SS func:TT shift:TT capture:TT func:FF shift:FF capture:FF

# one loaded net taken out of the partition's parasitics, in all four copies
$(TIMING_REPORTS)/faults/partition_net_removed.spef: $(TIMING_BUILD)/transpose_partition/6_final.spef
	mkdir -p $(@D)
	awk '/^\*D_NET/ { block = $$0 ORS; inside = 1; driven = 0; loaded = 0; next } \
		inside { block = block $$0 ORS; \
			if ($$0 ~ /^\*I [^ ]+ O/) driven = 1; \
			if ($$0 ~ /^\*I [^ ]+ I/) loaded = 1; \
			if ($$0 ~ /^\*END/) { inside = 0; if (!removed && driven && loaded) removed = 1; else printf "%s", block } \
			next } \
		{ print }' $< > $@

# The partition's clock port buffer cut down to the smallest buffer at the
# regular threshold, so that it drives the root and the delay buffer 55 um
# away as the SDC's driving cell once did: 12 tree pins over 90 ps, worst
# 134.4 ps at u_partition_1/clkbuf_0_core_clk/A in shift at SS (run 96).
# The earlier fault, a weak trunk tap at the top, no longer fails behind
# the partition's port buffer: with HB1xp67 or BUFx2 in place of
# clktrunk_tap0 the worst pin read 67.8 ps (run 96).
$(TIMING_REPORTS)/faults/weak_port.v: $(TIMING_BUILD)/transpose_partition/6_final.v
	mkdir -p $(@D)
	sed -E 's/^( *)BUF[A-Za-z0-9_]+ (clkbuf_port[0-9]*) \(/\1BUFx2_ASAP7_75t_R \2 (/' $< > $@
	test "$$(grep -c 'BUFx2_ASAP7_75t_R clkbuf_port[0-9]* (' $@)" = 1

# Each check must fail on a known fault before its verdict counts. A case
# is script:mode:corner:the FAIL lines it must print:the settings of the fault.
timing_faults := \
	flat_timing:func:SS:parasitics:PARTITION_SPEF=$(TIMING_REPORTS)/faults/partition_net_removed.spef \
	flat_timing:func:SS:read:TOP_SPEF=$(TIMING_REPORTS)/faults/missing.spef \
	flat_timing:func:FF:hold:MIN_SLACK_PS=1000 \
	clock_tree:func:SS:insertion,skew,slew:INSERTION_LIMIT_PS=300,SKEW_LIMIT_PS=20,CLOCK_SLEW_LIMIT_PS=10 \
	clock_tree:shift:SS:slew:PARTITION_NETLIST=$(TIMING_REPORTS)/faults/weak_port.v \
	clock_tree_partition:capture:SS:slew:CLOCK_SLEW_LIMIT_PS=10

check-timing-faults: $(timing_files) $(TIMING_REPORTS)/faults/partition_net_removed.spef \
	$(TIMING_REPORTS)/faults/weak_port.v
	mkdir -p $(TIMING_REPORTS)/faults
	rm -f $(TIMING_REPORTS)/faults/missing.spef
	for case in $(timing_faults); do \
		script=$${case%%:*}; rest=$${case#*:}; mode=$${rest%%:*}; rest=$${rest#*:}; \
		corner=$${rest%%:*}; rest=$${rest#*:}; expected=$${rest%%:*}; settings=$${rest#*:}; \
		log=$(TIMING_REPORTS)/faults/$${script}_$${expected//,/_}.log; \
		if env CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DIR=$(TIMING_REPORTS)/faults $(timing_inputs) \
			$${settings//,/ } $(STA_RUN) checks/timing/$$script.tcl > $$log 2>&1; then \
			echo "$$script passed with the fault $$settings"; exit 1; fi; \
		for word in $${expected//,/ }; do \
			grep "^FAIL $$word:" $$log || { echo "$$script missed the fault $$settings"; exit 1; }; \
		done; \
	done

# Every session runs before the verdict, so that every figure is printed.
# A session that leaves no result line has failed.
check-timing: check-timing-faults $(timing_files)
	mkdir -p $(TIMING_REPORTS)
	for script in flat_timing clock_tree clock_tree_partition; do echo "read: $(strip $(timing_files))" > $(TIMING_REPORTS)/$$script.txt; done
	status=0; \
	for run in $(addprefix flat_timing:,$(flat_sessions)) $(addprefix clock_tree:,$(clock_sessions)) \
		$(addprefix clock_tree_partition:,$(clock_sessions)); do \
		script=$${run%%:*}; rest=$${run#*:}; mode=$${rest%:*}; corner=$${rest#*:}; \
		name=$(TIMING_REPORTS)/$${script}_$${mode}_$${corner}; \
		rm -f $$name.txt; \
		env CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DIR=$(TIMING_REPORTS) $(timing_inputs) \
			$(STA_RUN) checks/timing/$$script.tcl > $$name.log 2>&1 || status=1; \
		test -s $$name.txt || { echo "$$mode $$corner FAIL: no result, see $$name.log" > $$name.txt; status=1; }; \
		grep -q 'FAIL' $$name.txt && status=1; \
		grep '^FAIL' $$name.log || true; \
		cat $$name.txt >> $(TIMING_REPORTS)/$$script.txt; \
	done; \
	cat $(TIMING_REPORTS)/flat_timing.txt $(TIMING_REPORTS)/clock_tree.txt $(TIMING_REPORTS)/clock_tree_partition.txt; \
	exit $$status
