# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner, LVT and RVT first, then SLVT. Macros come last because the
# first library sets the time unit and theirs is in ns.
foreach vt {LVT RVT SLVT} {
  foreach family {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz] 0]
  }
  read_liberty [lindex [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib] 0]
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# wires
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
source $::env(LAYER_RC)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# The platform's own bars, scan flops (swapped in after the floorplan), and
# every flop or latch that has no scan twin.
set_dont_use -quiet {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHL* DLL*}

# The one clock gate, tied to scan_en by the scan swap.
unset_dont_use ICGx1_ASAP7_75t_R

# A reference netlist for an ECO takes the kit update's bars as well.
if {[info exists ::env(SYNTH_DONT_USE)]} {
  source $::env(SYNTH_DONT_USE)
  set_dont_use -quiet $kit_dont_use
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set fh [open $::env(SYNTH_FILES)]
set sources [split [string trim [read $fh]] "\n"]
close $fh

set read_options [list -top $top -include rtl]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# Registers pair by name with the RTL for the sign-off checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Reset bypass muxes keep their form, so that case analysis on test_mode
# still cuts the bypass in the netlist.
foreach name $::env(SYNTH_DONT_TOUCH) {
  set objects [concat [get_cells -quiet $name] [get_nets -quiet $name]]
  if {![llength $objects]} {
    error "no cell or net $name"
  }
  set_dont_touch $objects
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis and results
# ----------------------------------------------------------------------------

file delete -force $out/stages
synthesize -effort high -stages $out/stages

write_netlist $out/synth.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 1000 -group_path_count 1000 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
write_register_record $out/registers.tsv
