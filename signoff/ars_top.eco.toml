# ============================================================================
# ars_top.eco.toml : files of the top and its lanes after the kit-update ECO
# ============================================================================

# The ECO release keeps its own name, so that its verdict and recorded
# figures stand beside the frozen release's.
name = "ars_top-eco"

# The ECO changes no function, so the frozen synthesized netlist stays the
# reference of the equivalence check.
[files]
synth = "build/ars_top/synth.v"
def   = "build/ars_top_eco/final.def"
gds   = "build/ars_top_eco/final.gds"

# The lanes' verdict comes from the lane's own ECO run.
[[macro]]
name   = "ars_lane"
lef    = "build/ars_lane_eco/views/ars_lane.lef"
gds    = "build/ars_lane_eco/final.gds"
lib    = { slow = "build/ars_lane_eco/views/ars_lane_SS.lib", typical = "build/ars_lane_eco/views/ars_lane_TT.lib", fast = "build/ars_lane_eco/views/ars_lane_FF.lib" }
report = "build/signoff/ars_lane-eco/report.json"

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
# cells held in place through the ECO. Logic, netlist, placement and base
# layers change as in the lane, where the three-input gates become gate
# trees among the old cells and the repair adds, resizes and moves cells.
[frozen]
start  = "build/ars_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "kit-update ECO: barred cells replaced, timing repaired at the update's wire capacitance"
