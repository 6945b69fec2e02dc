# ============================================================================
# ars_lane.sdc : timing constraints of the lane partition
# ============================================================================

# ASAP7 units: ps and fF. The sign-off run names the mode in ARS_MODE.
set mode func
if {[info exists ::env(ARS_MODE)]} {
  set mode $::env(ARS_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "ars_lane.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# The 1.6 GHz grade sets its period in ARS_CLK_PERIOD.
if {$mode eq "shift"} {
  set period 10000
} elseif {[info exists ::env(ARS_CLK_PERIOD)]} {
  set period $::env(ARS_CLK_PERIOD)
} else {
  set period 689
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set test_value 1
} else {
  set test_value 0
}

# Both controls are static: 0 in functional operation, 1 while the chains
# shift, which also bypasses the reset pipeline.
set_case_analysis $test_value [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so the macros carry twice the derate.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set data_inputs [get_ports {rst_n src_data* src_valid src_row_start src_strip_start
                            row_go row_go_strip cfg_valid cfg_write cfg_addr* cfg_wdata*
                            corr_valid corr_seg* corr_du* corr_dv* scan_in*}]
set data_outputs [all_outputs]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $data_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every lane port is registered next to its pin, and every path through it
# ends or starts at a spine register of the top. Of the 669 ps left after
# the setup uncertainty, the top takes 400 ps: its register's clock-to-output
# of about 55 ps, up to 300 um of repeated spine wire to the lane's north
# edge at about 150 ps, and about 100 ps for the skew between the top's
# registers and the lane's and the derate on both. The lane keeps 269 ps
# for its pin buffer, the short wire to the port register and its setup (or
# clock-to-output and buffer). In shift the top takes 4.5 ns each way,
# which leaves 1 ns for the reset bypass from rst_n to src_ready.
# The 1.6 GHz grade gives the top's share in ARS_LANE_OUTSIDE.
if {$mode eq "shift"} {
  set outside 4500
} elseif {[info exists ::env(ARS_LANE_OUTSIDE)]} {
  set outside $::env(ARS_LANE_OUTSIDE)
} else {
  set outside 400
}

source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

set_input_delay {*}$reference -max $outside $data_inputs
set_input_delay {*}$reference -min 0 $data_inputs
set_output_delay {*}$reference -max $outside $data_outputs
set_output_delay {*}$reference -min 0 $data_outputs
