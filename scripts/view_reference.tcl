# ============================================================================
# view_reference.tcl : block port timing at one corner
# ============================================================================

source [file join [file dirname [info script]] view_probes.tcl]

set corner  $::env(VIEW_CORNER)
set out_dir $::env(VIEW_CHECK_DIR)
file mkdir $out_dir

foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db   $::env(LAYOUT_DB)
read_spef $::env(LAYOUT_SPEF)

# The timing views are written without a driving cell on the clock ports,
# which the model would count into every arc, so the block drops them too
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set ports [lmap port [lindex $args end] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
  }]
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

# Functional mode, with port budgets at the mean clock arrival
set ::clock_tree_built 1
set ::env(SQM_MODE) func
read_sdc $::env(CONSTRAINTS)

# ----------------------------------------------------------------------------
# Ports and wrapper
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]]
}
set ports [lsort -index 0 $ports]

set file [open $out_dir/ports.txt w]
puts $file "# port direction use"
foreach port $ports {
  puts $file [join $port " "]
}
puts $file "die [ord::dbu_to_microns [[$block getDieArea] dx]] [ord::dbu_to_microns [[$block getDieArea] dy]]"
close $file

# The view is timed through a wrapper that repeats the block's ports, so
# that both sessions name the probes alike
set buses {}
foreach port $ports {
  lassign $port name direction use
  if {$use in {power ground}} {
    continue
  }
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    dict set buses $name {}
    dict set bus_direction $name $direction
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set width ""
  if {[llength $bits]} {
    set width "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  [dict get $bus_direction $base] $width$base;"
  lappend connections ".$base\($base\)"
}
set file [open $out_dir/wrapper.v w]
puts $file "module penobscot_sqm_view ([join [dict keys $buses] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  penobscot_sqm u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

# ----------------------------------------------------------------------------
# Probe slacks
# ----------------------------------------------------------------------------

apply_probes
set file [open $out_dir/block_$corner.txt w]
puts $file "# port check slack (ns), routed block at $corner"
foreach line [probe_slacks] {
  puts $file [join $line " "]
}
close $file
puts "view_reference: [llength $ports] ports, [expr {[llength $view_probes] / 4}] probes at $corner"
