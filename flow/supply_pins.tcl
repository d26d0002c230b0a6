# ============================================================================
# supply_pins.tcl : supply pins at the east and west ends of the straps
# ============================================================================

# The grid makes each met5 strap a pin over its whole length. The block is
# fed at the ends of its straps only, so each pin is cut down to a stub at
# the die edge, and pieces that reach neither edge lose their pin.
set block    [ord::get_db_block]
set die      [$block getDieArea]
set stub     [expr {10 * [$block getDbUnitsPerMicron]}]

foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set ends  {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$box xMin] == [$die xMin]} {
        dict set ends [list $layer [$die xMin] [$box yMin] [expr {[$die xMin] + $stub}] [$box yMax]] 1
      }
      if {[$box xMax] == [$die xMax]} {
        dict set ends [list $layer [expr {[$die xMax] - $stub}] [$box yMin] [$die xMax] [$box yMax]] 1
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach end [dict keys $ends] {
    lassign $end layer x_low y_low x_high y_high
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x_low $y_low $x_high $y_high
    $bpin setPlacementStatus FIRM
  }
  utl::info FLW 401 "$net_name: [dict size $ends] pins at the die's east and west edges."
}
