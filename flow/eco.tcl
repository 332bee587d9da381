source [file join [file dirname [info script]] open.tcl]
set clock_tree_built 1
load_stage route
# The layers of the routed database: signals on M2 to M7.
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set spef [file join $build_dir route.spef]
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PLACEMENT BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# WIRES
# Every signal wire is removed before repair, since the design is routed
# again from its guides. Removed after repair, in the same loop,
# dbWire_destroy stopped twice with a segmentation fault in r26, so the wires
# go before any cell is added, moved or resized.
global_route -start_incremental
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}

# REPAIR
# One TIEHI cell drove 101 pins over the whole die (the set pins of the
# synchronizers among them), with 4 ns of slew, so each tie load gets its own
# cell first.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L
repair_design -slew_margin 20 -cap_margin 10
set repair_passes 10
if {[info exists ::env(REPAIR_PASSES)]} {
  set repair_passes $::env(REPAIR_PASSES)
}
# Sign-off read setup 5.7 ps worse than this stage's own extraction after its
# route from guides (r21), so the setup margin covers that.
repair_timing -setup -skip_last_gasp -setup_margin 10 -repair_tns 100 -max_passes $repair_passes

# Sign-off read hold 12.5 ps worse only at the data pins of the macros (r21).
# A 15 ps hold margin everywhere took 5,706 buffers, mostly on scan paths, and
# still stopped at the buffer limit (r22), so the macros' clock pins get 15 ps
# more hold uncertainty for this repair alone. The SDC is read again at finish.
set macro_clocks [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "name =~ *clk"]
puts "ECO: [llength $macro_clocks] macro clock pins with 25 ps hold uncertainty"
set_clock_uncertainty -hold 25 $macro_clocks
repair_timing -hold -hold_margin 5 -max_buffer_percent 2
report_worst_slack -min -digits 1

# LEGALIZATION
# Untouched cells are locked so that only new and resized cells move, and
# then released again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# NETS TO ROUTE AGAIN
# The design is routed again from its guides. An incremental detailed route
# over the routed database held the existing wires in every routing window
# and was killed for memory at 49 GB (r20), where a route from guides alone
# peaks at 38 GB (r21).
set changed_nets 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  incr changed_nets [llength [$inst getITerms]]
}
puts "ECO: $changed_nets pins on changed cells, wires of $cleared nets removed"
global_route -end_incremental -congestion_report_file [file join $report_dir eco_congestion.rpt]

# DETAILED ROUTE
# Signals on M2 to M7, as in the detailed-route stage.
set route_args [list \
  -output_drc [file join $report_dir eco_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas -report_file [file join $report_dir eco_antennas.rpt]] && $antenna_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {![design_is_routed]} {
  error "ECO: unrouted nets remain"
}
global_connect

write_db [file join $build_dir eco.odb]
