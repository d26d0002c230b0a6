# ============================================================================
# scan.mk : scan chain trace and shift simulation
# ============================================================================
# Included by the top Makefile after tools.mk, run from the repository root.
# Alone: make -f tools/scan.mk scan-chains scan-shift [SCAN_NETLIST=FILE]

POPPY          ?= poppy
PYTHON         ?= python3
DESIGN         ?= penobscot_sqm
BUILD_DIR      ?= build/$(DESIGN)

SCAN_NETLIST   ?= $(BUILD_DIR)/final.v
SCAN_REFERENCE ?= $(SCAN_NETLIST)
SCAN_ORDER     ?= $(wildcard $(BUILD_DIR)/flow/results/sky130hd/$(DESIGN)/base/scan_chains.txt)
SCAN_DIR       ?= $(BUILD_DIR)/scan
SCAN_SEED      ?= 1
SCAN_THREADS   ?= 3

CELL_MODELS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_TOP        = scan_shift_tb
SCAN_FILES      = $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v \
                  tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
                  $(SCAN_NETLIST) tests/scan/$(SCAN_TOP).sv

# The kit's functional models give flops a clock-to-output delay of one
# UNIT_DELAY and every gate none. With zero delay on the flops, a flop behind
# a deeper clock branch would sample its neighbour's new value.
SCAN_DEFINES    = -DFUNCTIONAL -DUNIT_DELAY=\#1
SCAN_RUN        = $(POPPY) sim $(SCAN_DEFINES) -nospecify +incdir+$(SCAN_DIR) $(SCAN_FILES) \
                  --top $(SCAN_TOP) --seed $(SCAN_SEED) --threads $(SCAN_THREADS)

.PHONY: scan-chains scan-shift scan-shift-fault scan-spare-fault

# ============================================================================
# Chain trace
# ============================================================================

scan-chains:
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) $(if $(SCAN_ORDER),--order $(SCAN_ORDER)) \
	  > $(SCAN_DIR)/scan_chains.txt; status=$$?; cat $(SCAN_DIR)/scan_chains.txt; exit $$status

# ============================================================================
# Shift simulation
# ============================================================================

# The expected lengths and polarities come from the trace of SCAN_REFERENCE,
# which must pass, so a netlist under test can be held to another's chains.
scan-shift:
	@mkdir -p $(SCAN_DIR)
	@$(PYTHON) scripts/scan_chains.py $(SCAN_REFERENCE) --header $(SCAN_DIR)/scan_chains.svh \
	  > $(SCAN_DIR)/reference.txt || { tail -n 5 $(SCAN_DIR)/reference.txt; \
	  echo "scan-shift: FAIL (the chains of $(SCAN_REFERENCE) fail the trace)"; exit 1; }
	@$(SCAN_RUN) > $(SCAN_DIR)/scan_shift.log 2>&1; status=$$?; \
	  grep -h "^chain\|scan_shift\|rror" $(SCAN_DIR)/scan_shift.log; \
	  if [ $$status -ne 0 ]; then echo "scan-shift: FAIL (simulator exit $$status)"; fi; exit $$status

# ============================================================================
# Failing case
# ============================================================================

# Two flops of chain 3 exchange their SCD connections. The trace must find
# the flops left in no chain, and the shift simulation, held to the intact
# netlist's lengths, must see chain 3 shift short.
SCAN_FAULT_DIR = $(SCAN_DIR)/fault

scan-shift-fault:
	@mkdir -p $(SCAN_FAULT_DIR)
	@$(PYTHON) scripts/scan_fault.py $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/final.v --mode swap --chain 3
	@if $(PYTHON) scripts/scan_chains.py $(SCAN_FAULT_DIR)/final.v > $(SCAN_FAULT_DIR)/scan_chains.txt; then \
	  echo "scan-shift-fault: the trace passed the broken netlist"; exit 1; fi
	@grep "^ERROR" $(SCAN_FAULT_DIR)/scan_chains.txt | cut -c1-160
	@if $(MAKE) --no-print-directory -f tools/scan.mk scan-shift SCAN_NETLIST=$(SCAN_FAULT_DIR)/final.v \
	  SCAN_REFERENCE=$(SCAN_NETLIST) SCAN_DIR=$(SCAN_FAULT_DIR) SCAN_SEED=$(SCAN_SEED) \
	  SCAN_THREADS=$(SCAN_THREADS); then echo "scan-shift-fault: the shift passed the broken netlist"; exit 1; fi
	@echo "scan-shift-fault: trace and shift both fail on the broken netlist, as they must"
	@$(MAKE) --no-print-directory -f tools/scan.mk scan-spare-fault SCAN_NETLIST=$(SCAN_NETLIST) SCAN_DIR=$(SCAN_DIR)

# Two copies must each fail the trace: one with a spare register put into
# chain 3, one with a spare register's SCE on a chain flop's scan enable
scan-spare-fault:
	@mkdir -p $(SCAN_FAULT_DIR)
	@$(PYTHON) scripts/scan_fault.py $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/spare_chain.v --mode spare-chain --chain 3
	@! $(PYTHON) scripts/scan_chains.py $(SCAN_FAULT_DIR)/spare_chain.v > $(SCAN_FAULT_DIR)/spare_chain.txt
	@grep "^ERROR 1 spare registers in a chain" $(SCAN_FAULT_DIR)/spare_chain.txt
	@$(PYTHON) scripts/scan_fault.py $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/spare_sce.v --mode spare-sce --chain 3
	@! $(PYTHON) scripts/scan_chains.py $(SCAN_FAULT_DIR)/spare_sce.v > $(SCAN_FAULT_DIR)/spare_sce.txt
	@grep "^ERROR 1 spare registers with SCE on scan_en" $(SCAN_FAULT_DIR)/spare_sce.txt
	@echo "scan-spare-fault: both spare faults fail the trace, as they must"
