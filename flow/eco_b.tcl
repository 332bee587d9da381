# Control bit that holds session-close expiries during an auction.
set eco eco_b
source [file join [file dirname [info script]] eco_lib.tcl]

# BASE DATABASE
eco_open $::env(ECO_BASE_DB)
set limits [eco_limit_violations]
global_route -start_incremental

# NEW LOGIC
# Base cells that the patch leaves without loads stay in place, so that no
# cell of the frozen placement is removed.
eco_read_patch [file join $eco_dir eco.patch]
eco_apply_patch
eco_remove_dead 1

# PLACEMENT, CLOCK AND SCAN
eco_place_new
eco_use_spares
eco_join_clocks
eco_join_scan
eco_legalize

# TIMING AND LIMITS
eco_repair
eco_legalize
eco_check_limits $limits

# GLOBAL ROUTE
eco_route_changed
eco_drop_unloaded
eco_rename_registers
write_db [file join $eco_dir eco_placed.odb]
