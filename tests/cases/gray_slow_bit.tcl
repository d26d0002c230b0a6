# ============================================================================
# gray_slow_bit.tcl : one Gray pointer bit made 1.2 ns slower
# ============================================================================

# Sourced by the Gray pointer report after the parasitics. The wire into
# the first synchronizer stage of lane 1's read pointer bit 3 is given
# 1.2 ns, so that this pointer alone spreads by more than 1.0 ns at both
# corners while its delay stays far under 8 ns.
set stage [get_cells {u_lane_rx.g_lane[1].u_buffer.g_read_sync[3].u_sync.stage1*}]
set data  [get_pins [get_full_name $stage]/D]
set driver [get_pins -of_objects [get_nets -of_objects $data] -filter "direction==output"]
set_assigned_delay -net -from $driver -to $data 1.200
