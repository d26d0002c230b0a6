# ============================================================================
# floorplan.tcl : SRAM rows, channels, engine regions and pins
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc to_dbu {microns} {
  return [expr {round($microns * $::floorplan_dbu)}]
}

proc to_um {value} {
  return [expr {$value / double($::floorplan_dbu)}]
}

set ::floorplan_dbu $dbu

set site       [lindex [$block getRows] 0]
set site_width [[$site getSite] getWidth]
set row_height [[$site getSite] getHeight]

proc snap {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

source $::env(FLOW_HOOKS)/netlist_query.tcl

# ----------------------------------------------------------------------------
# Plan sizes
# ----------------------------------------------------------------------------
set channel          60.0
set wide_channel     150.0
set wide_after       1
set region_density   0.55
set region_growth    1.15
set lane_reach       250.0
set north_mouth      150.0
set result_band      100.0
set min_corridor     40.0

# ----------------------------------------------------------------------------
# SRAMs by query
# ----------------------------------------------------------------------------
set engine_master sky130_sram_1kbyte_1rw1r_32x256_8
set state_master  sky130_sram_2kbyte_1rw1r_32x512_8

set engine_srams {}
set state_srams  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $engine_master} {
    set name [$inst getName]
    if {![regexp -indices {engine[^./\[\]\\]*(?:\\?\[)?([0-9]+)} $name -> index]} {
      utl::error FLW 101 "No engine index in the name of SRAM $name."
    }
    set engine [string range $name {*}$index]
    dict set engine_srams $engine inst $inst
  } elseif {$master eq $state_master} {
    lappend state_srams $inst
  }
}

set engine_count [dict size $engine_srams]
if {$engine_count < 2 || [llength $state_srams] != 1} {
  utl::error FLW 103 "Found $engine_count engine SRAMs and [llength $state_srams] state SRAMs."
}
for {set engine 0} {$engine < $engine_count} {incr engine} {
  if {![dict exists $engine_srams $engine]} {
    utl::error FLW 104 "Engine $engine has no SRAM."
  }
}
utl::info FLW 105 "Floorplan for $engine_count engines."

# ----------------------------------------------------------------------------
# SRAM rows
# ----------------------------------------------------------------------------
# The first half of the engines sits along the north edge and the rest along
# the south edge, both counted from the west. Port 0 lies on the macro's
# south edge in R0, so the south row is mirrored to face it north.
set north_count [expr {($engine_count + 1) / 2}]
set sram_width  [[[dict get $engine_srams 0 inst] getMaster] getWidth]
set sram_height [[[dict get $engine_srams 0 inst] getMaster] getHeight]

set row_x {}
set x [$core xMin]
for {set position 0} {$position < $north_count} {incr position} {
  lappend row_x [snap [expr {$x - [$core xMin]}] $site_width]
  set gap [expr {$position == $wide_after ? $wide_channel : $channel}]
  set x [expr {[$core xMin] + [lindex $row_x end] + $sram_width + [to_dbu $gap]}]
}

set row_end [expr {[$core xMin] + [lindex $row_x end] + $sram_width}]
if {$row_end > [$core xMax]} {
  utl::error FLW 106 "SRAM row ends at [to_um $row_end] um, beyond the core."
}

dict for {engine entry} $engine_srams {
  set inst [dict get $entry inst]
  if {$engine < $north_count} {
    set position $engine
    set orient   R0
    set y        [expr {[$core yMax] - $sram_height}]
  } else {
    set position [expr {$engine - $north_count}]
    set orient   MX
    set y        [$core yMin]
  }
  $inst setOrient $orient
  $inst setLocation [expr {[$core xMin] + [lindex $row_x $position]}] $y
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Units by query
# ----------------------------------------------------------------------------
# Each engine is its SRAM's unit. The lane receiver is the unit that
# captures lane_data0[0], the APB front end the first registered unit behind
# apb_psel, with the register that samples time_mark. The result registers
# drive the res_* ports.
set units [cells_by_unit]
set seeds {}
dict for {engine entry} $engine_srams {
  set unit [unit_of [dict get $entry inst]]
  dict set seeds engine_$engine [dict get $units $unit]
}

set lane_flops [input_flops lane_data0\[0\]]
if {[llength $lane_flops] == 0} {
  utl::error FLW 112 "No register captures lane_data0\[0\]."
}
dict set seeds lane_rx [dict get $units [unit_of [lindex $lane_flops 0]]]

set apb_flops [nearest_flops apb_psel]
if {[llength $apb_flops] == 0} {
  utl::error FLW 113 "No register follows apb_psel."
}
dict set seeds port_north [concat [dict get $units [unit_of [lindex $apb_flops 0]]] \
  [input_flops time_mark]]

set result_flops {}
foreach bterm [$block getBTerms] {
  if {[string match res_* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
    set flop [output_flop [$bterm getName]]
    if {$flop ne "NULL"} {
      lappend result_flops $flop
    }
  }
}
set members [label_cones $seeds]

# The result registers alone go to the east edge, their read multiplexer
# stays with the output buffer
dict set members port_east $result_flops

# ----------------------------------------------------------------------------
# Engine regions
# ----------------------------------------------------------------------------
# Each region lies inside its SRAM's port-0 edge, as wide as the SRAM, and
# tall enough for the engine's cells at the planned local density once the
# tree and repair have grown them. The placer keeps a group's cells inside
# its region, while other cells may still enter it.
set region_area 0
dict for {engine entry} $engine_srams {
  set area [cell_area [dict get $members engine_$engine]]
  dict set engine_srams $engine cell_area $area
  set region_area [expr {max($region_area, $area)}]
}

# The regions may not close the spine: the state SRAM needs its height and
# a corridor on either side. A capped region is reported with its density.
set spine_height  [expr {[$core dy] - 2 * $sram_height}]
set state_height  [[[lindex $state_srams 0] getMaster] getHeight]
set region_fit    [expr {($spine_height - $state_height - 2 * [to_dbu $min_corridor]) / 2}]
set region_fit    [expr {int($region_fit / $row_height) * $row_height}]
set region_height [snap [expr {$region_area * $region_growth / $region_density / $sram_width}] $row_height]
if {$region_height > $region_fit} {
  utl::warn FLW 107 [format "Engine regions of %.1f um capped at %.1f um, %.0f%% dense after growth." \
    [to_um $region_height] [to_um $region_fit] \
    [expr {100.0 * $region_area * $region_growth / $sram_width / $region_fit}]]
  set region_height $region_fit
}
utl::info FLW 108 [format "Engine regions %.1f x %.1f um." [to_um $sram_width] [to_um $region_height]]

dict for {engine entry} $engine_srams {
  set box [[dict get $entry inst] getBBox]
  if {$engine < $north_count} {
    set y_low  [expr {[$box yMin] - $region_height}]
    set y_high [$box yMin]
  } else {
    set y_low  [$box yMax]
    set y_high [expr {[$box yMax] + $region_height}]
  }
  set region [odb::dbRegion_create $block "engine_$engine"]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region [$box xMin] $y_low [$box xMax] $y_high
  set group [odb::dbGroup_create $region "engine_$engine"]
  foreach inst [dict get $members engine_$engine] {
    $group addInst $inst
  }
  utl::info FLW 109 [format "Engine %d: %d cells, %.0f um2." $engine \
    [llength [dict get $members engine_$engine]] [expr {[dict get $entry cell_area] / double($dbu * $dbu)}]]
}

# ----------------------------------------------------------------------------
# State SRAM
# ----------------------------------------------------------------------------
# The 512x32 SRAM closes the east end of the spine, centred between the
# engine regions, so that engines 4 and 9 reach the spine through the
# corridors above and below it. Its port-0 pins on the south and west edges
# face the shared unit's logic.
set state_sram   [lindex $state_srams 0]
set state_master [$state_sram getMaster]
set spine_top    [expr {[$core yMax] - $sram_height - $region_height}]
set spine_bottom [expr {[$core yMin] + $sram_height + $region_height}]
set corridor     [expr {($spine_top - $spine_bottom - [$state_master getHeight]) / 2}]
set state_y      [expr {[$core yMin] + [snap [expr {$spine_bottom + $corridor - [$core yMin]}] $row_height]}]
$state_sram setOrient R0
$state_sram setLocation [expr {[$core xMax] - [$state_master getWidth]}] $state_y
$state_sram setPlacementStatus FIRM

# ----------------------------------------------------------------------------
# Port-side regions
# ----------------------------------------------------------------------------
# The lane receiver fills the west end of the spine, the APB front end and
# the time-mark register sit at the mouth of the wide north channel, and
# the result registers at the east edge below the state SRAM.
proc port_region {name box members} {
  lassign $box x_low y_low x_high y_high
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region $x_low $y_low $x_high $y_high
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  set room [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
  utl::info FLW 111 [format "Region %s: %d cells, %.0f%% of its box." $name \
    [llength $members] [expr {100.0 * [cell_area $members] / $room}]]
}

port_region lane_rx \
  [list [$core xMin] $spine_bottom [expr {[$die xMin] + [to_dbu $lane_reach]}] $spine_top] \
  [dict get $members lane_rx]

set north_wide_low  [[[dict get $engine_srams $wide_after inst] getBBox] xMax]
set north_wide_high [[[dict get $engine_srams [expr {$wide_after + 1}] inst] getBBox] xMin]
set north_row_low   [expr {[$core yMax] - $sram_height}]
port_region port_north \
  [list $north_wide_low [expr {$north_row_low - [to_dbu $north_mouth]}] $north_wide_high $north_row_low] \
  [dict get $members port_north]

port_region port_east \
  [list [expr {[$core xMax] - [to_dbu $result_band]}] $spine_bottom [$core xMax] [[$state_sram getBBox] yMin]] \
  [dict get $members port_east]

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# The placer fills the channels between SRAMs, and global routing then
# overflows at their mouths, so each channel gets a soft blockage. The
# strip at the east end of each row counts as a channel.
foreach row {north south} {
  if {$row eq "north"} {
    set y_low  [expr {[$core yMax] - $sram_height}]
    set y_high [$core yMax]
    set first  0
    set last   [expr {$north_count - 1}]
  } else {
    set y_low  [$core yMin]
    set y_high [expr {[$core yMin] + $sram_height}]
    set first  $north_count
    set last   [expr {$engine_count - 1}]
  }
  for {set engine $first} {$engine <= $last} {incr engine} {
    set x_low [[[dict get $engine_srams $engine inst] getBBox] xMax]
    if {$engine < $last} {
      set x_high [[[dict get $engine_srams [expr {$engine + 1}] inst] getBBox] xMin]
    } else {
      set x_high [$core xMax]
    }
    if {$x_high > $x_low} {
      create_blockage -soft -region [list [to_um $x_low] [to_um $y_low] [to_um $x_high] [to_um $y_high]]
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Lanes on the west edge beside the lane receiver, APB and time mark in the
# wide north channel, clock, reset and scan in the wide south channel, and
# results on the east edge below the state SRAM.
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc bit_order {names} {
  return [lsort -command compare_ports $names]
}

proc compare_ports {a b} {
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $a -> base_a - bit_a
  regexp {^([^\[]*)(\[([0-9]+)\])?$} $b -> base_b - bit_b
  if {$base_a ne $base_b} {
    return [string compare $base_a $base_b]
  }
  if {$bit_a eq ""} {
    set bit_a -1
  }
  if {$bit_b eq ""} {
    set bit_b -1
  }
  return [expr {$bit_a - $bit_b}]
}

# Lanes lane by lane with the clock in the middle of its data bits
set west_order {}
for {set lane 0} {$lane < 4} {incr lane} {
  set data [bit_order [ports_matching $block "lane_data${lane}*"]]
  lappend west_order {*}[lrange $data 0 3] lane_clk$lane lane_rst_n$lane {*}[lrange $data 4 end]
}

# APB in bus order, time mark at the east side of the channel
set north_order [concat \
  apb_clk apb_rst_n apb_psel apb_penable apb_pwrite \
  [bit_order [ports_matching $block {apb_paddr*}]] \
  [bit_order [ports_matching $block {apb_pwdata*}]] \
  [bit_order [ports_matching $block {apb_prdata*}]] \
  apb_pready apb_pslverr time_mark]

# Scan pairs either side of the clock, in and out of each chain side by side
set scan_pairs {}
foreach chain_in [bit_order [ports_matching $block {scan_in*}]] {
  regexp {\[([0-9]+)\]} $chain_in -> chain
  lappend scan_pairs $chain_in "scan_out\[$chain\]"
}
set half [expr {[llength $scan_pairs] / 2}]
set south_order [concat [lrange $scan_pairs 0 [expr {$half - 1}]] \
  scan_mode core_clk core_rst_n scan_en [lrange $scan_pairs $half end]]

set east_order [concat res_valid res_ready res_last \
  [bit_order [ports_matching $block {res_data*}]]]

proc list_difference {a b} {
  set difference {}
  foreach name $b {
    if {$name ni $a} {
      lappend difference $name
    }
  }
  foreach name $a {
    if {$name ni $b} {
      lappend difference $name
    }
  }
  return $difference
}

# Every port must be in exactly one list
set listed [lsort [concat $west_order $north_order $south_order $east_order]]
set ports  [lsort [ports_matching $block {*}]]
if {$listed ne $ports} {
  utl::error FLW 110 "Pin lists and ports differ: [list_difference $listed $ports]"
}

proc place_edge {names edge layer_name centre pitch} {
  set block [ord::get_db_block]
  set area  [$block getDieArea]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set origin [lindex $tracks 0]
  set step   [expr {[lindex $tracks 1] - $origin}]
  set pitch  [expr {max(1, round($pitch / $step)) * $step}]
  set start  [expr {$centre - ([llength $names] - 1) * $pitch / 2}]
  set start  [expr {$origin + round(double($start - $origin) / $step) * $step}]
  foreach name $names {
    switch $edge {
      north { set location [list [to_um $start] [expr {[to_um [$area yMax]] - 1.0}]] ; set size {0.28 2.0} }
      south { set location [list [to_um $start] [expr {[to_um [$area yMin]] + 1.0}]] ; set size {0.28 2.0} }
      west  { set location [list [expr {[to_um [$area xMin]] + 1.0}] [to_um $start]] ; set size {2.0 0.30} }
      east  { set location [list [expr {[to_um [$area xMax]] - 1.0}] [to_um $start]] ; set size {2.0 0.30} }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    set start [expr {$start + $pitch}]
  }
}

set south_wide_low   [[[dict get $engine_srams [expr {$north_count + $wide_after}] inst] getBBox] xMax]
set south_wide_high  [[[dict get $engine_srams [expr {$north_count + $wide_after + 1}] inst] getBBox] xMin]
set spine_centre     [expr {($spine_top + $spine_bottom) / 2}]
# Results centred on their band, but clear of the state SRAM's lower edge
set result_span      [expr {([llength $east_order] + 1) * [to_dbu 2.04]}]
set result_centre    [expr {min(($spine_bottom + [[$state_sram getBBox] yMin]) / 2, \
  [[$state_sram getBBox] yMin] - [to_dbu 5.0] - $result_span / 2)}]

place_edge $west_order  west  met3 $spine_centre [to_dbu 2.72]
place_edge $north_order north met2 [expr {($north_wide_low + $north_wide_high) / 2}] [to_dbu 1.38]
place_edge $south_order south met2 [expr {($south_wide_low + $south_wide_high) / 2}] [to_dbu 2.76]
place_edge $east_order  east  met3 $result_centre [to_dbu 2.04]
