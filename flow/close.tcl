source [file join [file dirname [info script]] open.tcl]
set clock_tree_built 1
# CLOSE_STAGE and CLOSE_OUT let an ECO revision close its own routed database.
set source_stage eco
if {[info exists ::env(CLOSE_STAGE)]} {
  set source_stage $::env(CLOSE_STAGE)
}
set close_out [file join $build_dir close.odb]
if {[info exists ::env(CLOSE_OUT)]} {
  set close_out $::env(CLOSE_OUT)
}
if {[file pathtype $source_stage] eq "absolute"} {
  read_db $source_stage
  design_settings
  set_routing_layers -signal M1-M7 -clock M4-M7
} else {
  load_stage $source_stage
}

# EXTRACTED PARASITICS
# The routed wires, extracted as in the ECO stage, in a session of their own
# (CLOSE_PASS=extract), since the extractor rewrites the wires that it
# reads. A database written after it came out 36 MB smaller, its DEF had
# 1.57 million lines against 3.67 million, and sign-off's LVS found 21 M2
# shapes of it missing from the GDS. The round then reads the SPEF into an
# untouched copy of the database.
#
# The repair before the ECO stage's route keeps the extracted parasitics of
# every net that it changes, so that a net split by a buffer still carries
# its old wire: in r22 the launching flop of the worst hold path saw 19 fF
# and 66 ps there, and 42 ps on its routed net, which took 31 ps of hold
# slack away. This stage therefore judges the routed database on its own
# extraction, which read that path as sign-off did.
set spef [file join [file dirname $close_out] [file rootname [file tail $close_out]].spef]
if {[info exists ::env(CLOSE_PASS)] && $::env(CLOSE_PASS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
  write_spef $spef
  puts "CLOSE: extracted into [file tail $spef]"
  exit
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -max_fanout -violators

# CLOSING ROUND
# Hold is mended to 3 ps at the fast corner, and setup through a swapped cell
# is kept at 10 ps or more at the slow corner (the flow's constraints, in
# which the test-mode inputs are free, so the floor is conservative).
source [file join [file dirname [info script]] eco_close.tcl]
# The global router is not opened in this session, so no router callback
# follows the changes of master.
set swaps [eco_close_round 3 10]

# NAMES
# The scan-enable buffers share their names with the nets they drive, which
# Verilog does not allow. The closed database is the start of each ECO
# revision, whose frozen check reads it as a netlist, so such buffers are
# renamed here and not only at finish (in r24 yosys could not read the r23
# close.odb, whose instance scan_enable_0_0 had a net's name).
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    incr renamed
  }
}
puts "CLOSE: $renamed instances renamed apart from their nets"
write_db $close_out

# RESULT
# report_worst_slack can read stale after a change of master in the same
# session (-2,407 ps on the r22 trial, where a fresh session read -63.2 ps
# on the same database), so the figures come from path searches.
foreach {kind corner} {max slow min fast} {
  set path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
  puts "CLOSE: worst $kind slack at $corner [format %.2f [get_property [lindex $path 0] slack]] ps,\
    [get_full_name [get_property [lindex $path 0] endpoint]]"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts "CLOSE: [llength $swaps] swaps, database [file tail $close_out]"
