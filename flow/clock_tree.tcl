# ============================================================================
# clock_tree.tcl : core_clk tree from the pin to its leaves
# ============================================================================

# The tree builder's own core_clk tree came out between 3.8 and 5.9 ns on
# neighbouring placements, because its upper clusters join registers that
# lie far apart and paths detour through their centres. This tree has a
# fixed shape instead: a root at the pin, repeaters up to a hub on the
# spine's centre line above it, one branch per zone beside the hub with
# repeaters along its wire, a tap in each of the nine zones (the south
# bands, the spine and the north bands of the three columns), and below
# each tap always the same three levels clustered by halving: uppers,
# middles and leaves. Every register sits the same number of cells below
# its tap. A clock gate that needs a buffer of its own hangs on a leaf; a
# gate that drives its registers itself, and the one buffer of a group of
# registers without a gate, hang on leaves of their own, each with one
# small buffer in front, so that these sinks, one cell short, are as deep.
#
# Every tree cell is sized by its load, its pins and its wire at the
# placement estimate, to the smallest buffer whose output transition stays
# within a bound at ss_100C_1v60 (Tree sizing, below). In the kit's
# Liberty, cells sized to one output transition take about the same delay
# whatever their load (0.39 to 0.45 ns at 0.25 ns with a 0.25 ns input),
# so that the levels stay near balanced; the leaf balance of
# clock_balance.tcl evens out the rest.
set tree_clock   core_clk
set tree_first   sky130_fd_sc_hd__clkbuf_8

# The small cell in front of a leaf of sinks one cell short stands in for
# the gate of the others. A delay cell matched to the gate's delay
# (clkdlybuf4s18_1, 0.45 to 0.50 ns at ss_100C_1v60) made the gates that
# drive their registers 0.07 ns later than the gates with a buffer and the
# latest register 0.15 ns later (4.137 against 3.986 ns at the placement
# estimate), so a small buffer stands there; clkbuf_1 and clkbuf_2 gave the
# same arrivals, and the leaf balance evens out the rest.
set front_master sky130_fd_sc_hd__clkbuf_1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set root  [$block findNet $tree_clock]
set db_tree_first [[ord::get_db] findMaster $tree_first]
set db_front [[ord::get_db] findMaster $front_master]

# Halve a point set at the median of its longer side until every part has
# at most count points within span; each part is {x y points}, placed at
# its centre. A cell placed on a member made the legalizer move that member
# away, by up to 340 um for clock gate copies.
proc halve_points {points count span} {
  set open [list $points]
  set parts {}
  while {[llength $open] > 0} {
    set open [lassign $open part]
    set xs [lsort -integer [lmap point $part {lindex $point 0}]]
    set ys [lsort -integer [lmap point $part {lindex $point 1}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $part] > $count || max($width, $height) > $span} {
      set ordered [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $part]
      set half [expr {[llength $ordered] / 2}]
      lappend open [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]
      continue
    }
    lappend parts [list {*}[centre_of $part] $part]
  }
  return $parts
}

proc centre_of {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

# A point inside a macro or its keep-out moves west of it, or east where
# the core ends, so that the legalizer need not carry a cell far
proc clear_of_macros {x y} {
  set block  [ord::get_db_block]
  set margin [expr {round(20.0 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [$box xMin] - $margin || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
      continue
    }
    if {[$box xMin] - $margin > [[$block getCoreArea] xMin]} {
      set x [expr {[$box xMin] - $margin}]
    } else {
      set x [expr {[$box xMax] + $margin}]
    }
  }
  return [list $x $y]
}

# A tree cell at a place, driving the given input pins through a new net
proc tree_cell {name master x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net  [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Zones
# ----------------------------------------------------------------------------
# Three columns as the engine columns, and three rows split at the spine's
# edges, which the engine regions give
set spine_top    [[lindex [[$block findRegion engine_0] getBoundaries] 0] yMin]
set spine_bottom [[lindex [[$block findRegion engine_3] getBoundaries] 0] yMax]
set spine_centre [expr {($spine_top + $spine_bottom) / 2}]

proc column_of {x} {
  set core [[ord::get_db_block] getCoreArea]
  return [expr {max(0, min(2, int(3 * ($x - [$core xMin]) / double([$core dx]))))}]
}

set zones {}
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set row [expr {$y < $spine_bottom ? 0 : ($y < $spine_top ? 1 : 2)}]
  dict lappend zones "[column_of $x] $row" [list $x $y $iterm]
}

# ----------------------------------------------------------------------------
# Levels and taps
# ----------------------------------------------------------------------------
# Each zone is clustered level by level, each level with its own largest
# cluster and span. A level is built in every zone, even where it has one
# cell, so that the depth is the same in all zones.
set leaf_level   {16 150.0}
set upper_levels {{ 8 300.0 middle} { 6 500.0 upper}}
set flop_group   16
set flop_span    100.0

# A gate that drives a buffer of its own (clock_gates.tcl) is one cell
# deeper than one that drives its registers or a buffer of registers
# without a gate
proc gate_has_buffer {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set buffer [[ord::get_db_block] findInst "[$gate getName]_buffer"]
  return [expr {$buffer ne "NULL" && [[$buffer findITerm A] getNet] eq $net}]
}

# Front cells go in every zone once any gate has a buffer of its own, so
# that all zones have the same depth
set any_deep 0
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && [gate_has_buffer $inst]} {
    set any_deep 1
    break
  }
}

set cells {}
set taps  {}
set free_buffers {}
set deep_gates 0
dict for {zone sinks} $zones {
  # Registers without a gate get one buffer for each group, which is as
  # deep as a gate that drives its registers
  set shallow {}
  set deep {}
  set flops {}
  set spare_gates {}
  foreach sink $sinks {
    set inst [[lindex $sink 2] getInst]
    if {[string match spare_* [$inst getName]]} {
      lappend spare_gates $sink
    } elseif {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
      if {[gate_has_buffer $inst]} {
        lappend deep $sink
        incr deep_gates
      } else {
        lappend shallow $sink
      }
    } else {
      lappend flops $sink
    }
  }
  if {[llength $flops] == 0} {
    set flops_parts {}
  } else {
    set flops_parts [halve_points $flops $flop_group [expr {$flop_span * $dbu}]]
  }
  foreach part $flops_parts {
    lassign $part x y members
    dict incr cells flop
    set cell [tree_cell "clock_flop_[dict get $cells flop]" $db_tree_first $x $y [lmap member $members {lindex $member 2}]]
    lappend free_buffers $cell
    lappend shallow [list $x $y [$cell findITerm A]]
  }

  # Leaves: a gate with a buffer of its own hangs on a leaf, as in release
  # 1.1. In a zone that has such gates, the gates that drive their
  # registers and the buffers of registers without a gate, one cell short,
  # are clustered on leaves of their own, and each such leaf gets one small
  # buffer in front, shared by its whole cluster, so that every register of
  # the zone sits the same number of cells below its middle. (Leaves of one
  # kind each, gates apart from register buffers, made 76 more leaves and
  # the latest register 0.17 ns later at the placement estimate.)
  # A spare gate hangs on the nearest leaf of gates that drive their
  # registers, as deep as they are. As members of the clustering, the 130
  # spare gates made 27 more leaves and cost 0.9 mW of clock power (first
  # 1,001-row layout).
  if {[llength $shallow] == 0} {
    set shallow $spare_gates
    set spare_gates {}
  }
  set shallow_leaves {}
  set points {}
  lassign $leaf_level count span
  foreach {kind members_of_kind} [list deep $deep shallow $shallow] {
    if {[llength $members_of_kind] == 0} {
      continue
    }
    foreach part [halve_points $members_of_kind $count [expr {$span * $dbu}]] {
      lassign $part x y members
      dict incr cells leaf
      set index [dict get $cells leaf]
      set cell [tree_cell "clock_leaf_$index" $db_tree_first $x $y [lmap member $members {lindex $member 2}]]
      if {$kind eq "shallow"} {
        lappend shallow_leaves [list $x $y $cell]
      }
      if {$kind eq "shallow" && $any_deep} {
        set cell [tree_cell "clock_leaf_first_$index" $db_front $x $y [list [$cell findITerm A]]]
      }
      lappend points [list $x $y [$cell findITerm A]]
    }
  }
  foreach spare $spare_gates {
    lassign $spare x y iterm
    set nearest ""
    foreach leaf $shallow_leaves {
      set distance [expr {abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y)}]
      if {$nearest eq "" || $distance < $shortest} {
        set nearest [lindex $leaf 2]
        set shortest $distance
      }
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm X] getNet]
  }
  foreach level $upper_levels {
    lassign $level count span kind
    set next {}
    foreach part [halve_points $points $count [expr {$span * $dbu}]] {
      lassign $part x y members
      dict incr cells $kind
      set cell [tree_cell "clock_${kind}_[dict get $cells $kind]" $db_tree_first $x $y [lmap member $members {lindex $member 2}]]
      lappend next [list $x $y [$cell findITerm A]]
    }
    set points $next
  }
  lassign [centre_of $points] x y
  lassign [clear_of_macros $x $y] x y
  set tap [tree_cell "clock_tap_[join $zone _]" $db_tree_first $x $y [lmap point $points {lindex $point 2}]]
  lappend taps [list $x $y [$tap findITerm A] $zone]
}
utl::info FLW 503 "core_clk gates behind a buffer of their own: $deep_gates."

# ----------------------------------------------------------------------------
# Branches, repeaters, hub and root
# ----------------------------------------------------------------------------
# The root beside the pin drives the hub on the spine's centre line above
# it (west of the state SRAM where that stands above the pin), and the hub
# drives one branch per tap beside itself. Each branch then drives the long
# wire to its tap. A long wire can get repeaters at most repeater_span
# apart, so that no cell needs a large driver to meet the slew at the
# wire's far end: on release 1.1 the buf_16 branches and root drove 1,360
# to 1,560 um of wire that slewed 0.48 to 0.55 ns at ss_100C_1v60. A trial
# with 800 um spans made the latest register 0.44 ns later, which the 4.5
# ns insertion limit does not leave room for, so the span is 0: no
# repeaters, on every wire alike, whatever its length.
set ::repeater_span 0.0
set ::repeaters 0
set ::db_repeater_master $db_tree_first

# Cells between a driver's place and its load's, evenly spaced, each
# driving the next; returns the input pin of the first, which the driver
# is to drive
proc repeat_wire {from_x from_y to_x to_y load name} {
  if {$::repeater_span <= 0.0} {
    return $load
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
  set count [expr {int(ceil($length / $::repeater_span)) - 1}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set x [expr {round($from_x + ($to_x - $from_x) * $step / double($count + 1))}]
    set y [expr {round($from_y + ($to_y - $from_y) * $step / double($count + 1))}]
    lassign [clear_of_macros $x $y] x y
    set cell [tree_cell "clock_repeater_${name}_$step" $::db_repeater_master $x $y [list $load]]
    set load [$cell findITerm A]
    incr ::repeaters
  }
  return $load
}

set pin_box [[lindex [[$block findBTerm $tree_clock] getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
lassign [clear_of_macros $pin_x $spine_centre] hub_x hub_y
set branch_pins {}
foreach tap $taps {
  lassign $tap tap_x tap_y input zone
  set first [repeat_wire $hub_x $hub_y $tap_x $tap_y $input "branch_[join $zone _]"]
  set branch [tree_cell "clock_branch_[join $zone _]" $db_tree_first $hub_x $hub_y [list $first]]
  lappend branch_pins [$branch findITerm A]
}
set hub [tree_cell clock_hub $db_tree_first $hub_x $hub_y $branch_pins]
set root_y [$core yMin]
set first [repeat_wire $pin_x $root_y $hub_x $hub_y [$hub findITerm A] root]
set root_cell [tree_cell clock_root $db_tree_first $pin_x $root_y [list $first]]
[$root_cell findITerm A] connect $root
utl::info FLW 501 "core_clk tree: [llength $taps] taps, $::repeaters repeaters, cells below the taps: $cells."
detailed_placement

# ----------------------------------------------------------------------------
# Tree sizing
# ----------------------------------------------------------------------------
# From the registers up, each cell takes the smallest buffer of its list
# that drives its load, pins and wire at the placement estimate, within an
# output transition at ss_100C_1v60 with a 0.25 ns input transition: 0.25
# ns below the uppers, 0.20 ns on the trunk (root, repeaters, hub,
# branches, taps) and the uppers, whose few cells set much of the insertion
# delay, and 0.18 ns (about 0.12 ns at tt_025C_1v80) where a cell drives
# registers. The loads in fF come from the kit's Liberty tables. A load over
# the largest keeps the last buffer of the list.
#
# Above clkbuf_4's load the trunk and the uppers take buf_16 in place of
# clkbuf_8 and clkbuf_16. At ss_100C_1v60 it is 0.04 to 0.08 ns faster than
# clkbuf_16 at the same load, most of all behind the slow transitions at
# the far ends of the long wires, with about the same output transition.
# On release 1.3's placements (densities 0.42 and 0.46) 26 more buf_16 took
# the latest register from 4.392 to 4.096 ns and from 4.388 to 4.191 ns at
# ss_100C_1v60, and the leaf balance needed 113 and 224 fewer delay cells.
# Below the uppers buf_16 does not pay, because its input pin (13.9 against
# 7.9 fF) slows the level above about as much as it gains.
set tree_masters     {{sky130_fd_sc_hd__clkbuf_2 28.0} {sky130_fd_sc_hd__clkbuf_4 49.0}
                      {sky130_fd_sc_hd__clkbuf_8 87.0} {sky130_fd_sc_hd__clkbuf_16 149.0}}
set trunk_masters    {{sky130_fd_sc_hd__clkbuf_2 22.0} {sky130_fd_sc_hd__clkbuf_4 37.0}
                      {sky130_fd_sc_hd__buf_16 1000.0}}
set register_masters {{sky130_fd_sc_hd__clkbuf_4 33.0} {sky130_fd_sc_hd__clkbuf_8 58.0}
                      {sky130_fd_sc_hd__clkbuf_16 99.0}}

proc tree_load_ff {inst} {
  set sta_net [sta::db_net_to_sta [[$inst findITerm X] getNet]]
  return [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e15}]
}

proc size_cell {inst masters} {
  set load [tree_load_ff $inst]
  set chosen [lindex $masters end 0]
  foreach entry $masters {
    lassign $entry master limit
    if {$load <= $limit} {
      set chosen $master
      break
    }
  }
  if {[[$inst getMaster] getName] ne $chosen} {
    $inst swapMaster [[ord::get_db] findMaster $chosen]
  }
  return $chosen
}

# Cells in the order of sizing, each level after the loads below it; the
# repeaters of one wire from its load end up
set order {}
foreach {pattern masters} {
  {clock_leaf_[0-9]*} tree_masters clock_middle_* tree_masters
  clock_upper_* trunk_masters {clock_tap_[0-9]*} trunk_masters clock_repeater_branch_* trunk_masters
  clock_branch_* trunk_masters clock_hub trunk_masters clock_repeater_root_* trunk_masters clock_root trunk_masters} {
  set level {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend level $inst
    }
  }
  set named [lsort -decreasing -dictionary -index 0 [lmap inst $level {list [$inst getName] $inst}]]
  lappend order [list [set $masters] [lmap pair $named {lindex $pair 1}]]
}

# Wires of clock nets are estimated only for a propagated clock
set_propagated_clock [get_clocks $tree_clock]
estimate_parasitics -placement
set sizes {}
foreach cell $free_buffers {
  dict incr sizes [size_cell $cell $register_masters]
}
foreach level $order {
  lassign $level masters cells_of_level
  foreach cell $cells_of_level {
    dict incr sizes [size_cell $cell $masters]
  }
}
utl::info FLW 504 "core_clk tree cells by size: $sizes."
detailed_placement

# ----------------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------------
# Zones differ in size, so a tap whose latest register comes more than
# tap_window before the latest of all gets delay cells in front of it
set tap_window   0.15
set delay_master sky130_fd_sc_hd__clkbuf_4
set delay_step   0.22
set db_delay_master [[ord::get_db] findMaster $delay_master]

proc tap_above {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clock_tap_* [$driver getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

set_propagated_clock [get_clocks $tree_clock]
set delays 0
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set latest_of {}
  set latest 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_property $pin instance]
    if {![string match *df* [get_property $cell ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $tree_clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set tap [tap_above [[$block findInst [get_full_name $cell]] findITerm CLK]]
    if {$arrival eq "" || $tap eq ""} {
      continue
    }
    set name [$tap getName]
    if {![dict exists $latest_of $name] || [dict get $latest_of $name] < $arrival} {
      dict set latest_of $name $arrival
    }
    set latest [expr {max($latest, $arrival)}]
  }

  set delayed 0
  dict for {name arrival} $latest_of {
    set count [expr {int(($latest - $tap_window - $arrival) / $delay_step)}]
    if {$count <= 0} {
      continue
    }
    set tap [$block findInst $name]
    lassign [$tap getLocation] x y
    for {set step 0} {$step < $count} {incr step} {
      set input [$tap findITerm A]
      set source [$input getNet]
      set delay [tree_cell "clock_tap_delay_$delays" $db_delay_master $x $y [list $input]]
      [$delay findITerm A] connect $source
      incr delays
    }
    incr delayed
  }
  utl::info FLW 502 [format "Tap balance round %d: latest %.3f ns, %d taps delayed." $round $latest $delayed]
  if {$delayed == 0} {
    break
  }
  detailed_placement
}
