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

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# A sink without an arrival or a clock is unclocked and fails the report.
# The one exception is an SRAM port that the RTL leaves unused, with its
# clock tied low and its chip select tied high by tie cells, which is listed
# but not counted.
proc tie_level {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_property [get_property $driver instance] ref_name]
    if {[string match *__conb_* $cell]} {
      return [expr {[get_property $driver lib_pin_name] eq "HI" ? 1 : 0}]
    }
  }
  return ""
}

proc unused_port {pin} {
  set instance [get_property $pin instance]
  if {![string match sky130_sram_* [get_property $instance ref_name]]} {
    return 0
  }
  if {![regexp {^clk([0-9]+)$} [get_property $pin lib_pin_name] -> port]} {
    return 0
  }
  set select [get_pins -quiet [get_full_name $instance]/csb$port]
  return [expr {[tie_level $pin] eq "0" && $select ne "" && [tie_level $select] eq "1"}]
}

# Spare registers sit behind their own gate on the core_clk tree and count
# in its insertion delay and skew like any other register, because a
# metal-only change can put them to use. Their arrivals are also listed
# apart.
set arrivals  {}
set unclocked {}
set unused    {}
set spares    {}
set sram_pins [get_pins -quiet -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"]
foreach pin [concat [get_pins -hierarchical */CLK] $sram_pins] {
  set master [get_property [get_property $pin instance] ref_name]
  if {![string match {*df*} $master] && ![string match sky130_sram_* $master]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  set clocks  [get_property $pin clocks]
  if {!([llength $clocks] > 0 && [string is double -strict $arrival] && abs($arrival) < 1e6)} {
    if {[unused_port $pin]} {
      lappend unused [get_full_name $pin]
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  foreach clock $clocks {
    dict lappend arrivals [get_name $clock] $arrival
  }
  if {[string match spare_* [get_full_name [get_property $pin instance]]]} {
    lappend spares [list [join [lsort [lmap clock $clocks {get_name $clock}]]] $arrival]
  }
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------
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

if {[llength $spares] > 0} {
  set spare_arrivals [lsort -real [lmap spare $spares {lindex $spare 1}]]
  set spare_clocks   [lsort -unique [lmap spare $spares {lindex $spare 0}]]
  puts [format "spare registers: %d sinks on %s, arrival %.3f to %.3f ns" [llength $spares] \
    [join $spare_clocks {, }] [lindex $spare_arrivals 0] [lindex $spare_arrivals end]]
} else {
  puts "spare registers: 0 sinks"
}

set missing {}
foreach clock [dict keys $limits] {
  if {![dict exists $arrivals $clock]} {
    lappend missing $clock
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
set sinks [expr {[llength $unclocked] + [llength $unused]}]
dict for {clock values} $arrivals {
  incr sinks [llength $values]
}
puts [format "%d clock pins: %d clocked, %d unclocked, %d on unused SRAM ports" $sinks \
  [expr {$sinks - [llength $unclocked] - [llength $unused]}] [llength $unclocked] [llength $unused]]
foreach pin $unused {
  puts "unused SRAM port, clock tied low: $pin"
}
foreach pin $unclocked {
  puts "unclocked sink: $pin"
}
if {[llength $missing] > 0} {
  puts "clock_report: [llength $missing] clocks reach no sink: [join $missing {, }]"
}
if {[llength $unclocked] > 0} {
  puts "clock_report: [llength $unclocked] unclocked sinks"
}
if {$failures > 0} {
  puts "clock_report: $failures clocks over their limits"
} else {
  puts "clock_report: all clocks within their limits"
}
if {$failures > 0 || [llength $unclocked] > 0 || [llength $missing] > 0} {
  exit 1
}
