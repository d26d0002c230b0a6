# ============================================================================
# config.mk : flow settings for penobscot_sqm
# ============================================================================

FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))
BUILD    ?= build/penobscot_sqm

# Hooks run inside the flow's procedures and find each other through this
export FLOW_HOOKS = $(FLOW_DIR)

export DESIGN_NAME     = penobscot_sqm
export DESIGN_NICKNAME = penobscot_sqm
export PLATFORM        = sky130hd

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
export SYNTH_NETLIST_FILES ?= $(BUILD)/synth.v
export SDC_FILE            ?= constraints/penobscot_sqm.sdc
export CONSTRAINTS_SDC      = $(SDC_FILE)

# The constraints' flow mode leaves the test pins free, so that repair also
# covers the shift paths
export SQM_MODE = flow

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
CELL_LIBS   = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_KIT    = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
MACRO_VIEWS ?= $(BUILD)/macros
SRAMS       = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8

# The SRAMs have a typical view only, so both corners take it.
SRAM_LIBS = $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram)_TT_1p8V_25C.lib)

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(MACRO_VIEWS)/$(sram).lef)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_KIT)/gds/$(sram).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# The hand-off timing views add the typical corner to the two above
export TYP_LIB_FILES  = $(CELL_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# A core of 3,995 sites by 1,001 rows (5.004 mm2), 1.48 to 1, release 1.2's
# outline. Release 1.3 took ten rows out after its clock network gave up
# cell area, and release 1.4's spare cells take them back: on 996 rows, the
# only smaller count that keeps the top edge within 0.8 to 1.6 um above a
# 6.9 um gcell line (the north SRAM row overflowed at 2.5 and 3.6 um), the
# routed layouts held 57.95 to 58.10%, and on 1,001 rows 57.54%. The width,
# pin sides and pin order stay.
export DIE_AREA  = 0 0 1857.94 2744.48
export CORE_AREA = 10.12 10.88 1847.82 2733.60

export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/post_pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The shared unit in the spine packs to this density. At 0.50 it grew to 61
# to 80% with the tree and repair and overflowed global routing at the
# spine's centre.
export PLACE_DENSITY         = 0.42
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/sram_buffers.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/placement.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN      = 0.15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna.tcl
