# ============================================================================
# eco.tcl : one repair round on a routed database
# ============================================================================

# Run on the flow's routed database with ECO_DB, ECO_OUT, ECO_SPEF (the
# sign-off parasitics of the slow corner), CONSTRAINTS, PLATFORM_DIR and
# ECO_EDITS (a Tcl file of netlist edits, or empty for timing repair) in the
# environment, after the flow's libraries are read.
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ECO_SPEF)

source $::env(FLOW_HOOKS)/placement.tcl
remove_fillers

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Pins of every net that an edit touches are recorded, so that only those
# nets lose their wires.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend names [[$iterm getInst] getLocation]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set before [net_pins]
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
} else {
  repair_timing -setup
  repair_timing -hold -hold_margin 0.05
}

# Only new and resized cells move
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

set after [net_pins]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 501 "$changed nets lose their wires."
global_route -end_incremental

# ----------------------------------------------------------------------------
# Route and finish
# ----------------------------------------------------------------------------
detailed_route -output_drc $::env(ECO_OUT).drc.rpt
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
detailed_route -output_drc $::env(ECO_OUT).drc.rpt
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
write_db $::env(ECO_OUT)
