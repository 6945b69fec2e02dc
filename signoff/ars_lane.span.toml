# ============================================================================
# ars_lane.span.toml : files of the lane of release 1.5
# ============================================================================

name = "ars_lane-span"

# The patched RTL, synthesized as the frozen lane was, is the reference of
# the equivalence check.
[files]
synth = "build/ars_lane_span/synth/synth.v"
def   = "build/ars_lane_span/final.def"
gds   = "build/ars_lane_span/final.gds"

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

# A change in the metal layers alone: every cell of release 1.4, fill
# included, in its place, and the ports, pins and outline as they were.
[frozen]
start  = "build/ars_lane_fix/final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.5: the row readiness and bank release of a lane that sets CFG_ERR are mended with spare cells that release 1.4 left free, connected in the metal layers alone; no cell is added, removed or moved"
