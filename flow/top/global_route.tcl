# ============================================================================
# global_route.tcl : top global route and repair on its wires
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# wire RC and don't-use cells
source $::env(LAYER_RC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_thread_count $route_threads

# route
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "global route: wns %.1f ps, tns %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# scan_en tree
# Case analysis holds scan_en constant in the flow's timing, so repair sees
# no slew on the tree and sized a buffer over the spread configuration
# return registers down to x2, which broke the slew limit in shift. The
# tree keeps the sizes that placement and the clock tree stage gave it.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match scan_en_*tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "scan_en tree buffers kept: $kept"

# repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion.rpt

estimate_parasitics -global_routing
puts [format "repaired global route: wns %.1f ps, tns %.1f ps, hold %.1f ps" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_db $::env(OUT_DB)
write_guides [file rootname $::env(OUT_DB)].guide
