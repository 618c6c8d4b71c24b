# ============================================================================
# route_layers.tcl  Global-route capacity by layer
# ============================================================================

# The first pass of detailed routing left most of its violations on M2 and
# M3 (end-of-line keep-out, shorts, spacing), while M5 and M6 carried a
# tenth of the wire. Less capacity on the low layers moves long nets up
# before the router sees them. It is set here rather than in the floorplan,
# because the placer's routability mode reads it too and would spread cells.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5-$::env(MAX_ROUTING_LAYER) 0.10
