# ============================================================================
# pdn.tcl : lane power grid, rails to M6 supply pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(IN_DB)

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# M5 straps
# The rows in the channels between bank pairs end at the banks' halos, and
# a strap that fell on a halo left the rails there fed from one end only,
# which set the lane's worst drop. The straps repeat a whole number of
# times in the bank pairs' pitch, so every channel sees them at the same
# place, and each channel's rows hold a strap of either net at their
# middle.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_width [expr {[[[ord::get_db] findMaster $bank_master] getWidth] / double($dbu)}]
set pair_pitch [expr {2 * $bank_width + $bank_channel}]
set strap_m5_pitch [expr {$pair_pitch / $strap_m5_per_pair}]
set channel_rows [expr {$bank_channel - 2 * $macro_halo}]
set channel_first [expr {$bank_width + $macro_halo + ($channel_rows - $strap_m5_pitch / 2) / 2}]
set strap_m5_offset [expr {fmod($channel_first, $strap_m5_pitch)}]
puts [format "M5 straps: pitch %.3f um, offset %.3f um" $strap_m5_pitch $strap_m5_offset]
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset $strap_m5_offset -extend_to_boundary
# channel ends
# Where the settings ask for them, each channel's rows get one more strap of
# either net, at the end that the straps above leave farthest from it. Of
# the two straps in a channel, VSS lies nearer the left end and VDD nearer
# the right.
if {$channel_end_straps} {
  set end_inset [expr {$strap_m5_width / 2 + 0.24}]
  set channel_left [expr {$bank_width + $macro_halo + $end_inset}]
  set channel_right [expr {$bank_width + $macro_halo + $channel_rows - $end_inset}]
  puts [format "M5 channel end straps: VDD at %.3f um, VSS at %.3f um in the pair pitch" $channel_left $channel_right]
  add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $pair_pitch \
    -offset $channel_left -nets VDD -extend_to_boundary
  add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -pitch $pair_pitch \
    -offset $channel_right -nets VSS -extend_to_boundary
}

add_pdn_stripe -grid core -layer M6 -width $strap_m6_width -pitch $strap_m6_pitch \
  -offset [expr {$strap_m6_pitch / 2}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro supply pins
# The M5 straps cross every macro, whose supply pins run along it on M4.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
