# ============================================================================
# final.tcl : lane fillers, final database, DEF and netlist
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(IN_DB)

# net names apart from cell names
# The scan enable's tree buffers share their names with the nets they
# drive, which a Verilog reader refuses in the final netlist. Such nets take
# a suffix.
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

# fillers
# Filler cells carry only the rails, so they go in after routing without
# touching a wire. Decaps are left out because their M1 can break spacing
# to the routed pins.
filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog -remove_cells $filler_cells $::env(OUT_NETLIST)
