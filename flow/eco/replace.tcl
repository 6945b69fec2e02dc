# ============================================================================
# replace.tcl : replacement of the kit update's barred cells
# ============================================================================

# The level's own list holds the scan flops back from synthesis and repair.
# In the ECO the repair may resize them: with the LVT twins of the barred
# SLVT flops held as they were, the lane's repair ended 30.7 ps short of
# setup at SS. The barred cells stay barred.
proc eco_dont_use {} {
  set_dont_use [concat $::dont_use_cells $::kit_dont_use]
  unset_dont_use SDFH*
  set_dont_use $::kit_dont_use
}

# instances of the barred cells, by name
proc barred_instances {block barred} {
  set found {}
  foreach inst [$block getInsts] {
    if {[dict exists $barred [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc usable {master} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $master]} {
      return 0
    }
  }
  return [expr {[lsearch -exact $::kit_dont_use $master] < 0}]
}

# worst setup slack at the instance's output pins
proc output_slack {inst} {
  set worst ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

# Returns the new master and the kind of change: twin or larger.
proc resize_choice {inst entry} {
  set master [$inst getMaster]
  set twins [dict get $entry twins]
  set larger {}
  foreach name [dict get $entry larger] {
    if {[usable $name]} {
      lappend larger $name
    }
  }
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    return [list [lindex $twins 0] twin]
  }
  set slack [output_slack $inst]
  if {[llength $larger] == 0 || ([llength $twins] && $slack ne "" && $slack >= $::twin_slack)} {
    return [list [lindex $twins 0] twin]
  }
  return [list [lindex $larger 0] larger]
}

# worst setup slack through each input pin, by pin name
proc input_slacks {inst} {
  set slacks {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set slack [get_property [get_pins "[$inst getName]/$pin_name"] slack_max]
    if {[string is double -strict $slack]} {
      dict set slacks $pin_name $slack
    }
  }
  return $slacks
}

# gates between each input pin of the old cell and the output
proc pin_depths {gates} {
  set last [expr {[llength $gates] - 1}]
  set levels [dict create $last 1]
  for {set index $last} {$index >= 0} {incr index -1} {
    dict for {pin source} [lindex $gates $index 2] {
      if {[string index $source 0] eq "@"} {
        dict set levels [string range $source 1 end] [expr {[dict get $levels $index] + 1}]
      }
    }
  }
  set depths {}
  dict for {index level} $levels {
    dict for {pin source} [lindex $gates $index 2] {
      if {[string index $source 0] ne "@"} {
        dict set depths $source $level
      }
    }
  }
  return $depths
}

# Of the trees whose cells the level may use, the one that leaves the most
# slack, each gate beyond the first costing split_gate_delay on the pins
# behind it. Above split_slack all count alike, and the smallest tree wins.
proc split_choice {inst entry} {
  set slacks [input_slacks $inst]
  set best ""
  foreach choice [dict get $entry choices] {
    set gates [dict get $choice gates]
    set ok 1
    foreach gate $gates {
      if {![usable [lindex $gate 0]]} {
        set ok 0
      }
    }
    if {!$ok} {
      continue
    }
    set score $::split_slack
    dict for {pin depth} [pin_depths $gates] {
      if {[dict exists $slacks $pin]} {
        set score [expr {min($score, [dict get $slacks $pin] - ($depth - 1) * $::split_gate_delay)}]
      }
    }
    if {$best eq "" || $score > $best_score} {
      set best $gates
      set best_score $score
    }
  }
  if {$best eq ""} {
    error "no usable gate tree for [$inst getName]"
  }
  return $best
}

# A cell under dont_touch, such as a port buffer, is replaced all the same,
# since the kit bars its master, and stays under dont_touch.
proc resize_instance {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [$inst getName] $master
  $inst setDoNotTouch $held
}

# Rebuilds a barred gate as its tree. The last gate drives the old output net
# and takes the old name and place; the others get new names and stand to
# its right. Returns the new instances.
proc split_instance {block inst entry gates} {
  set name [$inst getName]
  set held [$inst isDoNotTouch]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set site_width [[[$inst getMaster] getSite] getWidth]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  set last [expr {[llength $gates] - 1}]
  dict set nets @$last [dict get $nets [dict get $entry output]]
  drop_wires [dict values $nets]
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst

  for {set index 0} {$index < $last} {incr index} {
    dict set nets @$index [odb::dbNet_create $block ${name}_${::eco_suffix}${index}_y]
  }

  set created {}
  set step 0
  for {set index $last} {$index >= 0} {incr index -1} {
    lassign [lindex $gates $index] master_name gate_output pins
    set master [[ord::get_db] findMaster $master_name]
    set gate_name [expr {$index == $last ? $name : "${name}_${::eco_suffix}${index}"}]
    set gate [odb::dbInst_create $block $master $gate_name]
    $gate setOrient $orient
    $gate setLocation [expr {$x + $step}] $y
    $gate setPlacementStatus PLACED
    $gate setDoNotTouch $held
    set step [expr {$step + [$master getWidth] + $::split_offset_sites * $site_width}]
    [$gate findITerm $gate_output] connect [dict get $nets @$index]
    dict for {pin source} $pins {
      [$gate findITerm $pin] connect [dict get $nets $source]
    }
    lappend created $gate
  }
  return $created
}

# detailed wires off the given nets, which the next detailed route lays anew
proc drop_wires {nets} {
  set dropped 0
  foreach net $nets {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  return $dropped
}

proc signal_nets {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# Replaces every barred instance of the block. Slack decides between twin
# and larger drive and picks each gate tree, so every choice is made on the
# present timing before any cell changes.
proc replace_barred {block} {
  set barred {}
  foreach name $::kit_dont_use {
    dict set barred $name 1
  }
  set found {}
  set resizes {}
  set splits {}
  foreach inst [barred_instances $block $barred] {
    set master [[$inst getMaster] getName]
    dict incr found $master
    if {[dict exists $::kit_resize $master]} {
      lappend resizes [list $inst {*}[resize_choice $inst [dict get $::kit_resize $master]]]
    } else {
      lappend splits [list $inst [split_choice $inst [dict get $::kit_split $master]]]
    }
  }
  dict for {master count} $found {
    puts [format "eco barred: %-28s %6d" $master $count]
  }
  puts [format "eco barred: %-28s %6d" total [tcl::mathop::+ 0 {*}[dict values $found]]]

  set resized {}
  foreach entry $resizes {
    lassign $entry inst master kind
    dict incr resized "$kind [[$inst getMaster] getName] -> $master"
    if {$kind eq "larger"} {
      drop_wires [signal_nets [list $inst]]
    }
    resize_instance $inst $master
  }
  dict for {change count} $resized {
    puts [format "eco resized: %-64s %6d" $change $count]
  }

  set split {}
  foreach entry $splits {
    lassign $entry inst gates
    set old [[$inst getMaster] getName]
    set words {}
    foreach gate $gates {
      lappend words [lindex $gate 0]
    }
    dict incr split "$old -> [join $words { + }]"
    split_instance $block $inst [dict get $::kit_split $old] $gates
  }
  dict for {change count} $split {
    puts [format "eco replaced: %-96s %6d" $change $count]
  }
  global_connect
}

# Cells that drive a clock net are locked for the whole ECO, since a
# legalization otherwise shifted two of the lane's clock buffers by a site.
# Returns them, to be set free before the database is written.
proc lock_clock_tree {block} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        break
      }
    }
  }
  puts "eco clock tree: [llength $locked] cells held in place"
  return $locked
}

proc release_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# ----------------------------------------------------------------------------
# Snapshots and legalization
# ----------------------------------------------------------------------------

# name -> {master x y} of every placed standard cell
proc cell_snapshot {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    dict set cells [$inst getName] [list [$master getName] {*}[$inst getLocation]]
  }
  return $cells
}

# The threshold flavors of a cell differ only in their implant layers, so a
# change of flavor alone moves no pin and needs no new wire.
proc footprint {master_name} {
  regsub {_ASAP7_75t_(L|R|SL|SRAM)$} $master_name {} base
  return $base
}

# Cells of the snapshot that keep their footprint are locked, so that only
# new and resized cells move, and they are set free again afterwards.
proc legalize_changes {block snapshot} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      continue
    }
    set same [expr {[footprint [lindex [dict get $snapshot $name] 0]] eq [footprint [[$inst getMaster] getName]]}]
    if {$same && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement $::eco_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# instances whose footprint or place differ from the snapshot, and new ones
proc changed_cells {block snapshot} {
  set changed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $snapshot $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $snapshot $name] old_master x y
    if {[footprint $old_master] ne [footprint [$master getName]] || [list $x $y] ne [$inst getLocation]} {
      lappend changed $inst
    }
  }
  return $changed
}

# counts of what an edit did against a snapshot
proc compare_cells {block snapshot} {
  set counts [dict create added 0 removed 0 resized 0 moved 0]
  set seen {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set name [$inst getName]
    dict set seen $name 1
    if {![dict exists $snapshot $name]} {
      dict incr counts added
      continue
    }
    lassign [dict get $snapshot $name] old_master x y
    if {$old_master ne [$master getName]} {
      dict incr counts resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      dict incr counts moved
    }
  }
  foreach name [dict keys $snapshot] {
    if {![dict exists $seen $name]} {
      dict incr counts removed
    }
  }
  return $counts
}

# new cells by master
proc added_by_master {block snapshot} {
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [dict exists $snapshot [$inst getName]]} {
      continue
    }
    dict incr counts [$master getName]
  }
  return $counts
}
