# Reference and protocol models

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD ?= $(ROOT)/build/model
THREADS ?= 4
TIME_LIMIT ?= 300
PYTHON ?= python3

MODELS := rebuild command_order
REBUILD_VARIANTS := SEQUENCER_BYPASSES_QUEUE CANCEL_FROM_ANSWER CLEAR_MARK_AT_FRAMING NO_POISON_WRITEBACK NO_WRITE_HOLD
COMMAND_ORDER_VARIANTS := KEEP_INTACT_COMMANDS CLEAR_UPSTREAM_ON_RETRAIN NO_GROUP_CLOSE NO_FLUSH IGNORE_RESENT_DATA RETRAIN_DROPS_FLUSH RELEASE_AT_COMMAND_SLOT NO_SEQ_GUARD NO_ANSWER_TIMEOUT EARLY_TIMEOUT

.PHONY: model test vectors variants tools

model: tools
	@mkdir -p $(BUILD)
	@for name in $(MODELS); do \
	  echo "model: checking $$name"; \
	  rumur --quiet --threads $(THREADS) --deadlock-detection off \
	    --output $(BUILD)/$$name.c $(ROOT)/model/murphi/$$name.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $(BUILD)/$$name $(BUILD)/$$name.c -lpthread || exit 1; \
	  start=$$(date +%s); \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep -E "states, .* rules fired" $(BUILD)/$$name.log | sed "s/^[[:space:]]*/model: $$name: /"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status after $$seconds s, see $(BUILD)/$$name.log)"; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed in $$seconds s"; \
	done

# Each variant breaks one rule of the specification and must fail
variants: tools
	@mkdir -p $(BUILD)/variants
	@for entry in $(addprefix rebuild:,$(REBUILD_VARIANTS)) $(addprefix command_order:,$(COMMAND_ORDER_VARIANTS)); do \
	  name=$${entry%%:*}; \
	  variant=$${entry#*:}; \
	  file=$(BUILD)/variants/$$name.$$variant; \
	  sed "s/^  $$variant: false;/  $$variant: true;/" $(ROOT)/model/murphi/$$name.m > $$file.m; \
	  grep -q "^  $$variant: true;" $$file.m || { echo "model: no switch $$variant in $$name"; exit 1; }; \
	  rumur --quiet --threads 1 --deadlock-detection off --output $$file.c $$file.m || exit 1; \
	  cc -std=c11 -O2 -mcx16 -o $$file $$file.c -lpthread || exit 1; \
	  timeout $(TIME_LIMIT) $$file > $$file.log 2>&1; \
	  status=$$?; \
	  reason=$$(grep -v '^$$' $$file.log | grep -A1 'error trace for the error' | tail -1 | sed 's/^[[:space:]]*//'); \
	  [ -n "$$reason" ] || reason=$$(grep -m1 'liveness property .* violated' $$file.log | sed 's/^[[:space:]]*//; s/:$$//'); \
	  if [ $$status -eq 1 ] && [ -n "$$reason" ]; then \
	    echo "model: $$name $$variant fails as expected: $$reason"; \
	  else \
	    echo "model: $$name $$variant was not caught (exit $$status)"; \
	    exit 1; \
	  fi; \
	done

test:
	cd $(ROOT)/model && $(PYTHON) -m pytest -q -p no:cacheprovider test_raim_line.py test_answer_timer.py

vectors:
	cd $(ROOT)/model && $(PYTHON) gen_vectors.py $(ROOT)/tb/vectors/lane_frames.hex

tools:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt package rumur)"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
