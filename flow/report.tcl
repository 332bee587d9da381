# Sign-off times one corner a session, and so does this report.
set corners slow
source [file join [file dirname [info script]] open.tcl]

set mode $::env(REPORT_MODE)
set stage place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
read_db [file join $build_dir $stage.odb]
if {$stage ne "place"} {
  set clock_tree_built 1
}
read_sdc [file join $root constraints $mode.sdc]
source [file join $platform setRC.tcl]
set_wire_rc -clock -layer M5
if {$stage in {place cts}} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

set report [open [file join $report_dir ${stage}_$mode.txt] w]

# SUMMARY
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts $report [format "mode %s corner slow" $mode]
puts $report [format "wns_ps %.1f" [expr {min($wns, 0.0)}]]
puts $report [format "tns_ps %.1f" $tns]
puts $report [format "worst_slack_ps %.1f" $wns]

set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $name] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
puts $report [format "cells %d slvt_pct %.1f" $cells [expr {100.0 * $slvt / $cells}]]

# FAILING PATHS BY UNIT
# A unit is the first two levels of the instance path, without generate indices.
proc unit_of {pin} {
  set name [string map {\\ {}} [get_full_name $pin]]
  if {[llength [split $name /]] < 2} {
    return port
  }
  set levels [lrange [split [lindex [split $name /] 0] .] 0 end-1]
  set unit {}
  foreach level $levels {
    regsub {\[\d+\]$} $level {} level
    if {[lindex $unit end] ne $level} {
      lappend unit $level
    }
  }
  if {![llength $unit]} {
    return top
  }
  return [join [lrange $unit 0 1] .]
}

set groups [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  dict set groups $key [lreplace [dict get $groups $key] 0 0 [expr {[lindex [dict get $groups $key] 0] + 1}]]
}
puts $report "\nfailing endpoints by unit (first 5000), worst first"
puts $report [format "%-60s %6s %9s  %s" "start unit -> end unit" paths worst_ps "worst start, end"]
foreach {key value} [lsort -stride 2 -index {1 1} -real [dict get $groups]] {
  lassign $value count slack start end
  puts $report [format "%-60s %6d %9.1f  %s, %s" $key $count $slack $start $end]
}
close $report

# WORST PATHS
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> [file join $report_dir ${stage}_$mode.txt]
report_checks -path_delay min -group_path_count 3 -digits 1 >> [file join $report_dir ${stage}_$mode.txt]
