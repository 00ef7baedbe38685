# ============================================================================
# top_route_layers.tcl : the top's global-route layers and adjustments
# ============================================================================

# Sourced by the global route stage and by its repair stage, whose
# incremental route must see the same layers and reserves.

# The global router blocks its top layer over any block that is obstructed
# up to the layer below, so with M7 on top the tiles' M6 obstruction took
# every M7 track over them. The route is given M8 too, with no capacity, so
# M7 stays open over the tiles and M8 carries no signal.
set route_top_layer [expr {[info exists ::env(GRT_TOP_LAYER)] ? $::env(GRT_TOP_LAYER) : "M8"}]
set_routing_layers -signal $min_routing_layer-$route_top_layer -clock M4-$route_top_layer

# M7 is the only signal layer over the tiles and reaches no cell pin, so it
# keeps every track. The reserve shrinks going up from M2, where the cells'
# pins are reached and the stock 0.25 stays.
set top_route_adjustments [expr {[info exists ::env(GRT_ADJUSTMENTS)] ? $::env(GRT_ADJUSTMENTS) : \
  "M2 $global_route_adjustment M3 0.2 M4 0.15 M5 0.1 M6 0.1 M7 0.0 M8 1.0"}]
foreach {layer adjustment} $top_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
