# ============================================================================
# view_probes.tcl : port arcs compared between block and timing view
# ============================================================================

# Each probe times one port against its clock with the specification's port
# budget as a plain delay at the pin, so that the routed block and its
# timing view see exactly the same constraint.
#   port             clock      max (ns)  min (ns)
set view_probes {
  apb_psel          apb_clk      8.000     0.000
  apb_pwdata[17]    apb_clk      8.000     0.000
  lane_data0[0]     lane_clk0   16.000     2.000
  lane_data1[7]     lane_clk1   16.000     2.000
  lane_data2[3]     lane_clk2   16.000     2.000
  lane_data3[5]     lane_clk3   16.000     2.000
  res_valid         core_clk     4.900     0.000
  res_data[31]      core_clk     4.900     0.000
}

set probe_driver sky130_fd_sc_hd__buf_4
set probe_load   0.020

# ----------------------------------------------------------------------------
# Probe constraints
# ----------------------------------------------------------------------------

proc apply_probes {} {
  foreach {name clock late early} $::view_probes {
    set port [get_ports $name]
    if {[llength $port] != 1} {
      error "probe port $name not found"
    }
    if {[get_property $port direction] eq "input"} {
      unset_input_delay -clock [get_clocks $clock] $port
      set_input_delay -clock [get_clocks $clock] -max $late  $port
      set_input_delay -clock [get_clocks $clock] -min $early $port
      set_driving_cell -lib_cell $::probe_driver -pin X $port
    } else {
      unset_output_delay -clock [get_clocks $clock] $port
      set_output_delay -clock [get_clocks $clock] -max $late  $port
      set_output_delay -clock [get_clocks $clock] -min $early $port
      set_load $::probe_load $port
    }
  }
}

# ----------------------------------------------------------------------------
# Worst slack per probe and check
# ----------------------------------------------------------------------------

# One line per probe and check: port, setup or hold, slack in ns
proc probe_slacks {} {
  set lines {}
  foreach {name clock late early} $::view_probes {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths $side $port -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        set worst none
      } else {
        set worst [format %.4f $worst]
      }
      lappend lines [list $name $check $worst]
    }
  }
  return $lines
}
