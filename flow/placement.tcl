# ============================================================================
# placement.tcl : padding ahead of each legalization
# ============================================================================

# A tie cell abutting some cells (o21ai_0, and3_1) breaks rule npc.2, so it
# keeps one site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
