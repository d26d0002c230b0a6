# ============================================================================
# cts.tcl : clock balance and timing repair against the built tree
# ============================================================================

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
# With the trunk on, the leaf balance delayed 2,113 early entries in its
# first round, and the added load on the quarter taps moved the latest
# register from 5.09 to 6.31 ns in eight rounds, so it runs on the tree
# builder's own tree only
if {!$::env(CLOCK_TRUNK)} {
  source $::env(FLOW_HOOKS)/clock_balance.tcl
}

# The port budgets count from the mean clock arrival at the registers, which
# the SDC reads from the tree, so it is read again once the tree is final.
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
