# ============================================================================
# clock_regions.tcl : region group at a point, for clock cells
# ============================================================================

# The legalizer keeps cells that join no group out of every region, so a
# clock cell placed inside a region must join that region's group.
proc region_group_at {x y} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        foreach group [$region getGroups] {
          return $group
        }
      }
    }
  }
  return NULL
}

proc join_region_group {inst} {
  lassign [$inst getLocation] x y
  set group [region_group_at $x $y]
  if {[$inst getGroup] ne "NULL" && [$inst getGroup] ne $group} {
    [$inst getGroup] removeInst $inst
  }
  if {$group ne "NULL" && [$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}
