# ============================================================================
# layout_hooks.tcl : router commands behind the layout scripts' procedures
# ============================================================================

# clock tree with a bound on its skew
proc build_clock_tree {buffers root_buffer max_skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew
}

# late rising arrival at a pin, in ps
proc late_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# routed wires handed to the timer, every net extracted in full
proc extract_routed {rules} {
  extract_parasitics -ext_model_file $rules -exact -for_timing
}

# setup, hold and limits on extracted wires, rerouting what changes
proc repair_routed {setup_margin hold_margin rules route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -exact] -route_args $route_args
}

# opens and dangling wires
proc check_routes {} {
  check_wiring
}
