# ============================================================================
# stitch.tcl : scan chains by location and the scan_en tree
# ============================================================================

source $::env(LEVEL_SETTINGS)
source [file join [file dirname [info script]] trace.tcl]

read_db $::env(IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_bit {name bit} {
  global block
  set bterm [$block findBTerm "${name}\[$bit\]"]
  if {$bterm eq "NULL"} {
    puts "error: no port ${name}\[$bit\]"
    exit 1
  }
  return $bterm
}

proc port_net {bterm} {
  global block
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  global block
  set iterm [cell_output $inst]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

# synchronizer first stages
# A flop whose data comes from another clock's flop must not end a chain,
# so that no scan output carries a crossing.
set first_stages {}
dict for {clock flops} $domains {
  foreach inst $flops {
    set source [source_through_buffers [[$inst findITerm D] getNet]]
    if {$source eq "" || [$source getTypeName] ne "dbITerm"} {
      continue
    }
    set driver [$source getInst]
    if {[is_flop [$driver getMaster]] && [clock_root [$driver findITerm CLK]] ne $clock} {
      lappend first_stages $inst
    }
  }
}

puts "synchronizer first stages kept off the chain ends: [llength $first_stages]"
foreach inst $first_stages {
  puts "  [$inst getName]"
}

# chain order
# Each clock's flops are cut into strips of equal count from west to east.
# A chain snakes through its strip in columns about one column width wide,
# south in the first and north in the next, so it starts and ends at the
# strip's north side. It runs toward the side nearer its scan output pin.
set chains {}
set dbu [$block getDefUnits]
dict for {clock flops} $domains {
  if {![dict exists $scan_chains $clock]} {
    puts "error: [llength $flops] scan flops on clock '$clock', which has no chain"
    exit 1
  }
  set ports {}
  foreach bit [dict get $scan_chains $clock] {
    lappend ports [list $bit [lindex [center [port_bit scan_out $bit]] 0]]
  }
  set ports [lsort -integer -index 1 $ports]
  set count [llength $ports]

  set placed {}
  foreach inst $flops {
    lappend placed [concat [list $inst] [center $inst]]
  }
  set placed [lsort -integer -index 1 $placed]
  set total [llength $placed]

  for {set index 0} {$index < $count} {incr index} {
    set strip [lrange $placed [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set west [lindex $strip 0 1]
    set width [expr {[lindex $strip end 1] - $west + 1}]
    set columns [expr {max(2, 2 * round($width / (2.0 * $scan_column_width * $dbu)))}]
    set column_flops [dict create]
    for {set column 0} {$column < $columns} {incr column} {
      dict set column_flops $column {}
    }
    foreach entry $strip {
      set column [expr {min($columns - 1, ([lindex $entry 1] - $west) * $columns / $width)}]
      dict lappend column_flops $column $entry
    }
    set sequence [lsort -integer [dict keys $column_flops]]
    if {[lindex $ports $index 1] < $west + $width / 2} {
      set sequence [lreverse $sequence]
    }
    set order {}
    set southward 1
    foreach column $sequence {
      set direction [expr {$southward ? "-decreasing" : "-increasing"}]
      foreach entry [lsort -integer $direction -index 2 [dict get $column_flops $column]] {
        lappend order [lindex $entry 0]
      }
      set southward [expr {!$southward}]
    }

    # move a first stage off the end
    set last [expr {[llength $order] - 1}]
    for {set other $last} {$other >= 0} {incr other -1} {
      if {[lsearch -exact $first_stages [lindex $order $other]] < 0} {
        break
      }
    }
    if {$other < 0} {
      puts "error: chain $index on $clock holds only synchronizer first stages"
      exit 1
    }
    set tail [lindex $order $last]
    lset order $last [lindex $order $other]
    lset order $other $tail

    lappend chains [list [lindex $ports $index 0] $clock $order]
  }
}

# stitching
foreach chain $chains {
  lassign $chain bit clock order
  set previous [port_net [port_bit scan_in $bit]]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [output_net $inst]
  }

  # The scan output was tied low. A port buffer behind the tie is kept and
  # takes the chain instead, else the port moves to the chain's last net.
  set bterm [port_bit scan_out $bit]
  set net [$bterm getNet]
  set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
  if {$driver ne "" && [$driver getTypeName] eq "dbITerm" && [is_buffer [[$driver getInst] getMaster]]} {
    set buffer_input [cell_input [$driver getInst]]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    $bterm disconnect
    $bterm connect $previous
  }
}

# chain pins
# Where the settings free them, each chain's scan pins move to the north
# edge above the chain's first and last flops.
# A pin takes the nearest track that stands at least four tracks from
# every other pin on that edge.
if {$chain_pins_move} {
  set dbu [$block getDefUnits]
  set die_top [[$block getDieArea] yMax]
  set grid [[$block findTrackGrid [[$db getTech] findLayer $ver_pin_layer]] getGridX]
  set track_origin [lindex $grid 0]
  set track_pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
  set moved {}
  foreach chain $chains {
    lassign $chain bit clock order
    lappend moved "scan_in\[$bit\]" "scan_out\[$bit\]"
  }
  set taken {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[lsearch -exact $moved [$bterm getName]] < 0 && [$box yMax] == $die_top} {
      lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  foreach chain $chains {
    lassign $chain bit clock order
    foreach {name inst} [list scan_in [lindex $order 0] scan_out [lindex $order end]] {
      set wanted [expr {$track_origin + round(([lindex [center $inst] 0] - $track_origin) / double($track_pitch)) * $track_pitch}]
      for {set step 0} {1} {incr step} {
        set x [expr {$wanted + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $track_pitch}]
        set clear 1
        foreach other $taken {
          if {abs($other - $x) < 4 * $track_pitch} {
            set clear 0
            break
          }
        }
        if {$clear} {
          break
        }
      }
      lappend taken $x
      place_pin -pin_name "${name}\[$bit\]" -layer $ver_pin_layer \
        -location [list [expr {$x / double($dbu)}] [expr {$die_top / double($dbu)}]] -force_to_die_boundary
    }
  }
}

# unloaded tie cells
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[cell_output $inst] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

# chain list
set report [open $::env(CHAIN_FILE) w]
puts $report "# chain scan_in/scan_out bit, clock, length; flops from scan_in to scan_out"
puts $report "# every flop inverts from SI to QN"
foreach chain $chains {
  lassign $chain bit clock order
  puts $report "chain $bit $clock [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "chain $bit on $clock: [llength $order] flops"
}
close $report

# scan_en tree
# Buffers and inverters that placement put on the net are taken out first,
# and the sinks are clustered by location, a buffer at each cluster's
# centre, level by level until the net drives no more than the fanout limit.
proc build_tree {root sinks prefix} {
  global block buffer_master scan_fanout
  set level 0
  while {[llength $sinks] > $scan_fanout} {
    set clusters [expr {([llength $sinks] + $scan_fanout - 1) / $scan_fanout}]
    set strips [expr {int(ceil(sqrt($clusters)))}]
    set sinks [lsort -integer -index 1 $sinks]
    set per_strip [expr {([llength $sinks] + $strips - 1) / $strips}]
    set next {}
    set number 0
    for {set start 0} {$start < [llength $sinks]} {incr start $per_strip} {
      set strip [lsort -integer -index 2 [lrange $sinks $start [expr {$start + $per_strip - 1}]]]
      for {set first 0} {$first < [llength $strip]} {incr first $scan_fanout} {
        set cluster [lrange $strip $first [expr {$first + $scan_fanout - 1}]]
        set name "${prefix}_${level}_${number}"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block $name]
        [cell_output $buffer] connect $net
        set sum_x 0
        set sum_y 0
        foreach entry $cluster {
          lassign $entry iterm x y
          $iterm disconnect
          $iterm connect $net
          incr sum_x $x
          incr sum_y $y
        }
        set x [expr {$sum_x / [llength $cluster]}]
        set y [expr {$sum_y / [llength $cluster]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend next [list [cell_input $buffer] $x $y]
        incr number
      }
    }
    puts "$prefix level $level: $number buffers"
    set sinks $next
    incr level
  }
  foreach entry $sinks {
    set iterm [lindex $entry 0]
    $iterm disconnect
    $iterm connect $root
  }
}

set root [port_net [$block findBTerm $scan_enable]]
set buffer_master [$db findMaster $scan_buffer]
set sinks {0 {} 1 {}}
set pending [list $root 0]
while {[llength $pending] > 0} {
  set pending [lassign $pending net parity]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[is_buffer $master]} {
      set out [[cell_output $inst] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        lappend pending $out [expr {$parity ^ [is_inverter $master]}]
      }
    } else {
      dict lappend sinks $parity [concat [list $iterm] [center $inst]]
    }
  }
  if {$net ne $root} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}
build_tree $root [dict get $sinks 0] scan_en_tree

# Sinks that take the inverted enable hang on one inverter and a tree of
# their own.
if {[llength [dict get $sinks 1]] > 0} {
  set inverter [odb::dbInst_create $block [$db findMaster INVx4_ASAP7_75t_R] scan_en_inv]
  set inverted [odb::dbNet_create $block scan_en_inv]
  [cell_input $inverter] connect $root
  [cell_output $inverter] connect $inverted
  set first [lindex [dict get $sinks 1] 0]
  $inverter setLocation [lindex $first 1] [lindex $first 2]
  $inverter setPlacementStatus PLACED
  build_tree $inverted [dict get $sinks 1] scan_en_inv_tree
}

global_connect
write_db $::env(OUT_DB)
