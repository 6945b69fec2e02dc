# ============================================================================
# corners.tcl : slow and fast timing views of the top
# ============================================================================

# Setup closes at the slow corner, hold at both.
define_corners SS FF
foreach lib $::env(LIB_FILES) {
  read_liberty -corner SS $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner FF $lib
}
