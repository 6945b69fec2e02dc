# ============================================================================
# report_route.tcl : routed lane timing and clock tree at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LANE_HOOKS)

define_corners $::env(CORNER)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $::env(LAYER_RC)
set_thread_count $place_threads
extract_for_timing $::env(RC_RULES)

# summary
report_stage_timing "final"
report_clock_spread "final"

set clock_slew 0.0
foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock == 1"] {
  set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
}
puts [format "final: %s clock pin slew at most %.1f ps" $::env(CORNER) $clock_slew]
report_design_area

# worst paths
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
