# ============================================================================
# ars_top_1600.fix.toml : sign-off configuration of the top of release 1.6
# ============================================================================

# Release 1.6 is the 1.6 GHz grade laid out anew from the mended RTL, with
# four of its own lanes, under build/grade_fix.
include  = ["signoff/ars_top_1600.limits.toml", "signoff/ars_top.common.toml", "signoff/ars_top_1600.common.toml"]
name     = "ars_top_1600-fix"
design   = "designs/ars_top_1600-fix.json"
patience = 3

[vars]
grade    = "grade_fix"
lane_run = "ars_lane_1600-fix"

# The pin reaches the bridge's pending register without a synchronizer,
# because the synchronized reset comes two edges too late to stop a cut
# write. The register has a whole hclk period to settle before the request
# rises and the core synchronizes it.
[[crossing]]
scheme = "other"
from   = ["hresetn"]
to     = ["u_bridge_fabric.pending"]
modes  = ["func"]
reason = "hresetn pin gates the start of a bridge request; pending settles for one hclk period before req rises, and a fall inside its setup window may still start the request"
