MODEL_DIR ?= /var/cache/celestite/model
THREADS ?= 4
CC ?= cc
CFLAGS = -std=gnu11 -O2 -mcx16
RUMUR ?= rumur
RUMUR_FLAGS = --threads $(THREADS) --colour off --counterexample-trace full

SOURCE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
MODELS = gsu_messages gsu_pipeline

# variants that must fail: name, model, constant set to true
VARIANTS = \
  store_withdrawn:gsu_messages:WITHDRAW_STORE \
  early_report:gsu_messages:EARLY_REPORT \
  report_before_squash:gsu_messages:REPORT_BEFORE_SQUASH \
  no_fill_history:gsu_messages:NO_FILL_HISTORY \
  short_history:gsu_pipeline:SHORT_HISTORY \
  no_same_cycle_fill:gsu_pipeline:NO_SAME_CYCLE_FILL \
  no_issued_bypass:gsu_pipeline:NO_ISSUED_BYPASS \
  late_entry_free:gsu_pipeline:LATE_ENTRY_FREE \
  early_report:gsu_pipeline:EARLY_REPORT

.PHONY: all check counterexamples tool clean

all: check counterexamples

tool:
	@command -v $(RUMUR) >/dev/null || { apt-get update && apt-get install -y rumur; }

$(MODEL_DIR):
	mkdir -p $@

# checked protocol, must pass
check: tool | $(MODEL_DIR)
	@set -e; for m in $(MODELS); do \
	  $(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/$$m.c $(SOURCE)$$m.m; \
	  $(CC) $(CFLAGS) -o $(MODEL_DIR)/$$m $(MODEL_DIR)/$$m.c -lpthread; \
	  echo "model $$m"; \
	  start=$$(date +%s); \
	  if $(MODEL_DIR)/$$m > $(MODEL_DIR)/$$m.log 2>&1; then r=pass; else r=FAIL; fi; \
	  echo "  $$r, $$(( $$(date +%s) - start )) s, $$(grep -h -E '^\s+[0-9]+ states, ' $(MODEL_DIR)/$$m.log | tail -1 | sed 's/^\s*//')"; \
	  [ $$r = pass ] || { tail -40 $(MODEL_DIR)/$$m.log; exit 1; }; \
	done

# each variant switches one rule off and must give a counterexample
counterexamples: tool | $(MODEL_DIR)
	@set -e; for v in $(VARIANTS); do \
	  name=$${v%%:*}; rest=$${v#*:}; m=$${rest%%:*}; flag=$${rest#*:}; \
	  out=$(MODEL_DIR)/$$m-$$name; \
	  sed -e "s/^\( *$$flag: *\)false;/\1true;/" $(SOURCE)$$m.m > $$out.m; \
	  grep -q "^ *$$flag: *true;" $$out.m || { echo "no switch $$flag in $$m"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$out.c $$out.m; \
	  $(CC) $(CFLAGS) -o $$out $$out.c -lpthread; \
	  if $$out > $$out.log 2>&1; then \
	    echo "variant $$m $$name: no counterexample"; exit 1; \
	  fi; \
	  echo "variant $$m $$name: $$(grep -h -A2 'error trace for' $$out.log | sed -n 3p | sed 's/^\s*//')"; \
	done

clean:
	rm -rf $(MODEL_DIR)
