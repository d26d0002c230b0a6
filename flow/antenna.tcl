# ============================================================================
# antenna.tcl : design rule and antenna repair after global routing
# ============================================================================

# Hold repair strings weak buffers on the long SRAM input nets and leaves
# their slew at up to 4 ns, so the design rules are repaired once more
estimate_parasitics -global_routing
repair_design

# Where repair split a port's loads, so that it reaches logic unbuffered
# (lane_rst_n1 and lane_rst_n3 on one layout), the port gets a buffer again
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {__(diode|buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|inv|clkinv)_} $master]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  if {[string match *clk* [$bterm getName]]} {
    continue
  }
  insert_buffer -net [get_nets [string map {[ \\[ ] \\]} [$net getName]]] -buffer_cell sky130_fd_sc_hd__buf_4 \
    -buffer_name "[regsub -all {[][]} [$bterm getName] _]port_buffer" -net_name "[regsub -all {[][]} [$bterm getName] _]port_net"
}

global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
