source [file join [file dirname [info script]] scan_chains.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Walk chain 3 to its middle.
set chain {}
set stage [next_stage [[$block findBTerm "scan_in\[3\]"] getNet]]
while {[lindex $stage 0] eq "flop"} {
  lappend chain [lindex $stage 1]
  set stage [next_stage [[[lindex $stage 1] findITerm QN] getNet]]
}
set middle [expr {[llength $chain] / 2}]
if {$middle < 2} {
  puts "chain 3 is too short to break"
  exit 1
}

# Tie the scan input of the middle flop to the output two flops back, so that one flop drops out.
set input [[lindex $chain $middle] findITerm SI]
set skipped [lindex $chain [expr {$middle - 1}]]
$input disconnect
$input connect [[[lindex $chain [expr {$middle - 2}]] findITerm QN] getNet]
puts "chain 3 of [llength $chain] flops now bypasses [$skipped getName]"

write_shift_netlist $block $::env(BAD_NETLIST)
