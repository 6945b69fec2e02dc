# ============================================================================
# ars_lane.toml : sign-off configuration of the lane partition
# ============================================================================

include = "signoff/ars_lane.limits.toml"
design  = "designs/ars_lane.json"

[files]
synth = "build/ars_lane/synth.v"
def   = "build/ars_lane/final.def"
gds   = "build/ars_lane/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/constraints/ars_lane.sdc"]
vars = { ARS_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ars_lane.sdc"]
vars = { ARS_MODE = "shift" }

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"
