source [file join [file dirname [info script]] open.tcl]
load_stage global_place
estimate_parasitics -placement

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

# DESIGN REPAIR
# With a margin on slew and capacitance, since extracted parasitics came out
# above the estimates at sign-off (r20).
repair_design -slew_margin 20 -cap_margin 10

# TIMING REPAIR
# Passes are limited so that a run far from closure ends in bounded time; the
# report after it says how far it got. The worst tenth of the failing endpoints
# is repaired, because the failing paths fall into a few groups that share
# their logic.
set repair_passes 10
if {[info exists ::env(REPAIR_PASSES)]} {
  set repair_passes $::env(REPAIR_PASSES)
}
set repair_share 10
repair_timing -setup -skip_last_gasp -repair_tns $repair_share -max_passes $repair_passes

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db [file join $build_dir place.odb]
