# ============================================================================
# ars_top_1600.common.toml : files, modes and views of the 1.6 GHz top
# ============================================================================

[files]
synth = "build/$grade/ars_top/synth.v"
def   = "build/$grade/ars_top/final.def"
gds   = "build/$grade/ars_top/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/constraints/ars_top.sdc"]
vars = { ARS_MODE = "func", ARS_CLK_PERIOD = "625" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ars_top.sdc"]
vars = { ARS_MODE = "shift" }

# The lanes' verdict comes from the grade's lane run.
[[macro]]
name   = "ars_lane"
lef    = "build/$grade/ars_lane/views/ars_lane.lef"
gds    = "build/$grade/ars_lane/final.gds"
lib    = { slow = "build/$grade/ars_lane/views/ars_lane_SS.lib", typical = "build/$grade/ars_lane/views/ars_lane_TT.lib", fast = "build/$grade/ars_lane/views/ars_lane_FF.lib" }
report = "build/signoff/$lane_run/report.json"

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

# The grade drops into release 1.1's place: its ports, pin shapes, pin
# order and outline are release 1.1's. Everything inside is built anew.
[frozen]
start  = "build/ars_top_status/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "1.6 GHz speed grade, a new implementation that keeps release 1.1's ports, pins and outline"
