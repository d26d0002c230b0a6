# ============================================================================
# clock_gates.tcl : one clock gate per local register group
# ============================================================================

# A gate placed by its enable logic drives registers spread over several
# hundred microns, and the tree below it then adds 1.0 to 1.5 ns that the
# tree builder cannot balance. Each gate is therefore copied once for every
# group of about gate_group registers, and each copy sits at the centre of
# its group. The tree is then built to the gates' clock pins.
set gate_group    16
set gate_diameter 60.0
set gate_master   sky130_fd_sc_hd__sdlclkp_4

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db_gate_master [[ord::get_db] findMaster $gate_master]

proc gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Plain k-means on the register positions, seeded along the longer side
proc group_sinks {sinks count} {
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set ordered [lsort -integer -index $axis $points]
  set centres {}
  for {set k 0} {$k < $count} {incr k} {
    set point [lindex $ordered [expr {int(($k + 0.5) * [llength $ordered] / $count)}]]
    lappend centres [lrange $point 0 1]
  }

  for {set round 0} {$round < 12} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance ""
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centres $k] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] [list $point]]
    }
    set centres {}
    set kept {}
    foreach group $members {
      if {[llength $group] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
      }
      lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      lappend kept $group
    }
    set count [llength $centres]
  }
  set groups {}
  foreach group $kept centre $centres {
    lappend groups [list $centre [lmap point $group {lindex $point 2}]]
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Copy and place the gates
# ----------------------------------------------------------------------------
set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net    [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks [gate_sinks $net]
  if {[llength $sinks] == 0} {
    continue
  }

  set xs [lsort -integer [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]]
  set ys [lsort -integer [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]]
  set span [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0]) / double($dbu)}]
  set count [expr {max(int(ceil([llength $sinks] / double($gate_group))), int(ceil($span / $gate_diameter)))}]
  set count [expr {min($count, [llength $sinks])}]
  set groups [group_sinks $sinks $count]

  if {[[$gate getMaster] getName] ne $gate_master} {
    $gate swapMaster $db_gate_master
  }

  set index 0
  foreach group $groups {
    lassign $group centre members
    lassign $centre x y
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block $db_gate_master "[$gate getName]_copy$index"]
      foreach pin {CLK GATE SCE} {
        set source [[$gate findITerm $pin] getNet]
        if {$source ne "NULL"} {
          [$copy findITerm $pin] connect $source
        }
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_copy$index"]
      $copy_net setSigType CLOCK
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $copy_net
      }
      incr copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
utl::info FLW 301 "[llength $gates] clock gates, $copies copies placed at their register groups."

# The enables now fan out to every copy
estimate_parasitics -placement
repair_design
detailed_placement

# Distance of each gate from the centre of its registers after legalizing
set farthest 0.0
set farthest_gate ""
set far_gates 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL" || [llength [gate_sinks $net]] == 0} {
    continue
  }
  set sinks [gate_sinks $net]
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - $sum_x / [llength $sinks]) + abs($y - $sum_y / [llength $sinks])) / double($dbu)}]
  if {$distance > $gate_diameter} {
    incr far_gates
  }
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_gate [$inst getName]
  }
}
utl::info FLW 302 [format "Gates over %.0f um from their registers' centre: %d, farthest %.1f um (%s)." \
  $gate_diameter $far_gates $farthest $farthest_gate]
