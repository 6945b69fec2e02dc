# ============================================================================
# corners.tcl : lane timing corners and stage timing report
# ============================================================================

# slow, typical and fast corners
# Setup is repaired at the slow corner and hold at all three. The SRAMs have
# one typical view, which serves every corner under the constraints' derate.
proc read_corner_libraries {} {
  define_corners SS TT FF
  foreach {corner files} [list SS $::env(LIB_FILES) TT $::env(TYPICAL_LIB_FILES) FF $::env(FAST_LIB_FILES)] {
    foreach lib $files {
      read_liberty -corner $corner $lib
    }
  }
}

# one line a corner
proc report_stage_timing {stage} {
  foreach scene [sta::scenes] {
    puts [format "%s: %s setup wns %.1f ps, tns %.1f ps, hold wns %.1f ps, tns %.1f ps" \
      $stage [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# clock latency and port register spread, a corner at a time
# Registers on port paths are held to the mean arrival of all registers,
# which the port budgets count from.
proc report_clock_spread {stage} {
  set port_pins {}
  set inputs [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells]
  set outputs [get_fanin -to [all_outputs] -startpoints_only -only_cells]
  foreach cell [concat $inputs $outputs] {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      dict set port_pins [get_full_name $clock_pin] 1
    }
  }
  dict for {corner pins} [::clock_arrival::sinks $::clock_port] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    dict for {pin time} $pins {
      if {[dict exists $port_pins [get_full_name $pin]]} {
        set worst [expr {max($worst, abs($time - $mean))}]
      }
    }
    puts [format "%s: %s clock latency %.1f to %.1f ps, mean %.1f ps, %d port registers within %.1f ps of it" \
      $stage $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean \
      [dict size $port_pins] $worst]
  }
}
