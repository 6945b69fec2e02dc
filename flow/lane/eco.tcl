# ============================================================================
# eco.tcl : lane detailed route and hold repair on routed wires
# ============================================================================

proc route_in_detail {} {
  lassign [split $::signal_layers -] bottom_layer top_layer
  detailed_route \
    -output_drc $::env(DRC_REPORT) \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -verbose 1
}

# The new buffers are placed among the routed cells and routed
# incrementally, and the timer then reads freshly extracted wires.
proc repair_routed_hold {} {
  global_route -start_incremental
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin
  detailed_placement
  check_placement -verbose
  global_connect
  global_route -end_incremental
  route_in_detail
  extract_for_timing $::env(RC_RULES)
}
