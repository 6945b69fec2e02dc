# ============================================================================
# flat_spef.tcl : routed parasitics of one level
# ============================================================================

read_db $::env(IN_DB)

# The rules hold one process model, so the slow and fast corners read the
# same wires and each corner's file is written from one extraction.
extract_parasitics -ext_model_file $::env(RC_RULES)
foreach spef $::env(OUT_SPEF) {
  write_spef $spef
}
