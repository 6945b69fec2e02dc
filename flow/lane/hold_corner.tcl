# ============================================================================
# hold_corner.tcl : lane hold repair with one corner loaded
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] eco.tcl]
source $::env(LANE_HOOKS)

# With one corner loaded, the port budgets count from the register nearest
# that corner's own mean arrival, as in sign-off. With three loaded, one
# register serves all corners, and input hold at FF read up to 10 ps better.
define_corners $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $::env(LAYER_RC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads

extract_for_timing $::env(RC_RULES)
report_stage_timing "before repair"

if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::env(CORNER)] min]] < $hold_margin} {
  repair_routed_hold
  report_stage_timing "after repair"
}

write_db $::env(OUT_DB)
