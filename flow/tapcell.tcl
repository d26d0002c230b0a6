# ============================================================================
# tapcell.tcl : row keep-outs around the SRAMs and well taps
# ============================================================================

# A row piece narrower than the tap pitch beside a macro gets no tap, so
# pieces under 14 um are dropped with the rows cut around each SRAM.
tapcell \
  -distance       13 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x   4 \
  -halo_width_y   2 \
  -row_min_width  14
