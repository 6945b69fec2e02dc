# ============================================================================
# cts.tcl : lane clock tree and timing repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LANE_HOOKS)

read_corner_libraries
read_db $::env(IN_DB)
read_sdc $::env(SDC)

source $::env(LAYER_RC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads

# The platform prices clock wires at 51 ohm/um, but the tree runs on M4 to
# M6, which have 12 to 20.
set_wire_rc -clock -layer $clock_estimate_layer

# ----------------------------------------------------------------------------
# Pins clear of the grid
# ----------------------------------------------------------------------------

# The pins were placed before the power grid, and some of them touch an M5
# strap, which the router can't mend. Each such pin moves to the nearest
# free M5 track along the same edge.
set block [ord::get_db_block]
set pin_layer_object [[[ord::get_db] getTech] findLayer $pin_layer]
set clearance [expr {round($pin_clearance * [$block getDefUnits])}]

set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $pin_layer_object} {
        lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
      }
    }
  }
}

proc overlaps {low high spans} {
  foreach span $spans {
    if {$high > [lindex $span 0] && $low < [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

set signal_pins {}
set taken {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $pin_layer_object} {
        lappend signal_pins [list $bterm $bpin $box]
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
}

set tracks [[$block findTrackGrid $pin_layer_object] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set moved 0
foreach entry $signal_pins {
  lassign $entry bterm bpin box
  set low [$box xMin]
  set high [$box xMax]
  if {![overlaps $low $high $straps]} {
    continue
  }
  set half [expr {($high - $low) / 2}]
  set center [expr {($low + $high) / 2}]
  set best ""
  foreach track $tracks {
    set track_low [expr {$track - $half}]
    set track_high [expr {$track + $half}]
    if {[overlaps $track_low $track_high $straps]} {
      continue
    }
    if {[overlaps [expr {$track_low - $pitch + 1}] [expr {$track_high + $pitch - 1}] $taken]} {
      continue
    }
    if {$best eq "" || abs($track - $center) < abs($best - $center)} {
      set best $track
    }
  }
  set y_low [$box yMin]
  set y_high [$box yMax]
  set status [$bpin getPlacementStatus]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $pin_layer_object [expr {$best - $half}] $y_low [expr {$best + $half}] $y_high
  $bpin setPlacementStatus $status
  lappend taken [list [expr {$best - $half}] [expr {$best + $half}]]
  incr moved
}
puts "pins moved clear of the grid: $moved"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer or an inverter, so that the top
# sees one known cell at each pin. Placement left a few ports on logic.
set port_buffers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $unbuffered_ports} {
    continue
  }
  set cells {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$bterm getIoType] eq "OUTPUT" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      lappend cells [[$iterm getInst] getMaster]
    }
  }
  set buffered [llength $cells]
  foreach master $cells {
    if {![regexp {^(BUF|INV)} [$master getName]]} {
      set buffered 0
    }
  }
  if {$buffered} {
    continue
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDefUnits]}]
  set y [expr {[$pin_box yMin] / double([$block getDefUnits]) - $port_buffer_inset}]
  lappend port_buffers [insert_buffer -buffer_cell $port_buffer \
    -net [get_nets -of_objects [get_ports $name]] -location [list $x $y] \
    -buffer_name port_buffer -net_name port_net]
}
if {[llength $port_buffers]} {
  set_dont_touch $port_buffers
}
detailed_placement
puts "port buffers: [llength $port_buffers]"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# SRAM clock pins off the tree
# The tree builder would put the fourteen SRAMs on a macro tree of their
# own, clocked well ahead of the registers, which costs hold buffers on
# every SRAM input. They are hung on the register tree afterwards.
set clock_net [$block findNet $clock_port]
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm $sram_clock_pin]
  if {[$iterm getNet] eq $clock_net} {
    $iterm disconnect
    lappend sram_pins $iterm
  }
}

build_lane_clock_tree $clock_buffers $clock_root_buffer $clock_cluster_size $clock_max_slew $clock_max_skew

# SRAM clock pins beside the nearest leaf
# Each SRAM gets a buffer of its own on the net that feeds its nearest leaf
# buffer, so that it is clocked at the same depth as the registers around
# it. Hung on the leaf net itself, its 25 fF pin slowed that leaf. Only
# leaves with no clock gate between them and the port qualify.
proc ungated {inst port_net} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq $port_net} {
      return 1
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![string match $::clock_buffer_pattern [[$inst getMaster] getName]]} {
      return 0
    }
  }
}

set leaf_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks == 0} {
    continue
  }
  if {[string match $clock_buffer_pattern [[$driver getMaster] getName]] && [ungated $driver $clock_net]} {
    lappend leaf_buffers $driver
  }
}
set dbu [$block getDefUnits]
foreach iterm $sram_pins {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach buffer $leaf_buffers {
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  $iterm connect $feed
  set sram [$iterm getInst]
  lassign [$best getLocation] buffer_x buffer_y
  insert_buffer -buffer_cell $sram_clock_buffer \
    -load_pins [get_pins -of_objects [get_cells [$sram getName]] -filter "name == $sram_clock_pin"] \
    -location [list [expr {$buffer_x / double($dbu)}] [expr {$buffer_y / double($dbu)}]] \
    -buffer_name clkbuf_sram -net_name clknet_sram
  puts [format "sram clock: %s beside %s, %.1f um away" [$sram getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the tree's mean arrival, so the constraints are
# read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC)

estimate_parasitics -placement
report_clock_spread "after tree"
report_stage_timing "after tree"

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing "after repair"
report_clock_spread "after repair"

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
