# ============================================================================
# pre_cts.tcl : padding and clock gate copies ahead of the tree
# ============================================================================

source $::env(FLOW_HOOKS)/placement.tcl
source $::env(FLOW_HOOKS)/clock_gates.tcl
