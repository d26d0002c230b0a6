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

# EQUIV_NETLIST is the synthesized netlist by default. EQUIV_DEF names a
# layout DEF instead, whose netlist is written first (CI passes the last DEF
# of the layout flow). The checker refuses paths through links and inputs
# beside its job, so it runs in the real build folder with its inputs one
# folder below.
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DEF     ?=
EQUIV_THREADS ?= 6
EQUIV_SOURCE   = $(if $(EQUIV_DEF),$(EQUIV_DEF),$(EQUIV_NETLIST))
EQUIV_DIR      = $(realpath $(BUILD_DIR))/equiv
FAULT_DIR      = $(realpath $(BUILD_DIR))/equiv_fault

# Fill, tap, decap and antenna cells carry no logic and are left out
PHYSICAL_CELLS = sky130_*__fill_* sky130_*__tapvpwrvgnd_* sky130_*__decap_* sky130_*__diode_*

# Spare cells are placed by the layout alone, and their registers and clock
# gates would stay unpaired in the proof. They are left out with the nets
# that only they use, and the copy fails if an output of one reaches another
# cell or a port.
SPARE_CELLS = spare_*
SPARE_STRIP = --drop-unconnected '$(SPARE_CELLS)' --liberty $(CELL_LIB)

# Reference, netlist copy, stages and job in folder $(1)
define equiv_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	$(GATESYN) ref --top $(DESIGN) --lib $(CELL_LIB) $(SRAM_LIBS:%=--lib %) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -n 20 $(1)/ref.log; exit 1; }
	$(if $(EQUIV_DEF),LAYOUT_DEF=$(EQUIV_DEF) LAYOUT_NETLIST=$(1)/layout.v $(OPEN_TOOL) tools/layout_netlist.tcl \
	  > $(1)/layout_netlist.log 2>&1 || { tail -n 20 $(1)/layout_netlist.log; exit 1; },cp $(EQUIV_NETLIST) $(1)/source.v)
	$(PYTHON) tools/strip_ports.py $(1)/$(if $(EQUIV_DEF),layout.v,source.v) $(DESIGN) $(1)/in/netlist.v \
	  --port scan_out $(PHYSICAL_CELLS:%=--drop-cell '%') $(SPARE_STRIP)
	cp -r $(BUILD_DIR)/synth_stages $(1)/in/stages
	sed -e 's|@PDK_ROOT@|$(PDK_ROOT)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/equiv.yaml > $(1)/job.yaml
endef

.PHONY: equiv-fault equiv-spare-fault

equiv: $(EQUIV_SOURCE) $(SYNTH_NETLIST)
	$(call equiv_inputs,$(EQUIV_DIR))
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" eqcheck.log | tail -n 1; exit $$status

# The same job on a copy with one gate changed must find the difference.
# With the unread golden registers left unpaired the checker ends such a
# run as 2 and names the differing point, so exit 1, or exit 2 naming a
# point that differs, counts as the expected failure.
equiv-fault: $(EQUIV_SOURCE) $(SYNTH_NETLIST)
	$(call equiv_inputs,$(FAULT_DIR))
	$(PYTHON) tools/equiv_fault.py $(FAULT_DIR)/in/netlist.v $(FAULT_DIR)/in/faulty.v
	mv $(FAULT_DIR)/in/faulty.v $(FAULT_DIR)/in/netlist.v
	cd $(FAULT_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	  verdict=$$(grep -h "Verdict" eqcheck.log | tail -n 1); echo "$$verdict"; \
	  case $$status in \
	    1) echo "equiv-fault: the changed gate was found" ;; \
	    2) echo "$$verdict" | grep -q "differs" || { echo "equiv-fault: no answer"; exit 1; }; \
	       echo "equiv-fault: the changed gate was found" ;; \
	    *) echo "equiv-fault: exit $$status, the changed gate was not found"; exit 1 ;; \
	  esac

# A copy of a layout netlist in which one gate reads a spare tie cell's net
# must stop the netlist copy before the proof. It needs a layout with spare
# cells, so EQUIV_DEF or EQUIV_NETLIST must name one.
EQUIV_SPARE_DIR = $(realpath $(BUILD_DIR))/equiv_spare_fault

equiv-spare-fault: $(EQUIV_SOURCE)
	rm -rf $(EQUIV_SPARE_DIR)
	mkdir -p $(EQUIV_SPARE_DIR)
	$(if $(EQUIV_DEF),LAYOUT_DEF=$(EQUIV_DEF) LAYOUT_NETLIST=$(EQUIV_SPARE_DIR)/layout.v $(OPEN_TOOL) tools/layout_netlist.tcl \
	  > $(EQUIV_SPARE_DIR)/layout_netlist.log 2>&1 || { tail -n 20 $(EQUIV_SPARE_DIR)/layout_netlist.log; exit 1; },cp $(EQUIV_NETLIST) $(EQUIV_SPARE_DIR)/layout.v)
	$(PYTHON) tools/equiv_fault.py $(EQUIV_SPARE_DIR)/layout.v $(EQUIV_SPARE_DIR)/faulty.v --spare-tie
	! $(PYTHON) tools/strip_ports.py $(EQUIV_SPARE_DIR)/faulty.v $(DESIGN) $(EQUIV_SPARE_DIR)/netlist.v \
	  --port scan_out $(SPARE_STRIP) > $(EQUIV_SPARE_DIR)/strip_ports.log 2>&1
	grep "^strip_ports: FAIL .* reaches" $(EQUIV_SPARE_DIR)/strip_ports.log
	@echo "equiv-spare-fault: the spare tie that reaches a gate stops the copy, as it must"
