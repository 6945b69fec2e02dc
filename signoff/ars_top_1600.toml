# ============================================================================
# ars_top_1600.toml : sign-off configuration of the 1.6 GHz top
# ============================================================================

# The grade's top is built from release 1.1's patched RTL on the updated
# kit, with four of the grade's lanes, under build/grade. Release 1.6 has a
# configuration of its own, ars_top_1600.fix.toml.
include  = ["signoff/ars_top_1600.limits.toml", "signoff/ars_top.common.toml", "signoff/ars_top_1600.common.toml"]
design   = "designs/ars_top_1600.json"
patience = 3

[vars]
grade    = "grade"
lane_run = "ars_lane_1600"
