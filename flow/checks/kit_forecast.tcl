# ============================================================================
# kit_forecast.tcl : level timed with the late kit update, a report only
# ============================================================================

source $::env(LEVEL_SETTINGS)
source $::env(LAYOUT_HOOKS)

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set stage $::env(STAGE)
if {$stage eq "routed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set block [ord::get_db_block]
set level [$block getName]
set_thread_count $place_threads

# barred instances by cell
source $::env(KIT_UPDATE)/dont_use.tcl
array set barred {}
set barred_total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[lsearch -exact $kit_dont_use $master] >= 0} {
    incr barred($master)
    incr barred_total
  }
}
puts "forecast $level $stage: barred instances $barred_total"
foreach master [lsort [array names barred]] {
  puts [format "  barred %-28s %6d" $master $barred($master)]
}

proc report_forecast {label} {
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set failing [sta::endpoint_violation_count max]
  puts [format "forecast %s %s, %s: setup %.1f ps, tns %.1f ps, %d failing endpoints" \
    $::level $::stage $label $wns $tns $failing]
}

# installed kit, then the update's wire capacitance
if {$stage eq "placed"} {
  source $::env(LAYER_RC)
  set_routing_layers -signal $signal_layers -clock $clock_layers
  global_route -allow_congestion
  estimate_parasitics -global_routing
  report_forecast "installed kit"
  source $::env(KIT_UPDATE)/layer_rc.tcl
  estimate_parasitics -global_routing
} else {
  extract_routed $::env(RC_RULES)
  report_forecast "installed kit"
  extract_routed $::env(KIT_UPDATE)/rcx_patterns.rules
}
report_forecast "update capacitance"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1

# Barred SLVT cells at the same drive in LVT bound the cost of replacing
# them from above, since the ECO may take a larger SLVT drive instead. The
# three-input gates keep their own timing here.
set swapped 0
foreach master [array names barred] {
  if {![string match *_ASAP7_75t_SL $master]} {
    continue
  }
  set twin [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    continue
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      replace_cell [$inst getName] $twin
      incr swapped
    }
  }
}
puts "forecast $level $stage: barred SLVT instances put at LVT $swapped"
report_forecast "update capacitance, barred SLVT at LVT"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
