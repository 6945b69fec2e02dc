# ============================================================================
# trace.tcl : netlist tracing procedures for scan insertion
# ============================================================================

# cell kinds
proc is_buffer {master} {
  return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {^ICG} [$master getName]]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_sequential {master} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]
}

# drivers and loads
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Loads of a net, looking through buffers and inverters.
proc loads_through_buffers {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer [$inst getMaster]]} {
        set out [[cell_output $inst] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Source of a net, looking back through buffers and inverters: an output
# pin of another cell, an input port, or nothing.
proc source_through_buffers {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver getTypeName] ne "dbITerm"} {
      return $driver
    }
    set inst [$driver getInst]
    if {![is_buffer [$inst getMaster]]} {
      return $driver
    }
    set net [[cell_input $inst] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# Clock port that reaches a clock pin, through buffers and clock gates.
proc clock_root {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_clock_gate $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[is_buffer $master]} {
      set iterm [cell_input $inst]
    } else {
      return ""
    }
  }
}

# Both stages of every reset synchronizer: flops whose data comes straight
# from a reset port, and the flops that such a flop feeds straight.
proc reset_synchronizer_flops {block ports} {
  set first {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      continue
    }
    foreach load [loads_through_buffers [$bterm getNet]] {
      set inst [$load getInst]
      if {[is_flop [$inst getMaster]] && [[$load getMTerm] getName] eq "D"} {
        lappend first $inst
      }
    }
  }
  set stages $first
  foreach inst $first {
    foreach load [loads_through_buffers [[cell_output $inst] getNet]] {
      set next [$load getInst]
      if {[is_flop [$next getMaster]] && [[$load getMTerm] getName] eq "D"} {
        lappend stages $next
      }
    }
  }
  return [lsort -unique $stages]
}
