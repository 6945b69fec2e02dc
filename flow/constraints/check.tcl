# ============================================================================
# check.tcl : constraints read on a synthesized netlist
# ============================================================================

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

puts "constraints: $::env(SDC), mode $::env(ARS_MODE)"
read_sdc $::env(SDC)

# setup
puts "check_setup:"
check_setup -verbose

# paths without wires, within 60 ps of the period
report_checks -path_delay min_max -digits 1
report_checks -group_path_count 5000 -endpoint_path_count 1 -slack_max 60 -digits 1 -fields {fanout} > $::env(PATHS)
report_wns -digits 1
report_tns -digits 1
