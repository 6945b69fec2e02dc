# ============================================================================
# ars_top_1600_coverage.toml : the 1.6 GHz top's RTL on a shorter bench
# ============================================================================

# The top's own sign-off keeps the strips run at 0.625 ns, which fails
# whatever the design, so its coverage and mutants cannot run there. This
# configuration judges them on the same RTL with the top's other eleven
# runs, and is run with --only lock,design,bench,coverage,mutants.
include  = ["signoff/ars_top_1600.limits.toml", "signoff/ars_top.common.toml", "signoff/ars_top_1600.common.toml"]
design   = "designs/ars_top_1600-coverage.json"
patience = 3
