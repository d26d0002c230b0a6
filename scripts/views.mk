# ============================================================================
# views.mk : hand-off views, lane PHY view and their checks
# ============================================================================
# Included by the top Makefile after the tool includes, run from the
# repository root.

CELL_LIB_DIR    = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
VIEW_SRAM_LIBS  = $(SRAMS:%=$(MACRO_VIEWS)/%_TT_1p8V_25C.lib)
RC_RULES        = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Flow corner, library corner and extraction rules, as sign-off pairs them
VIEW_CORNERS    = slow:ss_100C_1v60:max typ:tt_025C_1v80:nom fast:ff_n40C_1v95:min
VIEW_MODES      = func shift

corner_field    = $(word $(2),$(subst :, ,$(filter $(1):%,$(VIEW_CORNERS))))
corner_name     = $(call corner_field,$(1),2)
corner_rules    = $(call corner_field,$(1),3)
view_corner_libs = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(call corner_name,$(1)).lib $(VIEW_SRAM_LIBS)
FLOW_CORNERS    = $(foreach corner,$(VIEW_CORNERS),$(firstword $(subst :, ,$(corner))))

# ============================================================================
# Hand-off views
# ============================================================================

.PHONY: views view-files view-spef view-sdc view-timing

views: final
	$(MAKE) --no-print-directory view-files

# The view steps run in order on whatever finished layout the build folder
# holds
view-files:
	$(MAKE) --no-print-directory view-spef
	$(MAKE) --no-print-directory view-sdc
	$(MAKE) --no-print-directory view-timing
	$(MAKE) --no-print-directory view-spares
	cp $(ECO_RESULTS)/6_final.gds $(BUILD_DIR)/$(DESIGN).gds
	cp $(ECO_RESULTS)/6_final.v   $(BUILD_DIR)/$(DESIGN).v
	cp $(ECO_RESULTS)/$(DESIGN).lef $(BUILD_DIR)/$(DESIGN).lef

# The router's own extraction reads the core_clk tree faster than the
# sign-off extraction does, so the hand-off SPEF is extracted from the
# finished DEF by the open layout tool with the kit's rules for each corner,
# all corners in one session
view-spef:
	LAYOUT_DEF=$(ECO_RESULTS)/6_final.def SPEF_PREFIX=$(BUILD_DIR)/$(DESIGN) \
	  EXTRACTION_CORNERS="$(foreach corner,$(FLOW_CORNERS),$(corner) $(RC_RULES).$(call corner_rules,$(corner)).calibre)" \
	  $(OPEN_TOOL) -threads $(PNR_THREADS) flow/extract_corners.tcl > $(BUILD_DIR)/$(DESIGN)_spef.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/$(DESIGN)_spef.log; exit 1; }

# Each mode's constraints are read on the routed block and written out with
# their reference pins resolved, so that they read without the sign-off
# command installed
view-sdc:
	$(foreach mode,$(VIEW_MODES),\
	  SQM_MODE=$(mode) CONSTRAINTS=$(SYNTH_SDC) LAYOUT_DB=$(ECO_RESULTS)/6_final.odb \
	    SLOW_LIBS="$(call view_corner_libs,slow)" FAST_LIBS="$(call view_corner_libs,fast)" \
	    SLOW_SPEF=$(BUILD_DIR)/$(DESIGN)_slow.spef FAST_SPEF=$(BUILD_DIR)/$(DESIGN)_fast.spef \
	    MODE_SDC=$(BUILD_DIR)/$(DESIGN)_$(mode).sdc \
	    $(PNR_TCL) flow/mode_sdc.tcl > $(BUILD_DIR)/$(DESIGN)_$(mode).sdc.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/$(DESIGN)_$(mode).sdc.log; exit 1; };)

# Each corner's timing view is written in a session of its own, since with
# several corners loaded the fast view takes the slow clock-to-output times.
# The views model the functional mode. Their constraints leave out the
# driving cells, which the timing model would count into every arc. The
# model writer leaves the clock-to-output arcs underated, so the
# constraints' derates are applied to them afterwards.
view-timing:
	grep -v "^set_driving_cell" $(BUILD_DIR)/$(DESIGN)_func.sdc > $(ECO_RESULTS)/6_views.sdc
	ln -sf 6_final.odb $(ECO_RESULTS)/6_views.odb
	$(foreach corner,$(FLOW_CORNERS),\
	  ln -sf $(abspath $(BUILD_DIR)/$(DESIGN)_$(corner).spef) $(ECO_RESULTS)/6_views.spef && \
	  $(ECO_FLOW) ABSTRACT_SOURCE=6_views CORNERS=$(corner) do-generate_abstract > $(BUILD_DIR)/$(DESIGN)_$(corner).lib.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/$(DESIGN)_$(corner).lib.log; exit 1; }; \
	  $(PYTHON) flow/derate_outputs.py $(ECO_RESULTS)/6_views.sdc $(ECO_RESULTS)/$(DESIGN)_$(corner).lib \
	    $(BUILD_DIR)/$(DESIGN)_$(corner).lib || exit 1;)
	rm -f $(ECO_RESULTS)/6_views.spef

# ============================================================================
# Spare cells
# ============================================================================

.PHONY: view-spares spare-list-fault

# The spare list comes from the finished DEF and is checked as it is written
SPARE_LIST      = $(PYTHON) scripts/spare_list.py --lef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  $(SRAMS:%=--lef $(MACRO_VIEWS)/%.lef)
SPARE_FAULT_DIR = $(BUILD_DIR)/spare_fault

view-spares:
	$(SPARE_LIST) --def $(ECO_RESULTS)/6_final.def --out $(BUILD_DIR)/$(DESIGN)_spares.csv \
	  > $(BUILD_DIR)/spare_list.txt 2>&1; status=$$?; cat $(BUILD_DIR)/spare_list.txt; exit $$status

# A copy without one spare and with another one unfixed must fail, and the
# layout itself must fail a reach of 100 um
spare-list-fault:
	mkdir -p $(SPARE_FAULT_DIR)
	sed -e '/^ *- spare_engine_3_1_mux2 /d' -e 's/^\( *- spare_spine_2_gate .*\) + FIXED /\1 + PLACED /' \
	  $(ECO_RESULTS)/6_final.def > $(SPARE_FAULT_DIR)/final.def
	! $(SPARE_LIST) --def $(SPARE_FAULT_DIR)/final.def > $(SPARE_FAULT_DIR)/spare_list.txt 2>&1
	grep -x "spare_list: FAIL group spare_engine_3_1 lacks mux2" $(SPARE_FAULT_DIR)/spare_list.txt
	grep -x "spare_list: FAIL spare_spine_2_gate is PLACED, not FIXED" $(SPARE_FAULT_DIR)/spare_list.txt
	! $(SPARE_LIST) --def $(ECO_RESULTS)/6_final.def --reach 100 > $(SPARE_FAULT_DIR)/reach.txt 2>&1
	grep "^spare_list: FAIL site .* over 100.0$$" $(SPARE_FAULT_DIR)/reach.txt
	@echo "spare-list-fault: the missing, unfixed and distant spares were refused"

# ============================================================================
# Hand-off view check
# ============================================================================

.PHONY: check-views check-views-fault check-view-corner

STA = sta -no_splash -exit

# The routed block is timed on the sign-off extraction where one exists, and
# on the hand-off SPEF otherwise
VIEW_CHECK_DIR    = $(BUILD_DIR)/view_check
VIEW_TOLERANCE_NS = 0.050
CHECK_PARASITICS ?= build/signoff/$(DESIGN)/parasitics
check_spef        = $(firstword $(wildcard $(CHECK_PARASITICS)/$(call corner_name,$(1)).spef) $(BUILD_DIR)/$(DESIGN)_$(1).spef)

# One corner of the check, CHECK_CORNER, on the view TIMING_VIEW_FILE
CHECK_CORNER      ?= slow
TIMING_VIEW_FILE  ?= $(BUILD_DIR)/$(DESIGN)_$(CHECK_CORNER).lib
CHECK_DIR         ?= $(VIEW_CHECK_DIR)

check-view-corner:
	LAYOUT_DB=$(ECO_RESULTS)/6_final.odb LAYOUT_SPEF=$(call check_spef,$(CHECK_CORNER)) CONSTRAINTS=$(SYNTH_SDC) \
	  CORNER_LIBS="$(call view_corner_libs,$(CHECK_CORNER))" VIEW_CORNER=$(CHECK_CORNER) VIEW_CHECK_DIR=$(CHECK_DIR) \
	  $(PNR_TCL) scripts/view_reference.tcl > $(CHECK_DIR)/reference_$(CHECK_CORNER).log 2>&1 \
	  || { tail -n 20 $(CHECK_DIR)/reference_$(CHECK_CORNER).log; exit 1; }
	@echo "check_views at $(CHECK_CORNER): $(TIMING_VIEW_FILE) against the block on $(call check_spef,$(CHECK_CORNER))"
	@VIEW_CORNER=$(CHECK_CORNER) VIEW_CHECK_DIR=$(CHECK_DIR) TIMING_VIEW=$(TIMING_VIEW_FILE) \
	  VIEW_TOLERANCE_NS=$(VIEW_TOLERANCE_NS) CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(call corner_name,$(CHECK_CORNER)).lib \
	  $(STA) scripts/check_views.tcl > $(CHECK_DIR)/check_$(CHECK_CORNER).log 2>&1; status=$$?; \
	  grep -v "^Warning" $(CHECK_DIR)/check_$(CHECK_CORNER).log; exit $$status

ABSTRACT_CHECK = $(OPEN_TOOL) scripts/check_abstract.tcl

check-views:
	rm -rf $(VIEW_CHECK_DIR)
	mkdir -p $(VIEW_CHECK_DIR)
	@status=0; \
	for corner in $(FLOW_CORNERS); do \
	  $(MAKE) --no-print-directory check-view-corner CHECK_CORNER=$$corner || status=1; \
	done; \
	ABSTRACT_LEF=$(BUILD_DIR)/$(DESIGN).lef PORT_LIST=$(VIEW_CHECK_DIR)/ports.txt \
	  $(ABSTRACT_CHECK) > $(VIEW_CHECK_DIR)/abstract.log 2>&1 || status=1; \
	grep "check_abstract" $(VIEW_CHECK_DIR)/abstract.log || status=1; \
	exit $$status

# The fast view checked at the slow corner must fail, as must an abstract
# that lacks one port
check-views-fault:
	rm -rf $(VIEW_CHECK_DIR)_fault
	mkdir -p $(VIEW_CHECK_DIR)_fault
	! $(MAKE) --no-print-directory check-view-corner CHECK_CORNER=slow CHECK_DIR=$(VIEW_CHECK_DIR)_fault \
	  TIMING_VIEW_FILE=$(BUILD_DIR)/$(DESIGN)_fast.lib
	grep -q "check_views: FAIL" $(VIEW_CHECK_DIR)_fault/check_slow.log
	$(PYTHON) scripts/drop_lef_pin.py $(BUILD_DIR)/$(DESIGN).lef res_valid $(VIEW_CHECK_DIR)_fault/$(DESIGN).lef
	! ABSTRACT_LEF=$(VIEW_CHECK_DIR)_fault/$(DESIGN).lef PORT_LIST=$(VIEW_CHECK_DIR)_fault/ports.txt \
	  $(ABSTRACT_CHECK) > $(VIEW_CHECK_DIR)_fault/abstract.log 2>&1
	grep "check_abstract: FAIL" $(VIEW_CHECK_DIR)_fault/abstract.log
	@echo "check-views-fault: both bad views were refused"

# ============================================================================
# Lane PHY view
# ============================================================================

.PHONY: phy-view phy-timing phy-timing-fault phy-timing-corner

# The PHY view is timed against the block view at both timing corners
PHY_DIR        = $(BUILD_DIR)/phy
PHY_CORNERS    = slow fast
PHY_BLOCK_VIEW = $(BUILD_DIR)/$(DESIGN)_$(1).lib

phy-view:
	mkdir -p $(PHY_DIR)
	$(foreach corner,$(PHY_CORNERS),\
	  $(PYTHON) scripts/phy_view.py --cell-lib $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(call corner_name,$(corner)).lib \
	    --corner $(call corner_name,$(corner)) --out $(PHY_DIR)/lane_phy_$(call corner_name,$(corner)).lib \
	    --netlist $(PHY_DIR)/lane_interface.v $(PHY_VIEW_ARGS) || exit 1;)

# One corner of the lane check, PHY_CHECK_CORNER, on the views in PHY_DIR
PHY_CHECK_CORNER ?= slow

phy-timing-corner:
	@PHY_CORNER=$(call corner_name,$(PHY_CHECK_CORNER)) PHY_VIEW=$(PHY_DIR)/lane_phy_$(call corner_name,$(PHY_CHECK_CORNER)).lib \
	  BLOCK_VIEW=$(call PHY_BLOCK_VIEW,$(PHY_CHECK_CORNER)) LANE_NETLIST=$(PHY_DIR)/lane_interface.v \
	  $(STA) scripts/phy_timing.tcl > $(PHY_DIR)/phy_timing_$(PHY_CHECK_CORNER).log 2>&1; status=$$?; \
	  grep -v "^Warning" $(PHY_DIR)/phy_timing_$(PHY_CHECK_CORNER).log; exit $$status

phy-timing: phy-view
	@status=0; \
	for corner in $(PHY_CORNERS); do \
	  $(MAKE) --no-print-directory phy-timing-corner PHY_CHECK_CORNER=$$corner || status=1; \
	done; \
	exit $$status

# The same window moved 22.5 ns late settles after the next edge's setup
# time, so the slow corner must fail
phy-timing-fault:
	$(MAKE) --no-print-directory phy-view PHY_DIR=$(PHY_DIR)_fault PHY_VIEW_ARGS="--first-change 24.5 --settled 38.5"
	! $(MAKE) --no-print-directory phy-timing-corner PHY_CHECK_CORNER=slow PHY_DIR=$(PHY_DIR)_fault
	grep -q "phy_timing: FAIL" $(PHY_DIR)_fault/phy_timing_slow.log
	@echo "phy-timing-fault: the late window was refused"
