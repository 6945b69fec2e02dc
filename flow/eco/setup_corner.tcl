# ============================================================================
# setup_corner.tcl : ECO setup repair with the slow corner alone
# ============================================================================

source $::env(LEVEL_SETTINGS)
source [file join [file dirname [info script]] .. lane corners.tcl]
source [file join [file dirname [info script]] .. lane eco.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] replace.tcl]
source $::env(LANE_HOOKS)
source $::env(ECO_HOOKS)
source $::env(KIT_UPDATE)/dont_use.tcl

# The hold buffers of the FF session are placed with FF loaded alone, so
# they can take setup slack at SS that only this session sees.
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
set block [ord::get_db_block]
set clock_cells [lock_clock_tree $block]

extract_for_timing $::env(RC_RULES)
report_stage_timing "eco setup before"

if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $::env(CORNER)] max]] < $setup_margin} {
  set repair_cells [cell_snapshot $block]
  global_route -start_incremental
  repair_eco_setup $setup_margin
  legalize_changes $block $repair_cells
  drop_wires [signal_nets [changed_cells $block $repair_cells]]
  global_connect
  global_route -end_incremental
  route_in_detail
  extract_for_timing $::env(RC_RULES)
  report_stage_timing "eco setup after"
}

release_cells $clock_cells
write_db $::env(OUT_DB)
