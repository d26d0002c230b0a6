# ============================================================================
# gray_report.tcl : Gray pointer delay and bit spread
# ============================================================================

set usage {usage: LAYOUT_DEF=build/penobscot_sqm/final.def SLOW_SPEF=... FAST_SPEF=...
       [GRAY_MAX_DELAY_NS=8.0] [GRAY_MAX_SPREAD_NS=1.0] [GRAY_ESTIMATE=1] [GRAY_ANNOTATE=file.tcl]
       [CHECK_THREADS=4] [REPORT_CORNER=slow|fast]
       openroad -no_init -exit scripts/gray_report.tcl}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

if {[setting LAYOUT_DEF ""] eq ""} {
  puts $usage
  exit 2
}

set threads     [setting CHECK_THREADS 4]
set max_delay   [setting GRAY_MAX_DELAY_NS 8.0]
set max_spread  [setting GRAY_MAX_SPREAD_NS 1.0]

# ============================================================================
# Both corners, one session each
# ============================================================================

# A session holds one corner only, so that every pin arrival read below
# belongs to that corner alone.
if {[setting REPORT_CORNER ""] eq ""} {
  set failed {}
  foreach corner {slow fast} {
    set ::env(REPORT_CORNER) $corner
    flush stdout
    set status [catch {exec [setting OPENROAD_BIN openroad] -no_init -no_splash -exit -threads $threads \
      [file normalize [info script]] >@stdout 2>@stderr}]
    if {$status != 0} {
      lappend failed $corner
    }
  }
  unset ::env(REPORT_CORNER)
  if {[llength $failed] > 0} {
    puts "gray_report: FAIL at [join $failed { and }]"
    exit 1
  }
  puts "gray_report: PASS at slow and fast"
  exit 0
}

set corner $::env(REPORT_CORNER)
if {$corner ni {slow fast}} {
  puts "REPORT_CORNER must be slow or fast, not $corner"
  exit 2
}
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
set corner_name [string range $corner_lib 17 end]

# The limits hold on extracted parasitics. Estimates serve only a layout
# that has no extraction yet, and only when asked for.
set spef [setting [string toupper $corner]_SPEF ""]
if {$spef eq "" && [setting GRAY_ESTIMATE 0] != 1} {
  puts "gray_report $corner: FAIL, no extraction given ([string toupper $corner]_SPEF)"
  exit 1
}
if {$spef ne "" && ![string match "*$corner_name*" [file tail $spef]]} {
  puts "gray_report $corner: FAIL, [file tail $spef] is not an extraction at $corner_name"
  exit 1
}

# ============================================================================
# Layout and views
# ============================================================================

set platform    [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd]
set cell_libs   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_views  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set srams       {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

set lefs [setting LAYOUT_LEFS [concat $platform/lef/sky130_fd_sc_hd_merged.lef \
  [lmap sram $srams {string cat $sram_views/lef/$sram.lef}]]]
read_lef [setting TECH_LEF $platform/lef/sky130_fd_sc_hd.tlef]
foreach lef $lefs {
  read_lef $lef
}

# The SRAMs have a typical view only, which serves both corners
read_liberty $cell_libs/$corner_lib.lib
foreach sram $srams {
  read_liberty $sram_views/lib/${sram}_TT_1p8V_25C.lib
}

read_def $::env(LAYOUT_DEF)

set ::env(SQM_MODE) func
read_sdc [setting CONSTRAINTS constraints/penobscot_sqm.sdc]

# Before the tree is built a clock port drives its registers directly, and
# such a clock stays ideal
set ideal_clocks {}
foreach clock [all_clocks] {
  set loads 0
  foreach source [get_property $clock sources] {
    incr loads [llength [get_timing_edges -from $source]]
  }
  if {$loads > 16} {
    lappend ideal_clocks [get_name $clock]
  } else {
    set_propagated_clock $clock
  }
}

if {[info commands set_thread_count] ne ""} {
  set_thread_count $threads
}

# ============================================================================
# Parasitics
# ============================================================================

if {$spef ne ""} {
  read_spef $spef
  set parasitics "from [file tail $spef]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (set_wire_rc), not extracted"
}

# Extra delays on chosen arcs, for the failing case
set annotate [setting GRAY_ANNOTATE ""]
if {$annotate ne ""} {
  source $annotate
  set parasitics "$parasitics, with [file tail $annotate]"
}

# Pin arrivals are read only after a full timing update
find_timing_paths -path_delay max -group_path_count 1

# ============================================================================
# Arrivals
# ============================================================================

# An arrival that the timer did not compute is not a number or is infinite
proc arrival {pin key} {
  set value [get_property $pin $key]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    error "no $key at [get_full_name $pin] ($value)"
  }
  return $value
}

proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    error "[llength $cells] registers match $pattern, 1 expected"
  }
  return $cells
}

# Clock pins from the clock port down to a register, through buffers and
# clock gates, each with the edge that reaches the register as its rising
# clock edge
proc clock_path {pin} {
  set edge rise
  set path [list [list $pin $edge]]
  for {set level 0} {$level < 100} {incr level} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] == 0 && [llength [get_ports -quiet -of_objects $net]] == 1} {
      return $path
    }
    if {[llength $driver] != 1} {
      error "clock net [get_full_name $net] has [llength $driver] drivers"
    }
    set inputs {}
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      if {[llength [get_property $input clocks]] > 0} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      error "clock cell of [get_full_name $driver] has [llength $inputs] clock inputs"
    }
    set pin [lindex $inputs 0]
    set path [linsert $path 0 [list $driver $edge]]

    set senses [lsort -unique [lmap arc [get_timing_edges -from $pin -to $driver] {get_property $arc sense}]]
    switch -- $senses {
      positive_unate {}
      negative_unate {
        set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
      }
      default {
        error "clock arc [get_full_name $pin] to [get_full_name $driver] is $senses"
      }
    }
    set path [linsert $path 0 [list $pin $edge]]
  }
  error "clock path of [get_full_name [lindex $path end 0]] deeper than 100 cells"
}

# Two registers share their clock path down to one pin, which cannot be
# early for one register and late for the other. Its spread of late against
# early arrival is credited, as the timer does in a setup check.
proc common_credit {first second} {
  set common ""
  foreach one $first two $second {
    if {$one eq "" || $two eq "" || [get_full_name [lindex $one 0]] ne [get_full_name [lindex $two 0]]
        || [lindex $one 1] ne [lindex $two 1]} {
      break
    }
    set common $one
  }
  if {$common eq ""} {
    return 0.0
  }
  lassign $common pin edge
  return [expr {[arrival $pin arrival_max_$edge] - [arrival $pin arrival_min_$edge]}]
}

# ============================================================================
# Pointer bits
# ============================================================================

# Each lane buffer has a 6-bit Gray write pointer launched on the lane clock
# and a 6-bit Gray read pointer launched on core_clk, each bit captured by
# the first stage of its own synchronizer.
set pointer_bits 6

puts ""
puts "Gray pointers at $corner ($corner_name), parasitics $parasitics"
puts [format "limits: data-path delay %.3f ns, bit spread %.3f ns" $max_delay $max_spread]
if {[llength $ideal_clocks] > 0} {
  puts "no clock tree, so ideal: [join $ideal_clocks {, }]"
}
puts "delay: launch clock pin to capture D, late; late and early: arrival at D, launch latency included;"
puts "clock: early and late arrival at the capture clock pin. Spread: latest late less earliest early"
puts "over the bits, at D and less each capture clock, shared clock paths credited"
puts ""
puts [format "%-12s %3s  %8s  %8s  %8s  %8s  %8s" pointer bit delay late early clock_e clock_l]

set delay_over    0
set spread_over   0
set not_measured  0
set worst_spread  {0.0 none}
set worst_delay   {0.0 none}

for {set lane 0} {$lane < 4} {incr lane} {
  set buffer "u_lane_rx.g_lane\[$lane\].u_buffer"

  foreach pointer {write read} {
    set name "lane$lane.$pointer"
    set bits {}

    for {set bit 0} {$bit < $pointer_bits} {incr bit} {
      set failure [catch {
        set launch  [one_cell "$buffer.${pointer}_gray\[$bit\]*"]
        set capture [one_cell "$buffer.g_${pointer}_sync\[$bit\].u_sync.stage1*"]
        set launch_clock  [get_pins -of_objects $launch -filter "is_register_clock==1"]
        set capture_clock [get_pins -of_objects $capture -filter "is_register_clock==1"]
        set capture_data  [get_pins [get_full_name $capture]/D]

        # Rise and fall each end a path, and the later one counts. They are
        # asked for one by one, since the worst slack can fall on the earlier
        # edge, whose setup time is longer.
        set late ""
        foreach edge {max_rise max_fall} {
          set path_end [find_timing_paths -from $launch_clock -to $capture_data -path_delay $edge]
          if {[llength $path_end] != 1} {
            error "no $edge path from [get_full_name $launch_clock] to [get_full_name $capture_data]"
          }
          set path_arrival [expr {[[$path_end path] arrival] * 1e9}]
          if {$late eq "" || $path_arrival > $late} {
            set late $path_arrival
            set clocks [list [get_property $path_end startpoint_clock] [get_property $path_end endpoint_clock]]
          }
        }

        # The crossing has no hold check, so the min path is read as the pin's
        # early arrival. The pointer register must then be the pin's only
        # source.
        set sources [get_fanin -to $capture_data -startpoints_only]
        if {[llength $sources] != 1 || [get_full_name $sources] ne [get_full_name $launch_clock]} {
          error "[get_full_name $capture_data] has sources [lmap source $sources {get_full_name $source}]"
        }
        set early [expr {min([arrival $capture_data arrival_min_rise], [arrival $capture_data arrival_min_fall])}]
        if {abs($late - max([arrival $capture_data arrival_max_rise], [arrival $capture_data arrival_max_fall])) > 0.001} {
          error "path arrival $late differs from the late arrival at [get_full_name $capture_data]"
        }

        # An ideal clock reaches every register at its edge, with no latency
        set bit_row [dict create bit $bit late $late early $early launch_path {} capture_path {} \
          launch_late 0.0 clock_early 0.0 clock_late 0.0]
        if {[get_name [lindex $clocks 0]] ni $ideal_clocks} {
          dict set bit_row launch_late [arrival $launch_clock arrival_max_rise]
          dict set bit_row launch_path [clock_path $launch_clock]
        }
        if {[get_name [lindex $clocks 1]] ni $ideal_clocks} {
          dict set bit_row clock_early [arrival $capture_clock arrival_min_rise]
          dict set bit_row clock_late  [arrival $capture_clock arrival_max_rise]
          dict set bit_row capture_path [clock_path $capture_clock]
        }
      } message]
      if {$failure} {
        puts [format "%-12s %3d  not measured: %s" $name $bit $message]
        incr not_measured
        continue
      }

      set delay [expr {$late - [dict get $bit_row launch_late]}]
      dict set bit_row delay $delay
      lappend bits $bit_row
      set flag [expr {$delay > $max_delay ? "  delay over" : ""}]
      puts [format "%-12s %3d  %8.3f  %8.3f  %8.3f  %8.3f  %8.3f%s" $name $bit $delay $late $early \
        [dict get $bit_row clock_early] [dict get $bit_row clock_late] $flag]
      if {$delay > $max_delay} {
        incr delay_over
      }
      if {$delay > [lindex $worst_delay 0]} {
        set worst_delay [list $delay $name]
      }
    }

    if {[llength $bits] < 2} {
      continue
    }

    # Every bit late against every bit early, itself included
    set at_data  {-1e9}
    set at_clock {-1e9}
    set failure [catch {
      foreach later $bits {
        foreach earlier $bits {
          set launch_credit  [common_credit [dict get $later launch_path] [dict get $earlier launch_path]]
          set capture_credit [common_credit [dict get $later capture_path] [dict get $earlier capture_path]]
          set spread [expr {[dict get $later late] - [dict get $earlier early] - $launch_credit}]
          if {$spread > [lindex $at_data 0]} {
            set at_data [list $spread [dict get $later bit] [dict get $earlier bit] $launch_credit]
          }
          set spread [expr {$spread - [dict get $later clock_early] + [dict get $earlier clock_late] - $capture_credit}]
          if {$spread > [lindex $at_clock 0]} {
            set at_clock [list $spread [dict get $later bit] [dict get $earlier bit] \
              [expr {$launch_credit + $capture_credit}]]
          }
        }
      }
    } message]
    if {$failure} {
      puts [format "%-12s %3s  spread not measured: %s" $name "" $message]
      incr not_measured
      continue
    }

    set worst [tcl::mathfunc::max {*}[lmap bit_row $bits {dict get $bit_row delay}]]
    puts [format "%-12s %3s  %8.3f  spread %.3f at D (bit %d late, %d early, credit %.3f)" \
      $name max $worst {*}$at_data]
    puts [format "%-12s %3s  %8s  spread %.3f against capture clock (bit %d late, %d early, credit %.3f), %s to %s" \
      $name "" "" {*}$at_clock [get_name [lindex $clocks 0]] [get_name [lindex $clocks 1]]]
    foreach {view spread} [list "at D" [lindex $at_data 0] "against capture clock" [lindex $at_clock 0]] {
      if {$spread > $max_spread} {
        puts [format "%-12s %3s  spread over %.3f ns %s: %.3f ns" $name "" $max_spread $view $spread]
        incr spread_over
      }
      if {$spread > [lindex $worst_spread 0]} {
        set worst_spread [list $spread "$name $view"]
      }
    }
  }
}

# ============================================================================
# Verdict
# ============================================================================

set figures [format "largest spread %.3f ns (%s), largest delay %.3f ns (%s)" \
  {*}$worst_spread {*}$worst_delay]
set counts "spread over $spread_over, delay over $delay_over, not measured $not_measured"
puts ""
if {$spread_over + $delay_over + $not_measured > 0} {
  puts "gray_report $corner: FAIL ($counts), $figures"
  exit 1
}
puts "gray_report $corner: PASS, $figures"
exit 0
