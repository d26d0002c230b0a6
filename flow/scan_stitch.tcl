# ============================================================================
# scan_stitch.tcl : stitch the scan chains by location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Chains by clock
# ----------------------------------------------------------------------------
set core_chains 16
set chain_clocks {
  core_clk  0
  lane_clk0 16
  lane_clk1 17
  lane_clk2 18
  lane_clk3 19
  apb_clk   20
}
set band [expr {20 * $dbu}]

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock port and inversion count behind a clock pin, through buffers,
# inverters and clock gates
proc clock_source {net} {
  set inversions 0
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inversions % 2}]]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return [list none 0]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[llength [input_iterms $inst]] == 1} {
      if {[regexp {__(clk)?inv} $master]} {
        incr inversions
      }
      set net [[lindex [input_iterms $inst] 0] getNet]
    } else {
      return [list "$master" 0]
    }
    if {$net eq "NULL"} {
      return [list none 0]
    }
  }
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
set clock_of_net {}
set flops        {}
# Spare registers stay off the chains with their scan pins tied low
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL" || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set key [$clock_net getName]
  if {![dict exists $clock_of_net $key]} {
    dict set clock_of_net $key [clock_source $clock_net]
  }
  lassign [dict get $clock_of_net $key] clock falling
  if {![dict exists $chain_clocks $clock]} {
    utl::error FLW 301 "Scan flop [$inst getName] is clocked from $clock."
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $inst $x $y $falling]
  dict set clock_of_inst [$inst getName] $clock
}

# A first synchronizer stage takes its D from another clock or carries the
# stage name of the synchronizer wrappers. It may not end a chain, because
# the crossing check then sees the scan output as a second stage.
proc first_stage {inst clock} {
  if {[regexp {stage1} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set driver [output_iterm $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set source [[$driver getInst] getName]
  if {[dict exists $::scan_clock_of_inst $source]} {
    return [expr {[dict get $::scan_clock_of_inst $source] ne $clock}]
  }
  return 0
}
set ::scan_clock_of_inst $clock_of_inst

# ----------------------------------------------------------------------------
# Crossing launch registers
# ----------------------------------------------------------------------------
# A register that drives the D pin of a flop of another clock, directly or
# through buffers and inverters, launches a clock-domain crossing
proc driving_flop {net} {
  while {$net ne "NULL"} {
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $::scan_clock_of_inst [$inst getName]]} {
      return [$inst getName]
    }
    set inputs [input_iterms $inst]
    if {[llength $inputs] != 1 || ![regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

set launch_registers {}
dict for {clock entries} $flops {
  foreach entry $entries {
    set data [[lindex $entry 0] findITerm D]
    if {$data eq "NULL"} {
      continue
    }
    set source [driving_flop [$data getNet]]
    if {$source ne "" && [dict get $clock_of_inst $source] ne $clock} {
      dict set launch_registers $source 1
    }
  }
}
set ::launch_registers $launch_registers

# Each launch register goes into its chain just ahead of the nearest flop of
# the same edge that launches no crossing, so that its scan output adds only
# a short branch to the crossing net. Where the chain left a cluster from a
# launch register, the crossing net took the long wire to the next cluster,
# and the slew repair then put a buffer in front of the synchronizer.
proc beside_neighbours {entries} {
  set launches {}
  set others   {}
  foreach entry $entries {
    if {[dict exists $::launch_registers [[lindex $entry 0] getName]]} {
      lappend launches $entry
    } else {
      lappend others $entry
    }
  }
  if {[llength $launches] == 0 || [llength $others] == 0} {
    return $entries
  }

  set ahead {}
  foreach launch $launches {
    lassign $launch inst x y
    set nearest  ""
    set shortest ""
    foreach other $others {
      lassign $other other_inst other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$shortest eq "" || $distance < $shortest} {
        set nearest  $other_inst
        set shortest $distance
      }
    }
    dict lappend ahead $nearest $launch
    set ::launch_moved   [expr {$::launch_moved + 1}]
    set ::launch_longest [expr {max($::launch_longest, $shortest)}]
  }

  set ordered {}
  foreach other $others {
    set inst [lindex $other 0]
    if {[dict exists $ahead $inst]} {
      lappend ordered {*}[dict get $ahead $inst]
    }
    lappend ordered $other
  }
  return $ordered
}
set ::launch_moved   0
set ::launch_longest 0

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each chain runs north in bands of 20 um, alternating in x, and the core
# chains come back south, so that both ends lie near the scan pins on the
# south edge.
proc band_order {entries band direction} {
  set keyed {}
  foreach entry $entries {
    lassign $entry inst x y
    set row [expr {$y / $band}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list [expr {$direction * $row}] $along $entry]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

set chains {}
dict for {clock entries} $flops {
  set first [dict get $chain_clocks $clock]
  if {$clock eq "core_clk"} {
    set by_x  [lsort -integer -index 1 $entries]
    set count [llength $by_x]
    for {set strip 0} {$strip < $core_chains} {incr strip} {
      set low  [expr {$strip * $count / $core_chains}]
      set high [expr {($strip + 1) * $count / $core_chains - 1}]
      set part [lrange $by_x $low $high]
      set middle [expr {[llength $part] / 2}]
      set up   [band_order [lrange $part 0 [expr {$middle - 1}]] $band 1]
      set down [band_order [lrange $part $middle end] $band -1]
      dict set chains [expr {$first + $strip}] [list $clock [concat $up $down]]
    }
  } else {
    dict set chains $first [list $clock [band_order $entries $band 1]]
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]__scan_q"]
    $q connect $net
  }
  return $net
}

proc scan_in_net {block chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $bterm connect $net
  }
  # Follow an input buffer of the port
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[llength [input_iterms $buffer]] == 1 && [regexp {__(buf|clkbuf)_} [[$buffer getMaster] getName]]} {
      return [[output_iterm_of $buffer] getNet]
    }
  }
  return $net
}

proc output_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The RTL ties the scan outputs low. The tie, or the port buffer behind it,
# gives way to the chain's last flop.
proc connect_scan_out {block chain net} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver NULL
  if {$port_net ne "NULL"} {
    set driver [output_iterm $port_net]
  }
  if {$driver ne "NULL" && [regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
    set input [lindex [input_iterms [$driver getInst]] 0]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    remove_dead_tie $old
    return
  }
  $bterm disconnect
  $bterm connect $net
  if {$port_net ne "NULL"} {
    remove_dead_tie $port_net
  }
}

proc remove_dead_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set driver [output_iterm $net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads > 0} {
    return
  }
  if {$driver ne "NULL"} {
    set tie [$driver getInst]
    set used 0
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set used 1
      }
    }
    if {!$used && [regexp {__conb_} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

set report [open "$::env(REPORTS_DIR)/scan_chains.rpt" w]
set order  [open "$::env(RESULTS_DIR)/scan_chains.txt" w]
puts $report [format "%-6s %-10s %7s %10s  %s" chain clock flops wire_um last]

for {set chain 0} {$chain <= 20} {incr chain} {
  if {![dict exists $chains $chain]} {
    utl::error FLW 302 "Chain $chain has no flops."
  }
  lassign [dict get $chains $chain] clock entries

  # Falling-edge flops shift first
  set rising  {}
  set falling {}
  foreach entry $entries {
    if {[lindex $entry 3]} {
      lappend falling $entry
    } else {
      lappend rising $entry
    }
  }
  set entries [concat [beside_neighbours $falling] [beside_neighbours $rising]]

  # Move a first synchronizer stage off the end
  set last [expr {[llength $entries] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![first_stage [lindex $entries $index 0] $clock]} {
      break
    }
  }
  if {$index != $last} {
    set entry   [lindex $entries $index]
    set entries [lreplace $entries $index $index]
    lappend entries $entry
  }
  if {[first_stage [lindex $entries end 0] $clock]} {
    utl::error FLW 303 "Chain $chain can only end on a first synchronizer stage."
  }

  set net  [scan_in_net $block $chain]
  set wire 0
  set previous {}
  foreach entry $entries {
    lassign $entry inst x y
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set net [q_net $inst]
    if {$previous ne ""} {
      set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
    puts $order "$chain [$inst getName]"
  }
  connect_scan_out $block $chain $net

  puts $report [format "%-6d %-10s %7d %10.0f  %s" $chain $clock [llength $entries] \
    [expr {$wire / double($dbu)}] [[lindex $entries end 0] getName]]
}
close $report
close $order
utl::info FLW 304 "Stitched 21 scan chains."
utl::info FLW 305 [format "%d crossing launch registers stitched ahead of a neighbour, at most %.1f um away." \
  $::launch_moved [expr {$::launch_longest / double($dbu)}]]
