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

# Barred SLVT cells are put first at the next larger SLVT drive of their
# name, where the kit has one, and else at the same drive in LVT, as the
# ECO would choose on a critical path. All of them at LVT bound that cost
# from above. The three-input gates, barred in every Vt, keep their own
# timing here, so the pairs that replace them are not forecast.
proc drive_of {name} {
  if {![regexp {^(.*?)x(p?)([0-9]+)$} $name -> prefix point digits]} {
    return ""
  }
  if {$point eq "p"} {
    return [list $prefix [expr {double("0.$digits")}]]
  }
  return [list $prefix [expr {double($digits)}]]
}

proc next_slvt_drive {master} {
  set base [string map {_ASAP7_75t_SL ""} $master]
  lassign [drive_of $base] prefix drive
  if {$prefix eq ""} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![string match *_ASAP7_75t_SL $name]} {
        continue
      }
      lassign [drive_of [string map {_ASAP7_75t_SL ""} $name]] other other_drive
      if {$other ne $prefix || $other_drive <= $drive} {
        continue
      }
      if {$best eq "" || $other_drive < $best_drive} {
        set best $name
        set best_drive $other_drive
      }
    }
  }
  return $best
}

# barred SLVT instances outside the three-input rule, which bars every Vt
set slvt_barred {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $master] && [lsearch -exact $kit_dont_use $master] >= 0
      && [lsearch -exact $kit_dont_use [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]] < 0} {
    lappend slvt_barred [list [$inst getName] $master]
  }
}

proc replace_barred {rule} {
  array set target {}
  set count 0
  foreach entry $::slvt_barred {
    lassign $entry name master
    if {![info exists target($master)]} {
      set target($master) [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
      if {$rule eq "next drive" && [next_slvt_drive $master] ne ""} {
        set target($master) [next_slvt_drive $master]
      }
    }
    if {[[ord::get_db] findMaster $target($master)] ne "NULL"} {
      replace_cell $name $target($master)
      incr count
    }
  }
  return $count
}

set swapped [replace_barred "next drive"]
puts "forecast $level $stage: barred SLVT instances at the next SLVT drive or else LVT $swapped"
report_forecast "update capacitance, barred SLVT at the next drive or LVT"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1

set swapped [replace_barred "lvt"]
puts "forecast $level $stage: barred SLVT instances put at LVT $swapped"
report_forecast "update capacitance, barred SLVT at LVT"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1
