# ============================================================================
# lane_hooks.tcl : router commands behind the lane's layout procedures
# ============================================================================

# clock tree with bounds on sink slew and skew
proc build_lane_clock_tree {buffers root_buffer cluster_size max_slew max_skew} {
  clock_tree_synthesis \
    -buf_list $buffers \
    -root_buf $root_buffer \
    -sink_clustering_size $cluster_size \
    -max_slew $max_slew \
    -max_skew $max_skew \
    -apply_ndr none
}

# extracted wires handed straight to the timer
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}
