# ============================================================================
# views.tcl : lane timing view at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $::env(LANE_HOOKS)

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)

# constraints without port drivers
# The model would count the clock port's driver into every arc, which makes
# hold at the top read better than it does flat.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $::env(LAYER_RC)
extract_for_timing $::env(RC_RULES)

write_timing_model -library_name ars_lane_$::env(CORNER) -cell_name ars_lane $::env(OUT_LIB)
