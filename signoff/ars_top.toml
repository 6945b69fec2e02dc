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

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each rail is fed at five points along its M9 strap under every bump's 16 um
# pad, at the bump sites of the current floorplan (build/ars_top/bumps.csv).
[power]
sources.VDD = [
  ["M9", 589.660, 4.500], ["M9", 589.660, 8.500], ["M9", 589.660, 12.500], ["M9", 589.660, 16.500], ["M9", 589.660, 20.500],
  ["M9", 589.660, 54.500], ["M9", 589.660, 58.500], ["M9", 589.660, 62.500], ["M9", 589.660, 66.500], ["M9", 589.660, 70.500],
  ["M9", 589.660, 104.500], ["M9", 589.660, 108.500], ["M9", 589.660, 112.500], ["M9", 589.660, 116.500], ["M9", 589.660, 120.500],
  ["M9", 589.660, 154.500], ["M9", 589.660, 158.500], ["M9", 589.660, 162.500], ["M9", 589.660, 166.500], ["M9", 589.660, 170.500],
  ["M9", 539.660, 4.500], ["M9", 539.660, 8.500], ["M9", 539.660, 12.500], ["M9", 539.660, 16.500], ["M9", 539.660, 20.500],
  ["M9", 539.660, 54.500], ["M9", 539.660, 58.500], ["M9", 539.660, 62.500], ["M9", 539.660, 66.500], ["M9", 539.660, 70.500],
  ["M9", 539.660, 104.500], ["M9", 539.660, 108.500], ["M9", 539.660, 112.500], ["M9", 539.660, 116.500], ["M9", 539.660, 120.500],
  ["M9", 539.660, 154.500], ["M9", 539.660, 158.500], ["M9", 539.660, 162.500], ["M9", 539.660, 166.500], ["M9", 539.660, 170.500],
  ["M9", 489.660, 4.500], ["M9", 489.660, 8.500], ["M9", 489.660, 12.500], ["M9", 489.660, 16.500], ["M9", 489.660, 20.500],
  ["M9", 489.660, 54.500], ["M9", 489.660, 58.500], ["M9", 489.660, 62.500], ["M9", 489.660, 66.500], ["M9", 489.660, 70.500],
  ["M9", 489.660, 104.500], ["M9", 489.660, 108.500], ["M9", 489.660, 112.500], ["M9", 489.660, 116.500], ["M9", 489.660, 120.500],
  ["M9", 489.660, 154.500], ["M9", 489.660, 158.500], ["M9", 489.660, 162.500], ["M9", 489.660, 166.500], ["M9", 489.660, 170.500],
  ["M9", 439.660, 4.500], ["M9", 439.660, 8.500], ["M9", 439.660, 12.500], ["M9", 439.660, 16.500], ["M9", 439.660, 20.500],
  ["M9", 439.660, 54.500], ["M9", 439.660, 58.500], ["M9", 439.660, 62.500], ["M9", 439.660, 66.500], ["M9", 439.660, 70.500],
  ["M9", 439.660, 104.500], ["M9", 439.660, 108.500], ["M9", 439.660, 112.500], ["M9", 439.660, 116.500], ["M9", 439.660, 120.500],
  ["M9", 439.660, 154.500], ["M9", 439.660, 158.500], ["M9", 439.660, 162.500], ["M9", 439.660, 166.500], ["M9", 439.660, 170.500],
  ["M9", 389.660, 4.500], ["M9", 389.660, 8.500], ["M9", 389.660, 12.500], ["M9", 389.660, 16.500], ["M9", 389.660, 20.500],
  ["M9", 389.660, 54.500], ["M9", 389.660, 58.500], ["M9", 389.660, 62.500], ["M9", 389.660, 66.500], ["M9", 389.660, 70.500],
  ["M9", 389.660, 104.500], ["M9", 389.660, 108.500], ["M9", 389.660, 112.500], ["M9", 389.660, 116.500], ["M9", 389.660, 120.500],
  ["M9", 389.660, 154.500], ["M9", 389.660, 158.500], ["M9", 389.660, 162.500], ["M9", 389.660, 166.500], ["M9", 389.660, 170.500],
  ["M9", 339.660, 4.500], ["M9", 339.660, 8.500], ["M9", 339.660, 12.500], ["M9", 339.660, 16.500], ["M9", 339.660, 20.500],
  ["M9", 339.660, 54.500], ["M9", 339.660, 58.500], ["M9", 339.660, 62.500], ["M9", 339.660, 66.500], ["M9", 339.660, 70.500],
  ["M9", 339.660, 104.500], ["M9", 339.660, 108.500], ["M9", 339.660, 112.500], ["M9", 339.660, 116.500], ["M9", 339.660, 120.500],
  ["M9", 339.660, 154.500], ["M9", 339.660, 158.500], ["M9", 339.660, 162.500], ["M9", 339.660, 166.500], ["M9", 339.660, 170.500],
  ["M9", 289.660, 4.500], ["M9", 289.660, 8.500], ["M9", 289.660, 12.500], ["M9", 289.660, 16.500], ["M9", 289.660, 20.500],
  ["M9", 289.660, 54.500], ["M9", 289.660, 58.500], ["M9", 289.660, 62.500], ["M9", 289.660, 66.500], ["M9", 289.660, 70.500],
  ["M9", 289.660, 104.500], ["M9", 289.660, 108.500], ["M9", 289.660, 112.500], ["M9", 289.660, 116.500], ["M9", 289.660, 120.500],
  ["M9", 289.660, 154.500], ["M9", 289.660, 158.500], ["M9", 289.660, 162.500], ["M9", 289.660, 166.500], ["M9", 289.660, 170.500],
  ["M9", 239.660, 4.500], ["M9", 239.660, 8.500], ["M9", 239.660, 12.500], ["M9", 239.660, 16.500], ["M9", 239.660, 20.500],
  ["M9", 239.660, 54.500], ["M9", 239.660, 58.500], ["M9", 239.660, 62.500], ["M9", 239.660, 66.500], ["M9", 239.660, 70.500],
  ["M9", 239.660, 104.500], ["M9", 239.660, 108.500], ["M9", 239.660, 112.500], ["M9", 239.660, 116.500], ["M9", 239.660, 120.500],
  ["M9", 239.660, 154.500], ["M9", 239.660, 158.500], ["M9", 239.660, 162.500], ["M9", 239.660, 166.500], ["M9", 239.660, 170.500],
  ["M9", 189.660, 4.500], ["M9", 189.660, 8.500], ["M9", 189.660, 12.500], ["M9", 189.660, 16.500], ["M9", 189.660, 20.500],
  ["M9", 189.660, 54.500], ["M9", 189.660, 58.500], ["M9", 189.660, 62.500], ["M9", 189.660, 66.500], ["M9", 189.660, 70.500],
  ["M9", 189.660, 104.500], ["M9", 189.660, 108.500], ["M9", 189.660, 112.500], ["M9", 189.660, 116.500], ["M9", 189.660, 120.500],
  ["M9", 189.660, 154.500], ["M9", 189.660, 158.500], ["M9", 189.660, 162.500], ["M9", 189.660, 166.500], ["M9", 189.660, 170.500],
  ["M9", 139.660, 4.500], ["M9", 139.660, 8.500], ["M9", 139.660, 12.500], ["M9", 139.660, 16.500], ["M9", 139.660, 20.500],
  ["M9", 139.660, 54.500], ["M9", 139.660, 58.500], ["M9", 139.660, 62.500], ["M9", 139.660, 66.500], ["M9", 139.660, 70.500],
  ["M9", 139.660, 104.500], ["M9", 139.660, 108.500], ["M9", 139.660, 112.500], ["M9", 139.660, 116.500], ["M9", 139.660, 120.500],
  ["M9", 139.660, 154.500], ["M9", 139.660, 158.500], ["M9", 139.660, 162.500], ["M9", 139.660, 166.500], ["M9", 139.660, 170.500],
  ["M9", 89.660, 4.500], ["M9", 89.660, 8.500], ["M9", 89.660, 12.500], ["M9", 89.660, 16.500], ["M9", 89.660, 20.500],
  ["M9", 89.660, 54.500], ["M9", 89.660, 58.500], ["M9", 89.660, 62.500], ["M9", 89.660, 66.500], ["M9", 89.660, 70.500],
  ["M9", 89.660, 104.500], ["M9", 89.660, 108.500], ["M9", 89.660, 112.500], ["M9", 89.660, 116.500], ["M9", 89.660, 120.500],
  ["M9", 89.660, 154.500], ["M9", 89.660, 158.500], ["M9", 89.660, 162.500], ["M9", 89.660, 166.500], ["M9", 89.660, 170.500],
  ["M9", 39.660, 4.500], ["M9", 39.660, 8.500], ["M9", 39.660, 12.500], ["M9", 39.660, 16.500], ["M9", 39.660, 20.500],
  ["M9", 39.660, 54.500], ["M9", 39.660, 58.500], ["M9", 39.660, 62.500], ["M9", 39.660, 66.500], ["M9", 39.660, 70.500],
  ["M9", 39.660, 104.500], ["M9", 39.660, 108.500], ["M9", 39.660, 112.500], ["M9", 39.660, 116.500], ["M9", 39.660, 120.500],
  ["M9", 39.660, 154.500], ["M9", 39.660, 158.500], ["M9", 39.660, 162.500], ["M9", 39.660, 166.500], ["M9", 39.660, 170.500]
]
sources.VSS = [
  ["M9", 614.660, 29.500], ["M9", 614.660, 33.500], ["M9", 614.660, 37.500], ["M9", 614.660, 41.500], ["M9", 614.660, 45.500],
  ["M9", 614.660, 79.500], ["M9", 614.660, 83.500], ["M9", 614.660, 87.500], ["M9", 614.660, 91.500], ["M9", 614.660, 95.500],
  ["M9", 614.660, 129.500], ["M9", 614.660, 133.500], ["M9", 614.660, 137.500], ["M9", 614.660, 141.500], ["M9", 614.660, 145.500],
  ["M9", 564.660, 29.500], ["M9", 564.660, 33.500], ["M9", 564.660, 37.500], ["M9", 564.660, 41.500], ["M9", 564.660, 45.500],
  ["M9", 564.660, 79.500], ["M9", 564.660, 83.500], ["M9", 564.660, 87.500], ["M9", 564.660, 91.500], ["M9", 564.660, 95.500],
  ["M9", 564.660, 129.500], ["M9", 564.660, 133.500], ["M9", 564.660, 137.500], ["M9", 564.660, 141.500], ["M9", 564.660, 145.500],
  ["M9", 514.660, 29.500], ["M9", 514.660, 33.500], ["M9", 514.660, 37.500], ["M9", 514.660, 41.500], ["M9", 514.660, 45.500],
  ["M9", 514.660, 79.500], ["M9", 514.660, 83.500], ["M9", 514.660, 87.500], ["M9", 514.660, 91.500], ["M9", 514.660, 95.500],
  ["M9", 514.660, 129.500], ["M9", 514.660, 133.500], ["M9", 514.660, 137.500], ["M9", 514.660, 141.500], ["M9", 514.660, 145.500],
  ["M9", 464.660, 29.500], ["M9", 464.660, 33.500], ["M9", 464.660, 37.500], ["M9", 464.660, 41.500], ["M9", 464.660, 45.500],
  ["M9", 464.660, 79.500], ["M9", 464.660, 83.500], ["M9", 464.660, 87.500], ["M9", 464.660, 91.500], ["M9", 464.660, 95.500],
  ["M9", 464.660, 129.500], ["M9", 464.660, 133.500], ["M9", 464.660, 137.500], ["M9", 464.660, 141.500], ["M9", 464.660, 145.500],
  ["M9", 414.660, 29.500], ["M9", 414.660, 33.500], ["M9", 414.660, 37.500], ["M9", 414.660, 41.500], ["M9", 414.660, 45.500],
  ["M9", 414.660, 79.500], ["M9", 414.660, 83.500], ["M9", 414.660, 87.500], ["M9", 414.660, 91.500], ["M9", 414.660, 95.500],
  ["M9", 414.660, 129.500], ["M9", 414.660, 133.500], ["M9", 414.660, 137.500], ["M9", 414.660, 141.500], ["M9", 414.660, 145.500],
  ["M9", 364.660, 29.500], ["M9", 364.660, 33.500], ["M9", 364.660, 37.500], ["M9", 364.660, 41.500], ["M9", 364.660, 45.500],
  ["M9", 364.660, 79.500], ["M9", 364.660, 83.500], ["M9", 364.660, 87.500], ["M9", 364.660, 91.500], ["M9", 364.660, 95.500],
  ["M9", 364.660, 129.500], ["M9", 364.660, 133.500], ["M9", 364.660, 137.500], ["M9", 364.660, 141.500], ["M9", 364.660, 145.500],
  ["M9", 314.660, 29.500], ["M9", 314.660, 33.500], ["M9", 314.660, 37.500], ["M9", 314.660, 41.500], ["M9", 314.660, 45.500],
  ["M9", 314.660, 79.500], ["M9", 314.660, 83.500], ["M9", 314.660, 87.500], ["M9", 314.660, 91.500], ["M9", 314.660, 95.500],
  ["M9", 314.660, 129.500], ["M9", 314.660, 133.500], ["M9", 314.660, 137.500], ["M9", 314.660, 141.500], ["M9", 314.660, 145.500],
  ["M9", 264.660, 29.500], ["M9", 264.660, 33.500], ["M9", 264.660, 37.500], ["M9", 264.660, 41.500], ["M9", 264.660, 45.500],
  ["M9", 264.660, 79.500], ["M9", 264.660, 83.500], ["M9", 264.660, 87.500], ["M9", 264.660, 91.500], ["M9", 264.660, 95.500],
  ["M9", 264.660, 129.500], ["M9", 264.660, 133.500], ["M9", 264.660, 137.500], ["M9", 264.660, 141.500], ["M9", 264.660, 145.500],
  ["M9", 214.660, 29.500], ["M9", 214.660, 33.500], ["M9", 214.660, 37.500], ["M9", 214.660, 41.500], ["M9", 214.660, 45.500],
  ["M9", 214.660, 79.500], ["M9", 214.660, 83.500], ["M9", 214.660, 87.500], ["M9", 214.660, 91.500], ["M9", 214.660, 95.500],
  ["M9", 214.660, 129.500], ["M9", 214.660, 133.500], ["M9", 214.660, 137.500], ["M9", 214.660, 141.500], ["M9", 214.660, 145.500],
  ["M9", 164.660, 29.500], ["M9", 164.660, 33.500], ["M9", 164.660, 37.500], ["M9", 164.660, 41.500], ["M9", 164.660, 45.500],
  ["M9", 164.660, 79.500], ["M9", 164.660, 83.500], ["M9", 164.660, 87.500], ["M9", 164.660, 91.500], ["M9", 164.660, 95.500],
  ["M9", 164.660, 129.500], ["M9", 164.660, 133.500], ["M9", 164.660, 137.500], ["M9", 164.660, 141.500], ["M9", 164.660, 145.500],
  ["M9", 114.660, 29.500], ["M9", 114.660, 33.500], ["M9", 114.660, 37.500], ["M9", 114.660, 41.500], ["M9", 114.660, 45.500],
  ["M9", 114.660, 79.500], ["M9", 114.660, 83.500], ["M9", 114.660, 87.500], ["M9", 114.660, 91.500], ["M9", 114.660, 95.500],
  ["M9", 114.660, 129.500], ["M9", 114.660, 133.500], ["M9", 114.660, 137.500], ["M9", 114.660, 141.500], ["M9", 114.660, 145.500],
  ["M9", 64.660, 29.500], ["M9", 64.660, 33.500], ["M9", 64.660, 37.500], ["M9", 64.660, 41.500], ["M9", 64.660, 45.500],
  ["M9", 64.660, 79.500], ["M9", 64.660, 83.500], ["M9", 64.660, 87.500], ["M9", 64.660, 91.500], ["M9", 64.660, 95.500],
  ["M9", 64.660, 129.500], ["M9", 64.660, 133.500], ["M9", 64.660, 137.500], ["M9", 64.660, 141.500], ["M9", 64.660, 145.500],
  ["M9", 14.660, 29.500], ["M9", 14.660, 33.500], ["M9", 14.660, 37.500], ["M9", 14.660, 41.500], ["M9", 14.660, 45.500],
  ["M9", 14.660, 79.500], ["M9", 14.660, 83.500], ["M9", 14.660, 87.500], ["M9", 14.660, 91.500], ["M9", 14.660, 95.500],
  ["M9", 14.660, 129.500], ["M9", 14.660, 133.500], ["M9", 14.660, 137.500], ["M9", 14.660, 141.500], ["M9", 14.660, 145.500]
]

# ----------------------------------------------------------------------------
# Structure and crossings
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are taken alike, so only bit 1 of the transfer type is read"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset.u_sync.meta", "u_core_reset_fabric.u_sync.meta"]
modes  = ["func"]
reason = "core reset pin, synchronized in assertion and release on clk and on hclk"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_fabric_reset.u_sync.meta"]
modes  = ["func"]
reason = "fabric reset pin, synchronized in assertion and release on hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_fabric.req", "u_bridge_core.ack"]
reason = "four-phase request and acknowledge of the register bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_fabric.req_addr", "u_bridge_fabric.req_write", "u_bridge_fabric.req_wdata", "u_bridge_fabric.req_size_ok"]
reason = "held from the request until the acknowledge, captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_core.ack_rdata", "u_bridge_core.ack_error"]
reason = "held by the core until the request falls, captured on the synchronized acknowledge"
