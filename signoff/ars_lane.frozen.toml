# ============================================================================
# ars_lane.frozen.toml : files of the frozen lane layout
# ============================================================================

[files]
synth = "build/ars_lane/synth.v"
def   = "build/ars_lane/final.def"
gds   = "build/ars_lane/final.gds"
