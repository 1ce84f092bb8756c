# ============================================================================
# cts.tcl
# Clock tree set-up ahead of the tree builder
# ============================================================================

# The tree is built and estimated on M5 and M6, leaves included.
set_wire_rc -clock -layer M5
set_routing_layers -clock M5-M6
