# ============================================================================
# eco_hooks.tcl : router commands behind the ECO's repair procedures
# ============================================================================

# setup repair, unchanged cells in place
proc repair_eco_setup {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
}

# hold repair at every loaded corner, unchanged cells in place
proc repair_eco_hold {setup_margin hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_cell_moves
}

# Rounds of repair on extracted wires, each routed and extracted again, that
# go on for any gain, since the ECO ends short of the target more often than
# a full run does.
proc repair_eco_routed {setup_margin hold_margin rules route_args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules -exact] -route_args $route_args -all_gains -more_rounds
}
