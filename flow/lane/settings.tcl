# ============================================================================
# settings.tcl : lane floorplan and placement settings
# ============================================================================

# outline
# The core height is fixed since RTL freeze, at the height that sized the
# frozen netlist for 63% at the floorplan. The floorplan reports the
# utilization that the current netlist gives in it.
set core_height_fixed 107.46
set core_utilization  0.63
set core_margin       1.08
set site_name         asap7sc7p5t

# bank row along the south edge
set bank_master       fakeram7_256x32
set bank_channel      8.0

# coefficient tables at the north edge
set table_master      fakeram7_128x64
set table_gap         24.0

# keep-outs and taps
set macro_halo        1.0
set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

# layers
set signal_layers     M2-M6
set clock_layers      M4-M6
set pin_layer         M5
set pin_clearance     0.096
set supply_pin_layer  M6

# placement
set place_density     0.70
set place_threads     4

# power grid
set rail_width        0.018
set strap_m5_width    0.12
set strap_m5_per_pair 5
set strap_m6_width    0.288
set strap_m6_pitch    5.4
set channel_end_straps 0

# scan
set reset_ports       {rst_n}
set scan_enable       scan_en
set scan_chains       {clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}}
set scan_buffer       BUFx4_ASAP7_75t_R
set scan_fanout       24
set scan_column_width 5.0
set chain_pins_move   0
set dont_use_cells    {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# port buffers
set port_buffer          BUFx4_ASAP7_75t_R
set port_buffer_inset    1.0
set unbuffered_ports     {clk test_mode scan_en}

# clock tree
set clock_port           clk
set sram_clock_pin       clk
set clock_estimate_layer M5
set clock_buffers        {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_buffer_pattern BUFx*_ASAP7_75t_SL
set clock_root_buffer    BUFx16f_ASAP7_75t_SL
set clock_cluster_size   16
set clock_max_slew       45
set clock_max_skew       25
set sram_clock_buffer    BUFx8_ASAP7_75t_SL

# timing repair, ps
# The setup margin leaves room for the late kit update, from its forecast
# (specification, section 8.3). The hold margin is the lane's 6 ps beyond
# the constraints' uncertainty.
set setup_margin         60
set hold_margin          6

# fill
# Each threshold flavor has its own implant, so each needs its own fillers.
set filler_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                          FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                          FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# speed grade
# A grade's build names itself in ARS_GRADE, and its own settings follow.
if {[info exists ::env(ARS_GRADE)]} {
  source [file join [file dirname [info script]] grade_$::env(ARS_GRADE).tcl]
}
