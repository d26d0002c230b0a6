# ============================================================================
# extract_corners.tcl : parasitics of the routed block at every corner
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Per-cut resistance in ohms, the nominal contact values of sky130A's Magic
# technology file, because the technology LEF gives the cuts none
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Corner name and its extraction rules, in pairs
define_process_corner -ext_model_index 0 X
foreach {corner rules} $::env(EXTRACTION_CORNERS) {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(SPEF_PREFIX)_$corner.spef
}
