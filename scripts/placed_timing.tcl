# ============================================================================
# placed_timing.tcl : setup slack per clock at the slow corner
# ============================================================================

# Run on a flow database with LAYOUT_DB, SLOW_LIBS, PLATFORM_DIR and
# CONSTRAINTS in the environment. Clocks are ideal before the tree, and
# wires are estimated from placement.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::env(SQM_MODE) func
read_sdc $::env(CONSTRAINTS)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Worst slack by clock
# ----------------------------------------------------------------------------
puts [format "%-10s %10s %12s %10s" clock wns_ns tns_ns failing]
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group $clock -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    set total [expr {$total + $slack}]
    incr failing
  }
  if {$worst eq ""} {
    set path [lindex [find_timing_paths -path_delay max -path_group $clock -group_path_count 1] 0]
    set worst [expr {$path eq "" ? "none" : [get_property $path slack]}]
  }
  puts [format "%-10s %10s %12.3f %10d" $clock $worst $total $failing]
}
puts ""
report_worst_slack -max -digits 3
report_tns -digits 3

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
  report_checks -path_delay max -path_group $clock -fields {fanout cap slew} -digits 3
}
