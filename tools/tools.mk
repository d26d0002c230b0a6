# ============================================================================
# tools.mk : synthesis and equivalence commands
# ============================================================================
# Included by the top Makefile, run from the repository root.

GATESYN       ?= gatesyn
EQCHECK       ?= eqcheck
PYTHON        ?= python3
SYNTH_THREADS ?= 8

DESIGN        := penobscot_sqm
BUILD_DIR     := build/$(DESIGN)
SYNTH_NETLIST := $(BUILD_DIR)/synth.v
SYNTH_SDC     := constraints/penobscot_sqm.sdc
RTL_FILES     := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

CELL_LIB      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                 $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

.PHONY: synth equiv

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): design.json $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
	mkdir -p $(BUILD_DIR)
	$(GATESYN) tools/synth.tcl $(BUILD_DIR) $(SYNTH_THREADS) $(RTL_FILES) > $(BUILD_DIR)/synth.log 2>&1 \
	  || { tail -n 40 $(BUILD_DIR)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(BUILD_DIR)/synth.log

# ============================================================================
# Equivalence
# ============================================================================

# EQUIV_NETLIST is the synthesized netlist by default; CI passes the routed
# one. The checker refuses paths through links and inputs beside its job, so
# it runs in the real build folder with its inputs one folder below.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR      = $(realpath build)/$(DESIGN)/equiv

# Fill, tap, decap and antenna cells carry no logic and are left out
PHYSICAL_CELLS = sky130_*__fill_* sky130_*__tapvpwrvgnd_* sky130_*__decap_* sky130_*__diode_*

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(DESIGN) --lib $(CELL_LIB) $(SRAM_LIBS:%=--lib %) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -n 20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/strip_ports.py $(EQUIV_NETLIST) $(DESIGN) $(EQUIV_DIR)/in/netlist.v --port scan_out \
	  $(PHYSICAL_CELLS:%=--drop-cell '%')
	cp -r $(BUILD_DIR)/synth_stages $(EQUIV_DIR)/in/stages
	sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|' -e 's|@THREADS@|$(SYNTH_THREADS)|' tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.log | tail -n 1; exit $$status
