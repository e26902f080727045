# Repair on extracted wires after the detailed route

# Repair hold, setup and slew on the router's wires, route the changes and extract again, up to three rounds.
# Extract every net exactly, so that the repair reads the wires as the final report does.
repair_routed_timing -rounds 3 -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::platform/rcx_patterns.rules -exact] \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
