# ============================================================================
# gray_report.tcl : Gray pointer delay and bit spread
# ============================================================================

set usage {usage: LAYOUT_DEF=build/penobscot_sqm/final.def [SLOW_SPEF=... FAST_SPEF=...]
       [GRAY_MAX_DELAY_NS=8.0] [GRAY_MAX_SPREAD_NS=1.0] [CHECK_THREADS=4] [REPORT_CORNER=slow|fast]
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
set corner_lib [dict get {slow sky130_fd_sc_hd__ss_100C_1v60 fast sky130_fd_sc_hd__ff_n40C_1v95} $corner]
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

set spef [setting [string toupper $corner]_SPEF ""]
if {$spef ne ""} {
  read_spef $spef
  set parasitics "from [file tail $spef]"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (set_wire_rc), not extracted"
}

# ============================================================================
# Pointer bits
# ============================================================================

# Each lane buffer has a 6-bit Gray write pointer launched on the lane clock
# and a 6-bit Gray read pointer launched on core_clk, each bit captured by
# the first stage of its own synchronizer.
set pointer_bits 6

proc one_cell {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    return [llength $cells]
  }
  return $cells
}

# An ideal clock reaches every register at its edge, with no latency
proc clock_latency {pin clock} {
  if {[get_name $clock] in $::ideal_clocks} {
    return 0.0
  }
  return [get_property $pin arrival_max_rise]
}

puts ""
puts "Gray pointers at $corner ([string range $corner_lib 17 end]), parasitics $parasitics"
puts [format "limits: data-path delay %.3f ns, bit spread %.3f ns" $max_delay $max_spread]
if {[llength $ideal_clocks] > 0} {
  puts "no clock tree, so ideal: [join $ideal_clocks {, }]"
}
puts "delay: launch clock pin to capture D pin; arrival: at D, launch latency included;"
puts "capture: latency of the capture clock pin; relative: arrival less capture latency"
puts ""
puts [format "%-16s %3s  %10s  %10s  %10s  %10s" pointer bit delay_ns arrival_ns capture_ns relative_ns]

set problems 0

for {set lane 0} {$lane < 4} {incr lane} {
  set buffer "u_lane_rx.g_lane\[$lane\].u_buffer"

  foreach pointer {write read} {
    set name "lane$lane.$pointer"
    set delays    {}
    set arrivals  {}
    set relatives {}

    for {set bit 0} {$bit < $pointer_bits} {incr bit} {
      set launch  [one_cell "$buffer.${pointer}_gray\[$bit\]*"]
      set capture [one_cell "$buffer.g_${pointer}_sync\[$bit\].u_sync.stage1*"]
      if {[string is integer $launch] || [string is integer $capture]} {
        set which [expr {[string is integer $launch] ? "launch $launch" : "capture $capture"}]
        puts [format "%-16s %3d  missing: %s registers found, 1 expected" $name $bit $which]
        incr problems
        continue
      }

      set launch_clock  [get_pins -of_objects $launch -filter "is_register_clock==1"]
      set capture_clock [get_pins -of_objects $capture -filter "is_register_clock==1"]
      set capture_data  [get_pins [get_full_name $capture]/D]

      # Rise and fall each end a path, and the later one counts
      set arrival ""
      foreach path_end [find_timing_paths -from $launch_clock -to $capture_data -path_delay max \
          -endpoint_path_count 2 -unique_paths_to_endpoint] {
        set path_arrival [expr {[[$path_end path] arrival] * 1e9}]
        if {$arrival eq "" || $path_arrival > $arrival} {
          set arrival $path_arrival
          set clocks [list [get_property $path_end startpoint_clock] [get_property $path_end endpoint_clock]]
        }
      }
      if {$arrival eq ""} {
        puts [format "%-16s %3d  missing path from %s to %s" $name $bit \
          [get_full_name $launch_clock] [get_full_name $capture_data]]
        incr problems
        continue
      }

      set delay    [expr {$arrival - [clock_latency $launch_clock [lindex $clocks 0]]}]
      set capture_latency [clock_latency $capture_clock [lindex $clocks 1]]
      set relative [expr {$arrival - $capture_latency}]
      lappend delays $delay
      lappend arrivals $arrival
      lappend relatives $relative

      set flag [expr {$delay > $max_delay ? "  over" : ""}]
      puts [format "%-16s %3d  %10.3f  %10.3f  %10.3f  %10.3f%s" $name $bit $delay $arrival \
        $capture_latency $relative $flag]
      if {$delay > $max_delay} {
        incr problems
      }
    }

    if {[llength $arrivals] < 2} {
      continue
    }

    # The spread is taken both at the capture pins (arrivals with the launch
    # latency) and against each capture flop's own clock, and the larger of
    # the two is held to the limit
    set arrivals  [lsort -real $arrivals]
    set relatives [lsort -real $relatives]
    set spread_arrival  [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    set spread_relative [expr {[lindex $relatives end] - [lindex $relatives 0]}]
    set spread [expr {max($spread_arrival, $spread_relative)}]
    set worst  [lindex [lsort -real $delays] end]
    set flag [expr {$spread > $max_spread ? "  spread over" : ""}]
    puts [format "%-16s %3s  %10.3f  spread %.3f at capture, %.3f against capture clock, %s to %s%s" \
      $name max $worst $spread_arrival $spread_relative [get_name [lindex $clocks 0]] \
      [get_name [lindex $clocks 1]] $flag]
    if {$spread > $max_spread} {
      incr problems
    }
  }
}

puts ""
if {$problems > 0} {
  puts "gray_report $corner: FAIL, $problems problem(s)"
  exit 1
}
puts "gray_report $corner: PASS"
exit 0
