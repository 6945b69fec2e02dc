# ============================================================================
# ars_lane_1600.toml : sign-off configuration of the 1.6 GHz lane
# ============================================================================

# The grade's lane is built from release 1.1's patched RTL on the updated
# kit, under build/grade. Release 1.6 is laid out anew from the mended RTL
# under build/grade_fix (-D variant=fix).
include = ["signoff/ars_lane_1600.limits.toml", "signoff/ars_lane_1600.$variant.toml"]
design  = "$design"

[vars]
variant = "grade"
design  = "designs/ars_lane_1600.json"

[[mode]]
name = "func"
sdc  = ["flow/constraints/ars_lane.sdc"]
vars = { ARS_MODE = "func", ARS_CLK_PERIOD = "625", ARS_LANE_OUTSIDE = "360" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ars_lane.sdc"]
vars = { ARS_MODE = "shift" }

[[macro]]
name  = "fakeram7_256x32"
model = ["build/status/tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["build/status/tb/models/fakeram7_128x64.sv"]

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

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Lane port budgets: the top's spine takes 360 ps of each port path at
# 0.625 ns, the lane the rest (specification, section 8.5). In shift the top
# takes 4.5 ns.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
