# ============================================================================
# ars_lane_1600.grade.toml : files of the lane of release 1.2
# ============================================================================

[files]
synth = "build/grade/ars_lane/synth.v"
def   = "build/grade/ars_lane/final.def"
gds   = "build/grade/ars_lane/final.gds"
