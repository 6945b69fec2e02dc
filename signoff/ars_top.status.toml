# ============================================================================
# ars_top.status.toml : files of release 1.1, the register change ECO
# ============================================================================

# Release 1.1 keeps its own name, so that its verdict and recorded figures
# stand beside release 1.0's.
name = "ars_top-status"

# The patched RTL's synthesis is the reference of the equivalence check.
[files]
synth = "build/ars_top_status/ref/synth.v"
def   = "build/ars_top_status/final.def"
gds   = "build/ars_top_status/final.gds"

# The lanes are release 1.0's, from the lane's kit-update ECO.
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

# The change adds cells in free sites and moves none of release 1.0's.
[frozen]
start  = "build/ars_top_eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "register change of release 1.1: new cells in free sites, no cell of release 1.0 moved"
