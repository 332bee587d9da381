# New cells of an ECO database against the base instance list that
# flow/checks/eco_instances.tcl wrote, each with its master, place and unit.
# The unit is the first register group in its fanout, or its kind of repair.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set base [dict create]
set file [open $::env(BASE_LIST)]
while {[gets $file line] >= 0} {
  dict set base [lindex $line 0] 1
}
close $file

proc is_register {inst} {
  regexp {^(SDFH|DFF|ICG)} [[$inst getMaster] getName]
}

# UNIT GROUPS
# Checked in this order, so a cell that feeds the port count and the lane
# registers counts for the port.
set groups {
  port_count {stat_expired* exp_data* exp_valid* u_expiry_tx.*}
  confirm {cf_* bk_cf_* u_bank*cf_* u_lock_table.confirm_*}
  lock_grant {cm_dropped* u_lock_table.won_lane* gr_event* lane_* u_lock_table.ev_* u_lock_table.granted* u_lock_table.list_credit*}
  commit_entries {u_lock_table.* cm*}
}

proc fanout_registers {inst} {
  set found {}
  set seen [dict create $inst 1]
  set work [list $inst]
  set steps 0
  while {[llength $work] && $steps < 4000} {
    set current [lindex $work 0]
    set work [lrange $work 1 end]
    incr steps
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net isSpecial]} continue
      foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[dict exists $seen $next]} continue
        dict set seen $next 1
        if {[is_register $next] || [[$next getMaster] isBlock]} {
          if {[[$load getMTerm] getName] ni {SI SE}} {
            lappend found [$next getName]
          }
        } else {
          lappend work $next
        }
      }
    }
  }
  return [lsort -unique $found]
}

set table [open $::env(CELL_LIST) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  # A spare with a net on its output was taken, so its logic is new too.
  if {[dict exists $base $name]} {
    if {![string match spare_* $name] || [string match TIE* $master]} continue
    set output [lsearch -inline -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}] NULL]
    if {$output eq ""} continue
  }
  set unit other
  if {[string match hold* $name]} {
    set unit hold_buffers
  } elseif {[regexp {^(rebuffer|wire|load_slew|split|clone)} $name]} {
    set unit repair_buffers
  } elseif {[is_register $inst]} {
    set unit new_flops
  } else {
    set reached [fanout_registers $inst]
    foreach {group patterns} $groups {
      foreach pattern $patterns {
        if {[llength [lsearch -all -glob $reached $pattern]]} {
          set unit $group
          break
        }
      }
      if {$unit ne "other"} break
    }
  }
  lassign [$inst getLocation] x y
  puts $table [list $name $master [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $unit]
}
close $table
puts "PROBE: new cells written to $::env(CELL_LIST)"
