# ============================================================================
# eco_bench.mk : preloaded status counters on the simulator
# ============================================================================
# Included by the top Makefile after tools.mk, run from the repository root.
# Alone: make -f tools/eco_bench.mk counter-preload PATCHED_RTL_FILES="..."

POPPY              ?= poppy
PYTHON             ?= python3
BUILD_DIR          ?= build/penobscot_sqm
RTL_FILES          ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
PATCHED_RTL_FILES  ?=

PRELOAD_SEED       ?= 1
PRELOAD_THREADS    ?= 4
PRELOAD_DIR         = $(BUILD_DIR)/counter_preload
PRELOAD_TOP         = counter_preload_tb
PRELOAD_BENCH       = $(sort $(wildcard tb/models/*.sv)) tests/eco/$(PRELOAD_TOP).sv
PRELOAD_RUN         = $(POPPY) sim --top $(PRELOAD_TOP) --seed $(PRELOAD_SEED) --threads $(PRELOAD_THREADS)

.PHONY: counter-preload counter-preload-fault

# ============================================================================
# Patched RTL: the counters climb to their top and hold
# ============================================================================

counter-preload:
	@test -n "$(PATCHED_RTL_FILES)" || { echo "counter-preload: FAIL (PATCHED_RTL_FILES is empty)"; exit 1; }
	@mkdir -p $(PRELOAD_DIR)
	@$(PRELOAD_RUN) $(PATCHED_RTL_FILES) $(PRELOAD_BENCH) > $(PRELOAD_DIR)/patched.log 2>&1; status=$$?; \
	  grep -h "FAIL\|ERROR\|counter_preload:" $(PRELOAD_DIR)/patched.log; \
	  if [ $$status -ne 0 ]; then echo "counter-preload: FAIL (simulator exit $$status)"; exit 1; fi; \
	  grep -q "^counter_preload: PASS" $(PRELOAD_DIR)/patched.log || { echo "counter-preload: FAIL (no PASS line)"; exit 1; }

# ============================================================================
# Release 1.1 RTL wraps, so the same bench must fail on the counters
# ============================================================================

counter-preload-fault:
	@mkdir -p $(PRELOAD_DIR)
	@$(PRELOAD_RUN) $(RTL_FILES) $(PRELOAD_BENCH) > $(PRELOAD_DIR)/release_1_1.log 2>&1; status=$$?; \
	  grep -h "counter_preload: FAIL" $(PRELOAD_DIR)/release_1_1.log; \
	  if [ $$status -eq 0 ]; then echo "counter-preload-fault: release 1.1 passed the bench"; exit 1; fi; \
	  for name in "STATUS discarded intervals" "STATUS lost epochs" "LOST_EPOCHS"; do \
	    grep "counter_preload: FAIL" $(PRELOAD_DIR)/release_1_1.log | grep -q "$$name" || \
	      { echo "counter-preload-fault: the failure does not name $$name"; exit 1; }; \
	  done; \
	  echo "counter-preload-fault: release 1.1 fails on its wrapping counters, as it must"
