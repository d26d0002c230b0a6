# ============================================================================
# check_floorplan.tcl : layout and flow settings against the plan
# ============================================================================

# Run from the repository root as: openroad -exit scripts/check_floorplan.tcl,
# with LAYOUT_DEF, FLOW_CONFIG, TECH_LEF and LAYOUT_LEFS in the environment.
# The signal layer test needs a routed layout and fails on a placed one.
read_lef $::env(TECH_LEF)
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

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

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
set engine_master     sky130_sram_1kbyte_1rw1r_32x256_8
set state_master      sky130_sram_2kbyte_1rw1r_32x512_8
set lane_reach        320.0
set region_margin     5.0
set apb_corridor      80.0
set keep_out          {4.0 2.0}
set west_strip        40.0
set east_strip        20.0
set pin_strip         200.0
set pin_channel       1
set chain_count       21
set scan_enable_fanout 64
set signal_layers     {met1 met2 met3 met4}
set supply_layer      met5

# Engine count of the RTL
set package [open rtl/sqm_pkg.sv]
regexp {N_ENGINES\s*=\s*([0-9]+)} [read $package] -> engine_count
close $package

set failures 0
proc verdict {ok item detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $item $detail]
  } else {
    puts [format "FAIL  %-22s %s" $item $detail]
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc near {a b} {
  return [expr {abs($a - $b) <= 0.011 * $::dbu}]
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config

foreach {name expected} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4 MIN_CLK_ROUTING_LAYER met3} {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
  verdict [expr {$value eq $expected}] "setting $name" "$value, plan $expected"
}
foreach name {POST_FLOORPLAN_TCL POST_GLOBAL_PLACE_TCL MACRO_PLACEMENT_TCL PDN_TCL} {
  verdict [dict exists $settings $name] "setting $name" \
    [expr {[dict exists $settings $name] ? [dict get $settings $name] : "unset"}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set engine_srams {}
set state_srams  {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $engine_master} {
    if {![regexp {engine[^./\[\]\\]*(?:\\?\[)?([0-9]+)} [$inst getName] -> engine]} {
      verdict 0 "macro names" "no engine index in [$inst getName]"
      continue
    }
    dict set engine_srams $engine $inst
  } elseif {$master eq $state_master} {
    lappend state_srams $inst
  }
}
verdict [expr {[dict size $engine_srams] == $engine_count && [llength $state_srams] == 1}] \
  "macro count" "[dict size $engine_srams] engine SRAMs, [llength $state_srams] state SRAM"

# Port 0 faces the logic when its clock pin lies on the edge toward the spine
proc port0_edge {inst} {
  set pin [[$inst findITerm clk0] getBBox]
  set box [$inst getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set distances [list \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
    west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}]]
  set nearest [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  return $nearest
}

set north_count [expr {($engine_count + 1) / 2}]
dict for {engine inst} $engine_srams {
  set box [$inst getBBox]
  if {$engine < $north_count} {
    set ok [expr {[$inst getOrient] eq "R0" && [near [$box yMax] [$core yMax]] && [port0_edge $inst] eq "south"}]
    set plan "R0, flush north, port 0 south"
  } else {
    set ok [expr {[$inst getOrient] eq "MX" && [near [$box yMin] [$core yMin]] && [port0_edge $inst] eq "north"}]
    set plan "MX, flush south, port 0 north"
  }
  verdict $ok "engine $engine SRAM" [format "%s at %.2f %.2f, port 0 %s; plan %s" \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [port0_edge $inst] $plan]
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "engine $engine fixed" \
    [$inst getPlacementStatus]
}

# The strips beside the SRAMs are sized by what they carry: the west edge
# strip, the pin channel and the east edge strip to plan, the other
# channels equal
set north_engines {}
set south_engines {}
for {set engine 0} {$engine < $engine_count} {incr engine} {
  if {$engine < $north_count} {
    lappend north_engines $engine
  } else {
    lappend south_engines $engine
  }
}
foreach row {north south} engines [list $north_engines $south_engines] {
  set edges [list [$core xMin]]
  foreach engine $engines {
    set box [[dict get $engine_srams $engine] getBBox]
    lappend edges [$box xMin] [$box xMax]
  }
  lappend edges [$core xMax]
  set gaps {}
  foreach {west east} $edges {
    lappend gaps [um [expr {$east - $west}]]
  }
  set ok [expr {abs([lindex $gaps 0] - $west_strip) <= 1.0 && abs([lindex $gaps end] - $east_strip) <= 1.0
    && abs([lindex $gaps [expr {$pin_channel + 1}]] - $pin_strip) <= 1.0}]
  set others {}
  for {set index 1} {$index < [llength $gaps] - 1} {incr index} {
    if {$index != $pin_channel + 1} {
      lappend others [lindex $gaps $index]
    }
  }
  foreach gap $others {
    if {abs($gap - [lindex $others 0]) > 1.0} {
      set ok 0
    }
  }
  verdict $ok "$row columns" [format "gaps %s um; plan %.1f west, %.1f pin channel, %.1f east" \
    [lmap gap $gaps {format %.1f $gap}] $west_strip $pin_strip $east_strip]
}

if {[llength $state_srams] == 1} {
  set inst [lindex $state_srams 0]
  set box  [$inst getBBox]
  set gap [um [expr {[$core xMax] - [$box xMax]}]]
  verdict [expr {[$inst getOrient] eq "R0" && $gap >= 0 && $gap < 6.9 \
    && [$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]}] "state SRAM" \
    [format "%s at %.2f %.2f, %.2f um from the east core edge (under one routing cell), port 0 %s" \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $gap [port0_edge $inst]]
}

# ----------------------------------------------------------------------------
# Keep-outs and engine regions
# ----------------------------------------------------------------------------
set halo_x [expr {round([lindex $keep_out 0] * $dbu)}]
set halo_y [expr {round([lindex $keep_out 1] * $dbu)}]
set intruders 0
set macro_boxes {}
foreach inst [concat [dict values $engine_srams] $state_srams] {
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach halo $macro_boxes {
    lassign $halo x_low y_low x_high y_high
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "SRAM keep-outs" "$intruders cells within [lindex $keep_out 0] x [lindex $keep_out 1] um"

# Every engine region is the band of its SRAM's column inside the port-0
# edge, the regions of a row cover the core's width, and the SRAM rows hold
# no cell rows outside the north pin channel
foreach engines [list $north_engines $south_engines] {
  set covered 0
  foreach engine $engines {
    set region [$block findRegion engine_$engine]
    if {$region eq "NULL"} {
      verdict 0 "engine $engine region" "missing"
      continue
    }
    set box  [lindex [$region getBoundaries] 0]
    set sram [[dict get $engine_srams $engine] getBBox]
    set edge [expr {$engine < $north_count ? [near [$box yMax] [$sram yMin]] : [near [$box yMin] [$sram yMax]]}]
    set ok [expr {$edge && [$box xMin] <= [$sram xMin] && [$box xMax] >= [$sram xMax]}]
    verdict $ok "engine $engine region" [format "%.0f %.0f %.0f %.0f, at its SRAM's port-0 edge" \
      [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set covered [expr {$covered + [$box xMax] - [$box xMin]}]
  }
  set corridor [expr {[lindex $engines 0] == 0 ? $apb_corridor : 0.0}]
  verdict [expr {abs([um $covered] + $corridor - [um [$core dx]]) <= 1.0}] "engine regions" \
    [format "%.1f of %.1f um of the core's width, %.0f um APB corridor" [um $covered] [um [$core dx]] $corridor]
}

set north_sram [[dict get $engine_srams 0] getBBox]
set south_sram [[dict get $engine_srams $north_count] getBBox]
set channel_low  [[[dict get $engine_srams 1] getBBox] xMax]
set channel_high [[[dict get $engine_srams 2] getBBox] xMin]
set stray 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set beside [expr {[$box yMin] >= [$north_sram yMin] || [$box yMax] <= [$south_sram yMax]}]
  if {$beside && ([$box xMin] < $channel_low || [$box xMax] > $channel_high)} {
    incr stray
  }
}
verdict [expr {$stray == 0}] "SRAM rows" "$stray cell rows beside the SRAMs outside the pin channels"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_edge {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box yMax] == [$die yMax]} {
    return [list north [expr {([$box xMin] + [$box xMax]) / 2}] [[$box getTechLayer] getName]]
  } elseif {[$box yMin] == [$die yMin]} {
    return [list south [expr {([$box xMin] + [$box xMax]) / 2}] [[$box getTechLayer] getName]]
  } elseif {[$box xMin] == [$die xMin]} {
    return [list west [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
  } elseif {[$box xMax] == [$die xMax]} {
    return [list east [expr {([$box yMin] + [$box yMax]) / 2}] [[$box getTechLayer] getName]]
  }
  return [list none 0 [[$box getTechLayer] getName]]
}

# Stretch of each edge that its ports may use
set north_wide [list [[dict get $engine_srams 1] getBBox] [[dict get $engine_srams 2] getBBox]]
set south_wide [list [[dict get $engine_srams [expr {$north_count + 1}]] getBBox] \
  [[dict get $engine_srams [expr {$north_count + 2}]] getBBox]]
set north_span [list [[lindex $north_wide 0] xMax] [[lindex $north_wide 1] xMin]]
set south_span [list [[lindex $south_wide 0] xMax] [[lindex $south_wide 1] xMin]]
set west_span  [list [[dict get $engine_srams $north_count] getBBox] [[dict get $engine_srams 0] getBBox]]
set west_span  [list [[lindex $west_span 0] yMax] [[lindex $west_span 1] yMin]]
set east_span  [list [[[dict get $engine_srams $north_count] getBBox] yMax] \
  [[[lindex $state_srams 0] getBBox] yMin]]

set pin_plan [list \
  {lane_*}                                          west  $west_span \
  {apb_* time_mark}                                 north $north_span \
  {core_clk core_rst_n scan_mode scan_en scan_in* scan_out*} south $south_span \
  {res_*}                                           east  $east_span]

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_pins
  lassign [pin_edge $bterm] edge along layer
  set planned none
  foreach {patterns plan_edge span} $pin_plan {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $plan_edge
        set planned_span $span
      }
    }
    if {$planned ne "none"} {
      break
    }
  }
  if {$planned eq "none" || $edge ne $planned || $along < [lindex $planned_span 0] \
      || $along > [lindex $planned_span 1] || $layer ni $signal_layers} {
    lappend misplaced "$name ($edge, [format %.1f [um $along]], $layer; plan $planned)"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
  "$signal_pins signal pins, [llength $misplaced] off plan [lrange $misplaced 0 4]"

# Supply pins at the strap ends only
set supply_ok 1
set supply_pins 0
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set supply_ok 0
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getName] ne $supply_layer \
          || ([$box xMin] != [$die xMin] && [$box xMax] != [$die xMax])} {
        set supply_ok 0
      }
    }
  }
}
verdict [expr {$supply_ok && $supply_pins > 0}] "supply pins" \
  "$supply_pins pins, all on $supply_layer at the east and west edges: [expr {$supply_ok ? {yes} : {no}}]"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# dbWire has no shape list in Tcl, so each wire is walked with the decoder.
# A segment runs between two different points of one path, and a via may
# land on li1 at a cell pin but must not reach above met4.
set decoder      [odb::dbWireDecoder]
set point_codes  [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
set path_codes   [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set routed_nets  0
set wire_shapes  0
set stray_nets   {}
set stray_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed_nets
  set strays 0
  set last   {}
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer ""
    if {$code in $point_codes} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne "" && $point ne $last} {
        set layer [[$decoder getLayer] getName]
      }
      set last $point
    } elseif {$code == $odb::dbWireDecoder_RECT} {
      set layer [[$decoder getLayer] getName]
    } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$code == $odb::dbWireDecoder_VIA} {
      set layer [[[$decoder getVia] getTopLayer] getName]
    } elseif {$code in $path_codes} {
      set last {}
    }
    if {$layer ne ""} {
      incr wire_shapes
      if {$layer ni $signal_layers} {
        incr strays
      }
    }
  }
  if {$strays > 0} {
    lappend stray_nets "[$net getName] ($strays)"
    incr stray_shapes $strays
  }
}
if {$routed_nets == 0} {
  verdict 0 "signal layers" "no routed signal wires, so the layers cannot be judged"
} else {
  verdict [expr {$stray_shapes == 0}] "signal layers" \
    "$routed_nets routed nets, $wire_shapes segments, patches and vias, $stray_shapes outside $signal_layers\
    [join [lrange $stray_nets 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The met2 and met3 pieces are the fill of the met1 to met4 via stacks
set grid_layers [dict create STRIPE {met4 met5} FOLLOWPIN {met1} DRCFILL {met2 met3}]
set grid_shapes 0
set grid_strays {}
set straps      {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    lappend grid_strays "no net $net_name"
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      incr grid_shapes
      set layer [[$box getTechLayer] getName]
      set shape [$box getWireShapeType]
      if {![dict exists $grid_layers $shape] || $layer ni [dict get $grid_layers $shape]} {
        lappend grid_strays "$net_name $shape on $layer"
      } elseif {$shape eq "STRIPE"} {
        dict lappend straps $net_name/$layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
verdict [expr {[llength $grid_strays] == 0 && $grid_shapes > 0}] "grid layers" \
  "$grid_shapes supply shapes, [llength $grid_strays] off plan (straps met4 and met5, rails met1)\
  [join [lrange [lsort -unique $grid_strays] 0 4] {, }]"

# Both supplies cross every SRAM on met5
set bare_srams {}
foreach inst [concat [dict values $engine_srams] $state_srams] {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set crossing 0
    if {[dict exists $straps $net_name/met5]} {
      foreach strap [dict get $straps $net_name/met5] {
        lassign $strap x_low y_low x_high y_high
        if {$x_low <= [$box xMin] && $x_high >= [$box xMax] && $y_low >= [$box yMin] && $y_high <= [$box yMax]} {
          incr crossing
        }
      }
    }
    if {$crossing == 0} {
      lappend bare_srams "[$inst getName] $net_name"
    }
  }
}
verdict [expr {[llength $bare_srams] == 0}] "SRAM straps" \
  "met5 straps of VDD and VSS across [expr {[dict size $engine_srams] + [llength $state_srams]}] SRAMs,\
  missing on [expr {[llength $bare_srams] ? [join [lrange $bare_srams 0 3] {, }] : {none}}]"

# ----------------------------------------------------------------------------
# Port-side regions
# ----------------------------------------------------------------------------
# The lane receiver lies within 320 um of the west edge, the APB front end
# in the north pin channel and the result registers at the east edge. The
# region groups end at the tree, so the registers at each region's ports are
# found by query, and legalization after the tree may move one by a few
# sites past its box.
source flow/netlist_query.tcl

set port_registers [dict create lane_rx {} port_north {} port_east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match lane_data* $name]} {
    dict lappend port_registers lane_rx {*}[input_flops $name]
  } elseif {$name eq "time_mark"} {
    dict lappend port_registers port_north {*}[input_flops $name]
  } elseif {[string match res_* $name] && [$bterm getIoType] eq "OUTPUT"} {
    set flop [output_flop $name]
    if {$flop ne "NULL"} {
      dict lappend port_registers port_east $flop
    }
  }
}

# The APB front end is the unit of the first registers behind apb_psel.
# Spare registers sit at the top level, in no unit.
set apb_unit [unit_of [lindex [nearest_flops apb_psel] 0]]
foreach inst [$block getInsts] {
  if {[is_flop $inst] && ![string match spare_* [$inst getName]] && [unit_of $inst] eq $apb_unit} {
    dict lappend port_registers port_north $inst
  }
}

foreach name {lane_rx port_north port_east} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    verdict 0 "region $name" "missing"
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set registers [lsort -unique [dict get $port_registers $name]]
  set margin [expr {round($region_margin * $dbu)}]
  set outside 0
  set strays  {}
  foreach inst $registers {
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMin] - $margin || [$cell xMax] > [$box xMax] + $margin \
        || [$cell yMin] < [$box yMin] - $margin || [$cell yMax] > [$box yMax] + $margin} {
      incr outside
      if {$outside <= 3} {
        lappend strays [format "%s at %.0f %.0f" [$inst getName] [um [$cell xMin]] [um [$cell yMin]]]
      }
    }
  }
  set ok [expr {[llength $registers] > 0 && $outside == 0}]
  if {$name eq "lane_rx"} {
    set ok [expr {$ok && [um [expr {[$box xMax] - [$die xMin]}]] <= $lane_reach}]
  }
  verdict $ok "region $name" [format "%d port registers, %d outside the box %.0f %.0f %.0f %.0f %s" \
    [llength $registers] $outside [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] \
    [join $strays {, }]]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [output_iterm $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[single_input $inst] ne "NULL"} {
      set net [[single_input $inst] getNet]
    } else {
      return [[$inst getMaster] getName]
    }
  }
  return none
}

# Repair strings buffers and inverter pairs on long nets, so the scan nets
# are followed through both, counting inversions.
proc repeater_outputs {inst} {
  set master [[$inst getMaster] getName]
  if {[single_input $inst] eq "NULL" || ![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} $master]} {
    return {}
  }
  set invert [regexp {__((clk)?inv|bufinv)_} $master]
  set outputs {}
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      lappend outputs [list [$out getNet] $invert]
    }
  }
  return $outputs
}

# Scan inputs and scan outputs reached from a net, with their polarity
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $parity]
      } else {
        foreach output [repeater_outputs $inst] {
          lassign $output next invert
          lappend nets [list $next [expr {$parity ^ $invert}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $parity]
      }
    }
  }
  return $found
}

proc first_stage {inst clock} {
  if {[regexp {stage1} [$inst getName]]} {
    return 1
  }
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [output_iterm $net] eq "NULL"} {
    return 0
  }
  set source [[output_iterm $net] getInst]
  if {[$source findITerm SCD] ne "NULL"} {
    return [expr {[clock_source [[$source findITerm CLK] getNet]] ne $clock}]
  }
  return 0
}

# Spare registers stay off the chains, with SCD and SCE tied low, until a
# metal-only change uses one; the spare list checks their ties
set scan_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set plain_flops 0
foreach inst [$block getInsts] {
  if {[regexp {__e?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
    incr plain_flops
  }
}
verdict [expr {$plain_flops == 0 && [dict size $scan_flops] > 0}] "scan flops" \
  "[dict size $scan_flops] scan flops, $plain_flops flops without scan"

set chain_problems {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {$chain < 16} {
    set planned core_clk
  } elseif {$chain < 20} {
    set planned lane_clk[expr {$chain - 16}]
  } else {
    set planned apb_clk
  }
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_problems "$chain: no scan_in"
    continue
  }
  set loads  [scan_loads [$bterm getNet]]
  set length 0
  set last   ""
  while {1} {
    if {[llength $loads] != 1} {
      lappend chain_problems "$chain: [llength $loads] scan loads after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    lassign [lindex $loads 0] kind load parity
    if {$parity} {
      lappend chain_problems "$chain: inverted before [expr {$kind eq {port} ? $load : [$load getName]}]"
      break
    }
    if {$kind eq "port"} {
      if {$load ne "scan_out\[$chain\]"} {
        lappend chain_problems "$chain: reaches $load"
      }
      break
    }
    set name [$load getName]
    if {[dict get $scan_flops $name]} {
      lappend chain_problems "$chain: loops at $name"
      break
    }
    dict set scan_flops $name 1
    set clock [clock_source [[$load findITerm CLK] getNet]]
    if {$clock ne $planned} {
      lappend chain_problems "$chain: $name on $clock"
      break
    }
    incr length
    set last $load
    set loads [scan_loads [[$load findITerm Q] getNet]]
  }
  if {$last ne "" && [first_stage $last $planned]} {
    lappend chain_problems "$chain: ends on first stage [$last getName]"
  }
  lappend lengths $length
}
set unchained 0
dict for {name seen} $scan_flops {
  if {!$seen} {
    incr unchained
  }
}
verdict [expr {[llength $chain_problems] == 0 && $unchained == 0}] "scan chains" \
  "lengths $lengths, $unchained flops in no chain [lrange $chain_problems 0 3]"

# Every scan enable pin is reached from scan_en through buffers, and the
# port itself drives a buffer tree
proc enable_sinks {net} {
  set sinks 0
  set ::enable_fanout 0
  set nets [list [list $net 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set ::enable_fanout [expr {max($::enable_fanout, $loads)}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        if {!$parity} {
          incr sinks
        }
      } else {
        foreach output [repeater_outputs $inst] {
          lassign $output next invert
          lappend nets [list $next [expr {$parity ^ $invert}]]
        }
      }
    }
  }
  return $sinks
}
set enable_net [[$block findBTerm scan_en] getNet]
set sce_pins 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [[$inst findITerm SCE] getNet] ne "NULL" \
      && ![string match spare_* [$inst getName]]} {
    incr sce_pins
  }
}
set reached [enable_sinks $enable_net]
verdict [expr {$reached == $sce_pins && $enable_fanout <= $scan_enable_fanout}] "scan enable tree" \
  "$reached of $sce_pins SCE pins from scan_en, largest fanout $enable_fanout (at most $scan_enable_fanout)"

# ----------------------------------------------------------------------------
puts ""
if {$failures > 0} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
