# ============================================================================
# stage_slack.tcl : setup slack of each lane stage from read to output
# ============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $::env(LAYER_RC)

# A placed database is timed on the placement estimate with ideal clocks,
# a routed one on its extraction with the built tree.
if {$::env(STAGE) eq "routed"} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(RC_RULES)
} else {
  estimate_parasitics -placement
}

# Registers by edge after the read slot, in the order of the data. Edge 1 is
# the window word that takes the banks' read data, edge 12 the lane's port
# register. The coefficient registers of edge 3 feed the products too.
set stages {
  1  {u_pixel_path.u_window.g_bank*words*}
  2  {u_pixel_path.u_window.bank_pixels*}
  3  {u_pixel_path.u_row_select.tap_pixels* u_pixel_path.u_coef_table.taps_far*}
  4  {u_pixel_path.u_interpolator.vprod*}
  5  {u_pixel_path.u_interpolator.vert*}
  6  {u_pixel_path.u_interpolator.hprod*}
  7  {u_pixel_path.u_interpolator.quarter*}
  8  {u_pixel_path.u_interpolator.out_28*}
  9  {u_pixel_path.u_interpolator.out_29*}
  10 {u_pixel_path.u_interpolator.out_30*}
  11 {u_pixel_path.u_interpolator.out_data*}
  12 {dst_data* dst_valid* dst_row_start* dst_strip_start*}
}

foreach {edge patterns} $stages {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[get_property [get_property $cell liberty_cell] is_sequential]} {
        lappend cells $cell
      }
    }
  }
  if {[llength $cells] == 0} {
    puts "stage slack: edge $edge matches no register"
    continue
  }
  # data pins only, so that scan paths stay out
  set pins {}
  foreach cell $cells {
    lappend pins [get_pins [get_full_name $cell]/D]
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "stage slack: edge $edge has no timed path"
    continue
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "stage slack: edge %2d, %4d registers, worst %7.1f ps, %s -> %s" \
    $edge [llength $cells] [get_property $path slack] $start $end]
}
