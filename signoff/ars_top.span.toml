# ============================================================================
# ars_top.span.toml : files of the top of release 1.5
# ============================================================================

name = "ars_top-span"

# The patched RTL's synthesis is the reference of the equivalence check.
[files]
synth = "build/ars_top_span/ref/synth.v"
def   = "build/ars_top_span/final.def"
gds   = "build/ars_top_span/final.gds"

# The lanes are release 1.5's.
[[macro]]
name   = "ars_lane"
lef    = "build/ars_lane_span/views/ars_lane.lef"
gds    = "build/ars_lane_span/final.gds"
lib    = { slow = "build/ars_lane_span/views/ars_lane_SS.lib", typical = "build/ars_lane_span/views/ars_lane_TT.lib", fast = "build/ars_lane_span/views/ars_lane_FF.lib" }
report = "build/signoff/ars_lane-span/report.json"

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
start  = "build/ars_top_fix/final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.5: ID bits 7:0 are changed with release 1.4's revision cells in the metal layers alone; no cell is added, removed or moved"

# The pin reaches the bridge's pending register without a synchronizer,
# because the synchronized reset comes two edges too late to stop a cut
# write. The register has a whole hclk period to settle before the request
# rises and the core synchronizes it.
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_bridge_fabric.pending"]
modes  = ["func"]
reason = "hresetn pin gates the start of a bridge request; pending settles for one hclk period before req rises, and a fall inside its setup window may still start the request"
