# ============================================================================
# swap.tcl : replace flops with their scan twins
# ============================================================================

source $::env(LEVEL_SETTINGS)
source [file join [file dirname [info script]] trace.tcl]

read_db $::env(IN_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set scan_en_net [[$block findBTerm $scan_enable] getNet]

# flops kept out of the chains
set kept [reset_synchronizer_flops $block $reset_ports]
foreach inst $kept {
  puts "kept off the chains: [$inst getName]"
}

# flop swap
# DFF*QN cells become SDF* of the same drive. DFF*Q cells have no twin with
# a true output, so their data input is inverted instead.
set swapped 0
set inverted 0
set unswappable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[lsearch -exact $kept $inst] >= 0} {
    continue
  }
  if {![regexp {^DFF([HL])Q(N?)(x[0-9]+)_(.*)$} $name -> edge negated drive flavor]} {
    if {[is_sequential $master] && ![is_clock_gate $master]} {
      lappend unswappable "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster "SDF${edge}${drive}_${flavor}"]
  if {$twin eq "NULL"} {
    lappend unswappable "[$inst getName] ($name)"
    continue
  }
  set inst_name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set out_net [[cell_output $inst] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $inst_name]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm QN] connect $out_net
  [$flop findITerm SE] connect $scan_en_net
  if {$negated eq "N"} {
    [$flop findITerm D] connect $data_net
  } else {
    set inverter [odb::dbInst_create $block [$db findMaster "INVx1_${flavor}"] "${inst_name}_data_inv"]
    set inverted_net [odb::dbNet_create $block "${inst_name}_data_n"]
    [$inverter findITerm A] connect $data_net
    [$inverter findITerm Y] connect $inverted_net
    [$flop findITerm D] connect $inverted_net
    incr inverted
  }
  incr swapped
}

# clock gates
# Gates that synthesis inferred come with the test enable tied low. They
# take scan_en too, so that shift reaches every register behind them.
set gates_tied 0
foreach inst [$block getInsts] {
  if {![is_clock_gate [$inst getMaster]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq $scan_en_net} {
    continue
  }
  if {$net ne "NULL"} {
    set source [source_through_buffers $net]
    if {$source ne "" && ![regexp {^TIE} [[[$source getInst] getMaster] getName]]} {
      puts "warning: clock gate [$inst getName] has its test enable on logic, left as it is"
      continue
    }
    $enable disconnect
  }
  $enable connect $scan_en_net
  incr gates_tied
}

# unloaded tie cells
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[cell_output $inst] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

puts "scan swap: $swapped flops swapped, $inverted with an inverted input, [llength $kept] kept, $gates_tied clock gates tied to $scan_enable"
if {[llength $unswappable] > 0} {
  puts "error: [llength $unswappable] registers have no scan twin:"
  foreach entry [lrange $unswappable 0 19] {
    puts "  $entry"
  }
  exit 1
}

write_db $::env(OUT_DB)
