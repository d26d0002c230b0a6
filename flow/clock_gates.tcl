# ============================================================================
# clock_gates.tcl : one clock gate per local register group
# ============================================================================

# A gate placed by its enable logic drives registers spread over several
# hundred microns, and a tree below it adds 1.0 to 1.5 ns. Each gate is
# therefore copied once for every group of at most gate_group registers
# within gate_diameter, and each copy drives its group itself or through
# one buffer, as its load allows (Gate drive, below). At 24 registers within
# 100 um a group's estimated load reaches about 95 fF, what clkbuf_16 drives
# within the register clock slew; larger groups would need a second
# buffer level. Splitting every copy that is over the strongest gate's load
# until the gate drove its registers itself (a trial of release 1.3) made
# 5,289 copies from 2,529 and took the latest register only 0.15 ns earlier
# at the placement estimate; a copy's clock pin toggles every cycle, so
# copies are not split for that.
set gate_group    24
set gate_diameter 100.0
set gate_master   sky130_fd_sc_hd__sdlclkp_1

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::gate_group $gate_group
set ::gate_span  [expr {round($gate_diameter * $dbu)}]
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

# Each register set is halved at the median of its longer side until every
# group holds at most gate_group registers within gate_diameter, and the
# copy goes to the group's centre. A copy placed on one of its registers
# made the legalizer move 200 registers by more than 20 um, some of them
# 340 um into the south pin channel.
proc group_sinks {sinks} {
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set open [list $points]
  set groups {}
  while {[llength $open] > 0} {
    set open [lassign $open group]
    set xs [lsort -integer [lmap point $group {lindex $point 0}]]
    set ys [lsort -integer [lmap point $group {lindex $point 1}]]
    set width  [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {[llength $group] > $::gate_group || max($width, $height) > $::gate_span} {
      set ordered [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $group]
      set half [expr {[llength $ordered] / 2}]
      lappend open [lrange $ordered 0 [expr {$half - 1}]] [lrange $ordered $half end]
      continue
    }

    set sum_x 0
    set sum_y 0
    foreach point $group {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lappend groups [list $centre [lmap point $group {lindex $point 2}]]
  }
  return $groups
}

# ----------------------------------------------------------------------------
# Copy and place the gates
# ----------------------------------------------------------------------------
set gates {}
# Spare gates stay where they are fixed, with their own two registers
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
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

  set groups [group_sinks $sinks]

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

# ----------------------------------------------------------------------------
# Gate drive
# ----------------------------------------------------------------------------
# Each copy is sized by its load, its register clock pins and the wire to
# them at the placement estimate. Where the gate's output meets the
# register clock slew, a stronger gate drives its group itself, so that the
# group has one cell fewer; otherwise the gate (sdlclkp_1) drives one clock
# buffer beside it, sized by the same load. The loads in fF are the largest
# for which each cell's output transition stays within 0.18 ns at
# ss_100C_1v60 with a 0.25 ns input transition in the kit's Liberty tables,
# about 0.12 ns at tt_025C_1v80 against the 150 ps register limit. A
# group over the largest buffer's load keeps clkbuf_16.
set direct_gates   {{sky130_fd_sc_hd__sdlclkp_2 18.0} {sky130_fd_sc_hd__sdlclkp_4 30.0}}
set group_buffers  {{sky130_fd_sc_hd__clkbuf_4 33.0} {sky130_fd_sc_hd__clkbuf_8 58.0} {sky130_fd_sc_hd__clkbuf_16 99.0}}

# A clock net's load in fF; a net with sinks but no wire would be an
# estimate without parasitics, which sizes every cell too small
proc net_load_ff {net} {
  set sta_net [sta::db_net_to_sta $net]
  if {[$sta_net wire_capacitance [sta::cmd_scene] max] <= 0.0} {
    utl::error FLW 306 "Clock net [$net getName] has no estimated wire."
  }
  return [expr {[$sta_net capacitance [sta::cmd_scene] max] * 1e15}]
}

# The smallest master of a {{master load} ...} list that drives the load,
# or "" where none does
proc master_for_load {masters load} {
  foreach entry $masters {
    lassign $entry master limit
    if {$load <= $limit} {
      return $master
    }
  }
  return ""
}

# Wires of clock nets are estimated only for propagated clocks, and the
# lane and APB gates are sized here too
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set direct 0
set buffers 0
set buffer_masters {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks [gate_sinks $net]
  if {[llength $sinks] == 0} {
    continue
  }
  set load [net_load_ff $net]
  set master [master_for_load $direct_gates $load]
  if {$master ne ""} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr direct
    continue
  }
  set master [master_for_load $group_buffers $load]
  if {$master eq ""} {
    set master [lindex $group_buffers end 0]
  }
  dict incr buffer_masters $master
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "[$inst getName]_buffer"]
  set buffered [odb::dbNet_create $block "[$net getName]_buffered"]
  $buffered setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $buffered
  }
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr buffers
}
detailed_placement
utl::info FLW 304 "Clock gates: $direct drive their registers, $buffers drive them through a buffer ($buffer_masters)."

# The tree builder leaves the nets behind the gates and their buffers alone
set gate_nets {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      lappend gate_nets [$net getName]
      set buffer [$block findInst "[$inst getName]_buffer"]
      if {$buffer ne "NULL"} {
        lappend gate_nets [[[$buffer findITerm X] getNet] getName]
      }
    }
  }
}
set_cts_config -skip_nets $gate_nets
utl::info FLW 303 "[llength $gate_nets] nets behind clock gates left to their gates."
