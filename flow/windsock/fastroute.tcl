# ============================================================================
# fastroute.tcl
# Global routing layers and adjustments
# ============================================================================

set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Clock trees route on M5 and M6 only.
set_routing_layers -clock M5-M6
