# ============================================================================
# kit_whatif.tcl : placed level timed with the late kit update
# ============================================================================

# Test notes: a copy of the placed lane with 6,225 cells swapped to their
# barred SLVT twins (build/checks/bad/whatif/) fails on those cells.

source $::env(LEVEL_SETTINGS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
set level [[ord::get_db_block] getName]

# late kit update
source $::env(KIT_UPDATE)/layer_rc.tcl
source $::env(KIT_UPDATE)/dont_use.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads

# cells that the update takes away
set barred {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[lsearch -exact $kit_dont_use [[$inst getMaster] getName]] >= 0} {
    lappend barred "[$inst getName] ([[$inst getMaster] getName])"
  }
}
puts "don't-use cells placed: [llength $barred]"
foreach item [lrange $barred 0 19] {
  puts "  $item"
}

# timing at global route
global_route -allow_congestion
estimate_parasitics -global_routing
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set failing [sta::endpoint_violation_count max]
puts [format "whatif: wns %.1f ps, tns %.1f ps, %d failing endpoints" $wns $tns $failing]

# worst paths
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
report_tns -digits 1

if {$wns < 0 || [llength $barred] > 0} {
  set verdict FAIL
} else {
  set verdict pass
}
puts [format "kit what-if %s: %s, wns %.1f ps, tns %.1f ps, %d don't-use cells" \
  $level $verdict $wns $tns [llength $barred]]
exit [expr {$verdict eq "pass" ? 0 : 1}]
