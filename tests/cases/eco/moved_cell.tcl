# ============================================================================
# moved_cell.tcl : ECO edit that shifts one placed cell
# ============================================================================

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [string match *__buf_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 920}] $y
    puts "moved_cell: [$inst getName] shifted by two sites"
    break
  }
}
