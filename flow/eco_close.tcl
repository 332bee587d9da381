# CLOSING ROUND ON THE ROUTED DATABASE
# Sourced by the closing stage (flow/close.tcl) on the routed database, with its own
# extraction of the routed wires read for each corner. That extraction reads
# the final database exactly as sign-off does (r22: -7.35 ps on the same hold
# path in both), while the repair before the route works on wires that the
# route from guides then builds again. This round changes threshold-voltage
# flavours only: the flavours of a cell share its layout, so no wire moves
# and the extraction stays valid.
#
#   hold:  cells on a failing fast-corner path, from the endpoint back to the
#          launching flop, go to the next slower flavour while the setup
#          slack through them stays above the floor;
#   slew:  the driver of a pin over its slew limit goes to the next faster
#          flavour while the hold slack through it stays above the target.
#
# Times are in ps. Whatever the round cannot mend is printed with ECO_CLOSE:
# and left to sign-off to judge.

proc eco_close_vt {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> base vt]} {
    return {}
  }
  return [list $base $vt]
}

# The master of the same cell in the next flavour, slower ("up") or faster
# ("down"), or NULL when there is none or its outline differs.
proc eco_close_next {master direction} {
  set parts [eco_close_vt $master]
  if {$parts eq {}} {
    return NULL
  }
  lassign $parts base vt
  set order {SL L R}
  set index [lsearch $order $vt]
  incr index [expr {$direction eq "up" ? 1 : -1}]
  if {$index < 0 || $index >= [llength $order]} {
    return NULL
  }
  set next [[ord::get_db] findMaster ${base}_ASAP7_75t_[lindex $order $index]]
  if {$next eq "NULL" || [$next getWidth] != [$master getWidth] || [$next getHeight] != [$master getHeight]} {
    return NULL
  }
  return $next
}

proc eco_close_output_pins {inst_name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $inst_name]] {
    if {[get_property $pin direction] eq "output"} {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_close_worst {pins property} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Pins over their slew limit, from the checker's own report. Every table line
# must parse and their count must equal the checker's count, or the round
# stops with an error.
proc eco_close_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -digits 2
  set text [sta::redirect_string_end]
  set pins {}
  set in_table 0
  foreach line [split $text "\n"] {
    if {[string match "Pin *Limit*Slew*Slack*" $line]} {
      set in_table 1
      continue
    }
    if {!$in_table || [string trim $line] eq "" || [string match "---*" $line]} continue
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      error "ECO_CLOSE: unparsed slew line: $line"
    }
    lappend pins $pin
  }
  set count [sta::max_slew_violation_count]
  if {[llength $pins] != $count} {
    error "ECO_CLOSE: [llength $pins] slew lines parsed, the checker counts $count"
  }
  return $pins
}

proc eco_close_swap {inst master} {
  $inst swapMaster $master
}

proc eco_close_round {hold_target setup_floor} {
  set block [ord::get_db_block]
  set slew_before [sta::max_slew_violation_count]
  set swaps {}

  # HOLD
  set paths [find_timing_paths -path_delay min -corner fast -slack_max $hold_target \
    -group_path_count 10000 -endpoint_path_count 1]
  puts "ECO_CLOSE: [llength $paths] hold endpoints under $hold_target ps"
  # A path object does not outlive a change of the timing graph, so the
  # endpoints are kept and each path is found again after the swaps before it.
  set endpoints {}
  foreach path $paths {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach endpoint_name $endpoints {
    set endpoint [get_pins $endpoint_name]
    if {[get_property $endpoint slack_min] >= $hold_target} {
      puts "ECO_CLOSE: hold $endpoint_name [format %.2f [get_property $endpoint slack_min]] ps"
      continue
    }
    set path [find_timing_paths -path_delay min -corner fast -to $endpoint \
      -group_path_count 1 -endpoint_path_count 1]
    set candidates {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst_name [get_full_name [get_cells -of_objects $pin]]
      set candidates [linsert $candidates 0 $inst_name]
    }
    foreach inst_name $candidates {
      if {[get_property $endpoint slack_min] >= $hold_target} break
      set inst [sta::sta_to_db_inst [get_cells $inst_name]]
      set outputs [eco_close_output_pins $inst_name]
      while {[get_property $endpoint slack_min] < $hold_target} {
        set old [$inst getMaster]
        set next [eco_close_next $old up]
        if {$next eq "NULL"} break
        eco_close_swap $inst $next
        if {[eco_close_worst $outputs slack_max] < $setup_floor
            || [sta::max_slew_violation_count] > $slew_before} {
          eco_close_swap $inst $old
          break
        }
        lappend swaps [list $inst_name [$old getName] [$next getName]]
      }
    }
    puts "ECO_CLOSE: hold $endpoint_name [format %.2f [get_property $endpoint slack_min]] ps"
  }

  # SLEW
  foreach pin_name [eco_close_slew_pins] {
    if {[lsearch -exact [eco_close_slew_pins] $pin_name] < 0} continue
    set pin [get_pins $pin_name]
    if {$pin eq ""} {
      error "ECO_CLOSE: slew pin $pin_name not found"
    }
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } else {
      set driver {}
      foreach other [get_pins -of_objects [get_nets -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
          set driver $other
        }
      }
    }
    if {$driver eq ""} {
      puts "ECO_CLOSE: slew $pin_name has no cell driver"
      continue
    }
    set inst_name [get_full_name [get_cells -of_objects $driver]]
    set inst [sta::sta_to_db_inst [get_cells $inst_name]]
    set outputs [eco_close_output_pins $inst_name]
    while {[lsearch -exact [eco_close_slew_pins] $pin_name] >= 0} {
      set count [sta::max_slew_violation_count]
      set old [$inst getMaster]
      set next [eco_close_next $old down]
      if {$next eq "NULL"} break
      eco_close_swap $inst $next
      if {[eco_close_worst $outputs slack_min] < $hold_target
          || [sta::max_slew_violation_count] > $count} {
        eco_close_swap $inst $old
        break
      }
      lappend swaps [list $inst_name [$old getName] [$next getName]]
    }
    if {[lsearch -exact [eco_close_slew_pins] $pin_name] >= 0} {
      puts "ECO_CLOSE: slew $pin_name still over its limit"
    }
  }

  foreach swap $swaps {
    puts "ECO_CLOSE: swap [join $swap { }]"
  }
  puts "ECO_CLOSE: [llength $swaps] flavour swaps, slew violations $slew_before -> [sta::max_slew_violation_count]"
  return $swaps
}
