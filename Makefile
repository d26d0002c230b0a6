# ============================================================================
# Makefile : penobscot_sqm from RTL to hand-off views
# ============================================================================

include tools/tools.mk
include tools/pnr.mk
include tools/xprop.mk
include tools/scan.mk
include scripts/views.mk
include tools/counters.mk

.DEFAULT_GOAL := all

PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
MACRO_VIEWS  := $(BUILD_DIR)/macros
FLOW_WORK    := $(BUILD_DIR)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/sky130hd/$(DESIGN)/base
FLOW_LOGS    := $(FLOW_WORK)/logs/sky130hd/$(DESIGN)/base
ECO_VARIANT  ?= eco
ECO_RESULTS  := $(FLOW_WORK)/results/sky130hd/$(DESIGN)/$(ECO_VARIANT)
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

.PHONY: macros floorplan place cts grt route final picture check-floorplan check-floorplan-fault \
  utilization utilization-fault \
  placed-timing clock-report clock-report-fault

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
	$(FLOW) cts
	$(MAKE) --no-print-directory layout-def STAGE_DB=4_cts.odb STAGE_DEF=cts.def

grt: cts
	$(FLOW) grt
	$(MAKE) --no-print-directory layout-def STAGE_DB=5_1_grt.odb STAGE_DEF=grt.def

route: $(FLOW_INPUTS)
	$(FLOW) route
	$(MAKE) --no-print-directory layout-def STAGE_DB=5_route.odb STAGE_DEF=routed.def

# The flow stops at its final report, and the ECO below makes the GDS
final: $(FLOW_INPUTS)
	$(FLOW) $(FLOW_LOGS)/6_report.log $(FLOW_RESULTS)/6_final.sdc
	$(MAKE) --no-print-directory $(BUILD_DIR)/final.def

$(BUILD_DIR)/final.def: $(ECO_RESULTS)/6_final.gds
	cp $(ECO_RESULTS)/6_final.gds $(BUILD_DIR)/final.gds
	cp $(ECO_RESULTS)/6_final.v   $(BUILD_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.def $@

# ============================================================================
# Engineering change
# ============================================================================

# The ECO repairs the flow's final database in a flow variant of its own,
# whose final report and GDS are the flow's own steps. ECO_PARASITICS names
# a folder with the sign-off extraction of that same database; without it
# both corners take the flow's extraction. ECO_EDITS names a Tcl file of
# netlist edits, which then take the place of the timing repair.
ECO_FLOW        = $(FLOW) FLOW_VARIANT=$(ECO_VARIANT)
ECO_PARASITICS ?=
ECO_EDITS      ?=
ECO_SLOW_SPEF   = $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/ss_100C_1v60.spef,$(FLOW_RESULTS)/6_final.spef)
ECO_FAST_SPEF   = $(if $(ECO_PARASITICS),$(ECO_PARASITICS)/ff_n40C_1v95.spef,$(FLOW_RESULTS)/6_final.spef)
ECO_CHOICE      = $(ECO_RESULTS)/6_0_eco_inputs.txt
ECO_INPUTS      = $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(ECO_SLOW_SPEF) $(ECO_FAST_SPEF) $(ECO_EDITS) \
  $(ECO_CHOICE) flow/eco.tcl flow/route.tcl flow/placement.tcl flow/config.mk $(SYNTH_SDC)

ECO_RUN = $(ECO_FLOW) RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
  ECO_DB=$(FLOW_RESULTS)/6_final.odb ECO_SLOW_SPEF=$(ECO_SLOW_SPEF) ECO_FAST_SPEF=$(ECO_FAST_SPEF) \
  ECO_EDITS=$(ECO_EDITS) ECO_REPAIR_ARGS="$(PNR_ECO_REPAIR_ARGS)" ECO_HOLD_ARGS="$(PNR_ECO_HOLD_ARGS)"

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.gds

# An older SPEF or edit file chosen in place of the last one is a change of
# input too, so the choice is kept in a file that is rewritten only when it
# differs
$(ECO_CHOICE): FORCE
	mkdir -p $(ECO_RESULTS)
	echo "$(ECO_SLOW_SPEF) $(ECO_FAST_SPEF) $(ECO_EDITS)" | cmp -s - $@ || \
	  echo "$(ECO_SLOW_SPEF) $(ECO_FAST_SPEF) $(ECO_EDITS)" > $@

FORCE:

# The ECO times each sign-off mode in turn, so the database keeps the
# flow's own constraints, as every flow stage passes them on
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_INPUTS)
	rm -f $@
	$(ECO_RUN) ECO_OUT=$@ run
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

# The GDS is the last file that the flow's final steps write
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report do-gds

# An edit that shifts a placed cell, and parasitics of another layout, must
# each stop the ECO. Both run in a variant of their own.
ECO_FAULT = $(BUILD_DIR)/eco_fault

.PHONY: eco-fault

eco-fault:
	mkdir -p $(ECO_FAULT)
	! $(ECO_RUN) FLOW_VARIANT=eco_fault ECO_EDITS=tests/cases/eco/moved_cell.tcl ECO_OUT=$(ECO_FAULT)/moved.odb \
	  run > $(ECO_FAULT)/moved.log 2>&1
	grep "FLW-0511" $(ECO_FAULT)/moved.log
	! $(ECO_RUN) FLOW_VARIANT=eco_fault ECO_SLOW_SPEF=tests/cases/eco/foreign.spef ECO_FAST_SPEF=tests/cases/eco/foreign.spef \
	  ECO_OUT=$(ECO_FAULT)/foreign.odb run > $(ECO_FAULT)/foreign.log 2>&1
	grep "FLW-0510" $(ECO_FAULT)/foreign.log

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

# A copy of the routed layout with one signal wire on met5, one met4 strap
# on met3 and no VDD strap across the state SRAM must fail the three layer
# tests. The check takes about two minutes, so make signoff runs this, not CI.
LAYER_FAULT_DIR = $(BUILD_DIR)/layer_fault

check-floorplan-fault:
	mkdir -p $(LAYER_FAULT_DIR)
	$(PYTHON) scripts/layer_fault.py $(BUILD_DIR)/final.def $(LAYER_FAULT_DIR)/final.def \
	  --lef $(MACRO_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef | tee $(LAYER_FAULT_DIR)/faults.txt
	! $(MAKE) --no-print-directory check-floorplan LAYOUT_DEF=$(LAYER_FAULT_DIR)/final.def \
	  > $(LAYER_FAULT_DIR)/check_floorplan.txt 2>&1
	net=$$(sed -n 's/^layer_fault: signal net \(.*\) has a wire on met5$$/\1/p' $(LAYER_FAULT_DIR)/faults.txt); \
	  grep -F "1 outside met1 met2 met3 met4 $$net (1)" $(LAYER_FAULT_DIR)/check_floorplan.txt | grep "^FAIL  signal layers"
	grep "^FAIL  grid layers .* 1 off plan .*VDD STRIPE on met3" $(LAYER_FAULT_DIR)/check_floorplan.txt
	grep "^FAIL  SRAM straps .*u_state_sram.u_macro VDD" $(LAYER_FAULT_DIR)/check_floorplan.txt
	grep "^check_floorplan: 3 failed" $(LAYER_FAULT_DIR)/check_floorplan.txt

utilization:
	LAYOUT_DEF=$(LAYOUT_DEF) $(OPEN_TOOL) scripts/utilization.tcl > $(BUILD_DIR)/utilization.log 2>&1; status=$$?; \
	  grep -v "^\[INFO ODB" $(BUILD_DIR)/utilization.log | tee $(BUILD_DIR)/utilization.txt; exit $$status

# A limit of 50% and a floor of 59% must each fail the report
utilization-fault:
	! LAYOUT_DEF=$(LAYOUT_DEF) UTILIZATION_LIMIT=50 $(OPEN_TOOL) scripts/utilization.tcl > $(BUILD_DIR)/utilization_fault.log 2>&1
	grep "utilization: FAIL, over" $(BUILD_DIR)/utilization_fault.log
	! LAYOUT_DEF=$(LAYOUT_DEF) UTILIZATION_FLOOR=59 $(OPEN_TOOL) scripts/utilization.tcl > $(BUILD_DIR)/utilization_floor.log 2>&1
	grep "utilization: FAIL, core under" $(BUILD_DIR)/utilization_floor.log

picture:
	LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_IMAGE=$(realpath $(BUILD_DIR))/layout.png \
	  $(OPEN_TOOL) scripts/layout_image.tcl > $(BUILD_DIR)/layout.png.log 2>&1

placed-timing:
	LAYOUT_DB=$(FLOW_RESULTS)/3_place.odb CONSTRAINTS=$(SYNTH_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLOW_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAMS:%=$(MACRO_VIEWS)/%_TT_1p8V_25C.lib)" \
	  $(PNR_TCL) scripts/placed_timing.tcl | tee $(BUILD_DIR)/placed_timing.txt

# Both corners, each from the sign-off extraction where it exists
CLOCK_CORNERS = ss_100C_1v60 ff_n40C_1v95
CLOCK_TOOL    = CONSTRAINTS=$(SYNTH_SDC) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_TCL)
corner_libs   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib \
  $(SRAMS:%=$(MACRO_VIEWS)/%_TT_1p8V_25C.lib)

clock-report:
	@status=0; for corner in $(CLOCK_CORNERS); do \
	  spef=$(PARASITICS)/$$corner.spef; [ -f $$spef ] && parasitics="LAYOUT_SPEF=$$spef" || parasitics=""; \
	  env LAYOUT_DB=$(FLOW_RESULTS)/$(or $(STAGE_DB),4_cts.odb) CORNER_LIBS="$(call corner_libs,$$corner)" \
	    $$parasitics $(CLOCK_TOOL) scripts/clock_report.tcl > $(BUILD_DIR)/clock_report_$$corner.txt 2>&1 || status=1; \
	  echo "clock_report at $$corner$${parasitics:+, extracted}"; \
	  grep -v "^\[INFO\|^read \|^generated-by" $(BUILD_DIR)/clock_report_$$corner.txt; \
	done; exit $$status

# The pending row excuses insertion delay and skew only. Each corner's report
# must have run to its end, with every sink clocked and every clock reaching
# sinks.
CLOCK_REPORTS = $(CLOCK_CORNERS:%=$(BUILD_DIR)/clock_report_%.txt)
clock_limits_only = { ! grep -q "unclocked sinks$$\|reach no sink" $(CLOCK_REPORTS) \
  && [ $$(cat $(CLOCK_REPORTS) | grep -c "^clock_report: .* their limits$$") -eq $(words $(CLOCK_CORNERS)) ]; }

# One core_clk register and every apb_clk register lose their clock pin in a
# copy of the final database. At the slow corner the report must name that
# register, count every disconnected pin as unclocked and find apb_clk
# without sinks.
CLOCK_FAULT_DIR  = $(BUILD_DIR)/clock_fault
CLOCK_FAULT_DB  ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_FAULT_SPEF = $(wildcard $(PARASITICS)/ss_100C_1v60.spef)

clock-report-fault:
	mkdir -p $(CLOCK_FAULT_DIR)
	env LAYOUT_DB=$(CLOCK_FAULT_DB) FAULT_DB=$(CLOCK_FAULT_DIR)/6_final.odb \
	  CORNER_LIBS="$(call corner_libs,ss_100C_1v60)" $(CLOCK_TOOL) scripts/clock_fault.tcl \
	  > $(CLOCK_FAULT_DIR)/clock_fault.log 2>&1 || { tail -n 5 $(CLOCK_FAULT_DIR)/clock_fault.log; exit 1; }
	grep "^clock_fault:" $(CLOCK_FAULT_DIR)/clock_fault.log
	! env LAYOUT_DB=$(CLOCK_FAULT_DIR)/6_final.odb $(if $(CLOCK_FAULT_SPEF),LAYOUT_SPEF=$(CLOCK_FAULT_SPEF)) \
	  CORNER_LIBS="$(call corner_libs,ss_100C_1v60)" $(CLOCK_TOOL) scripts/clock_report.tcl \
	  > $(CLOCK_FAULT_DIR)/clock_report.txt 2>&1
	register=$$(sed -n 's|^clock_fault: disconnected \(.*/CLK\)$$|\1|p' $(CLOCK_FAULT_DIR)/clock_fault.log); \
	  count=$$(sed -n 's/^clock_fault: disconnected \([0-9]*\) apb_clk .*/\1/p' $(CLOCK_FAULT_DIR)/clock_fault.log); \
	  [ -n "$$register" ] && [ -n "$$count" ] && grep -Fx "unclocked sink: $$register" $(CLOCK_FAULT_DIR)/clock_report.txt \
	  && grep -x "clock_report: $$((count + 1)) unclocked sinks" $(CLOCK_FAULT_DIR)/clock_report.txt
	grep -x "clock_report: 1 clocks reach no sink: apb_clk" $(CLOCK_FAULT_DIR)/clock_report.txt

# ============================================================================
# Clock network power
# ============================================================================

# The clock networks' power by class and level, with their wire, from the
# sign-off's power check and extraction of the same layout
POWER_OUT      ?= build/signoff/$(DESIGN)
POWER_CLOCKS    = core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 apb_clk
POWER_FAULT_DIR = $(BUILD_DIR)/clock_power_fault
CLOCK_POWER     = $(PYTHON) scripts/clock_power.py --spef $(POWER_OUT)/parasitics/tt_025C_1v80.spef \
  --netlist $(BUILD_DIR)/final.v $(addprefix --clock ,$(POWER_CLOCKS))

.PHONY: clock-power clock-power-fault

clock-power:
	$(CLOCK_POWER) --instances $(POWER_OUT)/power/instances.tsv --report $(BUILD_DIR)/clock_power.rst \
	  > $(BUILD_DIR)/clock_power.txt; status=$$?; cat $(BUILD_DIR)/clock_power.txt; exit $$status

# A table without the root's row must fail
clock-power-fault:
	mkdir -p $(POWER_FAULT_DIR)
	awk -F'\t' '$$1 != "clock_root"' $(POWER_OUT)/power/instances.tsv > $(POWER_FAULT_DIR)/instances.tsv
	! $(CLOCK_POWER) --instances $(POWER_FAULT_DIR)/instances.tsv > $(POWER_FAULT_DIR)/clock_power.txt 2>&1
	grep "^clock_power: FAIL clock cell clock_root " $(POWER_FAULT_DIR)/clock_power.txt

# ============================================================================
# Clock gating
# ============================================================================

# The share of registers behind a gate and each enable's activity on the
# workload, from the sign-off's activity of the same layout
GATING_FAULT_DIR = $(BUILD_DIR)/gating_fault
GATING_REPORT    = $(PYTHON) scripts/gating_report.py --netlist $(BUILD_DIR)/final.v

.PHONY: gating-report gating-report-fault

gating-report:
	$(GATING_REPORT) --activity $(POWER_OUT)/activity/activity.tcl --report $(BUILD_DIR)/gating_report.rst \
	  > $(BUILD_DIR)/gating_report.txt; status=$$?; cat $(BUILD_DIR)/gating_report.txt; exit $$status

# An activity file without one gate's enable must fail
gating-report-fault:
	mkdir -p $(GATING_FAULT_DIR)
	grep -vF 'u_time_mark.u_count_gate.u_cell.GATE)' $(POWER_OUT)/activity/activity.tcl > $(GATING_FAULT_DIR)/activity.tcl
	! $(GATING_REPORT) --activity $(GATING_FAULT_DIR)/activity.tcl > $(GATING_FAULT_DIR)/gating_report.txt 2>&1
	grep "^gating_report: FAIL gate u_time_mark.u_count_gate.u_cell pin GATE has no activity" \
	  $(GATING_FAULT_DIR)/gating_report.txt

# ============================================================================
# Model counter check
# ============================================================================

# The model's own check of its saturating status counts, and the same check
# on a copy of the model whose counts wrap, which must fail it
MODEL_FAULT     = tests/cases/model_counts_wrap.patch
MODEL_FAULT_DIR = $(BUILD_DIR)/model_fault

.PHONY: model-counters model-counters-fault

model-counters:
	$(PYTHON) model/sqm_model.py counters

model-counters-fault:
	rm -rf $(MODEL_FAULT_DIR)
	mkdir -p $(MODEL_FAULT_DIR)
	cp -r model $(MODEL_FAULT_DIR)/
	patch -d $(MODEL_FAULT_DIR) -p1 -s --no-backup-if-mismatch < $(MODEL_FAULT)
	! $(PYTHON) $(MODEL_FAULT_DIR)/model/sqm_model.py counters > $(MODEL_FAULT_DIR)/counters.txt 2>&1
	grep -x "status counters: FAIL" $(MODEL_FAULT_DIR)/counters.txt
	@echo "model-counters-fault: the wrapping model fails its counter check, as it must"

# ============================================================================
# Continuous integration and sign-off
# ============================================================================

SIGNOFF        = signoff run signoff/$(DESIGN).toml
SIGNOFF_CORES ?= 8

# Cores of the sign-off runs in CI, which with PNR_THREADS and SIGNOFF_CORES
# keep CI near 15 at any time. The function checks need no layout and end
# well before the layout branch, so they take only 3.
CI_FUNCTION_CORES ?= 3
CI_EARLY_CORES    ?= 4
CI_POWER_CORES    ?= 4

.PHONY: all ci ci-function ci-layout ci-place ci-early ci-final ci-routed ci-power ci-final-checks \
  ci-clock-reports ci-gray-report signoff signoff-run parasitics

all: views

# Open items listed in tb/pending end as SIGNOFF OPEN, which passes;
# anything else that fails stops the run
ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(CI_FUNCTION_CORES)
	$(MAKE) --no-print-directory model-counters model-counters-fault counter-preload counter-preload-fault \
	  mark-preload mark-preload-fault

# The layout goes to GDS at full size. Sign-off then judges its constraints,
# macros, supplies, routing and slack, and the own reports run on it. An own
# report that fails passes CI only where tb/pending lists its miss.
CI_CHECKS = macros,grid,routing,sdc,constrained,exceptions,slack,electrical
CI_OUT    = build/signoff/ci-layout

# The power check builds a model of the final netlist and simulates the
# workload on it in one thread, for about 15 minutes. In the routed run it
# waited for cores behind the routing and timing sessions and ended last,
# so it has a run and cores of its own beside that one. The goals read only
# figures of their own run (die area from the placement check, throughput
# from the bench, power from the power check), so all four run here.
CI_POWER_CHECKS = bench,placement,power,goals
CI_POWER_OUT    = build/signoff/ci-power

# Sign-off's early run holds the constraints and taps of the placed layout
# to their limits, and its failure stops CI.
CI_EARLY_OUT = build/signoff/ci-early

# The flow's own make would take job slots from a parallel CI and run its GDS
# step beside its final report, so every stage calls make with -j1.
ci-place: synth
	$(MAKE) --no-print-directory -j1 place

# Early run beside the routing
ci-early: ci-place
	$(SIGNOFF) --early $(BUILD_DIR)/placed.def --out $(CI_EARLY_OUT) -j $(CI_EARLY_CORES)

ci-final: ci-place
	$(MAKE) --no-print-directory -j1 final

# The routed layout is judged only after the early run has passed
ci-routed: ci-final ci-early
	$(SIGNOFF) --only $(CI_CHECKS) --out $(CI_OUT) -j $(SIGNOFF_CORES)

ci-power: ci-final ci-early
	$(SIGNOFF) --only $(CI_POWER_CHECKS) --out $(CI_POWER_OUT) -j $(CI_POWER_CORES)

# Proof and reports on final.def, in turn beside the sign-off
ci-final-checks: ci-final
	$(MAKE) --no-print-directory -j1 equiv EQUIV_DEF=$(BUILD_DIR)/final.def
	$(MAKE) --no-print-directory -j1 check-floorplan LAYOUT_DEF=$(BUILD_DIR)/final.def
	$(MAKE) --no-print-directory -j1 scan-chains scan-shift
	$(MAKE) --no-print-directory -j1 utilization LAYOUT_DEF=$(BUILD_DIR)/final.def || $(call listed,utilization)
	$(MAKE) --no-print-directory -j1 xprop
	$(MAKE) --no-print-directory -j1 view-spares spare-list-fault
	$(MAKE) --no-print-directory -j1 equiv-spare-fault

# Reports on the sign-off extraction. Without its SPEF files they would fall
# back to estimates from placement, so they wait for that run.
ci-clock-reports: ci-routed
	$(MAKE) --no-print-directory -j1 clock-report STAGE_DB=../eco/6_final.odb PARASITICS=$(CI_OUT)/parasitics \
	  || { $(clock_limits_only) && $(call listed,core_clk_tree); }
	$(MAKE) --no-print-directory -j1 clock-report-fault PARASITICS=$(CI_OUT)/parasitics

ci-gray-report: ci-routed
	$(MAKE) --no-print-directory -j1 gray-report PARASITICS=$(CI_OUT)/parasitics

ci-layout: ci-early ci-routed ci-power ci-final-checks ci-clock-reports ci-gray-report

# A miss passes only under its own row of tb/pending
listed = { grep -q "^$(1) " tb/pending && echo "ci: $(1) is over its limit, as tb/pending lists"; }

# No more than four branches run at once. Output is kept whole line by line
# (-Oline), so that the log goes on while long stages run.
ci:
	$(MAKE) --no-print-directory -j 4 -Oline ci-function ci-layout

# make signoff runs the sign-off on the final layout, then every own report
# and its failing case on that layout. A step that fails does not stop the
# rest, and the run fails at the end, naming each failed step. Open items of
# tb/pending end the sign-off as SIGNOFF OPEN, which passes here; the
# release form (SIGNOFF_FORM=--release) allows none.
SIGNOFF_FORM ?=
FINAL_DEF     = LAYOUT_DEF=$(BUILD_DIR)/final.def

SIGNOFF_STEPS = signoff-run parasitics check-views check-views-fault phy-timing phy-timing-fault \
  check-floorplan check-floorplan-fault scan-chains scan-shift scan-shift-fault \
  final-clock-report clock-report-fault gray-report gray-report-fault \
  final-utilization final-utilization-fault xprop xprop-fault \
  final-equiv equiv-fault equiv-spare-fault spare-list-fault clock-power clock-power-fault gating-report gating-report-fault \
  model-counters model-counters-fault counter-preload counter-preload-fault mark-preload mark-preload-fault

signoff: views
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "make signoff: $$step"; \
	  case $$step in \
	    check-floorplan|gray-report|gray-report-fault) $(MAKE) --no-print-directory $(FINAL_DEF) $$step ;; \
	    *) $(MAKE) --no-print-directory $$step ;; \
	  esac || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: FAIL in$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-run:
	$(SIGNOFF) $(SIGNOFF_FORM) -j $(SIGNOFF_CORES)

# The reports below read the sign-off extraction, and would otherwise fall
# back to estimates
parasitics:
	ls $(PARASITICS)/ss_100C_1v60.spef $(PARASITICS)/tt_025C_1v80.spef $(PARASITICS)/ff_n40C_1v95.spef

.PHONY: final-clock-report final-utilization final-utilization-fault final-equiv

final-clock-report:
	$(MAKE) --no-print-directory clock-report STAGE_DB=../eco/6_final.odb \
	  || { $(clock_limits_only) && $(call listed,core_clk_tree); }

final-utilization:
	$(MAKE) --no-print-directory $(FINAL_DEF) utilization || $(call listed,utilization)

final-utilization-fault:
	$(MAKE) --no-print-directory $(FINAL_DEF) utilization-fault

final-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_DEF=$(BUILD_DIR)/final.def

equiv-spare-fault: EQUIV_DEF = $(BUILD_DIR)/final.def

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

# One pointer bit 1.2 ns slower must fail that pointer's spread, both at D
# and against the capture clock, at each corner, and nothing else
GRAY_FAULT_LOG = $(BUILD_DIR)/gray_report_fault.txt

gray-report-fault:
	! GRAY_ANNOTATE=tests/cases/gray_slow_bit.tcl $(REPORT_TOOL) scripts/gray_report.tcl > $(GRAY_FAULT_LOG) 2>&1
	test $$(grep -c "^lane1.read .* spread over 1.000 ns" $(GRAY_FAULT_LOG)) -eq 4
	grep "^gray_report slow: FAIL (spread over 2, delay over 0, not measured 0)" $(GRAY_FAULT_LOG)
	grep "^gray_report fast: FAIL (spread over 2, delay over 0, not measured 0)" $(GRAY_FAULT_LOG)
