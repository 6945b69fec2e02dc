# ============================================================================
# picture.tcl : lane placement picture
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# The grid's wires would hide the cells.
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(OUT_PNG)
