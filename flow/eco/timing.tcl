# ============================================================================
# timing.tcl : one level timed at one corner and mode, a report
# ============================================================================

source $::env(LEVEL_SETTINGS)
source $::env(LAYOUT_HOOKS)

# One corner a session, so that no view mixes corners.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set block [ord::get_db_block]

source $::env(LAYER_RC)
set_thread_count $place_threads
extract_routed $::env(RC_RULES)

# summary
puts [format "eco timing %s %s %s %s: setup wns %.1f ps, tns %.1f ps, %d failing, hold wns %.1f ps, tns %.1f ps, %d failing" \
  [$block getName] $::env(STATE) $::env(ARS_MODE) $::env(CORNER) \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max] \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]

# worst paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
