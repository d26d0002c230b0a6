# ============================================================================
# post_pdn.tcl : supply pins and spare cells after the grid
# ============================================================================

source $::env(FLOW_HOOKS)/supply_pins.tcl
source $::env(FLOW_HOOKS)/spare_cells.tcl
