# ============================================================================
# detail_place.tcl : lane design repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)

# late kit update: wire capacitance and don't-use cells
source $::env(KIT_UPDATE)/layer_rc.tcl
source $::env(KIT_UPDATE)/dont_use.tcl
set_dont_use [concat $dont_use_cells $kit_dont_use]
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
