source [file join [file dirname [info script]] open.tcl]
load_stage global_place
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# DESIGN REPAIR
repair_design

# TIMING REPAIR
repair_timing -setup -skip_last_gasp

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db [file join $build_dir place.odb]
