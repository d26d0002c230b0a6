# ============================================================================
# phy_timing.tcl : lane interface slack, PHY view against block view
# ============================================================================

set corner $::env(PHY_CORNER)
set status 0

foreach name {PHY_VIEW BLOCK_VIEW LANE_NETLIST} {
  if {![file readable $::env($name)]} {
    puts "phy_timing: FAIL, $name $::env($name) is missing"
    exit 1
  }
}

read_liberty $::env(PHY_VIEW)
read_liberty $::env(BLOCK_VIEW)
read_verilog $::env(LANE_NETLIST)
if {![link_design lane_interface]} {
  puts "phy_timing: FAIL, the lane netlist does not link"
  exit 1
}

# ============================================================================
# Lane clocks
# ============================================================================

# Each recovered clock starts at its PHY pin. The block view carries its own
# tree delay, so the clocks are propagated into it.
set lanes {0 1 2 3}
foreach lane $lanes {
  create_clock -name lane_clk$lane -period 39.100 [get_pins u_phy/lane_clk$lane]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 1.173 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# ============================================================================
# Slack per lane
# ============================================================================

puts "phy_timing at $corner"
puts [format "%-6s %12s %12s %6s" lane "setup (ns)" "hold (ns)" bits]
foreach lane $lanes {
  set worst [dict create setup "" hold ""]
  set timed 0
  foreach pin [get_pins u_block/lane_data$lane*] {
    set both 1
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through $pin -path_delay $delay -group_path_count 1]
      if {![llength $paths]} {
        set both 0
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      if {![string is double -strict $slack]} {
        puts "phy_timing: FAIL, slack '$slack' at [get_full_name $pin] is not a number"
        exit 1
      }
      set launch  [get_name [get_property [lindex $paths 0] startpoint_clock]]
      set capture [get_name [get_property [lindex $paths 0] endpoint_clock]]
      if {$launch ne "lane_clk$lane" || $capture ne "lane_clk$lane"} {
        puts "phy_timing: FAIL, [get_full_name $pin] runs from $launch to $capture, not on lane_clk$lane"
        set status 1
      }
      set previous [dict get $worst $check]
      if {$previous eq "" || $slack < $previous} {
        dict set worst $check $slack
      }
    }
    incr timed $both
  }
  set setup [dict get $worst setup]
  set hold  [dict get $worst hold]
  if {$timed != 8 || $setup eq "" || $hold eq ""} {
    puts "phy_timing: FAIL, lane $lane has $timed of 8 bits timed for setup and hold"
    exit 1
  }
  puts [format "%-6s %12.3f %12.3f %6d" $lane $setup $hold $timed]
  if {$setup < 0 || $hold < 0} {
    set status 1
  }
}

if {$status} {
  puts "phy_timing: FAIL at $corner"
  exit 1
}
puts "phy_timing: PASS at $corner"
