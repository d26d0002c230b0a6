# ============================================================================
# pre_cts.tcl : padding, clock gate copies and the core_clk trunk
# ============================================================================

source $::env(FLOW_HOOKS)/placement.tcl

# Regions guide global placement only. Tree and repair buffers join no
# group, and legalization kept them out of every region (1,838 buffers piled
# in the 40 um below the north engine bands), so the groups are dissolved
# once every cell is placed. The regions stay for the reports.
foreach group [[ord::get_db_block] getGroups] {
  odb::dbGroup_destroy $group
}

source $::env(FLOW_HOOKS)/clock_gates.tcl

if {$::env(CLOCK_TRUNK)} {
  source $::env(FLOW_HOOKS)/clock_trunk.tcl
}
