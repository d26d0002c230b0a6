# ============================================================================
# antenna.tcl : design rule and antenna repair after global routing
# ============================================================================

# Hold repair strings weak buffers on the long SRAM input nets and leaves
# their slew at up to 4 ns, so the design rules are repaired once more
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
