# ============================================================================
# global_place.tcl : lane timing-driven global placement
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

global_placement -timing_driven -density $place_density

write_db $::env(OUT_DB)
