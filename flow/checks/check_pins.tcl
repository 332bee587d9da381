source [file join [file dirname [info script]] pin_sides.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    incr ports
  }
}
set faults [pin_side_faults $block]
foreach message [lrange $faults 0 19] {
  puts "PINS: $message"
}

if {[llength $faults]} {
  puts "PINS FAIL: [llength $faults] faults among $ports ports"
  exit 1
}
puts "PINS PASS: $ports ports on their edge, layer and stretch"
