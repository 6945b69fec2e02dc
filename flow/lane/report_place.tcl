# ============================================================================
# report_place.tcl : lane timing and congestion after placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)

# wire RC
source $::env(LAYER_RC)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads

# placement estimate
estimate_parasitics -placement
puts [format "placement: wns %.1f ps, tns %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# global route estimate
global_route -verbose -allow_congestion
estimate_parasitics -global_routing
puts [format "global route: wns %.1f ps, tns %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
report_design_area

# worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
