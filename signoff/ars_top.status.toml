# ============================================================================
# ars_top.status.toml : files of release 1.1, the register change ECO
# ============================================================================

# Release 1.1 keeps its own name, so that its verdict and recorded figures
# stand beside release 1.0's.
name = "ars_top-status"

# The patched RTL's synthesis is the reference of the equivalence check.
[files]
synth = "build/ars_top_status/ref/synth.v"
def   = "build/ars_top_status/final.def"
gds   = "build/ars_top_status/final.gds"

# The lanes are release 1.0's, from the lane's kit-update ECO.
[[macro]]
name   = "ars_lane"
lef    = "build/ars_lane_eco/views/ars_lane.lef"
gds    = "build/ars_lane_eco/final.gds"
lib    = { slow = "build/ars_lane_eco/views/ars_lane_SS.lib", typical = "build/ars_lane_eco/views/ars_lane_TT.lib", fast = "build/ars_lane_eco/views/ars_lane_FF.lib" }
report = "build/signoff/ars_lane-eco/report.json"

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

# The change adds cells in free sites and moves none of release 1.0's. The
# exceptions are the eight STRIPS registers, new sinks of the core clock's
# tree, and the cells that computed the old next state of access_rdata bits
# 4 and 15:8, which the reference's logic replaces. The list is the one that
# flow/eco/logic_patch.py writes, and make check-status-except compares them.
[frozen]
start  = "build/ars_top_eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "register change of release 1.1: eight new registers on the core clock's tree, and the old next-state logic of access_rdata bits 4 and 15:8 replaced; no cell of release 1.0 moved"
except = [
  "u_regs.strips[0]$_DFFE_PP_",
  "u_regs.strips[1]$_DFFE_PP_",
  "u_regs.strips[2]$_DFFE_PP_",
  "u_regs.strips[3]$_DFFE_PP_",
  "u_regs.strips[4]$_DFFE_PP_",
  "u_regs.strips[5]$_DFFE_PP_",
  "u_regs.strips[6]$_DFFE_PP_",
  "u_regs.strips[7]$_DFFE_PP_",
  "_10998_",
  "_10997_",
  "_10997__eco1",
  "_10997__eco0",
  "_10996_",
  "_10996__eco1",
  "_10996__eco0",
  "_10995_",
  "_10994_",
  "_10994__eco1",
  "_10994__eco0",
  "_10993_",
  "_10993__eco1",
  "_10993__eco0",
  "_10984_",
  "_10965_",
  "_10965__eco1",
  "_10965__eco0",
  "_10964_",
  "_10964__eco1",
  "_10964__eco0",
  "_11009_",
  "_11008_",
  "_11008__eco1",
  "_11008__eco0",
  "_11007_",
  "_11006_",
  "_11006__eco1",
  "_11006__eco0",
  "_11005_",
  "_11004_",
  "_11004__eco1",
  "_11004__eco0",
  "_11003_",
  "_11002_",
  "_11002__eco1",
  "_11002__eco0",
  "_11001_",
  "_10972_",
  "_10972__eco1",
  "_10972__eco0",
  "_11000_",
  "_10999_",
  "_10999__eco1",
  "_10999__eco0"
]
