# ============================================================================
# eco.tcl : timing and design-rule repair on the routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

proc wired_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------
# A SPEF of another layout would be read without an error, with its wrong
# values kept for the nets that match. Its net count must therefore agree
# with the wired nets of this database. The sign-off extraction leaves out
# two nets of the flow's own.
source $::env(PLATFORM_DIR)/setRC.tcl
set wired [wired_nets $block]
foreach corner $::env(CORNERS) {
  set spef $::env(ECO_[string toupper $corner]_SPEF)
  set nets [exec grep -c {^\*D_NET} $spef]
  if {abs($nets - $wired) > 10} {
    utl::error FLW 510 "$spef has $nets nets and the database $wired wired nets, so it belongs to another layout."
  }
  read_spef -corner $corner $spef
}

# The ECO repairs in the sign-off modes. The flow's own mode times the
# reset bypass of scan at the functional period, which no repair closes,
# and setup repair there spent 853 buffers on it (layout of 87b68eb).
set ::clock_tree_built 1
proc constrain {mode} {
  set ::env(SQM_MODE) $mode
  source $::env(CONSTRAINTS_SDC)
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Summary lines
# ----------------------------------------------------------------------------
set summary {}
lappend summary [format "%-9s %-5s %-5s %9s %10s %9s %10s %6s %6s" \
  stage mode corner setup_wns setup_tns hold_wns hold_tns slew cap]

proc record_timing {stage} {
  foreach mode {func shift} {
    constrain $mode
    foreach corner $::env(CORNERS) {
      set scene [sta::find_corner $corner]
      set values {}
      foreach side {max min} {
        lappend values [expr {1e9 * [sta::worst_slack_scene $scene $side]}]
        lappend values [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      }
      lappend ::summary [format "%-9s %-5s %-5s %9.3f %10.3f %9.3f %10.3f %6d %6d" $stage $mode $corner \
        {*}$values [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    }
  }
}

record_timing before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
source $::env(FLOW_HOOKS)/route.tcl
remove_fillers

# Every net's pins and their places, so that only the nets that an edit
# touches lose their wires
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set before [net_pins $block]

global_route -start_incremental
if {$::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
} else {
  # The sign-off extraction gives long routed nets about 11% more slew than
  # the flow's own (the state SRAM's din0[28]: 0.803 against 0.726 ns at
  # ss_100C_1v60 on the first 1,001-row layout), so slew is repaired to 15%
  # under its limit
  constrain func
  repair_design -slew_margin 15
  repair_timing -setup -setup_margin 0.02 {*}$::env(ECO_REPAIR_ARGS)
  repair_timing -hold -hold_margin 0.05 {*}$::env(ECO_REPAIR_ARGS) {*}$::env(ECO_HOLD_ARGS)
  constrain shift
  repair_timing -hold -hold_margin 0.05 {*}$::env(ECO_REPAIR_ARGS) {*}$::env(ECO_HOLD_ARGS)
}

# Cells that kept their master must stand where they stood
proc unchanged_cells {block places} {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc check_unchanged {block places} {
  set moved {}
  foreach inst [unchanged_cells $block $places] {
    if {[lrange [dict get $places [$inst getName]] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
      lappend moved [$inst getName]
    }
  }
  if {[llength $moved]} {
    utl::error FLW 511 "[llength $moved] unchanged cells have moved: [lrange $moved 0 4]"
  }
}

# Three antenna diodes of the flow abut a tie cell inside its padding, so
# the check runs without padding, as the flow's own fill step does
proc check_legal {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  source $::env(FLOW_HOOKS)/placement.tcl
}

# Repair shifts a few neighbours aside to make room for its buffers (8 on
# the routed layout of 87b68eb). They go back, and the detailed placer legalizes the new
# and resized cells around the rest, which are locked meanwhile.
set locked {}
set restored 0
foreach inst [unchanged_cells $block $places] {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $places [$inst getName]] master location orient
  if {[list $location $orient] ne [list [$inst getLocation] [$inst getOrient]] && $::env(ECO_EDITS) eq ""} {
    $inst setOrient $orient
    $inst setLocation {*}$location
    incr restored
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
utl::info FLW 516 "$restored cells that repair moved are put back."
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_unchanged $block $places
check_legal

set after [net_pins $block]
set changed 0
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 512 "[llength $locked] cells locked, $changed nets lose their wires."
global_route -end_incremental

record_timing repaired

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
if {[info exists ::env(OR_SEED)] && $::env(OR_SEED) ne ""} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]

# Rerouted nets can break the antenna rules again. They are repaired only
# where a rule is broken, without the flow's margin of 30%, which on the
# layout of 87b68eb had 927 untouched nets rewired and 97 diodes added.
set diodes 0
if {[check_antennas]} {
  set diodes [repair_antennas sky130_fd_sc_hd__diode_2]
  detailed_route {*}$route_args
  set violations [detailed_route_num_drvs]
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log]

if {![design_is_routed]} {
  utl::error FLW 513 "The design has unrouted nets after the ECO route."
}
if {$violations} {
  utl::error FLW 514 "The router left $violations violations, listed in $drc_report."
}
if {$antennas} {
  utl::error FLW 515 "$antennas nets break the antenna rules after the ECO route."
}

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_legal
check_unchanged $block $places
global_connect

# The flow's own extraction of the new wires gives the figures after
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(REPORTS_DIR)/6_0_eco.spef
read_spef $::env(REPORTS_DIR)/6_0_eco.spef
record_timing routed

lappend summary "router violations $violations, antenna diodes added $diodes, antenna nets $antennas"
set file [open $::env(REPORTS_DIR)/6_0_eco_summary.rpt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

# Written last, so that make never takes a failed run for a result
write_db $::env(ECO_OUT)
