# ============================================================================
# detail_route.tcl : lane detailed route and extracted timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_corner_libraries
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $::env(KIT_UPDATE)/layer_rc.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads

# detailed route
lassign [split $signal_layers -] bottom_layer top_layer
proc route_in_detail {} {
  detailed_route \
    -output_drc $::env(DRC_REPORT) \
    -bottom_routing_layer $::bottom_layer \
    -top_routing_layer $::top_layer \
    -verbose 1
}
route_in_detail

# extracted timing
set rules $::env(KIT_UPDATE)/rcx_patterns.rules
extract_parasitics -ext_model_file $rules -for_timing
report_stage_timing "detailed route"
report_clock_spread "detailed route"

# hold repair on the extracted wires
# The global route's estimate read hold at the SRAM inputs some 25 ps better
# than the extracted wires do, so hold is repaired once more here and the
# new buffers are routed incrementally.
source $::env(KIT_UPDATE)/dont_use.tcl
set_dont_use [concat $dont_use_cells $kit_dont_use]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
route_in_detail

extract_parasitics -ext_model_file $rules -for_timing
report_stage_timing "after repair"
report_clock_spread "after repair"

write_db $::env(OUT_DB)
