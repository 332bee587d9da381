source [file join [file dirname [info script]] open.tcl]
set clock_tree_built 1
load_stage groute

# ROUTING LAYERS AND GUIDES
# Signals are routed on M2 to M7; M1 keeps only the cell pins and rails. The
# guides are the global route of the previous stage, made on the same layers
# and repaired on, and kept in its database.
set_routing_layers -signal M2-M7 -clock M4-M7
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]] > 0} {
    incr guided
  }
}
puts "ROUTE: $guided nets with guides"
if {$guided == 0} {
  error "ROUTE: the global-route database has no guides"
}

# DETAILED ROUTE
# The iterations can be bounded (ROUTE_ITERATIONS) so that a run far from a
# clean result ends in bounded time; the DRC report says what is left.
set route_iterations 64
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  set route_iterations $::env(ROUTE_ITERATIONS)
}
set route_args [list \
  -output_drc [file join $report_dir route_drc.rpt] \
  -droute_end_iter $route_iterations \
  -verbose 1]
detailed_route {*}$route_args

# The first result is saved, because each antenna round below routes again.
write_db [file join $build_dir route_first.odb]

# ANTENNAS
# The kit has no diode cell, so violations are mended with jumpers and routed again.
set antenna_limit 3
if {[info exists ::env(ANTENNA_ROUNDS)]} {
  set antenna_limit $::env(ANTENNA_ROUNDS)
}
set antenna_rounds 0
while {[check_antennas -report_file [file join $report_dir route_antennas.rpt]] && $antenna_rounds < $antenna_limit} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr antenna_rounds
}

# CHECKS
if {![design_is_routed]} {
  error "ROUTE: unrouted nets remain"
}
global_connect
report_design_area

write_db [file join $build_dir route.odb]
