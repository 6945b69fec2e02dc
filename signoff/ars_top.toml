# ============================================================================
# ars_top.toml : sign-off configuration of the top level
# ============================================================================

# The layout's files and the lanes' views follow the variant: frozen (the
# default), eco, the kit-update ECO of the frozen layout
# (signoff run ... -D variant=eco), or status, the register change of
# release 1.1 on the ECO's layout, which also takes the patched RTL and
# bench (-D variant=status -D design=designs/ars_top-status.json).
include = ["signoff/ars_top.limits.toml", "signoff/ars_top.$variant.toml", "signoff/ars_top.common.toml"]
design  = "$design"
patience = 3

[vars]
variant = "frozen"
design  = "designs/ars_top.json"

[[mode]]
name = "func"
sdc  = ["flow/constraints/ars_top.sdc"]
vars = { ARS_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["flow/constraints/ars_top.sdc"]
vars = { ARS_MODE = "shift" }
