source [file join [file dirname [info script]] open.tcl]
set clock_tree_built 1
set eco_dir [file normalize $::env(ECO_DIR)]
read_db [file join $eco_dir eco_placed.odb]
design_settings
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
# The router keeps the wires of untouched nets and routes the nets that the
# ECO left with guides only.
set route_args [list \
  -output_drc [file join $eco_dir eco_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1]
detailed_route {*}$route_args
set antenna_rounds 0
while {[check_antennas -report_file [file join $eco_dir eco_antennas.rpt]] && $antenna_rounds < 3} {
  repair_antennas -jumper_only
  detailed_route {*}$route_args
  incr antenna_rounds
}
if {![design_is_routed]} {
  error "ECO: unrouted nets remain"
}
global_connect
write_db [file join $eco_dir eco_routed.odb]
