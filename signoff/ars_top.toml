# ============================================================================
# ars_top.toml : sign-off configuration of the top level
# ============================================================================

include = "signoff/ars_top.limits.toml"
design  = "designs/ars_top.json"
patience = 3

[files]
synth = "build/ars_top/synth.v"
def   = "build/ars_top/final.def"
gds   = "build/ars_top/final.gds"

[[mode]]
name = "func"
sdc  = ["flow/constraints/ars_top.sdc"]
vars = { ARS_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ars_top.sdc"]
vars = { ARS_MODE = "shift" }

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "ars_lane"
lef  = "build/ars_lane/views/ars_lane.lef"
gds  = "build/ars_lane/final.gds"
lib  = { slow = "build/ars_lane/views/ars_lane_SS.lib", typical = "build/ars_lane/views/ars_lane_TT.lib", fast = "build/ars_lane/views/ars_lane_FF.lib" }

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after the first global placement"

# Port budgets beyond the specification's functional ones (interface,
# section 2): scan ports in both modes, the functional interfaces in shift,
# and the drivers of the clocks, resets and test controls.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "src_*"
modes     = ["shift"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "dst_*"
modes     = ["shift"]
output_ns = [0.0, 0.310]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
