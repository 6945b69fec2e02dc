# ============================================================================
# global_route.tcl : lane global route and timing repair on its wires
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $::env(LAYER_RC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads

# global route
global_route -congestion_report_file $::env(CONGESTION_REPORT) -verbose
estimate_parasitics -global_routing
report_stage_timing "global route"

# repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

# fresh routes for the guides and the final overflow
global_route -congestion_report_file $::env(CONGESTION_REPORT) -verbose
estimate_parasitics -global_routing
report_stage_timing "after repair"
report_clock_spread "after repair"
report_design_area

write_db $::env(OUT_DB)
