# ============================================================================
# penobscot_sqm.sdc : block constraints, func and shift modes
# ============================================================================

# SQM_MODE selects the mode: func (default), shift, or flow. The flow mode
# is func with the test pins left free, so that layout repairs the shift
# paths and the reset trees that scan_mode opens as well.
set sqm_mode func
if {[info exists ::env(SQM_MODE)]} {
  set sqm_mode $::env(SQM_MODE)
}
if {$sqm_mode ni {func shift flow}} {
  error "SQM_MODE must be func, shift or flow, not $sqm_mode"
}
set test_free [expr {$sqm_mode eq "flow"}]
if {$test_free} {
  set sqm_mode func
}

set lanes {0 1 2 3}

# ============================================================================
# Clocks
# ============================================================================

# The tester drives every clock port at 40 ns in scan shift
if {$sqm_mode eq "func"} {
  set core_period  9.775
  set lane_period 39.100
  set apb_period  20.000
} else {
  set core_period 40.000
  set lane_period 40.000
  set apb_period  40.000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach lane $lanes {
  create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
}
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]

# Setup uncertainty is 3% of each period, rounded up to the picosecond
if {$sqm_mode eq "func"} {
  set core_setup 0.294
  set lane_setup 1.173
  set apb_setup  0.600
} else {
  set core_setup 1.200
  set lane_setup 1.200
  set apb_setup  1.200
}

set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -setup $lane_setup [get_clocks lane_clk*]
set_clock_uncertainty -setup $apb_setup  [get_clocks apb_clk]
set_clock_uncertainty -hold  0.050       [all_clocks]

# ============================================================================
# Test mode
# ============================================================================

if {$test_free} {
  # Both test pins are static while the chains capture and shift, so their
  # own paths are only bounded, which still gives scan_en a buffer tree
  set_max_delay 8.000 -ignore_clock_latency -from [get_ports {scan_mode scan_en}]
  set_false_path -hold -from [get_ports {scan_mode scan_en}]
} elseif {$sqm_mode eq "func"} {
  # Functional operation needs scan_mode and scan_en low
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift holds scan_mode high to bypass the reset synchronizers and scan_en
  # high to select the chains and open every clock gate
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]

  # The tester holds every reset inactive while the chains shift, and moves
  # a reset only with the clocks stopped (doc/integration.rst, scan test)
  set_case_analysis 1 [get_ports {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 apb_rst_n}]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so their own delays get 10%
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM views limit address and mask pins to 0.04 ns, which no cell can
# drive, so those pins are held to this design-wide limit instead
set_max_transition 0.750 [current_design]

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival core_clk]
set apb_outside  [at_mean_arrival apb_clk]
foreach lane $lanes {
  set lane_outside($lane) [at_mean_arrival lane_clk$lane]
}

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set res_outputs [get_ports {res_valid res_last res_data*}]

# Scan chains by clock: 0 to 15 core_clk, 16 to 19 lane_clk0 to 3, 20 apb_clk
proc chain_ports {direction first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "${direction}\[$chain\]"
  }
  return [get_ports $names]
}

if {$sqm_mode eq "func"} {

  # ---------------------------------------------------------------- core_clk
  set_input_delay  {*}$core_outside -max 4.400 [get_ports time_mark]
  set_input_delay  {*}$core_outside -min 0.000 [get_ports time_mark]
  set_input_delay  {*}$core_outside -max 4.900 [get_ports res_ready]
  set_input_delay  {*}$core_outside -min 0.000 [get_ports res_ready]
  set_output_delay {*}$core_outside -max 4.900 $res_outputs
  set_output_delay {*}$core_outside -min 0.000 $res_outputs

  # ---------------------------------------------------------------- lanes
  # Lane data is specified against the lane clock at the pin, so these
  # delays take no reference pin
  foreach lane $lanes {
    set_input_delay -clock lane_clk$lane -max 16.000 [get_ports lane_data$lane*]
    set_input_delay -clock lane_clk$lane -min  2.000 [get_ports lane_data$lane*]
  }

  # ---------------------------------------------------------------- apb_clk
  set_input_delay  {*}$apb_outside -max 8.000 $apb_inputs
  set_input_delay  {*}$apb_outside -min 0.000 $apb_inputs
  set_output_delay {*}$apb_outside -max 8.000 $apb_outputs
  set_output_delay {*}$apb_outside -min 0.000 $apb_outputs

  # ---------------------------------------------------------------- scan ports
  # Scan outputs stay connected to the last flop of each chain, so they keep
  # a budget of 20% of their chain's period in functional mode too
  set core_scan [expr {0.2 * $core_period}]
  set lane_scan [expr {0.2 * $lane_period}]
  set apb_scan  [expr {0.2 * $apb_period}]

  set_input_delay  {*}$core_outside -max $core_scan [chain_ports scan_in 0 15]
  set_input_delay  {*}$core_outside -min 0.000      [chain_ports scan_in 0 15]
  set_output_delay {*}$core_outside -max $core_scan [chain_ports scan_out 0 15]
  set_output_delay {*}$core_outside -min 0.000      [chain_ports scan_out 0 15]
  foreach lane $lanes {
    set chain [expr {16 + $lane}]
    set_input_delay  {*}$lane_outside($lane) -max $lane_scan [chain_ports scan_in $chain $chain]
    set_input_delay  {*}$lane_outside($lane) -min 0.000      [chain_ports scan_in $chain $chain]
    set_output_delay {*}$lane_outside($lane) -max $lane_scan [chain_ports scan_out $chain $chain]
    set_output_delay {*}$lane_outside($lane) -min 0.000      [chain_ports scan_out $chain $chain]
  }
  set_input_delay  {*}$apb_outside -max $apb_scan [chain_ports scan_in 20 20]
  set_input_delay  {*}$apb_outside -min 0.000     [chain_ports scan_in 20 20]
  set_output_delay {*}$apb_outside -max $apb_scan [chain_ports scan_out 20 20]
  set_output_delay {*}$apb_outside -min 0.000     [chain_ports scan_out 20 20]

} else {

  # ---------------------------------------------------------------- shift
  # The tester gives every port 8 ns against its own clock
  set core_ports [concat [get_ports {time_mark res_ready}] [chain_ports scan_in 0 15]]
  set_input_delay  {*}$core_outside -max 8.000 $core_ports
  set_input_delay  {*}$core_outside -min 0.000 $core_ports
  set core_ports [concat $res_outputs [chain_ports scan_out 0 15]]
  set_output_delay {*}$core_outside -max 8.000 $core_ports
  set_output_delay {*}$core_outside -min 0.000 $core_ports

  foreach lane $lanes {
    set chain [expr {16 + $lane}]
    set lane_ports [concat [get_ports lane_data$lane*] [chain_ports scan_in $chain $chain]]
    set_input_delay  {*}$lane_outside($lane) -max 8.000 $lane_ports
    set_input_delay  {*}$lane_outside($lane) -min 0.000 $lane_ports
    set_output_delay {*}$lane_outside($lane) -max 8.000 [chain_ports scan_out $chain $chain]
    set_output_delay {*}$lane_outside($lane) -min 0.000 [chain_ports scan_out $chain $chain]
  }

  set apb_ports [concat $apb_inputs [chain_ports scan_in 20 20]]
  set_input_delay  {*}$apb_outside -max 8.000 $apb_ports
  set_input_delay  {*}$apb_outside -min 0.000 $apb_ports
  set apb_ports [concat $apb_outputs [chain_ports scan_out 20 20]]
  set_output_delay {*}$apb_outside -max 8.000 $apb_ports
  set_output_delay {*}$apb_outside -min 0.000 $apb_ports
}

# ============================================================================
# Resets
# ============================================================================

# Every reset is asserted asynchronously and released through synchronizers
# (bypassed in scan_mode), so its pin has no clock. Each path from it is
# bounded to 8 ns and has no removal check. In shift the pins are constant.
if {$sqm_mode eq "func"} {
  foreach reset {core_rst_n lane_rst_n0 lane_rst_n1 lane_rst_n2 lane_rst_n3 apb_rst_n} {
    set_max_delay 8.000 -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
  }
}

# ============================================================================
# Clock-domain crossings
# ============================================================================

# A crossing has no fixed phase between launch and capture, so it is bounded
# by its data-path delay alone and has no hold check
proc bound_crossing {from to} {
  set_max_delay 8.000 -ignore_clock_latency -from $from -to $to
  set_false_path -hold -from $from -to $to
}

# ---------------------------------------------------------------- lanes
foreach lane $lanes {
  set buffer "u_lane_rx.g_lane\[$lane\].u_buffer"

  # Gray write pointer, lane clock to core_clk, one synchronizer per bit
  bound_crossing [get_cells $buffer.write_gray*] [get_pins $buffer.g_write_sync*.u_sync.stage1*/D]

  # Gray read pointer, core_clk back to the lane clock
  bound_crossing [get_cells $buffer.read_gray*] [get_pins $buffer.g_read_sync*.u_sync.stage1*/D]

  # Buffer words are read only behind the synchronized write pointer, so
  # they are stable when the core captures them
  bound_crossing [get_cells $buffer.g_word*.word_data*] [get_clocks core_clk]
}

# ---------------------------------------------------------------- APB bridge
# Request toggle, apb_clk to core_clk
bound_crossing [get_cells u_apb_front.request_toggle*] [get_pins u_apb_bridge.u_request_sync.stage1*/D]

# Held request: address, direction and write data stay stable from the
# request toggle until the response, and the core samples them only after
# the toggle has passed its synchronizer
bound_crossing [get_cells {u_apb_front.request_address* u_apb_front.request_write* u_apb_front.request_wdata*}] [get_clocks core_clk]

# Acknowledge toggle and ready flag, core_clk to apb_clk
bound_crossing [get_cells u_apb_bridge.response_toggle*] [get_pins u_apb_front.u_response_sync.stage1*/D]
bound_crossing [get_cells u_apb_bridge.core_ready*] [get_pins u_apb_front.u_ready_sync.stage1*/D]

# Held response: read data and error are loaded before the acknowledge
# toggle and read by the APB side only after it has passed its synchronizer
bound_crossing [get_cells {u_reg_fabric.done_rdata* u_reg_fabric.done_error*}] [get_clocks apb_clk]
