# ============================================================================
# clock_balance.tcl : core_clk leaf arrivals into one window
# ============================================================================

# The core_clk tree of clock_tree.tcl is balanced by construction, level by
# level, but clusters still differ in load and wire, so its register
# arrivals spread wider than the window at the slow corner. A delay buffer
# goes first in front of a whole tree leaf (or the small buffer in front of
# it) whose registers all arrive more than balance_window before the latest
# register, one a round, while the leaf's own latest register stays ahead of
# the latest of all. Entries (a clock gate, or a buffer of registers without
# a gate) that are still early then get delay buffers of their own in the
# same way. Moving late leaves up the tree instead overloaded the upper nets
# and made the latest arrival later.
#
# Each delay buffer sees every clock edge (about 2.9 uW on the workload:
# 1,190 cells took 3.49 mW on run 34's layout), so the window is as wide as
# the skew limit allows with a margin. The extraction widens the spread at
# the placement estimate by 0.16 to 0.22 ns at ss_100C_1v60: at 0.30 ns the
# extracted skew was 0.464 to 0.489 ns (runs 28 to 34), at 0.35 ns 0.514
# and 0.550 ns (runs 35 and 36), at 0.33 ns 0.521 and 0.548 ns on two
# placement densities (runs 37 and 38, with 854 and 867 delay cells), which
# leaves 0.05 ns of the 0.6 ns limit, so the window is not widened further.
set balance_clock   core_clk
set balance_window  0.33
set balance_rounds  8
set delay_master    sky130_fd_sc_hd__clkbuf_1
set delay_step      0.30

set block [ord::get_db_block]
set db_delay_master [[ord::get_db] findMaster $delay_master]

proc clock_input {inst} {
  foreach pin {A CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Leaf drivers with the earliest and latest arrival of their sinks
proc leaf_arrivals {clock} {
  set leaves {}
  set srams [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
  foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -of_objects $srams -filter "name == clk0"]] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    set master [[$inst getMaster] getName]
    if {![string match *df* $master] && ![string match sky130_sram_* $master]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne $clock} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set driver [net_driver [[$inst findITerm [get_property $pin lib_pin_name]] getNet]]
    if {$arrival eq "" || $driver eq "NULL"} {
      continue
    }
    set name [$driver getName]
    if {[dict exists $leaves $name]} {
      lassign [dict get $leaves $name] low high
      dict set leaves $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    } else {
      dict set leaves $name [list $arrival $arrival]
    }
  }
  return $leaves
}

# The cell above a leaf driver that the tree builder placed: the driver
# itself, or the clock gate between it and the tree
proc tree_entry {leaf} {
  set entry $leaf
  set above [net_driver [[clock_input $leaf] getNet]]
  if {$above ne "NULL" && [string match sky130_fd_sc_hd__sdlclkp_* [[$above getMaster] getName]]} {
    set entry $above
  }
  return $entry
}

# The tree leaf above an entry, or the small buffer in front of that leaf,
# where the tree has one; an entry without a leaf above stands for itself
proc leaf_unit {entry} {
  set above [net_driver [[clock_input $entry] getNet]]
  if {$above eq "NULL" || ![string match {clock_leaf_[0-9]*} [$above getName]]} {
    return $entry
  }
  set first [net_driver [[clock_input $above] getNet]]
  if {$first ne "NULL" && [string match clock_leaf_first_* [$first getName]]} {
    return $first
  }
  return $above
}

# Whole leaves are delayed first, one cell for all their entries; the
# entries that are still early after that get cells of their own
set added 0
set added_leaves 0
foreach phase {leaf entry} {
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set leaves [leaf_arrivals $balance_clock]
  set latest 0.0
  dict for {name span} $leaves {
    set latest [expr {max($latest, [lindex $span 1])}]
  }
  set earliest_allowed [expr {$latest - $balance_window}]
  set early 0

  # One span for each tree entry, over all the leaves behind it
  set entries {}
  dict for {name span} $leaves {
    lassign $span low high
    set entry [tree_entry [$block findInst $name]]
    if {$phase eq "leaf"} {
      set entry [leaf_unit $entry]
    }
    set key [$entry getName]
    if {[dict exists $entries $key]} {
      lassign [dict get $entries $key] - entry_low entry_high
      set low  [expr {min($low, $entry_low)}]
      set high [expr {max($high, $entry_high)}]
    }
    dict set entries $key [list $entry $low $high]
  }

  dict for {key item} $entries {
    lassign $item entry low high
    set input [clock_input $entry]

    # One delay buffer a round in front of an early entry, as long as its
    # latest register stays before the latest of all
    if {$low >= $earliest_allowed || $high + $delay_step > $latest} {
      continue
    }
    set buffer  [odb::dbInst_create $block $db_delay_master "clock_delay_${added}"]
    set delayed [odb::dbNet_create $block "clock_delay_net_${added}"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm X] connect $delayed
    $input disconnect
    $input connect $delayed

    lassign [$entry getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
    incr early
  }
  utl::info FLW 401 [format "Round %d of %s balance: latest %.3f ns, %d early units delayed." $round $phase $latest $early]
  if {$phase eq "leaf"} {
    incr added_leaves $early
  }
  if {$early == 0} {
    break
  }
  detailed_placement
}
}
utl::info FLW 402 "Clock balance: $added delay buffers, $added_leaves of them in front of whole leaves."
