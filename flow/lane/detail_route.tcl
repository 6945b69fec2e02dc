# ============================================================================
# detail_route.tcl : lane detailed route and extracted timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco.tcl]
source $::env(LANE_HOOKS)

read_corner_libraries
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $::env(LAYER_RC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads

# detailed route
route_in_detail
extract_for_timing $::env(RC_RULES)
report_stage_timing "detailed route"
report_clock_spread "detailed route"

# hold repair on the extracted wires
# The global route's estimate reads hold some picoseconds better than the
# extracted wires do, so hold is repaired once more at all corners.
repair_routed_hold
report_stage_timing "after repair"
report_clock_spread "after repair"

write_db $::env(OUT_DB)
