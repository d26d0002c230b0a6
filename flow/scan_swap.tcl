# ============================================================================
# scan_swap.tcl : replace every flop by its mux-D scan twin
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 201 "Port scan_en has no net."
}

# The kit's scan twin of df*_N and edf*_N is sdf*_N and sedf*_N, with the
# same pins plus SCD and SCE.
set swapped 0
set kept    {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_[0-9]+)$} [$master getName] -> library cell]} {
    continue
  }
  set scan_master [$db findMaster "${library}s${cell}"]
  if {$scan_master eq "NULL"} {
    lappend kept [$inst getName]
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set name   [$inst getName]
  set group  [$inst getGroup]

  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

if {[llength $kept] > 0} {
  utl::error FLW 202 "No scan twin for [llength $kept] flops, first [lindex $kept 0]."
}
utl::info FLW 203 "Swapped $swapped flops for scan flops."

# Exceptions on the replaced flops went with the old instances, so the
# constraints are read again for the new ones.
read_sdc $::env(CONSTRAINTS_SDC)
