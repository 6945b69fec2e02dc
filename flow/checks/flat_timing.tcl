# ============================================================================
# flat_timing.tcl : routed timing across the hierarchy, one corner
# ============================================================================

# inputs
set corner $::env(CORNER)
set level  $::env(LEVEL)
set mode   $::env(ARS_MODE)
set label  "$::env(LABEL) $mode $corner"

proc need {path} {
  if {![file isfile $path]} {
    error "$::label: not run, $path is missing"
  }
}

foreach path [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(SDC) $::env(SPEF)] {
  need $path
}
foreach {instance spef} $::env(BLOCK_SPEF) {
  need $spef
}

# design
define_corners $corner
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $level

# Liberty has no view of the fillers and taps, so they link as empty boxes.
# Any other cell without a view would hide a path, and stops the check.
set unviewed {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  if {[llength [get_lib_cells -quiet */$master]] == 0 && ![string match {*FILLER*} $master]
      && ![string match {TAPCELL*} $master]} {
    dict incr unviewed $master
  }
}
if {[dict size $unviewed]} {
  error "$label: not run, cells without a timing view: $unviewed"
}

# constraints
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The top's constraints derate only its own SRAMs. The lanes' SRAM views
# are typical too, so they take the same doubled derate when timed flat.
if {[llength $::env(BLOCK_SPEF)]} {
  set lane_srams [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
  set_timing_derate -early 0.90 -cell_delay $lane_srams
  set_timing_derate -late 1.10 -cell_delay $lane_srams
}

# parasitics
read_spef $::env(SPEF)
foreach {instance spef} $::env(BLOCK_SPEF) {
  read_spef -path $instance $spef
}

# Every driver must have its wires, save the full adders' CON and SN
# outputs, which the reader leaves without although the files hold their
# nets, and outputs that drive no load, such as a spare cell's. A missing or
# misnamed file shows up here as thousands of drivers.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set adder_outputs 0
set open_outputs 0
set bare {}
foreach line [split $annotation "\n"] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  if {[regexp {/(CON|SN)$} $pin]} {
    incr adder_outputs
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr open_outputs
    continue
  }
  lappend bare $pin
}
puts -nonewline "$label: drivers without parasitics [llength $bare], adder outputs without parasitics $adder_outputs"
puts [expr {$open_outputs ? ", outputs with no load $open_outputs" : ""}]
if {[llength $bare]} {
  error "$label: not run, [llength $bare] drivers without parasitics, first [lrange $bare 0 4]"
}

# worst path of a side, as slack and end points
proc worst {side args} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  set best ""
  foreach path $paths {
    if {$best eq "" || [$path slack] < [$best slack]} {
      set best $path
    }
  }
  if {$best eq ""} {
    return ""
  }
  list [sta::time_sta_ui [$best slack]] \
    [get_full_name [get_property $best startpoint]] [get_full_name [get_property $best endpoint]]
}

proc report_worst {name side args} {
  set found [worst $side {*}$args]
  if {$found eq ""} {
    puts "$::label: $name none"
    return
  }
  lassign $found slack from to
  puts [format "%s: %s %.1f ps from %s to %s" $::label $name $slack $from $to]
}

# hold inside a block
# Paths that start and end under the same instance pattern, such as
# u_lane0/* flat, or * for the level timed alone. The worst path of each
# endpoint is listed by its name inside the block, so that the verdict can
# set every endpoint against the block alone.
proc report_inside_hold {patterns endpoints} {
  set clock_pins [all_registers -clock_pins]
  set data_pins [all_registers -data_pins]
  set worst_found ""
  foreach pattern $patterns {
    set starts {}
    foreach pin $clock_pins {
      if {[string match $pattern [get_full_name $pin]]} {
        lappend starts $pin
      }
    }
    set ends {}
    foreach pin $data_pins {
      if {[string match $pattern [get_full_name $pin]]} {
        lappend ends $pin
      }
    }
    if {![llength $starts] || ![llength $ends]} {
      error "$::label: not run, no registers in $pattern"
    }
    set found [worst min -from $starts -to $ends]
    set prefix [string trimright $pattern *]
    set block [string trimright $prefix /]
    if {$block eq ""} {
      set block .
    }
    foreach path [find_timing_paths -path_delay min -from $starts -to $ends \
                    -group_path_count $endpoints -endpoint_path_count 1] {
      set name [string range [get_full_name [get_property $path endpoint]] [string length $prefix] end]
      puts [format "%s: hold at %s %s %.1f ps" $::label $block $name [sta::time_sta_ui [$path slack]]]
    }
    if {$found ne "" && ($worst_found eq "" || [lindex $found 0] < [lindex $worst_found 0])} {
      set worst_found $found
    }
  }
  if {$worst_found eq ""} {
    puts "$::label: hold inside none"
    return
  }
  lassign $worst_found slack from to
  puts [format "%s: hold inside %.1f ps from %s to %s" $::label $slack $from $to]
}

# reports
if {$corner eq "SS"} {
  report_worst setup max
}
report_worst hold min
report_inside_hold $::env(INSIDE) $::env(ENDPOINTS)
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
