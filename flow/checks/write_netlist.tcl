# ============================================================================
# write_netlist.tcl : Verilog netlist of a stitched level
# ============================================================================

read_db $::env(IN_DB)
write_verilog $::env(OUT_NETLIST)
