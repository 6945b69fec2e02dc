# ============================================================================
# spares.tcl : spare cells and revision patch on a routed level
# ============================================================================

source $::env(LEVEL_SETTINGS)
source [file join [file dirname [info script]] .. lane corners.tcl]
source [file join [file dirname [info script]] .. eco settings.tcl]
source [file join [file dirname [info script]] .. eco replace.tcl]
source [file join [file dirname [info script]] .. scan trace.tcl]
source [file join [file dirname [info script]] place.tcl]
source $::env(LAYOUT_HOOKS)
source $::env(KIT_UPDATE)/dont_use.tcl

read_corner_libraries
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $::env(LAYER_RC)
eco_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set level $::env(LEVEL)
lassign [split $signal_layers -] bottom_layer top_layer
set route_args [list -output_drc $::env(DRC_REPORT) -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

# ----------------------------------------------------------------------------
# Start at the update's capacitance
# ----------------------------------------------------------------------------

extract_routed $::env(RC_RULES)
report_stage_timing "spare before"
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}
set start_cells [cell_snapshot $block]
global_route -start_incremental

# ----------------------------------------------------------------------------
# Revision patch
# ----------------------------------------------------------------------------

set touched [dict create]
set patch_nets [dict create]
set patch_cells {}
set revision_cells {}
if {[info exists ::env(PATCH)] && $::env(PATCH) ne ""} {
  set fh [open $::env(PATCH)]
  while {[gets $fh line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    set words [split $line " "]
    switch [lindex $words 0] {
      net {
        odb::dbNet_create $block [lindex $words 1]
        dict set patch_nets [lindex $words 1] 1
      }
      inst {
        set master [$db findMaster [lindex $words 2]]
        if {$master eq "NULL"} {
          error "no master [lindex $words 2]"
        }
        set inst [odb::dbInst_create $block $master [lindex $words 1]]
        if {[string match "TIE*" [$master getName]]} {
          lappend revision_cells $inst
        } else {
          lappend patch_cells $inst
        }
      }
      conn {
        set inst [$block findInst [string trimleft [lindex $words 1] =]]
        set net [$block findNet [lindex $words end]]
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
        foreach net [signal_nets [list $inst]] {
          dict set touched [$net getName] $net
        }
        puts "spare removed: [$inst getName] [[$inst getMaster] getName], [join [lrange $words 2 end] " "]"
        odb::dbInst_destroy $inst
      }
      default {
        error "patch line not read: $line"
      }
    }
  }
  close $fh
}

foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# The rebuilt read logic starts at the middle of the placed cells it
# connects to, in rounds for cells that reach only new cells, and is
# legalized with every other cell locked.
set unplaced $patch_cells
for {set round 0} {$round < 10 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    set point [neighbour_centre $inst]
    if {$point eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] patch cells reach no placed cell"
}
if {[llength $patch_cells] > 0} {
  global_connect
  detailed_placement
}
foreach inst $patch_cells {
  $inst setPlacementStatus LOCKED
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

set plan [read_plan $::env(PLAN)]
set keepouts [keepout_boxes $block $plan]
build_free_map $block $keepouts
puts [format "spare free sites: %d rows, %.1f um free outside the keep-outs" \
  [llength [dict keys $::free_rows]] [free_length]]

# Each revision bit's two tie cells stand side by side next to the cells
# that read the bit, the connected one first.
set pairs [dict create]
foreach inst $revision_cells {
  dict lappend pairs [file rootname [$inst getName]] $inst
}
dict for {bit cells} $pairs {
  if {[llength $cells] != 2} {
    error "revision bit $bit has [llength $cells] tie cells"
  }
  set cells [lsort -command connected_first $cells]
  set point [neighbour_centre [lindex $cells 0]]
  if {$point eq ""} {
    error "revision bit $bit drives no placed cell"
  }
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set spot [take_span $point $width {}]
  set x [lindex $spot 0]
  foreach inst $cells {
    place_at $inst $x [lindex $spot 1] [lindex $spot 2] LOCKED
    incr x [[$inst getMaster] getWidth]
  }
  puts [format "spare revision: %s at (%.2f, %.2f), %.1f um from its readers, %s" $bit \
    [expr {[lindex $spot 0] / double($dbu)}] [expr {[lindex $spot 1] / double($dbu)}] \
    [expr {[distance $point [lrange $spot 0 1]] / double($dbu)}] \
    [join [lmap inst $cells {[$inst getMaster] getName}] " and "]]
}

# Every net of release 1.1 that the patch reads feeds the new cells through
# a buffer beside its driver, so that the old net carries one small load and
# no new wire. Without it, a read term on the inverter of u_regs.enable cost
# the src_ready paths 29 ps at SS.
set tap_master [$db findMaster BUFx2_ASAP7_75t_L]
set taps 0
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[dict exists $patch_nets $name] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact [concat $patch_cells $revision_cells] [$iterm getInst]] >= 0 && [$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set driver [net_driver $net]
  if {[llength $loads] == 0 || $driver eq "" || [$driver getTypeName] ne "dbITerm"} {
    continue
  }
  set buffer [odb::dbInst_create $block $tap_master revision_tap_$taps]
  set out [odb::dbNet_create $block revision_tap_${taps}_y]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set spot [take_span [center [$driver getInst]] [$tap_master getWidth] {}]
  place_at $buffer {*}$spot LOCKED
  lappend patch_cells $buffer
  dict set touched [$out getName] $out
  incr taps
}
puts "spare taps: $taps nets of release 1.1 read through a buffer beside their driver"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

set spare_list {}
set short [dict get {ars_lane lane ars_top top} $level]

# dense blocks first, beside their anchor registers
foreach entry [dict get $plan blocks] {
  lassign $entry block_level name reach anchors kinds
  if {$block_level ne $level} {
    continue
  }
  set anchor_points {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach pattern $anchors {
      if {[string match $pattern [$inst getName]]} {
        lappend anchor_points [center $inst]
        break
      }
    }
  }
  if {[llength $anchor_points] == 0} {
    error "block $name: no anchor cell matches $anchors"
  }
  set group [place_group $block $short $name $kinds [centroid $anchor_points] \
    [list reach [expr {round($reach * $dbu)}] anchors $anchor_points]]
  lappend spare_list {*}$group
  puts [format "spare block %s: %d cells beside %d anchors, farthest %.1f um from an anchor" $name \
    [llength $group] [llength $anchor_points] [farthest_from $group $anchor_points]]
}

# one grid group per live tile
set pitch [expr {round([dict get $plan pitch] * $dbu)}]
set live_share [dict get $plan tile_live]
lassign [core_box $block] core_x0 core_y0 core_x1 core_y1
set tile_columns [expr {int(ceil(double($core_x1 - $core_x0) / $pitch))}]
set tile_rows [expr {int(ceil(double($core_y1 - $core_y0) / $pitch))}]
set groups 0
for {set row 0} {$row < $tile_rows} {incr row} {
  for {set column 0} {$column < $tile_columns} {incr column} {
    set tile [list [expr {$core_x0 + $column * $pitch}] [expr {$core_y0 + $row * $pitch}] \
                   [expr {$core_x0 + ($column + 1) * $pitch}] [expr {$core_y0 + ($row + 1) * $pitch}]]
    set share [expr {[tile_row_area $block $tile $keepouts] / double($pitch) / $pitch}]
    if {$share < $live_share} {
      continue
    }
    set name [format "g%02d_%02d" $column $row]
    set centre [list [expr {([lindex $tile 0] + [lindex $tile 2]) / 2}] [expr {([lindex $tile 1] + [lindex $tile 3]) / 2}]]
    set group [place_group $block $short $name [dict get $plan grid_kinds] $centre [list tile $tile]]
    lappend spare_list {*}$group
    incr groups
  }
}
puts "spare grid: $groups groups in $tile_columns by $tile_rows tiles of [dict get $plan pitch] um"

# ties and record
set tie_nets [tie_spares $block $spare_list $plan]
foreach net $tie_nets {
  dict set touched [$net getName] $net
}
set fh [open $::env(SPARE_LIST) w]
puts $fh "# generated by flow/spare/spares.tcl: name, master, group, x and y in um, orientation"
foreach inst $spare_list {
  lassign [$inst getLocation] x y
  puts $fh [format "%s %s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [spare_group [$inst getName]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
}
close $fh
set kinds [dict create]
foreach inst $spare_list {
  dict incr kinds [[$inst getMaster] getName]
}
dict for {master count} $kinds {
  puts [format "spare kind: %-24s %4d" $master $count]
}
puts "spare cells: [llength $spare_list], tie nets [llength $tie_nets]"

# ----------------------------------------------------------------------------
# Routing of the new nets
# ----------------------------------------------------------------------------

global_connect
check_placement -verbose
set dropped [drop_wires [dict values $touched]]
puts "spare nets rerouted: [dict size $touched], wires dropped: $dropped"
global_route -end_incremental
detailed_route {*}$route_args -verbose 1
check_routes
extract_routed $::env(RC_RULES)
report_stage_timing "spare routed"
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

set change_pins {}
foreach inst [concat $patch_cells $revision_cells] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend change_pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $change_pins] > 0} {
  report_checks -path_delay max -through [get_pins -quiet $change_pins] -group_path_count 3 -digits 1
  report_checks -path_delay min -through [get_pins -quiet $change_pins] -group_path_count 3 -digits 1
}

set counts [compare_cells $block $start_cells]
puts "spare: [dict get $counts added] cells added, [dict get $counts removed] removed, [dict get $counts moved] moved, [dict get $counts resized] resized"

foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst [concat $patch_cells $revision_cells] {
  $inst setPlacementStatus PLACED
}
write_db $::env(OUT_DB)
