# Repair of an ECO revision on its routed database, as the base's ECO stage
# repairs the base: on the routed wires' extraction, with the wires removed
# before any cell changes and the design routed again from its guides by the
# route stage.
#
# ECO A's first route lost up to 41 ps of setup against the patch stage's
# global-route estimate on base paths that its new logic does not touch
# (r29: the bank 0 walker slot to bank 5's due compare, whose long broadcast
# nets were routed with more resistance than their guides promised). Only the
# extraction sees this, so the repair is made on it.
#
# Cells that were placed before this stage keep their place and their size;
# they may change threshold voltage only. New buffers take free sites beside
# them. Guides of unchanged nets are kept, so their routes stay close to the
# first route.
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] checks scan_chains.tcl]
source [file join [file dirname [info script]] eco_spares.tcl]
set clock_tree_built 1
set eco_dir [file normalize $::env(ECO_DIR)]
read_db [file join $eco_dir eco_routed.odb]
design_settings
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
set spef [file join $eco_dir eco_routed.spef]
write_spef $spef
foreach corner $corners {
  read_spef -corner $corner $spef
}
puts "ECO_REPAIR: extracted"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# PLACEMENT BEFORE REPAIR
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [list [[$inst getMaster] getName] [$inst getLocation]]
}

# WIRES
# As in the base's ECO stage, every signal wire goes before any cell changes,
# and the incremental global route keeps the guides of the nets that no
# change reaches.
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
puts "ECO_REPAIR: wires of $cleared nets removed"

# Cells of the database keep their size: any size change goes back to the
# old size at the threshold voltage that repair chose.
proc eco_repair_keep_sizes {before} {
  set pattern {^(.*)_ASAP7_75t_([A-Z]+)$}
  set restored 0
  dict for {inst old} $before {
    set master [lindex $old 0]
    set now [[$inst getMaster] getName]
    if {$now eq $master} continue
    if {![regexp $pattern $master -> old_stem old_vt] || ![regexp $pattern $now -> new_stem new_vt]} {
      error "ECO_REPAIR: cannot read the flavour of $master or $now"
    }
    if {$old_stem eq $new_stem} continue
    set back [[ord::get_db] findMaster ${old_stem}_ASAP7_75t_$new_vt]
    if {$back eq "NULL"} {
      set back [[ord::get_db] findMaster $master]
    }
    $inst swapMaster $back
    incr restored
  }
  puts "ECO_REPAIR: $restored cells back to their own size"
}

# REPAIR
# The base's ECO stage repaired to a 10 ps setup margin on its extraction,
# which covered the 5.7 ps that sign-off read worse after the route from
# guides (r21). The moves are those that leave every placed cell where it
# is: threshold-voltage swaps, pin swaps, new buffers, clones and load
# splits.
repair_design -slew_margin 20 -cap_margin 10
set setup_margin 10
if {[info exists ::env(ECO_REPAIR_SETUP_MARGIN)]} {
  set setup_margin $::env(ECO_REPAIR_SETUP_MARGIN)
}
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin -repair_tns 100 -max_passes 10 \
  -skip_buffer_removal -sequence "vt_swap,swap,buffer,clone,split"
eco_repair_keep_sizes $before
puts "ECO_REPAIR: after setup repair"
report_worst_slack -max -digits 1

# HOLD at the margin of the patch stage
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
eco_repair_keep_sizes $before
puts "ECO_REPAIR: after hold repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SPARES
# New buffers take free spares in reach, which stay where they are.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    lappend added $inst
  }
}
eco_take_spares $added

# LEGALIZATION
# Every cell that was placed before this stage is locked, so that only the
# new cells move.
set locked {}
dict for {inst old} $before {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# CHANGES
set added 0
set swapped 0
set moved 0
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    incr added
    continue
  }
  lassign [dict get $before $inst] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr swapped
  }
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
puts "ECO_REPAIR: $added cells added, $swapped flavour swaps, $moved placed cells moved"
if {$moved} {
  error "ECO_REPAIR: $moved placed cells moved"
}

global_route -end_incremental -congestion_report_file [file join $eco_dir eco_repair_congestion.rpt]
global_connect
write_db [file join $eco_dir eco_repaired.odb]
