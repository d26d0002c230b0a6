# ============================================================================
# sram_buffers.tcl : a buffer at each SRAM read data pin
# ============================================================================

# The SRAM read outputs allow 27.6 fF, about 130 um of wire. Left to repair,
# their first buffers landed up to 600 um away across a crowded engine
# region, so each pin gets its own buffer in the row beside it.
set pin_buffer_master sky130_fd_sc_hd__buf_4

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db_pin_buffer [[ord::get_db] findMaster $pin_buffer_master]
set buffer_width  [$db_pin_buffer getWidth]

set first_row   [lindex [$block getRows] 0]
set site_width  [[$first_row getSite] getWidth]
set row_height  [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] row_x0 row_y0

# Rows are cut around the SRAMs, so a row piece must hold the buffer
set ::row_pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::row_pieces [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_piece {x y width} {
  if {[dict exists $::row_pieces $y]} {
    foreach piece [dict get $::row_pieces $y] {
      lassign $piece low high orient
      if {$x >= $low && $x + $width <= $high} {
        return $orient
      }
    }
  }
  return ""
}

# Taps and other fixed cells already hold sites in the rows
set ::fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend ::fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc site_free {x y width} {
  foreach span [expr {[dict exists $::fixed $y] ? [dict get $::fixed $y] : {}}] {
    lassign $span low high
    if {$x < $high && $x + $width > $low} {
      return 0
    }
  }
  return 1
}

set buffers 0
foreach inst [$block getInsts] {
  if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
    continue
  }
  set macro_box [$inst getBBox]
    foreach iterm [$inst getITerms] {
    if {![regexp {^dout0\[} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }

    # Row just outside the edge that holds the pin
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] <= [$macro_box yMin]} {
      set y [expr {$row_y0 + (([$macro_box yMin] - $row_y0) / $row_height - 1) * $row_height}]
      set step [expr {-$row_height}]
    } else {
      set y [expr {$row_y0 + (([$macro_box yMax] - $row_y0 + $row_height - 1) / $row_height) * $row_height}]
      set step $row_height
    }
    set x [expr {$row_x0 + (([$pin_box xMin] - $row_x0) / $site_width) * $site_width}]

    # Next free place along the row, or the row beyond
    while {[row_piece $x $y $buffer_width] eq ""} {
      set y [expr {$y + $step}]
    }
    set start_x $x
    while {[row_piece $x $y $buffer_width] eq "" || ![site_free $x $y [expr {$buffer_width + $site_width}]]} {
      set x [expr {$x + $site_width}]
      if {$x - $start_x > 4 * $buffer_width} {
        set x $start_x
        set y [expr {$y + $step}]
      }
    }
    dict lappend ::fixed $y [list $x [expr {$x + $buffer_width + $site_width}]]

    set name "[$inst getName]_dout_buffer[incr buffers]"
    set buffer [odb::dbInst_create $block $db_pin_buffer $name]
    set pin_net [odb::dbNet_create $block "${name}_in"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm X] connect $net
    # Legalizing moved placed buffers up to 340 um into the channels beside
    # the SRAMs, and repair removed free ones, so they are firm and kept
    $buffer setOrient [row_piece $x $y $buffer_width]
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $pin_net setDoNotTouch 1
  }
}
global_connect
utl::info FLW 311 "$buffers SRAM read data buffers placed at their pins."
