# ============================================================================
# ars_top.toml : sign-off configuration of the top level
# ============================================================================

# The layout's files and the lanes' views follow the variant: frozen (the
# default), eco, the kit-update ECO of the frozen layout
# (signoff run ... -D variant=eco), or status, spare, fix and span,
# releases 1.1 and 1.3 to 1.5, which also take their patched RTL and bench
# (-D variant=span -D design=designs/ars_top-span.json).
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
