# ============================================================================
# detail_place.tcl : lane design repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)

# wire RC and don't-use cells
source $::env(LAYER_RC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $place_threads

# repair
# Timing repair here puts repeaters on the long spine and lane wires, which
# design repair leaves with slews near the library's limit.
estimate_parasitics -placement
repair_design
repair_timing -setup

# legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
