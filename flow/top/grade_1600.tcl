# ============================================================================
# grade_1600.tcl : top settings of the 1.6 GHz grade
# ============================================================================

# updated kit
# The grade is built on the kit update from synthesis on, so the update's
# barred cells join the flow's own list.
source $::env(KIT_DONT_USE)
lappend dont_use_cells {*}$kit_dont_use

# timing repair, ps
# The update is in every stage, so no margin is held back for it. Flat
# timing reads the top's port paths about 31 ps worse than the top alone,
# because its reference register is a lane register that shares less of
# the clock path with the launching register, so the top repairs to that.
set setup_margin 35

# port buffers
# The lanes' scan inputs run from the top's north pins straight to the lane
# pins, about 70 um, with the port budget of 280 ps in func. At 0.625 ns the
# RVT buffer left them 19 ps short after the tree, and the repair may not
# size a port buffer, so the grade's are SLVT and stronger.
set port_buffer BUFx6f_ASAP7_75t_SL

# pins
# The grade drops into release 1.1's place, so its pins are release 1.1's,
# and the scan pins stay where that list puts them.
set pin_file         [file join [file dirname [info script]] pins_release11.csv]
set chain_pins_move  0
