# ============================================================================
# cts.tcl : clock balance, timing repair and power recovery against the tree
# ============================================================================

set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOOKS)/clock_balance.tcl

foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_gate [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# The port budgets count from the mean clock arrival at the registers, which
# the SDC reads from the tree, so it is read again once the tree is final.
source $::env(CONSTRAINTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# Power recovery on the data paths: cells on paths with spare setup slack
# at ss_100C_1v60 are made smaller, down to 0.3 ns of setup slack at the
# placement estimate, which is meant to leave the routed slack positive
# (release 1.2's sign-off setup slack was +0.128 ns). At 0.5 ns, above the
# worst slack after repair (0.43 ns), the repair took itself back and
# changed nothing.
set power_setup_margin 0.3
repair_timing -recover_power 100 -setup_margin $power_setup_margin
detailed_placement
check_placement -verbose
