# Murphi models of the reorder, credit, slot and marker protocol (make model)

MODEL_DIR := build/model
MODEL_THREADS := 1
MODEL_TIMEOUT := 300
RUMUR := rumur
RUMUR_FLAGS := --threads $(MODEL_THREADS) --pack-state off
MODEL_CFLAGS := -O2 -mcx16
MODELS := protocol_messages reorder_pipeline

.PHONY: model model-tool
model: $(MODELS:%=$(MODEL_DIR)/%.pass) $(MODEL_DIR)/cases.pass $(MODEL_DIR)/variants.pass

model-tool:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_DIR)/%.c: model/%.m | model-tool
	mkdir -p $(MODEL_DIR)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# A run passes only on the checker's own summary line.
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_DIR)/$*.log 2>&1 || { tail -n 60 $(MODEL_DIR)/$*.log; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log
	touch $@

# The pipeline model runs a second time with every line sent as two pieces,
# as the line bus does for loads that a partition cannot take in one cycle.
CASES := reorder_pipeline:PIECES:1:2

$(MODEL_DIR)/cases.pass: $(MODELS:%=model/%.m) | model-tool
	mkdir -p $(MODEL_DIR)
	set -e; for c in $(CASES); do \
	  model=$${c%%:*}; rest=$${c#*:}; name=$${rest%%:*}; rest=$${rest#*:}; \
	  old=$${rest%%:*}; new=$${rest#*:}; \
	  base=$(MODEL_DIR)/$$model-$$name-$$new; \
	  sed -e "s/^  $$name : $$old;/  $$name : $$new;/" model/$$model.m > $$base.m; \
	  grep -q "^  $$name : $$new;" $$base.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m; \
	  cc $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1 || { tail -n 60 $$base.log; exit 1; }; \
	  grep -q "No error found" $$base.log; \
	  grep -E "states, .* rules fired" $$base.log; \
	done
	touch $@

# Each variant breaks one rule and must fail with its own message, so
# that the checks are seen to catch it.
VARIANTS := \
  protocol_messages:MARKER_RULE:2:0:partition_drains_loads_out_of_order \
  protocol_messages:MARKER_RULE:2:1:deadlock \
  protocol_messages:RELEASE_AFTER_LINK_EMPTY:true:false:credits,_link_and_reorder_entries_add_up \
  reorder_pipeline:FAULT_LATENCY:3:4:fault_after_the_load

$(MODEL_DIR)/variants.pass: $(MODELS:%=model/%.m) | model-tool
	mkdir -p $(MODEL_DIR)
	set -e; for v in $(VARIANTS); do \
	  model=$${v%%:*}; rest=$${v#*:}; name=$${rest%%:*}; rest=$${rest#*:}; \
	  old=$${rest%%:*}; rest=$${rest#*:}; new=$${rest%%:*}; expect=$$(echo "$${rest#*:}" | tr _ ' '); \
	  base=$(MODEL_DIR)/$$model-$$name-$$new; \
	  sed -e "s/^  $$name : $$old;/  $$name : $$new;/" -e "s/^  MARKER_QUIET : 5;/  MARKER_QUIET : 1;/" model/$$model.m > $$base.m; \
	  grep -q "^  $$name : $$new;" $$base.m; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m; \
	  cc $(MODEL_CFLAGS) -o $$base $$base.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; then echo "$$base: no error found"; exit 1; fi; \
	  grep -q "$$expect" $$base.log || { echo "$$base: expected $$expect"; tail -n 30 $$base.log; exit 1; }; \
	  echo "$$base: fails as expected ($$expect)"; \
	done
	touch $@
