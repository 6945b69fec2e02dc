# ============================================================================
# settings.tcl : kit-update ECO settings of both levels
# ============================================================================

# threshold swap
# A barred SLVT cell takes its LVT twin, which keeps its footprint and wires,
# where its output keeps this much setup slack at SS with the update's
# capacitance, in ps, and the next larger SLVT drive elsewhere. Registers
# and clock gates always take their twin, so that no sink of the clock tree
# moves in the replacement.
set twin_slack          15.0

# gate trees
# A three-input gate becomes the tree that leaves the most slack, each gate
# beyond the first costing this much delay at SS on the pins behind it, in
# ps. Above split_slack every tree counts alike, and the smallest is taken.
set split_gate_delay    25.0
set split_slack         40.0

# new gates
# The first gates of a replacement tree stand this many sites to the right
# of the old cell before legalization.
set split_offset_sites  2

# legalization
# Only new and resized cells may move, at most this far, in um.
set eco_displacement    20

# names
set eco_suffix          eco
