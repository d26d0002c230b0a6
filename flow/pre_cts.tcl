# ============================================================================
# pre_cts.tcl : padding, groups dissolved and clock gate copies
# ============================================================================

source $::env(FLOW_HOOKS)/placement.tcl

# Tree and repair buffers join no group, and the legalizer keeps them out of
# every region, so the groups are dissolved before the tree is built. The
# regions stay for the reports.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}

# The tree and its balance hang each spare gate's clock pin on a leaf, so
# the gates are opened to edits until the balance is done (cts.tcl)
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_*_gate [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

source $::env(FLOW_HOOKS)/clock_gates.tcl
source $::env(FLOW_HOOKS)/clock_tree.tcl
