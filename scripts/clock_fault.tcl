# ============================================================================
# clock_fault.tcl : layout copy with unclocked registers
# ============================================================================

# Writes FAULT_DB, a copy of LAYOUT_DB in which one core_clk register and
# every apb_clk register lose their clock pin connection, for the failing
# case of clock_report.tcl.
foreach lib $::env(CORNER_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set ::env(SQM_MODE) func
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)

proc register_clock_pins {clock} {
  set names {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend names [get_full_name $pin]
    }
  }
  return [lsort $names]
}

set core_pins [register_clock_pins core_clk]
set apb_pins  [register_clock_pins apb_clk]
if {[llength $core_pins] == 0 || [llength $apb_pins] == 0} {
  puts "clock_fault: no core_clk or no apb_clk registers found"
  exit 1
}

set block [ord::get_db_block]
foreach name [concat [lindex $core_pins 0] $apb_pins] {
  set split    [string last / $name]
  set instance [$block findInst [string range $name 0 $split-1]]
  if {$instance eq "NULL"} {
    puts "clock_fault: no instance for $name"
    exit 1
  }
  [$instance findITerm [string range $name $split+1 end]] disconnect
}
puts "clock_fault: disconnected [lindex $core_pins 0]"
puts "clock_fault: disconnected [llength $apb_pins] apb_clk register clock pins"

write_db $::env(FAULT_DB)
