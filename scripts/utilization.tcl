# ============================================================================
# utilization.tcl : core utilization and density of each region
# ============================================================================

# Run as: openroad -exit scripts/utilization.tcl, with LAYOUT_DEF, TECH_LEF
# and LAYOUT_LEFS in the environment.
read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The core is the box of the rows and the SRAMs, since the SRAM rows keep no
# cell rows and the reader takes the core from the rows alone
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $core set_xlo [expr {min([$core xMin], [$box xMin])}]
    $core set_ylo [expr {min([$core yMin], [$box yMin])}]
    $core set_xhi [expr {max([$core xMax], [$box xMax])}]
    $core set_yhi [expr {max([$core yMax], [$box yMax])}]
  }
}

proc um2 {area} {
  return [expr {$area / double($::dbu * $::dbu)}]
}

proc overlap {a_low a_high b_low b_high} {
  return [expr {max(0, min($a_high, $b_high) - max($a_low, $b_low))}]
}

proc box_overlap {box x_low y_low x_high y_high} {
  return [expr {double([overlap [$box xMin] [$box xMax] $x_low $x_high]) \
    * [overlap [$box yMin] [$box yMax] $y_low $y_high]}]
}

# ----------------------------------------------------------------------------
# Cells by kind
# ----------------------------------------------------------------------------
set macro_area 0.0
set cell_area  0.0
set tap_area   0.0
set fill_area  0.0
set cells      {}
set cell_count 0
set spare_area  0.0
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]

  # Spare cells take sites like any other cell, so they stay in the cell
  # area and the limits. They are also summed apart to show their share.
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
  }

  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    lappend cells $inst
  } elseif {[$master isFiller] || [regexp {__(decap|fill)} [$master getName]]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    incr cell_count
  }
}

set limit [expr {[info exists ::env(UTILIZATION_LIMIT)] ? $::env(UTILIZATION_LIMIT) : 58.0}]
set floor [expr {[info exists ::env(UTILIZATION_FLOOR)] ? $::env(UTILIZATION_FLOOR) : 57.5}]
set over  {}

set core_area   [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

puts "Layout      [file tail $::env(LAYOUT_DEF)]"
puts [format "Core        %8.0f x %-8.0f um   %10.0f um2" \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] [um2 $core_area]]
puts [format "Macros      %10.0f um2" [um2 $macro_area]]
puts [format "Cells       %10.0f um2   %d instances" [um2 $cell_area] $cell_count]
puts [format "Spares      %10.0f um2   %d instances, %.2f %% of the cell area" [um2 $spare_area] $spare_count \
  [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0}]]
puts [format "Taps        %10.0f um2" [um2 $tap_area]]
puts [format "Utilization %10.2f %%   (cells, taps and macros over the core, %.1f to %.1f %%)" $utilization $floor $limit]
if {$utilization > $limit} {
  lappend over core
}

# The outline is sized for the limit, so a core far under it wastes die
set under [expr {$utilization < $floor}]
puts ""

# ----------------------------------------------------------------------------
# Density by area
# ----------------------------------------------------------------------------
# Density is the cell and tap area inside a box over the row area inside it,
# so that macros and cut rows do not count as free room.
proc row_area {x_low y_low x_high y_high} {
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set area [expr {$area + [box_overlap [$row getBBox] $x_low $y_low $x_high $y_high]}]
  }
  return $area
}

proc cell_area_in {boxes x_low y_low x_high y_high} {
  set area 0.0
  foreach box $boxes {
    lassign $box a_low b_low a_high b_high
    set area [expr {$area + double([overlap $a_low $a_high $x_low $x_high]) \
      * [overlap $b_low $b_high $y_low $y_high]}]
  }
  return $area
}

set cell_boxes {}
foreach inst $cells {
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

puts [format "%-14s %28s %12s %12s %8s" area box_um cells_um2 rows_um2 density]
set region_cell_area 0.0
set region_row_area  0.0
set regions {}
foreach region [$block getRegions] {
  lappend regions [list [$region getName] $region]
}
foreach entry [lsort -dictionary -index 0 $regions] {
  set region [lindex $entry 1]
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} {
    puts "[$region getName]: [llength $boxes] boxes, skipped"
    continue
  }
  set box  [lindex $boxes 0]
  set edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set inside [cell_area_in $cell_boxes {*}$edge]
  set rows   [row_area {*}$edge]
  set region_cell_area [expr {$region_cell_area + $inside}]
  set region_row_area  [expr {$region_row_area + $rows}]

  set density [expr {$rows > 0 ? 100.0 * $inside / $rows : 0}]
  puts [format "%-14s %28s %12.0f %12.0f %7.1f%%" [$region getName] \
    [format "%.0f %.0f %.0f %.0f" {*}[lmap value $edge {expr {$value / double($dbu)}}]] \
    [um2 $inside] [um2 $rows] $density]
  if {$density > $limit} {
    lappend over [$region getName]
  }
}

# Everything outside the regions, the SRAM channels and the spine included
set all_rows [row_area [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set all_cells [expr {$cell_area + $tap_area}]
set rest_cells [expr {$all_cells - $region_cell_area}]
set rest_rows  [expr {$all_rows - $region_row_area}]
puts [format "%-14s %28s %12.0f %12.0f %7.1f%%" "outside" "" [um2 $rest_cells] [um2 $rest_rows] \
  [expr {$rest_rows > 0 ? 100.0 * $rest_cells / $rest_rows : 0}]]
puts [format "%-14s %28s %12.0f %12.0f %7.1f%%" "all rows" "" [um2 $all_cells] [um2 $all_rows] \
  [expr {100.0 * $all_cells / $all_rows}]]

# Empty area: the core outside the SRAMs that holds no cell rows
set empty [expr {$core_area - $macro_area - $all_rows}]
puts [format "%-14s %28s %12s %12.0f" "empty" "no rows" "" [um2 $empty]]
puts [format "%-14s %28s %12s %12.0f" "" "rows without cells" "" [um2 [expr {$all_rows - $all_cells}]]]

puts ""
if {$under} {
  puts "utilization: FAIL, core under [format %.1f $floor] %"
}
if {[llength $over] > 0} {
  puts "utilization: FAIL, over [format %.1f $limit] %: [join $over {, }]"
}
if {$under || [llength $over] > 0} {
  exit 1
}
puts "utilization: PASS, core within [format %.1f $floor] to [format %.1f $limit] % and every region within [format %.1f $limit] %"
