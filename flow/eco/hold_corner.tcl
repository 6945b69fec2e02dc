# ============================================================================
# hold_corner.tcl : ECO hold repair with one corner loaded
# ============================================================================

source $::env(LEVEL_SETTINGS)
source [file join [file dirname [info script]] .. lane corners.tcl]
source [file join [file dirname [info script]] .. lane eco.tcl]
source [file join [file dirname [info script]] replace.tcl]
source $::env(LANE_HOOKS)
source $::env(KIT_UPDATE)/dont_use.tcl

# With one corner loaded, the port budgets count from that corner's own
# mean arrival, as in sign-off, which reads input hold at FF some ps worse
# than the three corners of the ECO stage do.
define_corners $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $::env(LAYER_RC)
eco_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads
set clock_cells [lock_clock_tree [ord::get_db_block]]

extract_for_timing $::env(RC_RULES)
report_stage_timing "eco hold before"

if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::env(CORNER)] min]] < $hold_margin} {
  repair_routed_hold
  report_stage_timing "eco hold after"
}

release_cells $clock_cells
write_db $::env(OUT_DB)
