# ============================================================================
# eco_counters.tcl : functional change built into the routed database
# ============================================================================

# ----------------------------------------------------------------------------
# Libraries, layout and parasitics
# ----------------------------------------------------------------------------
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CHANGE_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(CHANGE_SPEF)
}
source $::env(CHANGE_CONES)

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

# Every cell's master, place and orientation, which none may lose, and
# every net that the layout already has
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# ----------------------------------------------------------------------------
# Changed logic
# ----------------------------------------------------------------------------
source $::env(FLOW_HOOKS)/route.tcl
remove_fillers
global_route -start_incremental

# Anchors are the nets of unchanged registers, macros and ports that the new
# cones read
set nets {}
foreach anchor $cone_anchors {
  lassign $anchor word kind name pin
  if {$kind eq "port"} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
      utl::error FLW 520 "The database has no pin $name/$pin for the changed logic."
    }
    set net [[$inst findITerm $pin] getNet]
  }
  if {$net eq "NULL"} {
    utl::error FLW 521 "The anchor $name $pin has no net in the database."
  }
  dict set nets $word $net
}
set touched {}
foreach net [dict values $nets] {
  lappend touched [$net getName]
}

# Each changed register lets go of its old data net
set old_nets {}
foreach target $cone_targets {
  lassign $target name pin word
  set iterm [[$block findInst $name] findITerm $pin]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
}

# New cells and nets, named after the change
set count 0
set added {}
foreach cell $cone_cells {
  lassign $cell master pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${cone_prefix}_[incr count]]
  foreach {pin word} $pins {
    if {![dict exists $nets $word]} {
      dict set nets $word [odb::dbNet_create $block ${cone_prefix}_net_[string range $word 1 end]]
    }
    [$inst findITerm $pin] connect [dict get $nets $word]
  }
  lappend added $inst
}
foreach target $cone_targets {
  lassign $target name pin word
  [[$block findInst $name] findITerm $pin] connect [dict get $nets $word]
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------
# Gates whose outputs no longer reach a pin are removed, back from the old
# data nets, with the antenna diodes on their nets. Registers, macros, clock
# gates and tie cells are kept.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK CLK_N GATE GATE_N HI LO}} {
      return 0
    }
  }
  return 1
}

# A gate goes only when none of its outputs has a load left, and takes
# every output net with it
proc dead_outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      if {[loads [$iterm getNet]]} {
        return {}
      }
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc destroy_net {net} {
  set diodes 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      odb::dbInst_destroy [$iterm getInst]
      incr diodes
    }
  }
  odb::dbNet_destroy $net
  return $diodes
}

set removed {}
set removed_diodes 0
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} || [loads $net]} {
    lappend touched [$net getName]
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] == 0} {
    incr removed_diodes [destroy_net $net]
    continue
  }
  set inst [lindex $drivers 0]
  set outputs [dead_outputs $inst]
  if {[llength $drivers] != 1 || ![removable $inst] || ![llength $outputs]} {
    lappend touched [$net getName]
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND}} {
      lappend queue [$input getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    incr removed_diodes [destroy_net $output]
  }
}
utl::info FLW 522 "[llength $added] cells added, [llength $removed] cells and $removed_diodes antenna diodes removed, [llength $cone_targets] register pins changed."

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean place of the registers that it feeds,
# found back from their data pins, and is legalized on the nearest free
# sites while every other cell stays locked
set drivers {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      dict set drivers [[$iterm getNet] getName] $inst
    }
  }
}
set sums {}
foreach target $cone_targets {
  lassign $target name pin word
  lassign [[$block findInst $name] getLocation] x y
  set stack [list [dict get $nets $word]]
  set seen {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]] || ![dict exists $drivers [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set inst [dict get $drivers [$net getName]]
    dict lappend sums [$inst getName] [list $x $y]
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
        lappend stack [$iterm getNet]
      }
    }
  }
}
set place {}
foreach inst $added {
  set points [dict get $sums [$inst getName]]
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set place [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Each cell then moves in turn to the mean of its nets' other pins, which
# pulls logic that reads distant registers toward them
proc pin_place {iterm places} {
  set name [[$iterm getInst] getName]
  if {[dict exists $places $name]} {
    return [dict get $places $name]
  }
  return [[$iterm getInst] getLocation]
}

for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set others 0
      set net_x 0.0
      set net_y 0.0
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [pin_place $other $place] other_x other_y
          set net_x [expr {$net_x + $other_x}]
          set net_y [expr {$net_y + $other_y}]
          incr others
        }
      }
      if {$others} {
        set x [expr {$x + $net_x / $others}]
        set y [expr {$y + $net_y / $others}]
        incr count
      }
    }
    if {$count} {
      dict set place [$inst getName] [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
    }
  }
}
foreach inst $added {
  $inst setLocation {*}[dict get $place [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Three antenna diodes of the flow abut a tie cell inside its padding, so
# the check runs without padding, as the flow's own fill step does
proc check_legal {} {
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  source $::env(FLOW_HOOKS)/placement.tcl
}

# Only new cells move, on the nearest free sites
proc legalize {} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::places [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Antenna repair may give a new diode the name of one that the change
  # removed
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *__diode_* $master]} {
      continue
    }
    if {[dict exists $::places $name] && [dict get $::places $name] ne [list $master [$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    utl::error FLW 523 "[llength $moved] existing cells have moved or changed: [lrange $moved 0 4]"
  }
  check_legal
}

legalize
record_timing placed

# ----------------------------------------------------------------------------
# Repair and route
# ----------------------------------------------------------------------------
# Repair may size the new cells and buffer their nets, and nothing else:
# existing cells and nets are held, so that no signed-off path and no scan
# connection changes. Routed wires come out longer than the placement
# estimates, so repair keeps margins of 20% on slew and capacitance and
# 0.3 ns on setup, and a round of repair and routing follows on the
# extracted wires while setup, hold or slew still fails.
proc held_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {[dict exists $::start_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Pins and masters on each net that a new cell touches, so that a resized
# cell's nets count as changed too
proc new_cell_nets {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::places [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $pins [$net getName]]} {
        set names {}
        foreach other [$net getITerms] {
          lappend names "[[$other getInst] getName]/[[$other getMTerm] getName] [[[$other getInst] getMaster] getName]"
        }
        dict set pins [$net getName] [lsort $names]
      }
    }
  }
  return $pins
}

proc repair_new_logic {} {
  set insts {}
  foreach inst [$::block getInsts] {
    if {[dict exists $::places [$inst getName]]} {
      $inst setDoNotTouch 1
      lappend insts $inst
    }
  }
  set nets [held_nets]
  set sizes {}
  foreach net $nets {
    $net setDoNotTouch 1
    dict set sizes [$net getName] [llength [$net getITerms]]
  }
  constrain func
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.3 {*}$::env(CHANGE_REPAIR_ARGS)
  repair_timing -hold -hold_margin 0.05 {*}$::env(CHANGE_REPAIR_ARGS) {*}$::env(CHANGE_HOLD_ARGS)
  constrain shift
  repair_timing -hold -hold_margin 0.05 {*}$::env(CHANGE_REPAIR_ARGS) {*}$::env(CHANGE_HOLD_ARGS)
  foreach inst $insts {
    $inst setDoNotTouch 0
  }
  set changed {}
  foreach net [held_nets] {
    $net setDoNotTouch 0
    if {[llength [$net getITerms]] != [dict get $sizes [$net getName]]} {
      lappend changed [$net getName]
    }
  }
  if {[llength $changed]} {
    utl::error FLW 528 "Repair changed [llength $changed] held nets: [lrange $changed 0 4]"
  }
  legalize
}

proc rewire {names} {
  set count 0
  foreach name [lsort -unique $names] {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORTS_DIR)/6_0_change.spef
  read_spef $::env(REPORTS_DIR)/6_0_change.spef
}

proc timing_met {} {
  set met [expr {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
  foreach mode {func shift} {
    constrain $mode
    foreach corner $::env(CORNERS) {
      set scene [sta::find_corner $corner]
      if {1e9 * [sta::worst_slack_scene $scene max] < 0.02 || 1e9 * [sta::worst_slack_scene $scene min] < 0.02} {
        set met 0
      }
    }
  }
  return $met
}

set drc_report $::env(REPORTS_DIR)/6_0_change_drc.rpt
set route_args [list -output_drc $drc_report -verbose 1]
set diodes 0
set antenna_rounds 0
set rewired 0
for {set round 1} {$round <= 3} {incr round} {
  if {$round > 1} {
    global_route -start_incremental
  }

  # The first round rewires every net of the change, later rounds only the
  # nets whose pins the round's repair changed
  set before [new_cell_nets]
  repair_new_logic
  set names {}
  dict for {name pins} [new_cell_nets] {
    if {$round == 1 || ![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend names $name
    }
  }
  if {$round == 1} {
    set names [concat $names $touched]
  }
  set count [rewire $names]
  if {$round == 1} {
    set rewired $count
  }
  utl::info FLW 524 "Round $round: $count nets lose their wires."
  global_route -end_incremental
  record_timing "repaired$round"

  detailed_route {*}$route_args
  set violations [detailed_route_num_drvs]

  # Long rerouted nets can break the antenna rules again, so repair and
  # routing repeat until none is left, for three rounds at most
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    incr rounds
    incr diodes [repair_antennas sky130_fd_sc_hd__diode_2]
    detailed_route {*}$route_args
    set violations [detailed_route_num_drvs]
  }
  incr antenna_rounds $rounds
  extract
  record_timing "routed$round"
  if {[timing_met]} {
    break
  }
}
set routing_rounds [expr {min($round, 3)}]
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/6_0_change_antennas.log]

if {![design_is_routed]} {
  utl::error FLW 525 "The design has unrouted nets after the change."
}
if {$violations} {
  utl::error FLW 526 "The router left $violations violations, listed in $drc_report."
}
if {$antennas} {
  utl::error FLW 527 "$antennas nets break the antenna rules after $antenna_rounds repair rounds."
}

# ----------------------------------------------------------------------------
# Fill and write
# ----------------------------------------------------------------------------
filler_placement $::env(FILL_CELLS)
check_legal
global_connect
extract
record_timing routed

constrain func
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/6_0_change_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 \
  > $::env(REPORTS_DIR)/6_0_change_design_rules.rpt

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $places [$inst getName]] && ![string match *__fill_* [[$inst getMaster] getName]]} {
    incr added
  }
}
set file [open $::env(REPORTS_DIR)/6_0_change_removed.txt w]
puts $file [join $removed \n]
close $file

lappend summary "cells added $added, cells removed [llength $removed], antenna diodes removed $removed_diodes, register pins [llength $cone_targets]"
lappend summary "nets rewired in round 1 $rewired, routing rounds $routing_rounds, antenna rounds $antenna_rounds, diodes added $diodes"
lappend summary "router violations $violations, antenna nets $antennas"
set file [open $::env(REPORTS_DIR)/6_0_change_summary.rpt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

# Written last, so that make never takes a failed run for a result
write_db $::env(CHANGE_OUT)
