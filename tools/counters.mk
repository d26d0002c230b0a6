# ============================================================================
# counters.mk : preloaded status and mark counters on the simulator
# ============================================================================
# Included by the top Makefile after tools.mk, run from the repository root.
# Alone: make -f tools/counters.mk counter-preload

POPPY              ?= poppy
PYTHON             ?= python3
BUILD_DIR          ?= build/penobscot_sqm
RTL_FILES          ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

PRELOAD_SEED       ?= 1
PRELOAD_THREADS    ?= 4
PRELOAD_DIR         = $(BUILD_DIR)/counter_preload
PRELOAD_TOP         = counter_preload_tb
PRELOAD_BENCH       = $(sort $(wildcard tb/models/*.sv)) tests/counters/$(PRELOAD_TOP).sv
PRELOAD_RUN         = $(POPPY) sim --top $(PRELOAD_TOP) --seed $(PRELOAD_SEED) --threads $(PRELOAD_THREADS)

# The failing case runs on a copy of the RTL whose counters wrap
PRELOAD_FAULT       = tests/cases/counters_wrap.patch
PRELOAD_FAULT_RTL   = $(PRELOAD_DIR)/wrapping

MARK_DIR            = $(BUILD_DIR)/mark_preload
MARK_TOP            = mark_preload_tb
MARK_BENCH          = $(sort $(wildcard tb/models/*.sv)) tests/counters/$(MARK_TOP).sv
MARK_RUN            = $(POPPY) sim --top $(MARK_TOP) --seed $(PRELOAD_SEED) --threads $(PRELOAD_THREADS)

# The failing case runs on a copy of the RTL whose mark count copy at engine 1
# has bit 12 stuck at 0
MARK_FAULT          = tests/cases/mark_count_bit12.patch
MARK_FAULT_RTL      = $(MARK_DIR)/bit12

.PHONY: counter-preload counter-preload-fault mark-preload mark-preload-fault

# ============================================================================
# The counters climb to their top and hold
# ============================================================================

counter-preload:
	@mkdir -p $(PRELOAD_DIR)
	@$(PRELOAD_RUN) $(RTL_FILES) $(PRELOAD_BENCH) > $(PRELOAD_DIR)/rtl.log 2>&1; status=$$?; \
	  grep -h "FAIL\|ERROR\|counter_preload:" $(PRELOAD_DIR)/rtl.log; \
	  if [ $$status -ne 0 ]; then echo "counter-preload: FAIL (simulator exit $$status)"; exit 1; fi; \
	  grep -q "^counter_preload: PASS" $(PRELOAD_DIR)/rtl.log || { echo "counter-preload: FAIL (no PASS line)"; exit 1; }

# ============================================================================
# Counters that wrap, as in release 1.1, must fail the same bench
# ============================================================================

counter-preload-fault:
	@rm -rf $(PRELOAD_FAULT_RTL)
	@mkdir -p $(PRELOAD_FAULT_RTL)
	@cp -r rtl $(PRELOAD_FAULT_RTL)/
	@patch -d $(PRELOAD_FAULT_RTL) -p1 -s --no-backup-if-mismatch < $(PRELOAD_FAULT) \
	  || { echo "counter-preload-fault: FAIL ($(PRELOAD_FAULT) does not apply)"; exit 1; }
	@$(PRELOAD_RUN) $(addprefix $(PRELOAD_FAULT_RTL)/,$(RTL_FILES)) $(PRELOAD_BENCH) \
	  > $(PRELOAD_DIR)/wrapping.log 2>&1; status=$$?; \
	  grep -h "counter_preload: FAIL" $(PRELOAD_DIR)/wrapping.log; \
	  if [ $$status -eq 0 ]; then echo "counter-preload-fault: the wrapping counters passed the bench"; exit 1; fi; \
	  for name in "STATUS discarded intervals" "STATUS lost epochs" "LOST_EPOCHS"; do \
	    grep "counter_preload: FAIL" $(PRELOAD_DIR)/wrapping.log | grep -q "$$name" || \
	      { echo "counter-preload-fault: the failure does not name $$name"; exit 1; }; \
	  done; \
	  echo "counter-preload-fault: the wrapping counters fail, as they must"

# ============================================================================
# Every engine's epochs carry the mark count across bit 12 and the wrap
# ============================================================================

mark-preload:
	@mkdir -p $(MARK_DIR)
	@$(MARK_RUN) $(RTL_FILES) $(MARK_BENCH) > $(MARK_DIR)/rtl.log 2>&1; status=$$?; \
	  grep -h "FAIL\|ERROR\|mark_preload:" $(MARK_DIR)/rtl.log; \
	  if [ $$status -ne 0 ]; then echo "mark-preload: FAIL (simulator exit $$status)"; exit 1; fi; \
	  grep -q "^mark_preload: PASS" $(MARK_DIR)/rtl.log || { echo "mark-preload: FAIL (no PASS line)"; exit 1; }

# ============================================================================
# A mark count bit stuck at engine 1 must fail the same bench at engine 1
# ============================================================================

mark-preload-fault:
	@rm -rf $(MARK_FAULT_RTL)
	@mkdir -p $(MARK_DIR) $(MARK_FAULT_RTL)
	@cp -r rtl $(MARK_FAULT_RTL)/
	@patch -d $(MARK_FAULT_RTL) -p1 -s --no-backup-if-mismatch < $(MARK_FAULT) \
	  || { echo "mark-preload-fault: FAIL ($(MARK_FAULT) does not apply)"; exit 1; }
	@$(MARK_RUN) $(addprefix $(MARK_FAULT_RTL)/,$(RTL_FILES)) $(MARK_BENCH) \
	  > $(MARK_DIR)/bit12.log 2>&1; status=$$?; \
	  grep -h "mark_preload: FAIL" $(MARK_DIR)/bit12.log; \
	  if [ $$status -eq 0 ]; then echo "mark-preload-fault: the stuck bit passed the bench"; exit 1; fi; \
	  checks=$$(grep "mark_preload: FAIL" $(MARK_DIR)/bit12.log | grep -v -E "mark_preload: FAIL [0-9]+ of [0-9]+ checks$$"); \
	  [ -n "$$checks" ] || { echo "mark-preload-fault: no failed check is named"; exit 1; }; \
	  if echo "$$checks" | grep -v -q "mark count.*, engine 1, "; then \
	    echo "mark-preload-fault: a failed check is not a mark count of engine 1"; exit 1; fi; \
	  echo "mark-preload-fault: the stuck bit fails at engine 1, as it must"
