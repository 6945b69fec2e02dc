# ============================================================================
# floorplan.tcl : top outline, lanes, correction tables, taps and pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# netlist
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design ars_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Each lane counts at its full outline.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# The lane row sets the core width. The spine takes the rest of the core
# area that the utilization gives. The lane pitch is a multiple of the lane
# grid, so that every lane's pins stay on the M5 tracks.
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set lane [$db findMaster $lane_master]
set lane_width [microns [$lane getWidth]]
set lane_height [microns [$lane getHeight]]
set lane_pitch [expr {ceil(($lane_width + $lane_channel) / $lane_grid) * $lane_grid}]
set core_width [expr {ceil((3 * $lane_pitch + $lane_width) / $site_width) * $site_width}]
set sized_height [expr {($cell_area + $macro_area) / $core_utilization / $core_width}]
set sized_height [expr {ceil($sized_height / $row_height) * $row_height}]
set core_height $core_height_fixed
set spine_height [expr {$core_height - $lane_height}]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 [expr {$core_ux + $core_margin}] [expr {$core_uy + $core_margin}]] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline: cells %.1f um2, macros and lanes %.1f um2, core %.2f x %.2f um (sized %.2f), spine %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $sized_height $spine_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# lanes, lane 0 at the west
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes [$inst getName]
  }
}
set lanes [lsort -dictionary $lanes]
for {set index 0} {$index < [llength $lanes]} {incr index} {
  set x [expr {$core_lx + $index * $lane_pitch}]
  place_macro -macro_name [lindex $lanes $index] -location [list $x $core_ly] -orientation R0 -exact
}

# correction tables
# A mirrored pair at the middle of the north edge, pins facing each other
# across the channel that holds the correction sequencer.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $table_master} {
    lappend tables [$inst getName]
  }
}
set tables [lsort -dictionary $tables]
set table [$db findMaster $table_master]
set table_width [microns [$table getWidth]]
set table_height [microns [$table getHeight]]
set middle [expr {($core_lx + $core_ux) / 2.0}]
set table_y [expr {$core_uy - floor($table_height / $row_height + 1) * $row_height}]
set west_x [expr {round(($middle - $table_gap / 2.0 - $table_width) / $site_width) * $site_width}]
set east_x [expr {2 * $middle - $west_x - $table_width}]
place_macro -macro_name [lindex $tables 0] -location [list $west_x $table_y] -orientation MY
place_macro -macro_name [lindex $tables 1] -location [list $east_x $table_y] -orientation R0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# taps and keep-outs
tapcell -tapcell_master $tap_master -endcap_master $tap_master \
  -distance $tap_distance -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Slices enter the spine's west end and pixels leave its east end. The
# AHB-Lite, clock and reset pins sit on the north edge over the tables,
# and the scan pins spread along the rest of the north edge.
set spine_ly [expr {$core_ly + $lane_height}]
set spine_region [format "%.3f-%.3f" $spine_ly $core_uy]
set_io_pin_constraint -pin_names [get_ports src_*] -region left:$spine_region
set_io_pin_constraint -pin_names [get_ports dst_*] -region right:$spine_region
set control [get_ports {ahb_* clk hclk rst_n hresetn test_mode scan_en}]
set half_span [expr {[llength $control] * 0.216}]
set_io_pin_constraint -pin_names $control \
  -region [format "top:%.3f-%.3f" [expr {$middle - $half_span}] [expr {$middle + $half_span}]]
set_io_pin_constraint -pin_names [get_ports {scan_in* scan_out*}] -region top:*
set_routing_layers -signal $signal_layers -clock $clock_layers

# A level that must drop into an earlier release's place takes that
# release's pins from a list, shape for shape.
if {$pin_file eq ""} {
  place_pins -hor_layers $hor_pin_layer -ver_layers $ver_pin_layer
} else {
  set listed 0
  set fh [open $pin_file]
  foreach line [split [read $fh] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign [split $line ,] name layer x_min y_min x_max y_max
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]] \
      -pin_size [list [expr {$x_max - $x_min}] [expr {$y_max - $y_min}]]
    incr listed
  }
  close $fh
  set ports [llength [get_ports *]]
  puts "pins: $listed of $ports ports from $pin_file"
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
