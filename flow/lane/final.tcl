# ============================================================================
# final.tcl : lane fillers, final database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(IN_DB)

# fillers
# Filler cells carry only the rails, so they go in after routing without
# touching a wire. Decaps are left out because their M1 can break spacing
# to the routed pins.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells $filler_cells $::env(OUT_NETLIST)
