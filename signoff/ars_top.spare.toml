# ============================================================================
# ars_top.spare.toml : files of release 1.3, spares and metal revision
# ============================================================================

name = "ars_top-spare"

# The patched RTL's synthesis is the reference of the equivalence check.
[files]
synth = "build/ars_top_spare/ref/synth.v"
def   = "build/ars_top_spare/final.def"
gds   = "build/ars_top_spare/final.gds"

# The lanes are release 1.3's.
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

# The revision cells and tap buffers are new cells in free sites, which the
# placement keep does not judge. The spares are excepted because the clock
# tree keep counts every added flip-flop, and the spare flip-flops are no
# clock sink: their CLK pins are tied low. The other exceptions are the
# cells that computed the constant ID bits 7:0 of access_rdata, which the
# reference's logic replaces. That list is the one that
# flow/eco/logic_patch.py writes, and make check-spare-except compares them.
[frozen]
start  = "build/ars_top_status/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.3: spare cells, revision cells and tap buffers added in free sites, the spare flip-flops with their clock pins tied low, and the old next-state logic of access_rdata bits 7:0 replaced by the revision's read logic; no cell of release 1.1 moved"
except = [
  "spare_*",
  "_10992_",
  "_10991_",
  "_10991__eco1",
  "_10991__eco0",
  "_10990_",
  "_10989_",
  "_10989__eco1",
  "_10989__eco0",
  "_10988_",
  "_10987_",
  "_10987__eco1",
  "_10963_",
  "_10987__eco0",
  "_10985_",
  "_10985__eco1",
  "_10985__eco0",
  "load_slew4250",
  "status_11136",
  "status_11135",
  "status_11134",
  "status_11125",
  "load_slew3889",
  "status_11133",
  "_10983_",
  "_10982_",
  "_10982__eco1",
  "_10982__eco0",
  "_10981_",
  "_10981__eco1",
  "load_slew4432",
  "_10981__eco0",
  "_10980_",
  "_10979_",
  "_10979__eco1",
  "_10979__eco0",
  "_10978_",
  "_10978__eco1",
  "load_slew4431",
  "_10978__eco0",
  "_10977_",
  "_10976_",
  "_10976__eco1",
  "_10976__eco0",
  "_10974_",
  "rebuffer2339",
  "_10971_",
  "load_slew6678",
  "rebuffer2328",
  "_10970_",
  "load_slew4249",
  "_10971__eco1",
  "load_slew6307",
  "rebuffer2492",
  "_10971__eco0",
  "load_slew6383",
  "rebuffer1524",
  "load_slew6321",
  "rebuffer2481",
  "rebuffer2297"
]
