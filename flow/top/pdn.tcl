# ============================================================================
# pdn.tcl : top power grid on M7 to M9, lanes and tables joined
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(IN_DB)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Rails join the M7 straps by via stacks. The V6 and V8 cut pitches keep
# the via arrays within the deck's cut spacing, which the default breaks.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch \
  -offset [expr {$strap_m7_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch \
  -spacing $strap_wide_space -offset $strap_wide_space -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch \
  -spacing $strap_wide_space -offset $strap_wide_space -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes, by their M6 supply pins
# The dense M7 over each lane takes its current off the lane's M6 straps
# close to where it is drawn.
set macro_spacing [expr {$strap_m7_macro / 2 - $strap_m7_width}]
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE -halo 0
add_pdn_stripe -grid lanes -layer M7 -width $strap_m7_width -pitch $strap_m7_macro \
  -spacing $macro_spacing -offset [expr {$macro_spacing / 2}]
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lanes -layers {M7 M8}

# correction tables, by their M4 supply pins
define_pdn_grid -name tables -macro -cells $table_master -voltage_domains CORE -halo $macro_halo
add_pdn_stripe -grid tables -layer M7 -width $strap_m7_width -pitch $strap_m7_macro \
  -spacing $macro_spacing -offset [expr {$macro_spacing / 2}]
add_pdn_connect -grid tables -layers {M4 M7} -cut_pitch 0.078
add_pdn_connect -grid tables -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bumps
# The bumps stand on a checkerboard of half the bump pitch, centred on the
# die with every pad inside it: VDD on even columns of even rows, VSS on odd
# columns of odd rows, so each rail has a bump every bump pitch in x and y.
# Each pad feeds its rail's M9 straps under it, at points every few microns.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set half_pitch [expr {$bump_pitch / 2}]
set columns [expr {int(($die_width - $bump_pad) / $half_pitch) + 1}]
set rows [expr {int(($die_height - $bump_pad) / $half_pitch) + 1}]
set x0 [expr {($die_width - ($columns - 1) * $half_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $half_pitch) / 2}]

set bumps [open $::env(BUMP_FILE) w]
puts $bumps "net,layer,x_um,y_um"
set points [open $::env(SOURCE_FILE) w]
puts $points "net,layer,x_um,y_um"
foreach net_name {VDD VSS} parity {0 1} {
  set strap_x {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend strap_x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  set strap_x [lsort -real -unique $strap_x]
  for {set column $parity} {$column < $columns} {incr column 2} {
    for {set row $parity} {$row < $rows} {incr row 2} {
      set bump_x [expr {$x0 + $column * $half_pitch}]
      set bump_y [expr {$y0 + $row * $half_pitch}]
      puts $bumps [format "%s,M9,%.3f,%.3f" $net_name $bump_x $bump_y]
      foreach x $strap_x {
        if {abs($x - $bump_x) > $bump_pad / 2 - $strap_m9_width / 2} {
          continue
        }
        for {set y [expr {$bump_y - $bump_pad / 2 + $bump_point_step / 2}]} {$y < $bump_y + $bump_pad / 2} {set y [expr {$y + $bump_point_step}]} {
          puts $points [format "%s,M9,%.3f,%.3f" $net_name $x $y]
        }
      }
    }
  }
}
close $bumps
close $points

write_db $::env(OUT_DB)
