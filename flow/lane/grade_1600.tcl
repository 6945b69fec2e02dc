# ============================================================================
# grade_1600.tcl : lane settings of the 1.6 GHz grade
# ============================================================================

# updated kit
# The grade is built on the kit update from synthesis on, so the update's
# barred cells join the flow's own list.
source $::env(KIT_DONT_USE)
lappend dont_use_cells {*}$kit_dont_use

# timing repair, ps
# The update is in every stage, so no margin is held back for it.
set setup_margin 20

# power grid
# At 1.6 GHz the SRAM clock buffers at the ends of the channel rows between
# bank pairs, 4.2 um from the nearest strap of one net, set a drop of
# 1.10% on VSS. Each channel gets a strap of that net at either end.
set channel_end_straps 1
