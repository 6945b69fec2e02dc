# ============================================================================
# abstract.tcl : lane abstract view for the top
# ============================================================================

read_db $::env(IN_DB)
write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
