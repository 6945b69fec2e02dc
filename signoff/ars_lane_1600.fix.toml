# ============================================================================
# ars_lane_1600.fix.toml : files of the lane of release 1.6
# ============================================================================

name = "ars_lane_1600-fix"

[files]
synth = "build/grade_fix/ars_lane/synth.v"
def   = "build/grade_fix/ars_lane/final.def"
gds   = "build/grade_fix/ars_lane/final.gds"
