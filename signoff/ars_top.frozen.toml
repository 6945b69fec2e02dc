# ============================================================================
# ars_top.frozen.toml : files of the frozen top layout and its lanes
# ============================================================================

[files]
synth = "build/ars_top/synth.v"
def   = "build/ars_top/final.def"
gds   = "build/ars_top/final.gds"

[[macro]]
name = "ars_lane"
lef  = "build/ars_lane/views/ars_lane.lef"
gds  = "build/ars_lane/final.gds"
lib  = { slow = "build/ars_lane/views/ars_lane_SS.lib", typical = "build/ars_lane/views/ars_lane_TT.lib", fast = "build/ars_lane/views/ars_lane_FF.lib" }
