// ============================================================================
// lint.vlt : lint waivers of the top-level RTL
// ============================================================================

`verilator_config

// package constants used by the lanes only
lint_off -rule UNUSEDPARAM -file "*rtl/ars_pkg.sv"

// the top's own scan chains are stitched by the layout flow
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/ars_top.sv" -match "*scan_in*"

// testbench models
lint_off -file "*tests/units/top/lane_model.sv"
lint_off -file "*tb/models/*"
