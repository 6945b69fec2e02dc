# ============================================================================
# settings.tcl : top floorplan and placement settings
# ============================================================================

# outline
# The core height is fixed since RTL freeze, at the height that sized the
# frozen netlist for 62% at the floorplan. The floorplan reports the
# utilization that the current netlist gives in it.
set core_height_fixed 174.42
set core_utilization  0.62
set core_margin       2.16
set site_name         asap7sc7p5t

# lanes along the south edge
set lane_master       ars_lane
set lane_channel      10.8
set lane_grid         0.432

# correction tables at the middle of the spine
set table_master      fakeram_256x64
set table_gap         21.6

# keep-outs and taps
set macro_halo        1.0
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

# layers
set signal_layers     M2-M7
set clock_layers      M4-M7
set hor_pin_layer     M4
set ver_pin_layer     M5
set pin_file          ""

# power grid
# M8 and M9 carry no signals and take wide straps at the 1.0 um spacing that
# the deck asks beside a long strap. M7 is dense over the lanes and tables,
# where the top routes no signal.
set rail_width        0.018
set strap_m7_width    0.544
set strap_m7_pitch    5.4
set strap_m7_macro    2.16
set strap_m8_width    1.6
set strap_m8_pitch    5.2
set strap_m9_width    1.6
set strap_m9_pitch    5.2
set strap_wide_space  1.0
set bump_pitch        50.0
set bump_pad          16.0
set bump_point_step   4.0

# placement
set place_density     0.70
set place_threads     4
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set unheld_ports      {clk hclk rst_n hresetn test_mode scan_en scan_in* scan_out*}
set held_per_port     4

# spine stages
# Shares of the cycle for a hop between two top registers and for a hop that
# starts or ends at a lane pin, in ps at SS, from the placed what-if paths.
set lane_count        4
set hop_budget        535.0
set lane_hop_budget   385.0

# scan
set reset_ports       {rst_n hresetn}
set scan_enable       scan_en
set scan_chains       {clk {64 65 66} hclk {67}}
set scan_buffer       BUFx4_ASAP7_75t_R
set scan_fanout       24
set scan_column_width 5.0
set chain_pins_move   1

# port buffers
set port_buffer       BUFx4_ASAP7_75t_R
set port_buffer_inset 1.0
set unbuffered_ports  {clk hclk test_mode scan_en}

# clock tree
set clock_wire_layer  M5
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_max_skew    25
set clock_port        clk
set table_clock_pin   clk
set table_clock_lead  40
set table_clock_reach 60
set table_clock_tries 8

# repair after the tree and after routing
# The setup margin covers the late kit update's capacitance on the placed
# top's forecast (specification, section 8.3).
set setup_margin      30
set hold_margin       6

# routing
set route_threads     4
set route_layer_min   M2
set route_layer_max   M7
set filler_masters    {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# speed grade
# A grade's build names itself in ARS_GRADE, and its own settings follow.
if {[info exists ::env(ARS_GRADE)]} {
  source [file join [file dirname [info script]] grade_$::env(ARS_GRADE).tcl]
}
