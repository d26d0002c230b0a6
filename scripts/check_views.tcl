# ============================================================================
# check_views.tcl : block timing view against the routed block
# ============================================================================

source [file join [file dirname [info script]] view_probes.tcl]

set corner    $::env(VIEW_CORNER)
set out_dir   $::env(VIEW_CHECK_DIR)
set view      $::env(TIMING_VIEW)
set tolerance $::env(VIEW_TOLERANCE_NS)
set failures  0

proc fail {message} {
  puts "check_views: FAIL, $message"
  incr ::failures
}

foreach path [list $view $::env(CELL_LIB) $out_dir/ports.txt $out_dir/wrapper.v $out_dir/block_$corner.txt] {
  if {![file readable $path]} {
    puts "check_views: FAIL, $path is missing"
    exit 1
  }
}

read_liberty $::env(CELL_LIB)
read_liberty $view
read_verilog $out_dir/wrapper.v
if {![link_design penobscot_sqm_view]} {
  puts "check_views: FAIL, the wrapper does not link to the view"
  exit 1
}

# ============================================================================
# Ports
# ============================================================================

set cell [get_lib_cells */penobscot_sqm]
if {[llength $cell] != 1} {
  puts "check_views: FAIL, the view has no cell penobscot_sqm"
  exit 1
}

set file [open $out_dir/ports.txt]
set expected {}
while {[gets $file line] >= 0} {
  if {[string match "#*" $line] || [lindex $line 0] eq "die"} {
    continue
  }
  lassign $line name direction use
  if {$use ni {power ground}} {
    dict set expected $name $direction
  }
}
close $file

# A bus is listed beside its bits, and only the bits are compared
set pins [get_lib_pins -of_objects $cell]
set names [lmap pin $pins {get_name $pin}]
set found {}
foreach pin $pins name $names {
  if {[lsearch -glob $names "$name\\\[*"] >= 0} {
    continue
  }
  dict set found $name [get_property $pin direction]
}
dict for {name direction} $expected {
  if {![dict exists $found $name]} {
    fail "port $name is not in the view"
  } elseif {[dict get $found $name] ne $direction} {
    fail "port $name is [dict get $found $name] in the view and $direction in the block"
  }
}
dict for {name direction} $found {
  if {![dict exists $expected $name]} {
    fail "the view has a port $name that the block lacks"
  }
}
puts "check_views: [dict size $expected] signal ports of the block, [dict size $found] in the view"

# ============================================================================
# Clocks as the chip sees them
# ============================================================================

# The view holds each tree's insertion delay, so the clocks are ideal at the
# ports and propagated into the view. Uncertainty is the specification's.
create_clock -name core_clk -period 9.775 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period 39.100 [get_ports lane_clk$lane]
}
create_clock -name apb_clk -period 20.000 [get_ports apb_clk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.294 [get_clocks core_clk]
set_clock_uncertainty -setup 1.173 [get_clocks lane_clk*]
set_clock_uncertainty -setup 0.600 [get_clocks apb_clk]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ============================================================================
# Probe arcs
# ============================================================================

set reference {}
set file [open $out_dir/block_$corner.txt]
while {[gets $file line] >= 0} {
  if {![string match "#*" $line]} {
    dict set reference "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
  }
}
close $file

apply_probes
puts [format "%-16s %-6s %12s %12s %10s" port check "block (ns)" "view (ns)" "diff (ns)"]
foreach line [probe_slacks] {
  lassign $line name check slack
  set key "$name $check"
  if {![dict exists $reference $key]} {
    fail "$key has no figure from the routed block"
    continue
  }
  set block [dict get $reference $key]
  if {![string is double -strict $block] || ![string is double -strict $slack]} {
    fail "$key has no timed path (block $block, view $slack)"
    continue
  }
  set difference [expr {$slack - $block}]
  puts [format "%-16s %-6s %12.4f %12.4f %10.4f" $name $check $block $slack $difference]
  if {abs($difference) > $tolerance} {
    fail "$key differs by [format %.4f $difference] ns, over $tolerance ns"
  }
}

if {$failures} {
  puts "check_views: FAIL at $corner, $failures findings"
  exit 1
}
puts "check_views: PASS at $corner, within $tolerance ns"
