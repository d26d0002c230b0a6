# ============================================================================
# Makefile : penobscot_sqm from RTL to hand-off views
# ============================================================================

include tools/tools.mk
include tools/pnr.mk
include tools/xprop.mk
include tools/scan.mk
include scripts/views.mk

.DEFAULT_GOAL := all

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
MACRO_VIEWS  := $(BUILD_DIR)/macros
FLOW_WORK    := $(BUILD_DIR)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/$(DESIGN)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/sky130hd/$(DESIGN)/base
SRAMS        := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# The flow takes the synthesized netlist as it is. Marking its copies old
# keeps the stock synthesis step from running again on every call.
FLOW = $(PNR_MAKE) WORK_HOME=$(FLOW_WORK) BUILD=$(BUILD_DIR) MACRO_VIEWS=$(MACRO_VIEWS) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) SDC_FILE=$(SYNTH_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAMS:%=$(MACRO_VIEWS)/%.lef)
OPEN_TOOL   = TECH_LEF=$(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef LAYOUT_LEFS="$(LAYOUT_LEFS)" \
  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

.PHONY: macros floorplan place cts grt route final picture check-floorplan utilization utilization-fault \
  placed-timing clock-report

# ============================================================================
# Flow inputs
# ============================================================================

macros: $(MACRO_VIEWS)/.done

$(MACRO_VIEWS)/.done: flow/macro_views.py
	python3 flow/macro_views.py $(MACRO_VIEWS)
	touch $@

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SYNTH_SDC)
	mkdir -p $(FLOW_RESULTS)
	cp $< $@

FLOW_INPUTS = $(MACRO_VIEWS)/.done $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc

# ============================================================================
# Layout stages
# ============================================================================

floorplan: $(FLOW_INPUTS)
	$(FLOW) floorplan
	$(MAKE) --no-print-directory layout-def STAGE_DB=2_floorplan.odb STAGE_DEF=floorplan.def

place: $(FLOW_INPUTS)
	$(FLOW) place
	$(MAKE) --no-print-directory layout-def STAGE_DB=3_place.odb STAGE_DEF=placed.def

cts: $(FLOW_INPUTS)
	$(FLOW) place
	$(FLOW) CORNERS="$(CTS_CORNERS)" cts
	$(MAKE) --no-print-directory layout-def STAGE_DB=4_cts.odb STAGE_DEF=cts.def

grt: cts
	$(FLOW) grt
	$(MAKE) --no-print-directory layout-def STAGE_DB=5_1_grt.odb STAGE_DEF=grt.def

route: $(FLOW_INPUTS)
	$(FLOW) route
	$(MAKE) --no-print-directory layout-def STAGE_DB=5_route.odb STAGE_DEF=routed.def

final: $(FLOW_INPUTS)
	$(FLOW) finish
	cp $(FLOW_RESULTS)/6_final.def $(BUILD_DIR)/final.def
	cp $(FLOW_RESULTS)/6_final.gds $(BUILD_DIR)/final.gds
	cp $(FLOW_RESULTS)/6_final.v   $(BUILD_DIR)/final.v

.PHONY: layout-def
layout-def:
	LAYOUT_DB=$(FLOW_RESULTS)/$(STAGE_DB) LAYOUT_DEF=$(BUILD_DIR)/$(STAGE_DEF) \
	  $(PNR_TCL) flow/write_def.tcl > $(BUILD_DIR)/$(STAGE_DEF).log 2>&1

# ============================================================================
# Own checks and reports
# ============================================================================

# The latest layout that exists, routed before placed
LAYOUT_DEF ?= $(firstword $(wildcard $(BUILD_DIR)/final.def $(BUILD_DIR)/routed.def \
  $(BUILD_DIR)/grt.def $(BUILD_DIR)/cts.def $(BUILD_DIR)/placed.def $(BUILD_DIR)/floorplan.def))

check-floorplan:
	LAYOUT_DEF=$(LAYOUT_DEF) FLOW_CONFIG=flow/config.mk \
	  $(OPEN_TOOL) scripts/check_floorplan.tcl

utilization:
	LAYOUT_DEF=$(LAYOUT_DEF) $(OPEN_TOOL) scripts/utilization.tcl > $(BUILD_DIR)/utilization.log 2>&1; status=$$?; \
	  grep -v "^\[INFO ODB" $(BUILD_DIR)/utilization.log | tee $(BUILD_DIR)/utilization.txt; exit $$status

# A limit of 50% must fail the report
utilization-fault:
	! LAYOUT_DEF=$(LAYOUT_DEF) UTILIZATION_LIMIT=50 $(OPEN_TOOL) scripts/utilization.tcl > $(BUILD_DIR)/utilization_fault.log 2>&1
	grep "utilization: FAIL" $(BUILD_DIR)/utilization_fault.log

picture:
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_IMAGE=$(realpath $(BUILD_DIR))/layout.png \
	  $(OPEN_TOOL) scripts/layout_image.tcl > $(BUILD_DIR)/layout.png.log 2>&1

placed-timing:
	LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb CONSTRAINTS=$(SYNTH_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAMS:%=$(MACRO_VIEWS)/%_TT_1p8V_25C.lib)" \
	  $(PNR_TCL) scripts/placed_timing.tcl | tee $(BUILD_DIR)/placed_timing.txt

# Both corners, each from the sign-off extraction where it exists
CLOCK_CORNERS = ss_100C_1v60 ff_n40C_1v95

clock-report:
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  spef=$(PARASITICS)/$$corner.spef; [ -f $$spef ] && parasitics="LAYOUT_SPEF=$$spef" || parasitics=""; \
	  env LAYOUT_DB=$(FLOW_RESULTS)/$(or $(STAGE_DB),4_cts.odb) CONSTRAINTS=$(SYNTH_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	    CORNER_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib $(SRAMS:%=$(MACRO_VIEWS)/%_TT_1p8V_25C.lib)" \
	    $$parasitics $(PNR_TCL) scripts/clock_report.tcl > $(BUILD_DIR)/clock_report_$$corner.txt 2>&1 || status=1; \
	  echo "clock_report at $$corner$${parasitics:+, extracted}"; \
	  grep -v "^\[INFO\|^read \|^generated-by" $(BUILD_DIR)/clock_report_$$corner.txt; \
	done; exit $$status

# ============================================================================
# Continuous integration and sign-off
# ============================================================================

SIGNOFF        = signoff run signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8

.PHONY: all ci ci-function ci-layout signoff

all: views

# Open items listed in signoff/pending end as SIGNOFF OPEN, which passes;
# anything else that fails stops the run
ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants,goals --out build/signoff/ci-function -j $(SIGNOFF_CORES)

# The layout goes to GDS at full size. Sign-off then judges its constraints,
# macros, supplies, routing and slack, and the own reports run on it. An own
# report that fails passes CI only where signoff/pending lists its miss.
CI_CHECKS = macros,grid,routing,sdc,constrained,exceptions,slack,electrical
CI_OUT    = build/signoff/ci-layout

ci-layout: synth
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory equiv EQUIV_DEF=$(BUILD_DIR)/final.def
	$(SIGNOFF) --only $(CI_CHECKS) --out $(CI_OUT) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory check-floorplan LAYOUT_DEF=$(BUILD_DIR)/final.def
	$(MAKE) --no-print-directory scan-chains scan-shift
	$(MAKE) --no-print-directory clock-report STAGE_DB=6_final.odb PARASITICS=$(CI_OUT)/parasitics \
	  || $(call listed,core_clk_tree)
	$(MAKE) --no-print-directory gray-report PARASITICS=$(CI_OUT)/parasitics
	$(MAKE) --no-print-directory utilization LAYOUT_DEF=$(BUILD_DIR)/final.def || $(call listed,utilization)
	$(MAKE) --no-print-directory xprop

# A miss passes only under its own row of signoff/pending
listed = { grep -q "^$(1) " signoff/pending && echo "ci: $(1) is over its limit, as signoff/pending lists"; }

ci: ci-function ci-layout

signoff: views
	$(SIGNOFF) -j $(SIGNOFF_CORES)
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory phy-timing
	$(MAKE) --no-print-directory check-floorplan LAYOUT_DEF=$(BUILD_DIR)/final.def
	$(MAKE) --no-print-directory scan-chains scan-shift
	$(MAKE) --no-print-directory clock-report STAGE_DB=6_final.odb || $(call listed,core_clk_tree)
	$(MAKE) --no-print-directory gray-report
	$(MAKE) --no-print-directory utilization LAYOUT_DEF=$(BUILD_DIR)/final.def || $(call listed,utilization)
	$(MAKE) --no-print-directory xprop

# ============================================================================
# Gray pointer report
# ============================================================================

# Parasitics come from the sign-off extraction of the same layout
PARASITICS ?= build/signoff/$(DESIGN)/parasitics
REPORT_SPEF = $(if $(wildcard $(PARASITICS)/ss_100C_1v60.spef),SLOW_SPEF=$(PARASITICS)/ss_100C_1v60.spef FAST_SPEF=$(PARASITICS)/ff_n40C_1v95.spef)
REPORT_TOOL = LAYOUT_DEF=$(LAYOUT_DEF) $(REPORT_SPEF) CHECK_THREADS=4 $(OPEN_TOOL)

.PHONY: gray-report gray-report-fault

gray-report:
	$(REPORT_TOOL) scripts/gray_report.tcl > $(BUILD_DIR)/gray_report.txt 2>&1; status=$$?; \
	  grep -v "^\[INFO" $(BUILD_DIR)/gray_report.txt; exit $$status

# A spread limit of 1 ps must fail the report
gray-report-fault:
	! GRAY_MAX_SPREAD_NS=0.001 $(REPORT_TOOL) scripts/gray_report.tcl > $(BUILD_DIR)/gray_report_fault.txt 2>&1
