# ============================================================================
# xprop.mk : four-state simulation after reset
# ============================================================================
# Included by the top Makefile after tools.mk, run from the repository root.
# Alone: make -f tools/xprop.mk xprop [XPROP_SEED=N]

POPPY         ?= poppy
PYTHON        ?= python3
BUILD_DIR     ?= build/penobscot_sqm
RTL_FILES     ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

XPROP_SEED    ?= 1
XPROP_THREADS ?= 4
XPROP_DIR      = $(BUILD_DIR)/xprop
XPROP_TOP      = penobscot_sqm_xprop_tb
XPROP_FILES    = $(RTL_FILES) $(sort $(wildcard tb/models/*.sv)) tests/xprop/$(XPROP_TOP).sv
XPROP_RUN      = $(POPPY) sim $(XPROP_FILES) --top $(XPROP_TOP) --seed $(XPROP_SEED) --threads $(XPROP_THREADS)

.PHONY: xprop xprop-fault

# ============================================================================
# Control outputs known after reset
# ============================================================================

# The run is on the RTL, which holds no spare cells. Their registers stay
# unknown in the layout, but no spare output is connected, so they cannot
# reach the outputs checked here.

xprop:
	@mkdir -p $(XPROP_DIR)
	@$(XPROP_RUN) > $(XPROP_DIR)/xprop.log 2>&1; status=$$?; \
	  grep -h "xprop\|ERROR\|passed" $(XPROP_DIR)/xprop.log; \
	  if [ $$status -ne 0 ]; then echo "xprop: FAIL (simulator exit $$status)"; fi; exit $$status

# ============================================================================
# The same run with apb_rst_n left floating must fail
# ============================================================================

xprop-fault:
	@mkdir -p $(XPROP_DIR)
	@$(XPROP_RUN) +define+XPROP_UNDRIVEN_RESET > $(XPROP_DIR)/xprop_fault.log 2>&1; status=$$?; \
	  grep -h "ERROR\|xprop:" $(XPROP_DIR)/xprop_fault.log; \
	  if [ $$status -eq 0 ]; then echo "xprop-fault: the floating reset was not caught"; exit 1; fi; \
	  echo "xprop-fault: the floating reset fails the check, as it must"
