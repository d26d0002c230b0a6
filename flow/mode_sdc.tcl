# ============================================================================
# mode_sdc.tcl : one mode's constraints as timed on the routed block
# ============================================================================

define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIBS) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(LAYOUT_DB)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# Port budgets take their reference pins from the routed clock trees
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
write_sdc $::env(MODE_SDC)
