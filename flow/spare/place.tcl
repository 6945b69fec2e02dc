# ============================================================================
# place.tcl : free-site map and placement of spare groups
# ============================================================================

# plan file
proc read_plan {path} {
  set fh [open $path]
  set text [string map [list "\\\n" " "] [read $fh]]
  close $fh
  set plan [dict create blocks {}]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set key [lindex $line 0]
    switch $key {
      pitch - tile_live - halo - channel - port_band - tie_low - tie_high {
        dict set plan $key [lindex $line 1]
      }
      grid_kinds {
        dict set plan grid_kinds [lrange $line 1 end]
      }
      block {
        set colon [lsearch -exact $line :]
        if {$colon < 0} {
          error "plan line without kinds: $line"
        }
        dict lappend plan blocks [list [lindex $line 1] [lindex $line 2] [lindex $line 3] \
          [lrange $line 4 [expr {$colon - 1}]] [lrange $line [expr {$colon + 1}] end]]
      }
      default {
        error "plan line not read: $line"
      }
    }
  }
  return $plan
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# middle of the placed cells on the instance's signal nets
proc neighbour_centre {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}} {
        lappend points [center $neighbour]
      }
    }
  }
  if {[llength $points] == 0} {
    return ""
  }
  return [centroid $points]
}

proc drives_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 1
    }
  }
  return 0
}

proc connected_first {a b} {
  return [expr {[drives_net $b] - [drives_net $a]}]
}

proc core_box {block} {
  set x0 ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Macros with their halo, the channels between macros, and the band
# around the port buffers. Channel rows carry straps and the channel's own
# buffers, and the port buffers' rows are held for the ports' timing.
proc keepout_boxes {block plan} {
  set dbu [$block getDefUnits]
  set halo [expr {round([dict get $plan halo] * $dbu)}]
  set channel [expr {round([dict get $plan channel] * $dbu)}]
  set band [expr {round([dict get $plan port_band] * $dbu)}]
  set macros {}
  set boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] isBlock]} {
      lappend macros $rect
      lappend boxes [grow $rect $halo]
    } elseif {[string match "port_buffer*" [$inst getName]]} {
      lappend boxes [grow $rect $band]
    }
  }
  foreach a $macros {
    foreach b $macros {
      lassign $a ax0 ay0 ax1 ay1
      lassign $b bx0 by0 bx1 by1
      set gap_x [expr {$bx0 - $ax1}]
      set gap_y [expr {$by0 - $ay1}]
      if {$gap_x > 0 && $gap_x <= $channel && min($ay1, $by1) > max($ay0, $by0)} {
        lappend boxes [list $ax1 [expr {max($ay0, $by0)}] $bx0 [expr {min($ay1, $by1)}]]
      }
      if {$gap_y > 0 && $gap_y <= $channel && min($ax1, $bx1) > max($ax0, $bx0)} {
        lappend boxes [list [expr {max($ax0, $bx0)}] $ay1 [expr {min($ax1, $bx1)}] $by0]
      }
    }
  }
  return $boxes
}

proc grow {rect amount} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 - $amount}] [expr {$y0 - $amount}] [expr {$x1 + $amount}] [expr {$y1 + $amount}]]
}

# ----------------------------------------------------------------------------
# Free-site map
# ----------------------------------------------------------------------------

# ::rows: y -> list of {x0 x1 site_width orient}; ::free_rows and
# ::keep_rows: y -> sorted intervals. Rows share one height.
proc build_free_map {block keepouts} {
  set ::rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set ::row_height [$site getHeight]
    dict lappend ::rows $y [list $x [expr {$x + [$row getSiteCount] * [$site getWidth]}] [$site getWidth] [$row getOrient]]
  }
  set ::row_ys [lsort -integer [dict keys $::rows]]
  set ::row_base [lindex $::row_ys 0]

  set occupied [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    add_rect occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::keep_rows [dict create]
  foreach rect $keepouts {
    add_rect occupied $rect
    add_rect ::keep_rows $rect
  }
  dict for {y intervals} $::keep_rows {
    dict set ::keep_rows $y [merge $intervals]
  }

  set ::free_rows [dict create]
  dict for {y segments} $::rows {
    set used {}
    if {[dict exists $occupied $y]} {
      set used [merge [dict get $occupied $y]]
    }
    set free {}
    foreach segment $segments {
      lassign $segment x0 x1 step
      foreach gap [subtract [list $x0 $x1] $used] {
        lassign $gap a b
        set a [expr {$x0 + int(ceil(double($a - $x0) / $step)) * $step}]
        set b [expr {$x0 + int(floor(double($b - $x0) / $step)) * $step}]
        if {$b > $a} {
          lappend free [list $a $b $step [lindex $segment 3]]
        }
      }
    }
    dict set ::free_rows $y $free
  }
}

proc add_rect {name rect} {
  upvar $name rows
  lassign $rect x0 y0 x1 y1
  set first [expr {int(floor(double($y0 - $::row_base) / $::row_height))}]
  set last [expr {int(ceil(double($y1 - $::row_base) / $::row_height)) - 1}]
  for {set k [expr {max($first, 0)}]} {$k <= $last} {incr k} {
    dict lappend rows [expr {$::row_base + $k * $::row_height}] [list $x0 $x1]
  }
}

proc merge {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval a b
    if {[llength $merged] > 0 && $a <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($b, [lindex $merged end 1])}]
    } else {
      lappend merged [list $a $b]
    }
  }
  return $merged
}

proc subtract {span used} {
  lassign $span a b
  set gaps {}
  foreach interval $used {
    lassign $interval u v
    if {$v <= $a || $u >= $b} {
      continue
    }
    if {$u > $a} {
      lappend gaps [list $a $u]
    }
    set a [expr {max($a, $v)}]
  }
  if {$b > $a} {
    lappend gaps [list $a $b]
  }
  return $gaps
}

proc free_length {} {
  set total 0
  dict for {y intervals} $::free_rows {
    foreach interval $intervals {
      incr total [expr {[lindex $interval 1] - [lindex $interval 0]}]
    }
  }
  return [expr {$total / double([[ord::get_db_block] getDefUnits])}]
}

# standard-cell row area of a tile outside the keep-outs
proc tile_row_area {block tile keepouts} {
  lassign $tile tx0 ty0 tx1 ty1
  set area 0
  foreach y $::row_ys {
    if {$y < $ty0 || $y + $::row_height > $ty1} {
      continue
    }
    set used {}
    if {[dict exists $::keep_rows $y]} {
      set used [dict get $::keep_rows $y]
    }
    foreach segment [dict get $::rows $y] {
      set a [expr {max([lindex $segment 0], $tx0)}]
      set b [expr {min([lindex $segment 1], $tx1)}]
      if {$b <= $a} {
        continue
      }
      foreach gap [subtract [list $a $b] $used] {
        set area [expr {$area + double([lindex $gap 1] - [lindex $gap 0]) * $::row_height}]
      }
    }
  }
  return $area
}

# ----------------------------------------------------------------------------
# Taking sites
# ----------------------------------------------------------------------------

# Nearest free span of the given width to a point, as {x y orient}, and
# taken from the map. A constraint keeps the cell inside a tile, or its
# centre within reach of an anchor.
proc take_span {point width constraint} {
  lassign $point px py
  set best ""
  set best_cost ""
  set order [lsort -integer -index 0 [lmap y $::row_ys {list [expr {abs($y + $::row_height / 2 - $py)}] $y}]]
  foreach entry $order {
    lassign $entry dy y
    if {$best_cost ne "" && $dy > $best_cost} {
      break
    }
    if {[dict exists $constraint tile]} {
      lassign [dict get $constraint tile] tx0 ty0 tx1 ty1
      if {$y < $ty0 || $y + $::row_height > $ty1} {
        continue
      }
    }
    set position 0
    foreach interval [dict get $::free_rows $y] {
      lassign $interval a b site orient
      if {[dict exists $constraint tile]} {
        set a [expr {max($a, $a + int(ceil(double($tx0 - $a) / $site)) * $site)}]
        set b [expr {min($b, $b - int(ceil(double($b - $tx1) / $site)) * $site)}]
      }
      if {$b - $a < $width} {
        incr position
        continue
      }
      set x [expr {$px - $width / 2}]
      set x [expr {$a + int(round(double($x - $a) / $site)) * $site}]
      set x [expr {max($a, min($x, $b - $width))}]
      if {$x + $width > $b} {
        incr position
        continue
      }
      set cost [expr {abs($x + $width / 2 - $px) + $dy}]
      if {[dict exists $constraint reach]} {
        set centre [list [expr {$x + $width / 2}] [expr {$y + $::row_height / 2}]]
        if {[nearest_anchor $centre [dict get $constraint anchors]] > [dict get $constraint reach]} {
          incr position
          continue
        }
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $x $y $orient $position]
        set best_cost $cost
      }
      incr position
    }
  }
  if {$best eq ""} {
    error "no free span of [expr {$width / double([[ord::get_db_block] getDefUnits])}] um near $point ($constraint)"
  }
  lassign $best x y orient position
  set intervals [dict get $::free_rows $y]
  lassign [lindex $intervals $position] a b site row_orient
  set pieces {}
  if {$x > $a} {
    lappend pieces [list $a $x $site $row_orient]
  }
  if {$b > $x + $width} {
    lappend pieces [list [expr {$x + $width}] $b $site $row_orient]
  }
  dict set ::free_rows $y [lreplace $intervals $position $position {*}$pieces]
  return [list $x $y $orient]
}

proc nearest_anchor {point anchors} {
  lassign $point x y
  set best ""
  foreach anchor $anchors {
    set d [expr {hypot([lindex $anchor 0] - $x, [lindex $anchor 1] - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}

proc place_at {inst x y orient status} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The cells of a group, largest first, then its two ties, each in the free
# span nearest the group's point.
proc place_group {block short name kinds point constraint} {
  set db [ord::get_db]
  set order {}
  foreach {master count} $kinds {
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
      error "no master $master"
    }
    lappend order [list $cell $count]
  }
  set order [lsort -integer -decreasing -index 2 [lmap entry $order {list {*}$entry [[lindex $entry 0] getWidth]}]]
  set cells {}
  set index 0
  foreach entry $order {
    lassign $entry cell count width
    for {set i 0} {$i < $count} {incr i} {
      lappend cells [list $cell spare_${short}_${name}_$index]
      incr index
    }
  }
  foreach {tie suffix} [list tie_low tielo tie_high tiehi] {
    lappend cells [list [$db findMaster [dict get $::plan $tie]] spare_${short}_${name}_$suffix]
  }
  set placed {}
  foreach entry $cells {
    lassign $entry cell inst_name
    set inst [odb::dbInst_create $block $cell $inst_name]
    set spot [take_span $point [$cell getWidth] $constraint]
    place_at $inst {*}$spot FIRM
    lappend placed $inst
  }
  return $placed
}

proc farthest_from {insts anchors} {
  set worst 0
  foreach inst $insts {
    set worst [expr {max($worst, [nearest_anchor [center $inst] $anchors])}]
  }
  return [expr {$worst / double([[ord::get_db_block] getDefUnits])}]
}

proc spare_group {name} {
  if {![regexp {^spare_[a-z]+_(.+)_[^_]+$} $name -> group]} {
    error "spare name not read: $name"
  }
  return $group
}

# Every input of a spare goes to its group's low tie, but NOR2, OR2 and
# OA21 inputs go high, so that every gate rests with its output low or high
# as its inputs give and no net floats.
proc tie_spares {block spares plan} {
  set nets {}
  set ties [dict create]
  foreach inst $spares {
    set name [$inst getName]
    if {[regexp {_(tielo|tiehi)$} $name -> kind]} {
      dict set ties [spare_group $name] $kind $inst
    }
  }
  dict for {group pair} $ties {
    foreach {kind level} {tielo low tiehi high} {
      set tie [dict get $pair $kind]
      set net [odb::dbNet_create $block "[string range [$tie getName] 0 end-6]_$level"]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      dict set ties $group $level $net
      lappend nets $net
    }
  }
  foreach inst $spares {
    set master [[$inst getMaster] getName]
    if {[string match "TIE*" $master]} {
      continue
    }
    set level [expr {[regexp {^(NOR2|OR2|OA21)x} $master] ? "high" : "low"}]
    set net [dict get $ties [spare_group [$inst getName]] $level]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} {
        $iterm connect $net
      }
    }
  }
  return $nets
}
