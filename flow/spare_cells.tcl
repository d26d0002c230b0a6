# ============================================================================
# spare_cells.tcl : fixed spare cell groups on a grid
# ============================================================================

# Each group holds the cells that a metal-only fix of a few gates and a
# register or two needs, with every input tied and every output open. The
# groups stand on a grid over the cell rows so that every site outside the
# pin channels lies within spare_reach of a group's centre (Manhattan).
set spare_reach 150.0

set spare_mix {
  inv1     sky130_fd_sc_hd__inv_1
  inv2     sky130_fd_sc_hd__inv_2
  buf2     sky130_fd_sc_hd__buf_2
  buf4     sky130_fd_sc_hd__buf_4
  nand2a   sky130_fd_sc_hd__nand2_1
  nand2b   sky130_fd_sc_hd__nand2_1
  tielogic sky130_fd_sc_hd__conb_1
  nor2a    sky130_fd_sc_hd__nor2_1
  nor2b    sky130_fd_sc_hd__nor2_1
  xor2     sky130_fd_sc_hd__xor2_1
  xnor2    sky130_fd_sc_hd__xnor2_1
  mux2     sky130_fd_sc_hd__mux2_1
  aoi22    sky130_fd_sc_hd__a22oi_1
  oai22    sky130_fd_sc_hd__o22ai_1
  dffa     sky130_fd_sc_hd__sdfxtp_1
  dffb     sky130_fd_sc_hd__sdfxtp_1
  tieflop  sky130_fd_sc_hd__conb_1
  dffr     sky130_fd_sc_hd__sdfrtp_1
  gate     sky130_fd_sc_hd__sdlclkp_1
}

# The flow sources this file inside a procedure, and the procedures below
# read these as globals
global reach pitch apart keepouts taken rows sites row_sites centres channel_low channel_high edge_margin group_reach

# Cells per row of a group, so that a group spans about 30 um
set group_width 30.0
set group_reach [expr {round($group_width * [[ord::get_db_block] getDbUnitsPerMicron])}]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set reach [expr {round($spare_reach * $dbu)}]

proc spare_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------
set state_sram ""
set engine_srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
    set state_sram $inst
  } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    lappend engine_srams $inst
  }
}
if {$state_sram eq "" || [llength $engine_srams] == 0} {
  utl::error FLW 601 "Spare cells need the state SRAM and the engine SRAMs placed."
}

# The pin channels are the SRAM rows, north and south of the engine bands
set channel_low  [$core yMin]
set channel_high [$core yMax]
foreach inst $engine_srams {
  set box [$inst getBBox]
  if {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]} {
    set channel_low [expr {max($channel_low, [$box yMax])}]
  } else {
    set channel_high [expr {min($channel_high, [$box yMin])}]
  }
}

# The first rows beside the SRAM rows hold the SRAM data buffers, so group
# centres stay 20 um inside the band edges
set edge_margin [expr {round(20.0 * $dbu)}]

# Global routing overflows along the state SRAM's west edge and at its
# port-0 corner (south-west), so no group cell stands within 60 um of that
# edge or of the corner's first 550 um of south edge. A group's centre keeps
# a group's width and half of it further off.
set state_box [$state_sram getBBox]
set keepout   [expr {round(60.0 * $dbu)}]
set keepouts [list \
  [list [expr {[$state_box xMin] - $keepout}] [expr {[$state_box yMin] - $keepout}] \
        [$state_box xMin] [expr {[$state_box yMax] + $keepout}]] \
  [list [$state_box xMin] [expr {[$state_box yMin] - $keepout}] \
        [expr {[$state_box xMin] + round(550.0 * $dbu)}] [$state_box yMin]]]

proc inside {x y box} {
  lassign $box x_low y_low x_high y_high
  return [expr {$x >= $x_low && $x < $x_high && $y >= $y_low && $y < $y_high}]
}

proc region_of {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {[inside $x $y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        return [$region getName]
      }
    }
  }
  return spine
}

# ----------------------------------------------------------------------------
# Free sites of each row
# ----------------------------------------------------------------------------
# Rows in the pin channels take no group. Taps, macros and soft blockages
# are taken out of the others.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_low || [$box yMax] > $channel_high} {
    continue
  }
  lappend rows $row
}
set rows [lsort -integer -index 1 [lmap row $rows {list $row [[$row getBBox] yMin]}]]
set rows [lmap entry $rows {lindex $entry 0}]

set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      dict lappend taken [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

proc overlaps {y x_low x_high} {
  if {![dict exists $::taken $y]} {
    return 0
  }
  foreach span [dict get $::taken $y] {
    lassign $span low high
    if {$x_low < $high && $x_high > $low} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# A point reaches every site within spare_reach in Manhattan distance, a
# diamond, so the points stand on a checkerboard: rows spare_reach apart,
# points 2 * spare_reach apart in a row and shifted by spare_reach in every
# other row. Points off the rows move to the nearest free place.
proc usable {x y} {
  if {$y < $::channel_low + $::edge_margin || $y > $::channel_high - $::edge_margin} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box x_low y_low x_high y_high
    set grown [list [expr {$x_low - $::group_reach}] [expr {$y_low - $::group_reach / 2}] \
      [expr {$x_high + $::group_reach}] [expr {$y_high + $::group_reach / 2}]]
    if {[inside $x $y $grown]} {
      return 0
    }
  }
  return 1
}

# Sample sites every 5 um along every other row
set sites {}
set row_sites {}
set step [expr {round(5.0 * $dbu)}]
set row_height [[[lindex $rows 0] getBBox] dy]
foreach row $rows {
  set box [$row getBBox]
  if {([$box yMin] / $row_height) % 2 != 0} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    lappend sites [list $x $y]
    dict lappend row_sites $y $x
  }
}

# A point's nearest usable site, within one reach
proc nearest_site {x y} {
  set best ""
  set best_distance 0
  dict for {site_y xs} $::row_sites {
    set dy [expr {abs($site_y - $y)}]
    if {$dy > $::reach} {
      continue
    }
    foreach site_x $xs {
      set distance [expr {abs($site_x - $x) + $dy}]
      if {$distance > $::reach || ($best ne "" && $distance >= $best_distance) || ![usable $site_x $site_y]} {
        continue
      }
      set best [list $site_x $site_y]
      set best_distance $distance
    }
  }
  return $best
}

# The grid covers every site within 20 um under the reach and the groups
# added below within 10 um under it, so that grid points moved to the
# nearest free site and the centres of the placed groups, which stray from
# their points, still reach every site
set pitch [expr {$reach - round(10.0 * $dbu)}]
set lattice [expr {$reach - round(20.0 * $dbu)}]
set points {}
for {set k 0} {$channel_low + ($k - 1) * $lattice < $channel_high} {incr k} {
  set y [expr {$channel_low + $k * $lattice}]
  for {set x [expr {[$core xMin] + ($k % 2) * $lattice}]} {$x < [$core xMax] + $lattice} {incr x [expr {2 * $lattice}]} {
    lappend points [list $x $y]
  }
}

# Two groups need at least 40 um between their centres to fit side by side
set apart [expr {round(40.0 * $dbu)}]
proc crowded {x y} {
  foreach centre $::centres {
    if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) < $::apart} {
      return 1
    }
  }
  return 0
}

set centres {}
foreach point $points {
  set site [nearest_site {*}$point]
  if {$site ne "" && ![crowded {*}$site]} {
    lappend centres $site
  }
}

# Sites that the lattice leaves uncovered near the edges and keep-outs get
# a group of their own at the nearest usable site
proc nearest_centre {x y} {
  set nearest ""
  foreach centre $::centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

set open {}
foreach site $sites {
  if {[nearest_centre {*}$site] > $pitch} {
    lappend open $site
  }
}
# The new group goes to the usable site within reach of the first open
# site that covers the most open sites
set added 0
while {[llength $open] > 0} {
  lassign [lindex $open 0] open_x open_y
  set best ""
  set best_count 0
  foreach candidate $sites {
    lassign $candidate x y
    if {abs($x - $open_x) + abs($y - $open_y) > $pitch || ![usable $x $y] || [crowded $x $y]} {
      continue
    }
    set count 0
    foreach site $open {
      if {abs($x - [lindex $site 0]) + abs($y - [lindex $site 1]) <= $pitch} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $candidate
      set best_count $count
    }
  }
  if {$best eq ""} {
    utl::error FLW 602 "No usable site within reach of [spare_um $open_x] [spare_um $open_y]."
  }
  lappend centres $best
  incr added
  set still_open {}
  foreach site $open {
    if {abs([lindex $best 0] - [lindex $site 0]) + abs([lindex $best 1] - [lindex $site 1]) > $pitch} {
      lappend still_open $site
    }
  }
  set open $still_open
}
utl::info FLW 603 "Spare grid: [llength $centres] groups, $added of them added at edges and keep-outs."

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
set tie_pins {
  sky130_fd_sc_hd__sdfrtp_1 {RESET_B HI}
}

# The row piece at a height nearest to x, one of several where an SRAM
# cuts the row, and none farther than a group's width, so that a group
# stays in one place
proc row_near {x y} {
  set best NULL
  set best_distance 0
  foreach row $::rows {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set distance [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
    if {$distance <= $::group_reach && ($best eq "NULL" || $distance < $best_distance)} {
      set best $row
      set best_distance $distance
    }
  }
  return $best
}

proc take {y x_low x_high} {
  dict lappend ::taken $y [list $x_low $x_high]
}

set clock_net [[$block findBTerm core_clk] getNet]
set group_cells {}
set counts {}
set cells 0
set area 0
set ordered [lsort -integer -index 0 [lsort -integer -index 1 $centres]]
foreach centre $ordered {
  lassign $centre x y
  set region [region_of $x $y]
  dict incr counts $region
  set prefix "spare_${region}_[dict get $counts $region]"

  # Place the cells left to right over a few rows around the centre
  set row_height [[[lindex $rows 0] getBBox] dy]
  set order {0 1 -1 2 -2 3 -3 4 -4 5 -5}
  set placed {}
  set cursor ""
  set slot 0
  set width [expr {round($group_width * $dbu)}]
  foreach {type master_name} $spare_mix {
    set master [$db findMaster $master_name]
    set cell_width [$master getWidth]
    set pad [expr {[string match *conb* $master_name] ? [[[lindex $rows 0] getSite] getWidth] : 0}]
    while {1} {
      if {$slot >= [llength $order]} {
        utl::error FLW 604 "Group $prefix does not fit around [spare_um $x] [spare_um $y]."
      }
      set target [row_near $x [expr {$y + [lindex $order $slot] * $row_height}]]
      if {$target eq "NULL"} {
        incr slot
        set cursor ""
        continue
      }
      set box [$target getBBox]
      set site_width [[$target getSite] getWidth]
      if {$cursor eq ""} {
        set cursor [expr {max([$box xMin], min($x - $width / 2, [$box xMax] - $width))}]
        set cursor [expr {[$box xMin] + (($cursor - [$box xMin]) / $site_width) * $site_width}]
        set limit  [expr {$cursor + $width}]
      }
      set low  [expr {$cursor + $pad}]
      set high [expr {$low + $cell_width}]
      if {$high + $pad > [$box xMax] || $cursor > $limit} {
        incr slot
        set cursor ""
        continue
      }
      if {[overlaps [$box yMin] [expr {$low - $pad}] [expr {$high + $pad}]]} {
        incr cursor $site_width
        continue
      }
      break
    }
    set inst [odb::dbInst_create $block $master "${prefix}_$type"]
    $inst setOrient [$target getOrient]
    $inst setLocation $low [$box yMin]
    $inst setPlacementStatus FIRM
    take [$box yMin] [expr {$low - $pad}] [expr {$high + $pad}]
    set cursor [expr {$high + $pad}]
    dict set placed $type $inst
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }

  # Ties, clock, gated clock and enable. A gate whose enable is tied low
  # gives a constant clock in timing, and the registers behind it count as
  # unclocked, so the reset register holds the enable instead: its D is
  # tied low, and the gate shuts at the first clock after power-up.
  set logic_low [odb::dbNet_create $block "${prefix}_logic_low"]
  set flop_low  [odb::dbNet_create $block "${prefix}_flop_low"]
  set flop_high [odb::dbNet_create $block "${prefix}_flop_high"]
  set gated     [odb::dbNet_create $block "${prefix}_gated_clock"]
  set enable    [odb::dbNet_create $block "${prefix}_enable"]
  $gated setSigType CLOCK
  [[dict get $placed tielogic] findITerm LO] connect $logic_low
  [[dict get $placed tieflop] findITerm LO] connect $flop_low
  [[dict get $placed tieflop] findITerm HI] connect $flop_high
  dict for {type inst} $placed {
    if {[string match tie* $type]} {
      continue
    }
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$type eq "gate"} {
        $iterm connect [dict get [list CLK $clock_net GATE $enable SCE $flop_low] $pin]
      } elseif {[string match dff* $type]} {
        if {$pin eq "CLK"} {
          $iterm connect $gated
        } elseif {$pin eq "RESET_B"} {
          $iterm connect $flop_high
        } else {
          $iterm connect $flop_low
        }
      } else {
        $iterm connect $logic_low
      }
    }
  }
  [[dict get $placed gate] findITerm GCLK] connect $gated
  [[dict get $placed dffr] findITerm Q] connect $enable
  foreach net [list $logic_low $flop_low $flop_high $gated $enable] {
    $net setDoNotTouch 1
  }
  dict for {type inst} $placed {
    $inst setDoNotTouch 1
  }
  lappend group_cells [dict values $placed]
}
global_connect

# The reach is measured again from the centre of each group's placed cells
set centres {}
foreach group $group_cells {
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  lappend centres [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
}

# ----------------------------------------------------------------------------
# Reach and share
# ----------------------------------------------------------------------------
set farthest 0
foreach site $sites {
  set farthest [expr {max($farthest, [nearest_centre {*}$site])}]
}
if {$farthest > $reach} {
  utl::error FLW 607 [format "A row site lies %.1f um from the nearest group, over the reach." [spare_um $farthest]]
}
set design_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set design_area [expr {$design_area + [$master getWidth] * [$master getHeight]}]
}
set square [expr {double($dbu) * $dbu}]
utl::info FLW 605 [format "Spare cells: %d groups, %d cells, %.0f um2, %.2f%% of the design's %.0f um2 of cells." \
  [llength $centres] $cells [expr {$area / $square}] [expr {100.0 * $area / $design_area}] [expr {$design_area / $square}]]
utl::info FLW 606 [format "Spare groups by region: %s; farthest row site %.1f um from a group's centre." \
  $counts [spare_um $farthest]]
