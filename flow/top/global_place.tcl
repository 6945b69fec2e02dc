# ============================================================================
# global_place.tcl : top timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)

# late kit update: wire capacitance and don't-use cells
source $::env(KIT_UPDATE)/layer_rc.tcl
source $::env(KIT_UPDATE)/dont_use.tcl
set_dont_use [concat $dont_use_cells $kit_dont_use]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads

# port registers
# Every top port is registered at the edge. Each register that takes an
# input port or drives an output port, through buffers alone, starts at
# its pin and is held there while the rest is spread, then legalized with
# the others.
source [file join [file dirname [info script]] .. scan trace.tcl]
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set held {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set skip 0
  foreach pattern $unheld_ports {
    if {[string match $pattern [$bterm getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  set registers {}
  if {[$bterm getIoType] eq "INPUT"} {
    foreach load [loads_through_buffers $net] {
      if {[is_flop [[$load getInst] getMaster]]} {
        lappend registers [$load getInst]
      }
    }
  } else {
    set source [source_through_buffers $net]
    if {$source ne "" && [$source getTypeName] eq "dbITerm" && [is_flop [[$source getInst] getMaster]]} {
      lappend registers [$source getInst]
    }
  }
  if {[llength $registers] == 0 || [llength $registers] > $held_per_port} {
    continue
  }
  set pin [$bterm getBBox]
  foreach inst $registers {
    set master [$inst getMaster]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "port registers held at their pins: [llength $held]"

global_placement -timing_driven -density $place_density

foreach inst $held {
  $inst setPlacementStatus PLACED
}

write_db $::env(OUT_DB)
