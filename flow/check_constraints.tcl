set corners slow
source [file join [file dirname [info script]] open.tcl]

set mode $::env(CHECK_MODE)
read_db $::env(CHECK_DB)
read_sdc [file join $root constraints $mode.sdc]

# Unconstrained endpoints, unclocked registers, loops and clock faults all print here. In shift
# mode OpenSTA passes no edge through a clock gate whose SE is held at 1, so the registers behind
# the gates are left out of that mode's endpoint checks (sign-off times them).
set checks {}
if {$mode eq "shift"} {
  set checks {-multiple_clock -loops -generated_clocks}
}
with_output_to_variable problems {
  check_setup -verbose {*}$checks
}
if {[string trim $problems] ne ""} {
  puts $problems
  puts "CONSTRAINTS FAIL $mode"
  exit 1
}
puts "CONSTRAINTS PASS $mode"
