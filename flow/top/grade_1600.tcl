# ============================================================================
# grade_1600.tcl : top settings of the 1.6 GHz grade
# ============================================================================

# updated kit
# The grade is built on the kit update from synthesis on, so the update's
# barred cells join the flow's own list.
source $::env(KIT_DONT_USE)
lappend dont_use_cells {*}$kit_dont_use

# timing repair, ps
# The update is in every stage, so no margin is held back for it.
set setup_margin 15
