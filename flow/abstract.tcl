# ============================================================================
# abstract.tcl : abstract view of a routed level
# ============================================================================

read_db $::env(IN_DB)
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
