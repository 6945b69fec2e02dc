# ============================================================================
# views.tcl : top timing view at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output. The lanes come in as their view at this corner.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)

# constraints without port drivers
# The model would count the clock port's driver into every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC)

extract_routed $::env(RC_RULES)

write_timing_model -library_name ars_top_$::env(CORNER) -cell_name ars_top $::env(OUT_LIB)
