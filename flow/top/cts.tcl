# ============================================================================
# cts.tcl : top clock tree, table clocks and repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] .. scan trace.tcl]
source $::env(LAYOUT_HOOKS)
read_db $::env(IN_DB)
read_sdc $::env(SDC)

# wire RC and don't-use cells
source $::env(LAYER_RC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads

# The platform's clock wire estimate is more than twice the resistance of
# the layers that the tree is routed on.
set_wire_rc -clock -layer $clock_wire_layer

# port buffers
# Every port that switches meets a buffer or an inverter next to its pin.
# Placement left some ports on logic. New and existing port buffers are
# kept from later repairs, which would otherwise remove them.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set inset [expr {round($port_buffer_inset * $dbu)}]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $unbuffered_ports} {
    continue
  }
  set output [expr {[$bterm getIoType] eq "OUTPUT"}]
  set cells {}
  set buffered 1
  foreach iterm [[$bterm getNet] getITerms] {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
      if {![is_buffer [[$iterm getInst] getMaster]]} {
        set buffered 0
      }
    }
  }
  if {$buffered} {
    foreach inst $cells {
      $inst setDoNotTouch 1
    }
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  lappend port_buffers [insert_buffer -buffer_cell $port_buffer \
    -net [get_nets -of_objects [get_ports $name]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_net]
}
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
detailed_placement
puts "port buffers: [llength $port_buffers]"

# tables off the tree
# The tree builder would give the correction tables a tree of their own,
# far ahead of the registers. They are taken off before the tree and join
# it afterwards next to the registers that write them.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_master} {
    continue
  }
  set writers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [source_through_buffers [$iterm getNet]]
    if {$driver ne "" && [$driver getTypeName] eq "dbITerm" && [is_flop [[$driver getInst] getMaster]]} {
      lappend writers [$driver getInst]
    }
  }
  set pin [$inst findITerm $table_clock_pin]
  lappend tables [list $pin [lsort -unique $writers]]
  $pin disconnect
}

# tree
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew

# tables onto the register tree
# Each table joins the tree net near it that brings the slow-corner clock
# to its pin closest to the table lead ahead of its earliest writer. The
# lead covers the tables' 50 ps hold time at every corner. Only nets that
# reach the clock port through buffers alone qualify, so that no other
# register group's clock gate stops a table.
estimate_parasitics -placement
proc driver_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [late_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
}

foreach table $tables {
  lassign $table pin writers
  set arrivals {}
  foreach writer $writers {
    set clock_net [[$writer findITerm CLK] getNet]
    lappend arrivals [driver_arrival $clock_net]
  }
  set target [expr {[tcl::mathfunc::min {*}$arrivals] - $table_clock_lead}]

  # nearest candidates by their drivers' arrival, then judged at the pin
  set box [$pin getBBox]
  set table_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set table_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      continue
    }
    set source [source_through_buffers $net]
    if {$source eq "" || [$source getTypeName] ne "dbBTerm" || [$source getName] ne $clock_port} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    if {abs($x - $table_x) + abs($y - $table_y) > $table_clock_reach * $dbu} {
      continue
    }
    lappend candidates [list [expr {abs([driver_arrival $net] - $target)}] $net]
  }
  set clock_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  set best ""
  set best_gap 0
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$table_clock_tries - 1}]] {
    set net [lindex $candidate 1]
    $pin connect $net
    set gap [expr {abs([late_arrival $clock_name] - $target)}]
    $pin disconnect
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  $pin connect $best
  puts [format "table clock: %s on %s, %.1f ps from its target" [[$pin getInst] getName] [$best getName] $best_gap]
}

# post-tree constraints
# The port budgets move from the ideal clock to the mean register arrival
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_latency
puts [format "tree: wns %.1f ps, tns %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# repair
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts [format "repaired tree: wns %.1f ps, tns %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
