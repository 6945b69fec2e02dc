# ============================================================================
# floorplan.tcl : lane outline, banks, tables, taps and pins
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
link_design ars_lane

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
set banks {}
set tables {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq $bank_master} {
    lappend banks [$inst getName]
  } elseif {[$master getName] eq $table_master} {
    lappend tables [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
set tables [lsort -dictionary $tables]

# outline
# The bank row sets the core width exactly, so no row sliver is left
# between the outer banks and the core edge.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set bank [[ord::get_db] findMaster $bank_master]
set bank_width [expr {[$bank getWidth] / double($dbu)}]
set pair_pitch [expr {2 * $bank_width + $bank_channel}]
set core_width [expr {ceil([llength $banks] / 2 * $pair_pitch / $site_width) * $site_width}]
set sized_height [expr {($cell_area + $macro_area) / $core_utilization / $core_width}]
set sized_height [expr {ceil($sized_height / $row_height) * $row_height}]
set core_height $core_height_fixed

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $core_margin}]
set die_uy [expr {$core_uy + $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (sized %.2f), utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $sized_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# bank row
# Banks go west to east in name order, in pairs: the west bank of a pair is
# mirrored so that both pin edges face the channel between them.
for {set index 0} {$index < [llength $banks]} {incr index} {
  set pair [expr {$index / 2}]
  set x [expr {$core_lx + $pair * $pair_pitch}]
  if {$index % 2 == 0} {
    set orient MY
  } else {
    set x [expr {$x + $bank_width + $bank_channel}]
    set orient R0
  }
  place_macro -macro_name [lindex $banks $index] -location [list $x $core_ly] -orientation $orient
}

# coefficient tables
# The two tables face each other across the middle of the north edge, where
# the position generators sit between them.
set table [[ord::get_db] findMaster $table_master]
set table_width [expr {[$table getWidth] / double($dbu)}]
set table_height [expr {[$table getHeight] / double($dbu)}]
set middle [expr {($core_lx + $core_ux) / 2.0}]
# Placement moves a macro up to one M4 pitch to put its pins on track, so
# the tables start that much below the core's top edge.
set table_y [expr {$core_uy - $table_height - 0.048}]
set west_x [expr {$middle - $table_gap / 2.0 - $table_width}]
set west_x [expr {round($west_x / $site_width) * $site_width}]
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
# Every pin is on the north edge, grouped by function from west to east.
# The scan group sits near the middle, so that no chain end lies more than
# half the lane's width from its pin.
set pin_groups {
  slice     {src_* dst_*}
  correct   {corr_*}
  scan      {scan_in* scan_out* scan_en test_mode}
  lockstep  {row_go row_go_strip row_ready clk rst_n}
  config    {cfg_*}
}
set pin_total 0
dict for {group patterns} $pin_groups {
  set ports [get_ports $patterns]
  dict set group_ports $group $ports
  incr pin_total [llength $ports]
}
set x $core_lx
dict for {group ports} $group_ports {
  set span [expr {$core_width * [llength $ports] / double($pin_total)}]
  set_io_pin_constraint -pin_names $ports -region [format "top:%.3f-%.3f" $x [expr {$x + $span}]]
  set x [expr {$x + $span}]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
place_pins -hor_layers M4 -ver_layers $pin_layer

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
