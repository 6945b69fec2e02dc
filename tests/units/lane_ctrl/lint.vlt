`verilator_config

// scan_in is read only once the flow has stitched the chains
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/ars_lane.sv" -match "*scan_in*"
