# ============================================================================
# clock_report.tcl : insertion delay and skew of each clock
# ============================================================================

# Run on a flow database after the tree, with LAYOUT_DB, CORNER_LIBS,
# PLATFORM_DIR and CONSTRAINTS in the environment. A clock's insertion
# delay is the latest arrival at a register or SRAM clock pin, and its skew
# the spread of the arrivals, clock gates left out.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::env(SQM_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

set limits {
  core_clk  {4.5 0.6}
  lane_clk0 {3.5 0.5}
  lane_clk1 {3.5 0.5}
  lane_clk2 {3.5 0.5}
  lane_clk3 {3.5 0.5}
  apb_clk   {{} {}}
}

set arrivals {}
set sram_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]
foreach pin [concat [get_pins -hierarchical */CLK] $sram_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {![string match {*df*} $master] && ![string match sky130_sram_* $master]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict lappend arrivals [get_name $clock] $arrival
  }
}

set failures 0
puts [format "%-10s %8s %10s %10s %10s %14s" clock registers earliest latest skew limits]
dict for {clock values} $arrivals {
  set sorted [lsort -real $values]
  set earliest [lindex $sorted 0]
  set latest   [lindex $sorted end]
  set skew     [expr {$latest - $earliest}]
  lassign [dict get $limits $clock] latency_limit skew_limit
  set verdict ""
  if {$latency_limit ne "" && ($latest > $latency_limit || $skew > $skew_limit)} {
    set verdict "over"
    incr failures
  }
  puts [format "%-10s %8d %10.3f %10.3f %10.3f %7s %6s %s" $clock [llength $values] \
    $earliest $latest $skew $latency_limit $skew_limit $verdict]
}
if {$failures > 0} {
  puts "clock_report: $failures clocks over their limits"
  exit 1
}
