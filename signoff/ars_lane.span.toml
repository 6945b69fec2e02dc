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

# The mend adds cells in free sites and removes the gates of release 1.4
# that drove only the replaced readiness; every other cell stays in its
# place, and the ports, pins, outline and clock tree stay as they were.
[frozen]
start  = "build/ars_lane_fix/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.5: the row readiness and bank release of a lane whose set fails the span check are mended with new cells in free sites; no cell of release 1.4 moves, and the gates that drove only the replaced readiness are removed"
except = [
  "spare_lane_g00_02_4",
  "spare_lane_ctrl_118",
  "spare_lane_g00_01_7",
  "spare_lane_g00_01_4",
  "spare_lane_ctrl_43",
  "spare_lane_ctrl_52",
  "spare_lane_g00_02_15",
]
