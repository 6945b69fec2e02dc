# ============================================================================
# top.tcl : kit-update ECO of the routed top
# ============================================================================

source $::env(LEVEL_SETTINGS)
source [file join [file dirname [info script]] .. lane corners.tcl]
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] replace.tcl]
source $::env(LAYOUT_HOOKS)
source $::env(ECO_HOOKS)
source $::env(KIT_UPDATE)/dont_use.tcl
source $::env(KIT_UPDATE)/replacements.tcl

# The lanes come in as their ECO views at each corner. Their abstract is
# that of the frozen lane, since the ECO keeps the lane's pins and outline.
read_corner_libraries
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)

source $::env(LAYER_RC)
eco_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $route_threads
set block [ord::get_db_block]
set clock_cells [lock_clock_tree $block]
set route_args [list -output_drc $::env(DRC_REPORT) \
  -bottom_routing_layer $route_layer_min -top_routing_layer $route_layer_max]

# ----------------------------------------------------------------------------
# Frozen layout at the update's capacitance
# ----------------------------------------------------------------------------

extract_routed $::env(RC_RULES)
report_stage_timing "eco frozen"
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
set frozen_cells [cell_snapshot $block]

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental
replace_barred $block

# legal places for the new and larger cells
set replaced_cells [cell_snapshot $block]
legalize_changes $block $frozen_cells
drop_wires [signal_nets [changed_cells $block $replaced_cells]]
global_route -end_incremental

# route and time the replacement
detailed_route {*}$route_args -verbose 1
extract_routed $::env(RC_RULES)
report_stage_timing "eco replaced"
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

# replaced and not yet repaired, for the report's before-repair timing
write_db $::env(REPLACED_DB)

# ----------------------------------------------------------------------------
# Repair at the update's capacitance
# ----------------------------------------------------------------------------

# as in the lane: a round on the global routes, then the router's rounds on
# extracted wires
set repair_cells [cell_snapshot $block]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design

# The scan enable is held by case analysis in both modes, so the timer sees
# no slew on its tree, while sign-off judges it: the frozen top drives 39
# scan flops from one BUFx2 at 0.336 ns of slew at SS, against 0.32. Design
# repair runs once more with the enable free.
unset_case_analysis [get_ports $scan_enable]
repair_design
read_sdc $::env(SDC)

repair_eco_setup $setup_margin
repair_eco_hold $setup_margin $hold_margin
legalize_changes $block $repair_cells
drop_wires [signal_nets [changed_cells $block $repair_cells]]
global_connect
global_route -end_incremental
detailed_route {*}$route_args -verbose 1
extract_routed $::env(RC_RULES)
report_stage_timing "eco first repair"

repair_eco_routed $setup_margin $hold_margin $::env(RC_RULES) $route_args
check_routes
extract_routed $::env(RC_RULES)
report_stage_timing "eco repaired"
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1

set repair_counts [compare_cells $block $repair_cells]
dict for {master count} [added_by_master $block $repair_cells] {
  puts [format "eco repair added: %-28s %6d" $master $count]
}
puts "eco repair: [dict get $repair_counts added] cells added, [dict get $repair_counts resized] resized, [dict get $repair_counts moved] moved"

release_cells $clock_cells
write_db $::env(OUT_DB)
