# ============================================================================
# ars_top.sdc : timing constraints of the resampler top
# ============================================================================

# ASAP7 units: ps and fF. The sign-off run names the mode in ARS_MODE.
set mode func
if {[info exists ::env(ARS_MODE)]} {
  set mode $::env(ARS_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "ars_top.sdc: unknown mode $mode"
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The 1.6 GHz grade sets its core period in ARS_CLK_PERIOD.
if {$mode eq "shift"} {
  set core_period   10000
  set fabric_period 10000
} elseif {[info exists ::env(ARS_CLK_PERIOD)]} {
  set core_period   $::env(ARS_CLK_PERIOD)
  set fabric_period 2500
} else {
  set core_period   689
  set fabric_period 2500
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

if {$mode eq "shift"} {
  set test_value 1
} else {
  set test_value 0
}

# Both controls are static: 0 in functional operation, 1 while the chains
# shift, which also bypasses the reset synchronizers.
set_case_analysis $test_value [get_ports {test_mode scan_en}]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so the macros carry twice the derate.
set sram_cells [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# West edge: swath slices (clk)
# ----------------------------------------------------------------------------

set slice_inputs [get_ports {src_data* src_valid* src_row_start* src_strip_start*}]
set_input_delay {*}$core -max 280 $slice_inputs
set_input_delay {*}$core -min 0 $slice_inputs
set_output_delay {*}$core -max 280 [get_ports src_ready*]
set_output_delay {*}$core -min 0 [get_ports src_ready*]

# ----------------------------------------------------------------------------
# East edge: pixels (clk)
# ----------------------------------------------------------------------------

set pixel_outputs [get_ports {dst_data* dst_valid dst_row_start dst_strip_start}]
set_output_delay {*}$core -max 310 $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs

# ----------------------------------------------------------------------------
# North edge: AHB-Lite (hclk)
# ----------------------------------------------------------------------------

set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# Bits 63:0 are the lanes' chains and 66:64 the top's own on clk, bit 67
# the top's chain on hclk. The tester takes 40% of the shift period.
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 280
}
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 67} {incr bit} {
  lappend core_scan_in [get_ports "scan_in\[$bit\]"]
  lappend core_scan_out [get_ports "scan_out\[$bit\]"]
}
set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max $scan_budget [get_ports {scan_in[67]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[67]}]
set_output_delay {*}$fabric -max $scan_budget [get_ports {scan_out[67]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[67]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

set reset_bound $core_period

# The resets carry an input delay only so that their paths start from a
# clock; the bound below replaces that clock's requirement.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$fabric 0 [get_ports hresetn]

# Both resets are asynchronous and reach the first stage of their
# synchronizers, and from release 1.4 hresetn also the bridge's pending
# register. Any bound within a core period serves. In shift the bypass
# takes them to every register, within the shift period.
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_n hresetn}]

# No hold check on an asynchronous input; its bound above stays.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# ----------------------------------------------------------------------------
# Register bridge
# ----------------------------------------------------------------------------

# The fabric holds address, direction and data from before its request
# rises until the acknowledge, and the core holds the response until the
# request falls, so each crossing needs only to settle within a core period
# ahead of the synchronized edge that captures it.
set fabric_sources [get_cells u_bridge_fabric.req*]
set core_sources [get_cells u_bridge_core.ack*]

# Address, direction and data into the core registers, and the request
# into its synchronizer.
set_max_delay -ignore_clock_latency $core_period -from $fabric_sources -to [get_clocks clk]

# Response into the fabric registers, and the acknowledge into its
# synchronizer.
set_max_delay -ignore_clock_latency $core_period -from $core_sources -to [get_clocks hclk]

# Held data and synchronizer inputs have no hold requirement from the
# fabric; the bound above stays.
set_false_path -hold -from $fabric_sources -to [get_clocks clk]

# Nor from the core.
set_false_path -hold -from $core_sources -to [get_clocks hclk]
