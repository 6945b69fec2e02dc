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
  -offset [expr {$strap_m8_pitch / 2}] -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_m9_width -pitch $bump_pitch \
  -spacing [expr {$bump_pitch / 2 - $strap_m9_width}] -offset [expr {$bump_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes, by their M6 supply pins
define_pdn_grid -name lanes -macro -cells $lane_master -voltage_domains CORE -halo 0
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# correction tables, by their M4 supply pins
define_pdn_grid -name tables -macro -cells $table_master -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid tables -layers {M4 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# bump sites
# Each rail has a bump every bump pitch along its own M9 straps, the VSS
# rows half a pitch from the VDD rows.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set bumps [open $::env(BUMP_FILE) w]
puts $bumps "net,layer,x_um,y_um"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set row_offset [expr {$net_name eq "VDD" ? $bump_pitch / 4 : 3 * $bump_pitch / 4}]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
      for {set y $row_offset} {$y < [$die yMax] / double($dbu)} {set y [expr {$y + $bump_pitch}]} {
        puts $bumps [format "%s,M9,%.3f,%.3f" $net_name $x $y]
      }
    }
  }
}
close $bumps

write_db $::env(OUT_DB)
