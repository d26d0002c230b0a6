# ============================================================================
# clock_trunk.tcl : core_clk trunk from the pin to region taps
# ============================================================================

# The trunk runs from the core_clk pin to one tap in each engine region, one
# in the lane receiver's region and one in the spine below each engine
# column, and each tap drives four quarter taps. No leg between two trunk
# buffers is longer than the trunk reach, and the tree builder then builds
# only the local trees below the quarter taps. Regions, columns and taps
# are found by query, so the trunk follows the floorplan.
set trunk_clock  core_clk
set trunk_master sky130_fd_sc_hd__clkbuf_16
set ::trunk_reach 1400.0
set trunk_rule   clock_trunk

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set ::db_trunk_master [[ord::get_db] findMaster $trunk_master]

proc trunk_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_distance {box x y} {
  lassign $box x_low y_low x_high y_high
  set dx [expr {max(0, max($x_low - $x, $x - $x_high))}]
  set dy [expr {max(0, max($y_low - $y, $y - $y_high))}]
  return [expr {$dx + $dy}]
}

# A point inside a macro moves to the nearest point beside it
proc clear_of_macros {x y} {
  set margin [trunk_dbu 5.0]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set moves [list \
      [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] - $x + $margin}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] - $y + $margin}] $x [expr {[$box yMax] + $margin}]]]
    set core [[ord::get_db_block] getCoreArea]
    set best ""
    foreach move [lsort -integer -index 0 $moves] {
      lassign $move - new_x new_y
      if {$new_x >= [$core xMin] && $new_x < [$core xMax] && $new_y >= [$core yMin] && $new_y < [$core yMax]} {
        set best [list $new_x $new_y]
        break
      }
    }
    if {$best ne ""} {
      lassign $best x y
    }
  }
  return [list $x $y]
}

# One trunk buffer at a point, driven by a net, with its own output net
proc trunk_buffer {name point input} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  lassign $point x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 10000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 3000)}]
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block $::db_trunk_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# Buffers along an L-shaped path, vertical leg first, with no leg between
# two buffers longer than the trunk reach. The last buffer sits at the end.
proc trunk_path {name input from to} {
  lassign $from x0 y0
  lassign $to   x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / double([trunk_dbu $::trunk_reach]))))}]
  set net $input
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set run [expr {$length * $stage / double($stages)}]
    set rise [expr {abs($y1 - $y0)}]
    if {$run <= $rise} {
      set point [list $x0 [expr {round($y0 + ($y1 > $y0 ? 1 : -1) * $run)}]]
    } else {
      set point [list [expr {round($x0 + ($x1 > $x0 ? 1 : -1) * ($run - $rise))}] $y1]
    }
    set suffix [expr {$stage == $stages ? "" : "_$stage"}]
    set net [trunk_buffer "${name}${suffix}" $point $net]
  }
  return $net
}

# ----------------------------------------------------------------------------
# Regions and spine by query
# ----------------------------------------------------------------------------
set engines {}
foreach region [$block getRegions] {
  if {![string match engine_* [$region getName]]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  dict set engines [$region getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $engines] < 2} {
  utl::error FLW 501 "Found [dict size $engines] engine regions."
}
set lane_region [$block findRegion lane_rx]
if {$lane_region eq "NULL"} {
  utl::error FLW 505 "No lane_rx region."
}
set box [lindex [$lane_region getBoundaries] 0]
set lane_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

# Engine regions above the core centre form the north row, the rest the
# south row. The spine is the band between the two rows.
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set spine_low   [$core yMin]
set spine_high  [$core yMax]
dict for {name box} $engines {
  lassign $box x_low y_low x_high y_high
  if {($y_low + $y_high) / 2 > $core_middle} {
    set spine_high [expr {min($spine_high, $y_low)}]
  } else {
    set spine_low [expr {max($spine_low, $y_high)}]
  }
}
set spine_middle [expr {($spine_low + $spine_high) / 2}]

# Columns: engine regions whose x ranges overlap, west to east
set columns {}
set west_edges {}
dict for {name box} $engines {
  lappend west_edges [list [lindex $box 0] $name]
}
foreach entry [lsort -integer -index 0 $west_edges] {
  set name [lindex $entry 1]
  lassign [dict get $engines $name] x_low - x_high -
  set placed 0
  for {set k 0} {$k < [llength $columns]} {incr k} {
    lassign [lindex $columns $k] column_low column_high members
    if {$x_low < $column_high && $x_high > $column_low} {
      lset columns $k [list [expr {min($column_low, $x_low)}] [expr {max($column_high, $x_high)}] \
        [concat $members $name]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend columns [list $x_low $x_high [list $name]]
  }
}

# ----------------------------------------------------------------------------
# Taps and their sinks
# ----------------------------------------------------------------------------
# Each column has a tap in each of its engine regions and one in the spine
# below it. The spine is split between columns halfway between them, and
# the lane receiver's region at its west end has a tap of its own in the
# first column.
set tap_boxes [dict create lane_rx $lane_box]
set tap_column [dict create lane_rx 0]
for {set k 0} {$k < [llength $columns]} {incr k} {
  lassign [lindex $columns $k] column_low column_high members
  foreach name $members {
    dict set tap_boxes $name [dict get $engines $name]
    dict set tap_column $name $k
  }
  if {$k == 0} {
    set west [lindex $lane_box 2]
  } else {
    set west [expr {([lindex $columns [expr {$k - 1}] 1] + $column_low) / 2}]
  }
  if {$k == [llength $columns] - 1} {
    set east [$core xMax]
  } else {
    set east [expr {($column_high + [lindex $columns [expr {$k + 1}] 0]) / 2}]
  }
  dict set tap_boxes spine_$k [list $west $spine_low $east $spine_high]
  dict set tap_column spine_$k $k
}

set clock_port [$block findBTerm $trunk_clock]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 502 "No net on the $trunk_clock port."
}
set clock_net [$clock_port getNet]

# Every load of the clock port goes to the tap whose box is nearest
set tap_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set best ""
  set best_distance ""
  dict for {tap box} $tap_boxes {
    set distance [box_distance $box $x $y]
    if {$best eq "" || $distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  set weight 1
  set gated [[$iterm getInst] findITerm GCLK]
  if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
    set weight [expr {max(1, [llength [[$gated getNet] getITerms]] - 1)}]
  }
  dict lappend tap_sinks $best [list $iterm $x $y $weight]
}

proc sink_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Four parts split at the weighted median across the longer side, then
# along it. A gate weighs as many registers as it drives.
proc halve_sinks {sinks axis} {
  set ordered [lsort -integer -index [expr {$axis + 1}] $sinks]
  set total 0
  foreach sink $ordered {
    incr total [lindex $sink 3]
  }
  set running 0
  set middle 0
  foreach sink $ordered {
    incr running [lindex $sink 3]
    incr middle
    if {2 * $running >= $total} {
      break
    }
  }
  set middle [expr {min(max($middle, 1), [llength $ordered] - 1)}]
  return [list [lrange $ordered 0 [expr {$middle - 1}]] [lrange $ordered $middle end]]
}

proc quarter_sinks {sinks} {
  if {[llength $sinks] < 4} {
    return [list $sinks]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set parts {}
  foreach half [halve_sinks $sinks $axis] {
    lappend parts {*}[halve_sinks $half [expr {1 - $axis}]]
  }
  return $parts
}

# A tap sits at the centre of its sinks
set tap_points {}
dict for {tap sinks} $tap_sinks {
  dict set tap_points $tap [sink_centre $sinks]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Root at the pin, hub on the spine's centre line straight above it, one
# branch buffer on the centre line above each column, and the taps below
# the branches.
set ::trunk_cells {}
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set column_x {}
for {set k 0} {$k < [llength $columns]} {incr k} {
  set xs {}
  dict for {tap column} $tap_column {
    if {$column == $k && [dict exists $tap_points $tap]} {
      lappend xs [lindex [dict get $tap_points $tap] 0]
    }
  }
  lappend column_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
}

# A branch whose vertical legs would cross a macro in the spine (the state
# SRAM) moves beside it, since the routed legs otherwise detour round it
set margin [trunk_dbu 10.0]
for {set k 0} {$k < [llength $column_x]} {incr k} {
  set x [lindex $column_x $k]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax] || [$box yMax] <= $spine_low || [$box yMin] >= $spine_high} {
      continue
    }
    if {$x - [$box xMin] <= [$box xMax] - $x || [$box xMax] + $margin >= [$core xMax]} {
      set x [expr {[$box xMin] - $margin}]
    } else {
      set x [expr {[$box xMax] + $margin}]
    }
  }
  lset column_x $k $x
}
set hub [list $pin_x $spine_middle]

# The port net keeps the root buffer alone
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
set root_net [trunk_buffer ${trunk_clock}_root [list $pin_x $pin_y] $clock_net]
set hub_net  [trunk_path ${trunk_clock}_hub $root_net [list $pin_x $pin_y] $hub]

set tap_nets {}
for {set k 0} {$k < [llength $columns]} {incr k} {
  set branch [list [lindex $column_x $k] $spine_middle]
  set branch_net [trunk_path ${trunk_clock}_branch_$k $hub_net $hub $branch]
  dict for {tap column} $tap_column {
    if {$column != $k || ![dict exists $tap_sinks $tap]} {
      continue
    }
    set tap_point [dict get $tap_points $tap]
    set tap_net [trunk_path ${trunk_clock}_tap_$tap $branch_net $branch $tap_point]

    # Each tap drives the same number of quarter taps, each at the centre
    # of its sinks, so that every quarter keeps a short local tree
    set quarter 0
    foreach part [quarter_sinks [dict get $tap_sinks $tap]] {
      set point [sink_centre $part]
      set quarter_net [trunk_buffer ${trunk_clock}_tap_${tap}_$quarter $point $tap_net]
      foreach sink $part {
        [lindex $sink 0] connect $quarter_net
      }
      lappend tap_nets [$quarter_net getName]
      incr quarter
    }
    lassign $tap_point x y
    utl::info FLW 503 [format "Tap %s at %.1f %.1f um: %d sinks in %d quarters." $tap \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength [dict get $tap_sinks $tap]] $quarter]
  }
}

# ----------------------------------------------------------------------------
# Trunk wires and cells
# ----------------------------------------------------------------------------
# Trunk nets up to the quarter taps get double width and spacing on met3
# and met4. The tree builder gives its own nets their rules.
create_ndr -name $trunk_rule -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach inst $::trunk_cells {
  set output [[$inst findITerm X] getNet]
  if {[$output getName] ni $tap_nets} {
    assign_ndr -ndr $trunk_rule -net [$output getName]
  }
}
assign_ndr -ndr $trunk_rule -net [$clock_net getName]
set_dont_touch [get_cells [lmap inst $::trunk_cells {$inst getName}]]
utl::info FLW 504 "Trunk of $trunk_clock: [llength $::trunk_cells] buffers, [llength $tap_nets] taps."

# ----------------------------------------------------------------------------
# Tree builder on the taps
# ----------------------------------------------------------------------------
# Given a list of nets, the tree builder builds on those alone, so the tap
# nets and the other clocks' port nets are listed. The flow reads CTS_ARGS
# after this hook.
set other_roots {}
foreach clock [all_clocks] {
  if {[get_name $clock] eq $trunk_clock} {
    continue
  }
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
      lappend other_roots [[$port getNet] getName]
    }
  }
}
# Nets behind the clock gates get a tree only if listed. Left out, a gate
# copy drove its registers at up to 0.39 ns slew at the typical corner.
set gated_nets {}
foreach name $tap_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set output [[$iterm getInst] findITerm GCLK]
    if {[$iterm isInputSignal] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend gated_nets [[$output getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[concat $tap_nets $gated_nets $other_roots]}"
set ::trunk_taps $tap_nets
