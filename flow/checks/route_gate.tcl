# ============================================================================
# route_gate.tcl : constraints, macros, supplies and wires of a final layout
# ============================================================================

# Every finding is printed on a line that starts with "gate", which the
# gate's verdict reads. Messages of the timer and the grid check fall between
# "begin" and "end" lines, so that they are counted where they belong.

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "gate level [$block getName] mode $::env(ARS_MODE)"

# constraints
puts "gate sdc begin"
read_sdc $::env(SDC)
puts "gate sdc end"

puts "gate setup begin"
check_setup -verbose
puts "gate setup end"

# the layout is judged once, in mode func
if {$::env(ARS_MODE) ne "func"} {
  exit
}

# macros
set core [$block getCoreArea]
set grid [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "gate macro $name outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts [format "gate macro %s off the %.3f um grid at (%.3f, %.3f)" $name \
      [expr {double($grid) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "gate macro $name is [$inst getPlacementStatus], not fixed"
  }
}
foreach first $macros {
  lassign $first name lx ly ux uy
  foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
    lassign $second other olx oly oux ouy
    if {$lx < $oux && $olx < $ux && $ly < $ouy && $oly < $uy} {
      puts "gate macro $name overlaps $other"
    }
  }
}
puts "gate macros [llength $macros]"

# supply pins
set supplies {VDD VSS}
set supply_pins 0
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $supplies} {
      incr unsupplied
      if {$unsupplied <= 20} {
        puts "gate supply [$inst getName]/[[$iterm getMTerm] getName] unconnected"
      }
    }
  }
}
puts "gate supply pins $supply_pins unconnected $unsupplied"

foreach net $supplies {
  puts "gate grid_$net begin"
  if {[catch {check_power_grid -net $net} message]} {
    puts "gate grid $net failed: $message"
  }
  puts "gate grid_$net end"
}

# signal wires
set unrouted 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "gate unrouted [$net getName], $pins pins"
    }
  } else {
    incr routed
  }
}
puts "gate nets routed $routed unrouted $unrouted"
