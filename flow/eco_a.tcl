# Fill against expiry by match time, in the one-cycle lock grant.
set eco eco_a
source [file join [file dirname [info script]] eco_lib.tcl]

# BASE DATABASE
eco_open $::env(ECO_BASE_DB)
global_route -start_incremental

# NEW LOGIC
eco_read_patch [file join $eco_dir eco.patch]
eco_apply_patch
eco_remove_dead

# PLACEMENT, CLOCK AND SCAN
eco_place_new
eco_use_spares
eco_join_clocks
eco_join_scan
eco_legalize

# TIMING
eco_repair
eco_legalize

# GLOBAL ROUTE
eco_route_changed
eco_rename_registers
write_db [file join $eco_dir eco_placed.odb]
