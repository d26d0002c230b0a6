# ============================================================================
# route.tcl : global routing capacity and padding
# ============================================================================

source $::env(FLOW_HOOKS)/placement.tcl

# Lower layers keep more room for pin access. Set here and not in the
# floorplan, because the placer reads the adjustments too and packs cells
# against them.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4 -clock met3-met4
