MODEL_DIR ?= /var/cache/celestite/model
THREADS ?= 4
CC ?= cc
CFLAGS = -std=gnu11 -O3 -fwhole-program -mcx16
# counterexamples come within a few thousand states, so their build is not optimized
VARIANT_CFLAGS = -std=gnu11 -O1 -mcx16
RUMUR ?= rumur
RUMUR_FLAGS = --threads $(THREADS) --colour off --counterexample-trace full

SOURCE := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
MODELS = gsu_messages gsu_pipeline

# variants that must fail: name, model, constant set to true, and the check
# that must report it, with _ for each space
VARIANTS = \
  store_withdrawn:gsu_messages:WITHDRAW_STORE:store_request_withdrawn_while_valid \
  early_report:gsu_messages:EARLY_REPORT:report_with_a_request_in_flight \
  report_before_squash:gsu_messages:REPORT_BEFORE_SQUASH:store_at_the_fault_made_visible \
  no_fill_history:gsu_messages:NO_FILL_HISTORY:parked_entry_has_a_fill_coming \
  withdraw_any_context:gsu_messages:WITHDRAW_ANY_CONTEXT:element_never_lost_or_requested_twice \
  lower_fault_ignored:gsu_messages:LOWER_FAULT_IGNORED:fault_element_is_the_lowest_faulting_element \
  withdrawn_not_reissued:gsu_messages:WITHDRAWN_NOT_REISSUED:withdrawn_load_squashed_until_issued_again \
  withdraw_keeps_count:gsu_messages:WITHDRAW_KEEPS_COUNT:count_of_requests_in_flight_matches_the_requests \
  short_history:gsu_pipeline:SHORT_HISTORY:parked_entry_has_a_fill_coming \
  no_same_cycle_fill:gsu_pipeline:NO_SAME_CYCLE_FILL:parked_entry_has_a_fill_coming \
  no_issued_bypass:gsu_pipeline:NO_ISSUED_BYPASS:element_in_at_most_one_place \
  late_entry_free:gsu_pipeline:LATE_ENTRY_FREE:element_in_at_most_one_place \
  early_report:gsu_pipeline:EARLY_REPORT:report_with_a_request_in_flight \
  skid_not_compared:gsu_pipeline:SKID_NOT_COMPARED:load_presented_at_or_above_a_fault_of_an_earlier_edge \
  kill_counted_once:gsu_pipeline:KILL_COUNTED_ONCE:count_of_requests_in_flight_matches_the_requests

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

# each variant plants one fault and must give a counterexample from its own
# check; a crash or another check's error fails the run
counterexamples: tool | $(MODEL_DIR)
	@set -e; for v in $(VARIANTS); do \
	  name=$${v%%:*}; rest=$${v#*:}; m=$${rest%%:*}; rest=$${rest#*:}; \
	  flag=$${rest%%:*}; want=$$(echo $${rest#*:} | tr _ ' '); \
	  out=$(MODEL_DIR)/$$m-$$name; \
	  sed -e "s/^\( *$$flag: *\)false;/\1true;/" $(SOURCE)$$m.m > $$out.m; \
	  grep -q "^ *$$flag: *true;" $$out.m || { echo "no switch $$flag in $$m"; exit 1; }; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$out.c $$out.m; \
	  $(CC) $(VARIANT_CFLAGS) -o $$out $$out.c -lpthread; \
	  if $$out > $$out.log 2>&1; then \
	    echo "variant $$m $$name: no counterexample"; exit 1; \
	  fi; \
	  found=$$(grep -h -A2 'error trace for' $$out.log | sed -n 3p | sed 's/^\s*//'); \
	  echo "variant $$m $$name: $$found"; \
	  case "$$found" in *"$$want"*) ;; *) echo "  expected: $$want"; tail -20 $$out.log; exit 1;; esac; \
	done

clean:
	rm -rf $(MODEL_DIR)
