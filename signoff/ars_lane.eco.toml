# ============================================================================
# ars_lane.eco.toml : files of the lane after the kit-update ECO
# ============================================================================

# The ECO release keeps its own name, so that its verdict and recorded
# figures stand beside the frozen release's.
name = "ars_lane-eco"

# The ECO changes no function, so the frozen synthesized netlist stays the
# reference of the equivalence check.
[files]
synth = "build/ars_lane/synth.v"
def   = "build/ars_lane_eco/final.def"
gds   = "build/ars_lane_eco/final.gds"

# extraction with the update's wire capacitance
[[corner]]
name = "SS"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/kit_update/rcx_patterns.rules"

# Ports, pin shapes, pin order, outline and clock tree are kept, the tree's
# cells held in place through the ECO. The rest changes: logic and netlist,
# because every three-input AND-OR or OR-AND gate becomes a tree of two to
# four gates; placement and base layers, because the trees, larger drives
# and repair buffers are placed among the old cells, and the repair resizes
# and moves registers and takes out some cells. Equivalence and the RTL
# check judge the function.
[frozen]
start  = "build/ars_lane/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "kit-update ECO: barred cells replaced, timing repaired at the update's wire capacitance"
