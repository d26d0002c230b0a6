# ============================================================================
# cts.tcl : clock balance and timing repair against the built tree
# ============================================================================

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOOKS)/clock_balance.tcl

# The port budgets count from the mean clock arrival at the registers, which
# the SDC reads from the tree, so it is read again once the tree is final.
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
