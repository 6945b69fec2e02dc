# ============================================================================
# ars_lane.spare.toml : files of the lane of release 1.3
# ============================================================================

name = "ars_lane-spare"

# The spares change no function, so the frozen synthesized netlist stays
# the reference of the equivalence check.
[files]
synth = "build/ars_lane/synth.v"
def   = "build/ars_lane_spare/final.def"
gds   = "build/ars_lane_spare/final.gds"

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

[frozen]
start  = "build/ars_lane_eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "logic"]
reason = "release 1.3: spare cells with their own tie cells in free sites, every input tied and every output open; no cell of release 1.0's ECO lane moved"
except = ["spare_*"]
