# ============================================================================
# clock_balance.tcl : tree buffers at their loads, taps into one window
# ============================================================================

source $::env(FLOW_HOOKS)/clock_regions.tcl

set block [ord::get_db_block]

proc clock_output {inst} {
  foreach pin {X Y GCLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc is_clock_cell {inst} {
  return [regexp {__(clkbuf|clkinv|buf|inv|sdlclkp|dlclkp)_} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Tree buffers at their loads
# ----------------------------------------------------------------------------
# The tree builder's buffers join no group, so legalizing keeps them out of
# the engine regions, and on the first routed layout 1,100 of them stood
# 150 um or more from loads inside a region. Each buffer is placed at the
# centre of its loads, deepest first, and joins the group of the region it
# then stands in. Trunk cells are left where the trunk put them.
set depths {}
set nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend nets [list [$port getNet] 0]
    }
  }
}
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net depth
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_clock_cell $inst] || [dict exists $depths [$inst getName]]} {
      continue
    }
    dict set depths [$inst getName] [list $inst $depth]
    set output [clock_output $inst]
    if {$output ne "NULL"} {
      lappend nets [list [$output getNet] [expr {$depth + 1}]]
    }
  }
}

set moved 0
foreach entry [lsort -integer -decreasing -index 1 [dict values $depths]] {
  set inst [lindex $entry 0]
  if {[$inst isDoNotTouch] || [string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set loads 0
  foreach iterm [[[clock_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr loads
    }
  }
  if {$loads == 0} {
    continue
  }
  $inst setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
  $inst setPlacementStatus PLACED
  join_region_group $inst
  incr moved
}
utl::info FLW 401 "$moved clock tree buffers placed at their loads."
detailed_placement

# ----------------------------------------------------------------------------
# Taps into one window
# ----------------------------------------------------------------------------
# Quarter taps with few or near registers come early. Such a tap gets
# delay buffers in front, one a round, as long as its own latest register
# stays before the latest of all.
set balance_clock   core_clk
set balance_window  0.30
set balance_rounds  6
set delay_master    sky130_fd_sc_hd__clkbuf_4
set delay_step      0.22
set db_delay_master [[ord::get_db] findMaster $delay_master]

proc clock_sinks_below {inst} {
  set sinks {}
  set nets [list [[clock_output $inst] getNet]]
  while {[llength $nets] > 0} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[is_clock_cell $load]} {
        lappend nets [[clock_output $load] getNet]
      } else {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Taps: trunk cells that drive no other trunk cell
set taps {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] || ![string match ${balance_clock}_tap_* [$inst getName]]} {
    continue
  }
  set leaf 1
  foreach iterm [[[clock_output $inst] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isDoNotTouch]} {
      set leaf 0
    }
  }
  if {$leaf} {
    lappend taps [list $inst [clock_sinks_below $inst]]
  }
}

set added 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics -placement
  set spans {}
  set latest 0.0
  foreach tap $taps {
    lassign $tap inst sinks
    set arrivals {}
    foreach name $sinks {
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set arrivals [lsort -real $arrivals]
    lappend spans [list $inst [lindex $arrivals 0] [lindex $arrivals end]]
    set latest [expr {max($latest, [lindex $arrivals end])}]
  }

  set early 0
  foreach span $spans {
    lassign $span inst low high
    if {$low >= $latest - $balance_window || $high + $delay_step > $latest} {
      continue
    }
    set input   [$inst findITerm A]
    set buffer  [odb::dbInst_create $block $db_delay_master "${balance_clock}_tap_delay_$added"]
    set delayed [odb::dbNet_create $block "${balance_clock}_tap_delay_net_$added"]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    [$buffer findITerm X] connect $delayed
    $inst setDoNotTouch 0
    $input disconnect
    $input connect $delayed
    $inst setDoNotTouch 1
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    join_region_group $buffer
    $buffer setDoNotTouch 1
    incr added
    incr early
  }
  utl::info FLW 402 [format "Round %d: latest %.3f ns, %d early taps delayed." $round $latest $early]
  if {$early == 0} {
    break
  }
  detailed_placement
}
utl::info FLW 403 "Tap balance: $added delay buffers."
