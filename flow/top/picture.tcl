# ============================================================================
# picture.tcl : top placement picture with cell density
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# The top's cells are below a pixel at this width, so the density map
# shows where they lie.
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(OUT_PNG)
