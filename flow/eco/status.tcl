# ============================================================================
# status.tcl : logic patch with new cells on a routed level
# ============================================================================

# Release 1.1's register change on the top and release 1.5's bank release on
# the lane. ECO_LABEL names the change in the log (default "status").

source $::env(LEVEL_SETTINGS)
source [file join [file dirname [info script]] .. lane corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] replace.tcl]
source [file join [file dirname [info script]] .. scan trace.tcl]
source $::env(LAYOUT_HOOKS)
source $::env(ECO_HOOKS)
source $::env(KIT_UPDATE)/dont_use.tcl

set label [expr {[info exists ::env(ECO_LABEL)] ? $::env(ECO_LABEL) : "status"}]

# The lane's settings name its routing layers and threads as one range and
# one count.
if {![info exists route_threads]} {
  set route_threads $place_threads
}
if {![info exists route_layer_min]} {
  lassign [split $signal_layers -] route_layer_min route_layer_max
}

read_corner_libraries
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $::env(LAYER_RC)
eco_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set route_args [list -output_drc $::env(DRC_REPORT) \
  -bottom_routing_layer $route_layer_min -top_routing_layer $route_layer_max]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------------
# Release 1.0 at the update's capacitance
# ----------------------------------------------------------------------------

extract_routed $::env(RC_RULES)
report_stage_timing "$label before"
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

# Every cell of release 1.0 stays where it is. The fillers go first, so
# that their sites are free for the new cells.
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
set start_cells [cell_snapshot $block]

# ----------------------------------------------------------------------------
# Logic patch
# ----------------------------------------------------------------------------

global_route -start_incremental

set touched [dict create]
set new_cells {}
set registers {}
set fh [open $::env(PATCH)]
while {[gets $fh line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} {
    continue
  }
  set words [split $line " "]
  set kind [lindex $words 0]
  switch $kind {
    net {
      odb::dbNet_create $block [lindex $words 1]
    }
    inst - register {
      set master [$db findMaster [lindex $words 2]]
      if {$master eq "NULL"} {
        error "no master [lindex $words 2]"
      }
      set inst [odb::dbInst_create $block $master [lindex $words 1]]
      lappend new_cells $inst
      if {$kind eq "register"} {
        lappend registers $inst
      }
    }
    conn {
      set inst [$block findInst [string trimleft [lindex $words 1] =]]
      if {[lindex $words 3] eq "=db"} {
        set net [$block findNet [lindex $words 4]]
      } else {
        set net [$block findNet [lindex $words 3]]
      }
      if {$inst eq "NULL" || $net eq "NULL"} {
        error "patch line not applied: $line"
      }
      [$inst findITerm [lindex $words 2]] connect $net
      dict set touched [$net getName] $net
    }
    disconnect {
      set iterm [[$block findInst [lindex $words 1]] findITerm [lindex $words 2]]
      set net [$iterm getNet]
      dict set touched [$net getName] $net
      $iterm disconnect
    }
    remove {
      set inst [$block findInst [lindex $words 1]]
      if {$inst eq "NULL"} {
        error "no instance to remove: [lindex $words 1]"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
      puts "$label removed: [$inst getName] [[$inst getMaster] getName], [join [lrange $words 2 end] " "]"
      odb::dbInst_destroy $inst
    }
    default {
      error "patch line not read: $line"
    }
  }
}
close $fh

# nets that lost every pin
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

# Under ECO_TAPS every old net that new cells read feeds them through a
# buffer beside its driver, so that the old net carries one small load
# more. Without it, the lane's reads of u_ctrl.shadow_row_hi[0] cost its
# next_hi paths 14 ps at SS. The taps come first in the list of new cells,
# so that each is placed while its driver is its only placed neighbour.
set taps {}
if {[info exists ::env(ECO_TAPS)] && $::env(ECO_TAPS)} {
  set tap_master [$db findMaster BUFx2_ASAP7_75t_L]
  foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getTypeName] ne "dbITerm" || [lsearch -exact $new_cells [$driver getInst]] >= 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [lsearch -exact $new_cells [$iterm getInst]] >= 0} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set index [llength $taps]
    set buffer [odb::dbInst_create $block $tap_master ${label}_tap_$index]
    set out [odb::dbNet_create $block ${label}_tap_${index}_y]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lappend taps $buffer
    dict set touched [$out getName] $out
  }
  set new_cells [concat $taps $new_cells]
}
puts "$label taps: [llength $taps] old nets read through a buffer beside their driver"

# ----------------------------------------------------------------------------
# Places of the new cells
# ----------------------------------------------------------------------------

# Each new cell starts at the middle of the placed cells that it connects
# to, the registers first, then in rounds for cells that reach only new
# cells, and is then legalized into free sites with every other cell locked.
set unplaced $new_cells
for {set round 0} {$round < 10 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
          lappend points [center $neighbour]
        }
      }
    }
    if {[llength $points] == 0} {
      lappend left $inst
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells reach no placed cell"
}
global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock and scan of the new registers
# ----------------------------------------------------------------------------

# Each register takes the core clock from the nearest leaf net of the
# clock tree that no clock gate drives.
set leaves {}
foreach net [$block getNets] {
  if {[regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]]} {
    lappend leaves [list $net [center [[net_driver $net] getInst]]]
  }
}
foreach inst $registers {
  set best ""
  foreach leaf $leaves {
    set gap [distance [center $inst] [lindex $leaf 1]]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list [lindex $leaf 0] $gap]
    }
  }
  set net [lindex $best 0]
  [$inst findITerm CLK] connect $net
  dict set touched [$net getName] $net
  puts "$label clock: [$inst getName] on [$net getName], [format %.1f [expr {[lindex $best 1] / double($dbu)}]] um from its buffer"
}

# The new registers join the core clock's chains, each to the shortest
# chain at the time, after that chain's flop nearest to them, so that the
# chains of one clock still differ by at most one flop.
set chains {}
set fh [open $::env(CHAIN_IN)]
while {[gets $fh line] >= 0} {
  if {[regexp {^chain ([0-9]+) (\S+) ([0-9]+)$} $line -> bit clock length]} {
    lappend chains [list $bit $clock {}]
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    set last [lindex $chains end]
    lset chains end 2 [concat [lindex $last 2] [list $name]]
  }
}
close $fh

foreach inst $registers {
  set shortest ""
  foreach index [lsearch -all -index 1 $chains clk] {
    set length [llength [lindex $chains $index 2]]
    if {$shortest eq "" || $length < [lindex $shortest 1]} {
      set shortest [list $index $length]
    }
  }
  set index [lindex $shortest 0]
  set order [lindex $chains $index 2]
  set position -1
  set best ""
  for {set i 0} {$i < [llength $order]} {incr i} {
    set flop [$block findInst [lindex $order $i]]
    if {$flop eq "NULL"} {
      error "chain flop [lindex $order $i] is not in the database"
    }
    set gap [distance [center $inst] [center $flop]]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set position $i
    }
  }

  # after flop P: P's output feeds the new register, and the new
  # register's output feeds the flop that P fed
  set previous [$block findInst [lindex $order $position]]
  set previous_out [[cell_output $previous] getNet]
  if {$position + 1 < [llength $order]} {
    set next_si [[$block findInst [lindex $order [expr {$position + 1}]]] findITerm SI]
  } else {
    set next_si ""
  }
  set own_out [[cell_output $inst] getNet]
  [$inst findITerm SI] connect $previous_out
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  if {$next_si ne ""} {
    $next_si disconnect
    $next_si connect $own_out
  } else {
    set bterm [$block findBTerm "scan_out\[[lindex $chains $index 0]\]"]
    set port_net [$bterm getNet]
    set driver [net_driver $port_net]
    if {$driver eq "" || [$driver getTypeName] ne "dbITerm" || [$driver getInst] ne $previous} {
      error "chain [lindex $chains $index 0] does not end on its last flop"
    }
    error "a new register at the end of a chain is not handled"
  }
  foreach net [list $previous_out $own_out [[$previous findITerm SE] getNet]] {
    dict set touched [$net getName] $net
  }
  lset chains $index 2 [linsert $order [expr {$position + 1}] [$inst getName]]
  puts "$label scan: [$inst getName] on chain [lindex $chains $index 0] after [lindex $order $position], [format %.1f [expr {$best / double($dbu)}]] um"
}

set fh [open $::env(CHAIN_OUT) w]
puts $fh "# chain scan_in/scan_out bit, clock, length; flops from scan_in to scan_out"
puts $fh "# every flop inverts from SI to QN"
foreach chain $chains {
  lassign $chain bit clock order
  puts $fh "chain $bit $clock [llength $order]"
  foreach name $order {
    puts $fh "  $name"
  }
}
close $fh
foreach chain $chains {
  puts "$label chain [lindex $chain 0] ([lindex $chain 1]): [llength [lindex $chain 2]] flops"
}

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------

global_connect
set dropped [drop_wires [dict values $touched]]
puts "$label nets rerouted: [dict size $touched], wires dropped: $dropped"
global_route -end_incremental
detailed_route {*}$route_args -verbose 1
check_routes
extract_routed $::env(RC_RULES)
report_stage_timing "$label routed"
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

# paths through the change
set change_pins {}
foreach inst [concat $new_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend change_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
report_checks -path_delay max -through [get_pins -quiet $change_pins] -group_path_count 3 -digits 1
report_checks -path_delay min -through [get_pins -quiet $change_pins] -group_path_count 3 -digits 1

set counts [compare_cells $block $start_cells]
puts "$label: [llength $new_cells] cells added, [dict get $counts moved] moved, [dict get $counts resized] resized"

foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
write_db $::env(OUT_DB)
