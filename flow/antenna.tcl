# ============================================================================
# antenna.tcl : antenna repair after global routing
# ============================================================================

repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
