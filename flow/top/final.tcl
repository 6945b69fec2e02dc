# ============================================================================
# final.tcl : top fill, layout files and routed timing
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(LAYOUT_HOOKS)
read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_thread_count $route_threads

# net names
# The scan enable's tree names its buffers and their nets alike, and a
# Verilog reader refuses a cell and a wire of one name, so such nets get a
# suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "nets renamed apart from cells: $renamed"

# fill
filler_placement $filler_masters
global_connect
check_placement -verbose

# layout files
# Extraction drops the router's patches, so every file is written first.
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

# slack at one scene and side
proc scene_slack {scene side} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc report_routed {label} {
  puts [format "%s: setup SS %.1f ps, tns %.1f ps, hold SS %.1f ps, hold FF %.1f ps" $label \
    [scene_slack SS max] [sta::total_negative_slack -max] [scene_slack SS min] [scene_slack FF min]]
}

# routed timing
extract_routed $::env(RC_RULES)
report_routed "routed"
report_clock_latency
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes FF -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

