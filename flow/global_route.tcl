source [file join [file dirname [info script]] open.tcl]
set clock_tree_built 1
load_stage cts

# ROUTING RESOURCES
# Signals are routed on M2 to M7, the layers that the detailed router takes,
# and M1 keeps the cell pins and rails. Up to r20 this stage routed on M1 to
# M7 and the detailed-route stage routed globally again on M2 to M7, so the
# repair below was made on wires that were not the ones built, and setup came
# out 84 ps worse after routing (r20). The guides written here are now the
# ones that the detailed router follows.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 50 \
  -congestion_report_file [file join $report_dir groute_congestion.rpt] -verbose

# REPAIR ON ROUTED PARASITICS
estimate_parasitics -global_routing
# Sign-off found 420 pins at 0.370 ns of slew against 0.32 ns on extracted
# parasitics where this estimate had them within the limit (r20), so the
# repair keeps a margin.
repair_design -slew_margin 20 -cap_margin 10

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir groute_congestion_design.rpt]

estimate_parasitics -global_routing
set repair_passes 10
if {[info exists ::env(REPAIR_PASSES)]} {
  set repair_passes $::env(REPAIR_PASSES)
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5
# As at placement, the worst tenth of the failing endpoints is repaired. Setup
# came out 44 ps worse after detailed routing than here in r17, so the repair
# aims at a margin of 20 ps and the post-route ECO stage takes the rest.
repair_timing -setup -skip_last_gasp -setup_margin 20 -repair_tns 10 -max_passes $repair_passes
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $report_dir groute_congestion_timing.rpt]

# REPORTS
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db [file join $build_dir groute.odb]
