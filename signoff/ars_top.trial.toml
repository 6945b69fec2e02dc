# ============================================================================
# ars_top.trial.toml : files of the spare trial on release 1.3
# ============================================================================

# The trial is no release. Its runs take --only and an --out of their own,
# and the trial's folder and start may be moved with -D trial_dir=... and
# -D trial_start=...
name = "ars_top-trial"

[vars]
trial_dir   = "build/spare_trial"
trial_start = "build/ars_top_spare/final.def"

# The function is release 1.3's, so its reference stands.
[files]
synth = "build/ars_top_spare/ref/synth.v"
def   = "$trial_dir/final.def"
gds   = "$trial_dir/final.gds"

[[macro]]
name   = "ars_lane"
lef    = "build/ars_lane_spare/views/ars_lane.lef"
gds    = "build/ars_lane_spare/final.gds"
lib    = { slow = "build/ars_lane_spare/views/ars_lane_SS.lib", typical = "build/ars_lane_spare/views/ars_lane_TT.lib", fast = "build/ars_lane_spare/views/ars_lane_FF.lib" }
report = "build/signoff/ars_lane-spare/report.json"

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

# A change in the metal layers alone: every cell of release 1.3, fill
# included, in its place, and the ports, pins and outline as they were. The
# spare flip-flops that take the counter's bits join the core clock's tree,
# and make check-trial-except holds this list to the trial's map.
[frozen]
start  = "$trial_start"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "spare trial: eight spare flip-flops take the STRIPS bits and join the core clock's tree, and no cell is added, removed or moved"
except = [
  "spare_top_regs_0",
  "spare_top_regs_12",
  "spare_top_regs_13",
  "spare_top_regs_14",
  "spare_top_regs_2",
  "spare_top_regs_3",
  "spare_top_regs_4",
  "spare_top_regs_8"
]
