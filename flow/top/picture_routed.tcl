# ============================================================================
# picture_routed.tcl : routed top picture with signal wiring
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(IN_DEF)

# The grid and the fillers would hide the wiring underneath.
save_image -width 1000 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  $::env(OUT_PNG)
