# ============================================================================
# detail_route.tcl : top detailed route and repair on extracted wires
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_HOOKS)
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# wire RC and don't-use cells
source $::env(LAYER_RC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads

# route
set route_args [list -output_drc $::env(REPORT_DIR)/route_drc.rpt \
  -bottom_routing_layer $route_layer_min -top_routing_layer $route_layer_max]
detailed_route {*}$route_args -verbose 1

# repair on extracted wires
repair_routed $setup_margin $hold_margin $::env(RC_RULES) $route_args
check_routes

write_db $::env(OUT_DB)
