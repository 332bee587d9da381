source [file join [file dirname [info script]] .. open.tcl]

# CONGESTION AT PLACEMENT
# Global route of a placed database with the global-route stage's layers and
# adjustment, without the clock tree, so that two placements can be compared
# before either is built further. flow/congestion_map.py draws the result.
read_db $::env(PROBE_DB)
design_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(PROBE_REPORT) -verbose
write_db $::env(PROBE_OUT)
