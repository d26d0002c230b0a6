# ============================================================================
# pre_cts.tcl : padding, clock gate copies and the core_clk trunk
# ============================================================================

source $::env(FLOW_HOOKS)/placement.tcl
source $::env(FLOW_HOOKS)/clock_gates.tcl
source $::env(FLOW_HOOKS)/clock_trunk.tcl
