# ============================================================================
# global_place.tcl : top timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)

# wire RC and don't-use cells
source $::env(LAYER_RC)
set_dont_use $dont_use_cells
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

# spine stages
# The placer bunches a spine's stages near the edge whose port registers are
# held, which leaves the hop into lane 3 and the hop out of lane 0 far too
# long. Each stage register starts on the line from its bit's port to its
# bit's lane pin, at the share of the way that gives every hop its share of
# the cycle, and is held there while the rest is spread. A hop that starts
# or ends inside a lane gets less, because the lane's own clock-to-output or
# setup arc is longer than a register's.
set by_name [dict create]
foreach inst [$block getInsts] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

proc pin_point {inst pin_name} {
  set location [$inst getLocation]
  set box [[[$inst getMaster] findMTerm $pin_name] getBBox]
  return [list [expr {[lindex $location 0] + ([$box xMin] + [$box xMax]) / 2}] \
               [expr {[lindex $location 1] + ([$box yMin] + [$box yMax]) / 2}]]
}

proc port_point {block port_name} {
  set box [[$block findBTerm $port_name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hold_on_line {inst share from to} {
  global held core row_height
  set master [$inst getMaster]
  set x [expr {int([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}]
  set y [expr {int([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend held $inst
}

# slices: skid s of lane i's chain of i + 2 stages, skid 0 at the west pins
set stage_count 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set lane_inst [$block findInst u_lane$lane]
  set stages [expr {$lane + 2}]
  set whole [expr {($stages - 1) * $hop_budget + $lane_hop_budget}]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set share [expr {$stage * $hop_budget / $whole}]
    for {set bit 0} {$bit < 18} {incr bit} {
      if {$bit < 16} {
        set from [port_point $block "src_data\[[expr {16 * $lane + $bit}]\]"]
        set to [pin_point $lane_inst "src_data\[$bit\]"]
      } else {
        set marker [expr {$bit == 16 ? "src_row_start" : "src_strip_start"}]
        set from [port_point $block "$marker\[$lane\]"]
        set to [pin_point $lane_inst $marker]
      }
      foreach side {main side} {
        set name "g_slice\[$lane\].u_spine.g_stage\[$stage\].u_skid.${side}_data\[$bit\]\$_DFFE_PP_"
        if {[dict exists $by_name $name]} {
          hold_on_line [dict get $by_name $name] $share $from $to
          incr stage_count
        }
      }
    }
  }
}

# pixels: stages 0 and 1 of each lane's bits, stage 2 at the east pins
set whole [expr {$lane_hop_budget + 2 * $hop_budget}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set lane_inst [$block findInst u_lane$lane]
  for {set bit 0} {$bit < 10} {incr bit} {
    set index [expr {10 * $lane + $bit}]
    set from [pin_point $lane_inst "dst_data\[$bit\]"]
    set to [port_point $block "dst_data\[$index\]"]
    foreach stage {0 1} {
      set share [expr {($lane_hop_budget + $stage * $hop_budget) / $whole}]
      set name "u_pixel_spine.data_stage\[[expr {40 * $stage + $index}]\]\$_DFF_P_"
      if {[dict exists $by_name $name]} {
        hold_on_line [dict get $by_name $name] $share $from $to
        incr stage_count
      }
    }
  }
}
puts "spine stage registers held on their lines: $stage_count"

# configuration returns
# Each lane's read return register starts on the line from its bit's lane
# pin to the AHB-Lite read data pins, one lane hop out of that line's three
# hops (return, gather, read data), so that the gather of the four lanes
# finds every return a hop away.
set by_base [dict create]
dict for {name inst} $by_name {
  dict set by_base [regsub {\$_[A-Z0-9_]+_$} $name ""] $inst
}
set return_count 0
set share [expr {$lane_hop_budget / ($lane_hop_budget + 2 * $hop_budget)}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set lane_inst [$block findInst u_lane$lane]
  for {set bit 0} {$bit < 64} {incr bit} {
    set from [pin_point $lane_inst "cfg_rdata\[$bit\]"]
    set to [port_point $block "ahb_hrdata\[[expr {$bit % 32}]\]"]
    set name "u_cfg_bus.return_data\[[expr {64 * $lane + $bit}]\]"
    if {[dict exists $by_base $name]} {
      hold_on_line [dict get $by_base $name] $share $from $to
      incr return_count
    }
  }
}
puts "configuration return registers held on their lines: $return_count"

global_placement -timing_driven -density $place_density

foreach inst $held {
  $inst setPlacementStatus PLACED
}

write_db $::env(OUT_DB)
