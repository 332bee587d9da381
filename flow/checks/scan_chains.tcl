# Clock port behind a net, through buffers and clock gates.
proc clock_port {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The next SI pin or scan output from a net, through any buffers that repair has added.
proc next_stage {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return {}
}

# Chains from scan_in to scan_out, with a length for each chain and a message for each fault.
proc trace_scan_chains {block scan_flops} {
  set lengths {}
  set faults {}
  set seen [dict create]
  for {set index 0} {$index < 8} {incr index} {
    set want_clock [expr {$index < 7 ? "clk" : "pclk"}]
    set bterm [$block findBTerm "scan_in\[$index\]"]
    set stage [next_stage [$bterm getNet]]
    set length 0
    set last ""
    while {[lindex $stage 0] eq "flop"} {
      set flop [lindex $stage 1]
      if {[dict exists $seen [$flop getName]]} {
        lappend faults "chain $index meets [$flop getName] a second time"
        break
      }
      dict set seen [$flop getName] $index
      set clock [clock_port [[$flop findITerm CLK] getNet]]
      if {$clock ne $want_clock} {
        lappend faults "chain $index holds [$flop getName] on '$clock', not $want_clock"
      }
      incr length
      set last $flop
      set stage [next_stage [[$flop findITerm QN] getNet]]
    }
    if {$stage ne [list port "scan_out\[$index\]"]} {
      lappend faults "chain $index does not end at scan_out\[$index\]"
    }
    if {$last ne "" && [string match *.meta_reg* [$last getName]]} {
      lappend faults "chain $index ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
  }
  if {[dict size $seen] != [llength $scan_flops]} {
    lappend faults "[expr {[llength $scan_flops] - [dict size $seen]}] scan flops are on no chain"
  }
  return [list $lengths $faults]
}

# Netlist for the shift simulation, without fill and tap cells, which have no function and no model.
proc write_shift_netlist {block path} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }

  # The scan stitch gives each enable buffer the name of the net that it drives,
  # which Verilog does not allow, so the buffers are renamed in this netlist only.
  foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
      $inst rename "[$inst getName]_buffer"
    }
  }
  write_verilog -remove_cells $physical $path
}
