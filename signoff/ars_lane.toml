# ============================================================================
# ars_lane.toml : sign-off configuration of the lane partition
# ============================================================================

# The layout's files follow the variant: frozen (the default), eco, the
# kit-update ECO of the frozen layout (signoff run ... -D variant=eco),
# spare, release 1.3, or fix and span, releases 1.4 and 1.5, which also
# take their patched RTL and bench
# (-D variant=span -D design=designs/ars_lane-span.json).
include = ["signoff/ars_lane.limits.toml", "signoff/ars_lane.$variant.toml"]
design  = "$design"

[vars]
variant = "frozen"
design  = "designs/ars_lane.json"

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

# Lane port budgets: the top's spine takes 400 ps of each port path, the
# lane the rest (interface, section 7). In shift the top takes 4.5 ns.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
