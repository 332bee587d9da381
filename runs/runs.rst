Runs
====

Each row is a run that decided something. The sign-off figures of the latest recorded sign-off run of the base (r40, revision 3) are in ``signoff.csv``, written by ``signoff run --record``. Figures are at the SS corner in
``func`` mode with 30 ps uncertainty and 5% derates, from the flow's own
report (``flow/report.tcl``) on the database named. The SRAM timing views are
typical only, so every slack here is an estimate. From r12 on, the
clock is propagated, with the M5 clock wire estimate up to the tree and
global-route parasitics after it. Hold is the worst hold slack of the flow's
own session, which loads SS and FF together. Runs r10 to r13 built the
back-end stages on the netlist of r04, before the RTL fixes of r05 to r07.
The layout picture
``bletilla_gts_place.png`` is generated from the r08 database by
``flow/cell_map.tcl`` and ``flow/cell_map.py`` (``make place``): banks blue,
wheel orange, lock table red, expiry queues green, ingress purple, spare
cells yellow, other logic grey, macros white. ``bletilla_gts_spares.png`` is
drawn in the same way from the r32 database, and ``bletilla_gts_rev2_place.png``
from the r35 placed database of revision 2, and ``bletilla_gts_rev3_place.png``
from the r36 placed database of revision 3. ``bletilla_gts_rev2_congestion.png``
is the global-route congestion map of r35, drawn by ``flow/congestion_map.py``,
and ``bletilla_gts_rev2_routed.png`` the picture of the r35 GDS, M2 to M7,
drawn by ``flow/route_image.py`` (both ``make route-image``).
``bletilla_gts_rev3_congestion.png`` is the same map of the r39 global
route, and ``bletilla_gts_rev3_routed.png`` the picture of the r40 GDS.
``bletilla_gts_r45_place.png`` is drawn in the same way from the r45 placed
database, and ``bletilla_gts_r46_routed.png`` is the picture of the r46 GDS
of the base, M2 to M7, drawn by ``flow/route_image.py`` (``make
route-image``).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - r01
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 12,367
     - ``r01_first_synthesis.rst``
   * - r02
     - global placement, timing driven
     - -1,140
     - -3,341
     - not run
     - not routed
     - not routed
     - 11,744
     - ``r02_timing_driven_placement.rst``
   * - r03
     - detailed placement
     - -830
     - -1,534
     - not run
     - not routed
     - not routed
     - 11,744 (synthesis)
     - ``r03_first_placement.rst``
   * - r04
     - detailed placement, bounded timing repair
     - -704
     - -249
     - not run
     - not routed
     - not routed
     - 12,508 (synthesis)
     - ``r04_placement_after_rtl_fixes.rst``
   * - r05
     - detailed placement, registered head-table grant
     - -507
     - -69
     - not run
     - not routed
     - not routed
     - 12,518 (synthesis)
     - ``r05_registered_head_grant.rst``
   * - r06
     - detailed placement, LVT, placement buffering
     - -631
     - -61
     - not run
     - not routed
     - not routed
     - 12,581 (synthesis)
     - ``r06_lvt_and_placement_buffering.rst``
   * - r07
     - detailed placement, timing repair on the real paths
     - -62
     - -1.5
     - not run
     - not routed
     - not routed
     - 12,661 (synthesis)
     - ``r07_placement_target_met.rst``
   * - r10
     - clock tree, LVT buffers
     - not measured
     - not measured
     - repaired (1,430 buffers)
     - not routed
     - not routed
     - 
     - ``r10_first_clock_tree.rst``
   * - r11
     - clock tree, SLVT buffers
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - 
     - ``r11_slvt_clock_tree.rst``
   * - r12
     - clock tree, macro leaves
     - -723
     - -282
     - -1 ps (flow constraints, FF)
     - not routed
     - not routed
     - 
     - ``r12_macro_clock_leaves.rst``
   * - r13
     - global route
     - -951
     - -370
     - +5 ps (flow constraints, FF)
     - 0
     - not routed
     - 15,116
     - ``r13_global_route.rst``
   * - r14
     - detailed route, stopped on memory
     -
     -
     -
     - 0 (M2 to M7)
     - not routed
     - 15,116
     - ``r14_detailed_route_memory.rst``
   * - r15
     - sign-off run on the global-route database
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (sampled, no signal wires)
     - 15,116
     - ``r15_first_signoff_run.rst``
   * - r08
     - detailed placement, frozen netlist, macros on the M4 tracks
     - -11
     - -0.02
     - not run
     - not routed
     - not routed
     - 12,678 (synthesis)
     - ``r08_frozen_netlist_placement.rst``
   * - r16
     - clock tree, frozen netlist
     - -39 (flow constraints)
     -
     - -0 ps (flow constraints, FF)
     - not routed
     - not routed
     -
     - ``r16_tree_on_frozen_netlist.rst``
   * - r17
     - detailed route, fill, GDS and whole sign-off run
     - -62 (sign-off, func SS)
     - -0.19 (sign-off, func SS)
     - -6.4 ps at FF, 11 endpoints
     - 0
     - 5 (router), 2 LVS shorts
     - 25,529 (design area at routing)
     - ``r17_routed_frozen_netlist.rst``
   * - r18
     - detailed-route probes on the r17 database, to 30% of the first iteration
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r18_router_memory_probes.rst``
   * - r19
     - clock tree trials on the r17 placement
     - -38.5 to -39.0 (flow, after the tree)
     - 
     - 
     - not routed
     - not routed
     - 
     - ``r19_clock_trunk_trials.rst``
   * - r20
     - ``make signoff`` from a clean clone; ECO stage killed for memory, finish from the route
     - -61.4 placed, -12.1 global route, -96.0 routed (ECO stage's extraction)
     - -1.41 placed, -0.15 global route
     - +4.9 ps at global route, -2.2 ps routed
     - 0
     - 0 (router, unbounded, five iterations)
     - 25,646 (design area at routing)
     - ``r20_one_command_signoff.rst``
   * - r21
     - ``make signoff`` from a clean clone, global route on M2 to M7 with its guides kept, router under jemalloc, ECO stage routed again from guides
     - -9.0 global route, -10.3 routed before the ECO stage, -0.7 at sign-off
     - -0.05 global route
     - +5.0 ps at global route, -7.5 ps at sign-off
     - 0
     - 0 (router, unbounded, four iterations, and the ECO stage's route)
     - 25,829 (design area after the ECO stage)
     - ``r21_guides_and_router_memory.rst``
   * - r22
     - ``make gds`` from a clean clone with the ECO stage's setup margin at 10 ps and 15 ps more hold uncertainty at the macro clock pins, then the sign-off run
     - -9.0 global route, -10.3 routed before the ECO stage, met at sign-off
     - -0.05 global route
     - +5.0 ps at global route, -7.3 ps at sign-off
     - 0
     - 0 (router, four iterations, and the ECO stage's route)
     - 25,942 (design area after the ECO stage)
     - ``r22_eco_stage_margins.rst``
   * - r23
     - the closing stage (threshold-voltage swaps on the stage's own extraction) on the r22 ``eco.odb``, finish, GDS, then the sign-off run
     - met at sign-off, +7.5 ps
     - 0
     - +3.9 ps at sign-off
     - 0
     - 0 (the wires of r22)
     - 25,942 (design area after the ECO stage)
     - ``r23_closing_stage.rst``
   * - r24
     - ECO B on the r23 ``close.odb``: patch stage, route from the guides, closing stage, finish, GDS, then its sign-off run
     - met at sign-off
     - 0
     - +3.8 ps in the closing stage, met at sign-off
     - 0
     - 0 (six iterations)
     - 23 instances changed against the base
     - ``r24_eco_b_routed.rst``
   * - r25
     - the closing stage again with its instance renaming (final DEF as r23's), the ECO B patch stage on the renamed ``close.odb`` (as r24's but for names), then ECO B's sign-off run on the r24 final database, and the ECO B route, closing stage and finish again, whose final DEF equals r24's
     - met at sign-off, +3.4 ps
     - 0
     - +3.8 ps at sign-off
     - 0
     - 0 (the wires of r24)
     - 23 instances changed against the base
     - ``r25_eco_b_signoff.rst``
   * - r26
     - the base from a clean checkout with ``make signoff`` (base only), the ECO stage again after its wire removal moved ahead of repair, finish, GDS, sign-off run, hand-off views and own checks
     - met at sign-off, +7.5 ps
     - 0
     - +3.9 ps at sign-off
     - 0
     - 0 (four iterations, and six in the ECO stage's route)
     - 25,942 (design area after the ECO stage)
     - ``r26_clean_checkout_base.rst``
   * - r27
     - the base from a clean checkout with ``make signoff`` (base only) as one uninterrupted command: synthesis to GDS, sign-off run, hand-off views and own checks
     - met at sign-off, +7.5 ps
     - 0
     - +3.9 ps at sign-off
     - 0
     - 0 (five iterations, and five in the ECO stage's route)
     - 25,942 (design area after the ECO stage)
     - ``r27_one_command_base.rst``
   * - r28
     - ECO A with the registered drop on the r23 ``close.odb``: changed-register step on eight forms side by side, patch stage with repair on global routes, route from the guides, closing stage, finish, GDS, then its sign-off run
     - -43.9 ps at sign-off (17 endpoints)
     - -0.2
     - -19.0 ps at FF at sign-off
     - 0
     - 0 (five iterations)
     - 1,339 instances changed against the base at ``final``
     - ``r28_eco_a_registered_drop.rst``
   * - r29
     - ECO A on the r23 ``close.odb`` with the r28 patch: patch stage with 60 ps more setup margin for the registers after new logic, hold repair and scan inputs kept behind moved buffers, route from the guides, closing stage with a setup round, finish, GDS, sign-off run, hand-off views, own scan check
     - -7.3 ps at sign-off (1 base endpoint)
     - -0.007
     - met at every corner at sign-off
     - 0
     - 0 (six iterations)
     - 1,597 instances changed against the base at ``final``
     - ``r29_eco_a_margins.rst``
   * - r30
     - ECO A from the r29 routed database: repair on its extraction (flavour and pin swaps and new buffers only, placed cells locked), second route from the guides, closing stage with a setup round that also tries the capturing flop, finish, GDS, sign-off run (SIGNOFF OPEN, goals only), hand-off views, own scan check
     - +7.6 ps at sign-off
     - 0.000
     - +4.1 ps at FF at sign-off
     - 0
     - 0 (six iterations)
     - 1,740 instances changed against the base at ``final``
     - ``r30_eco_a_repair_on_extraction.rst``
   * - r31
     - global placement by hand from two fresh clones on one build folder: nothing redone in the second clone, a changed script redoes its stage and the later ones, a touched one nothing, a stage killed by SIGKILL redone from its start
     - not timed
     -
     - not run
     - not routed
     - not routed
     - 12,703 (synthesis)
     - ``r31_resume_by_content.rst``
   * - r32
     - second revision's spare pool (1,533 spares sized from ECO A) on the base RTL through detailed placement; ECO A patch stage with spares first on the r23 ``close.odb``; ECO instance count on added and moved instances for r30 and r24
     - +39.9 (placement)
     - 0
     - not run
     - not routed (probe at placement: 0 after two extra iterations)
     - not routed
     - 15,256 (placed cells, pool 147.0)
     - ``r32_spare_pool.rst``
   * - r33
     - closing the r27 route by flavour swaps alone (closing round, then two setup rounds), on its own extraction
     - -10.3 routed, -3.1 after swaps (flow extraction)
     - -0.036 routed
     - -0.4 ps routed, +3.0 ps after 24 swaps (flow extraction)
     - 0
     - not checked
     - as r27 (40 swaps, no cell added)
     - ``r33_swap_close_on_route.rst``
   * - r34
     - revision 2 of the base RTL with the revision 2 spare pool: placement of 169376f, then of 7bb9826 after the list engine and lock grant were pipelined, through clock tree and global route
     - -151.5 and -48.4 placed, -55.1 clock tree, -20.1 global route
     - -0.020 global route
     - +4.6 ps at global route
     - 0
     - not routed
     - 13,231 (synthesis, 98,523 logic cells)
     - ``r34_revision2_placement.rst``
   * - r35
     - revision 2 with the R2-17 fixes and the placement timing steps (RTL of 8a35629): synthesis to sign-off of the base, hand-off views and own checks; ECO B patch stage on its ``close.odb``
     - -49.0 placed, -57.4 clock tree, -15.1 global route, -79.2 routed, +5.3 sign-off (SS)
     - -0.035 global route
     - +2.8 ps sign-off (FF)
     - 0
     - 0 (detailed route and ECO stage's second route)
     - 17,537.5 (sign-off cell area, 98,172 logic cells at synthesis)
     - ``r35_revision2_routed.rst``
   * - r36
     - revision 3 (RTL of 5ae51d7): synthesis, floorplan and placement; a first placement of part of it (the wrap and reset fixes on f58f9c0); the walker's cost a slot, measured in the bench on revisions 2 and 3
     - -57.3 placed (-160.8 for the partial RTL)
     - -1.308 placed (-22.123 for the partial RTL)
     - not run
     - not run
     - not run
     - 13,910.0 at the floorplan (97,604 logic cells at synthesis)
     - ``r36_revision3_placement.rst``
   * - r37
     - revision 3 (RTL of 5ae51d7, on 1572ed0): clock tree to GDS of the base from r36's placement, the clock tree check on the final database, own checks, hand-off views, and a sign-off run stopped before its last checks
     - -21.4 clock tree, -17.2 global route, -37.4 routed, -10.9 after the ECO stage (flow session), -10.9 sign-off (SS)
     - -0.041 global route
     - met in sign-off (FF), +3.8 ps flow session
     - 0
     - 0 (detailed route and ECO stage's second route)
     - 13,910.0 at the floorplan (97,604 logic cells at synthesis)
     - ``r37_revision3_routed.rst``
   * - r38
     - revision 3 with the moving-modify rate, R3V-3 and R3V-4 (RTL of 815a8fe): synthesis, floorplan and placement
     - -185.4 placed (SS)
     - -21.609 placed
     - not run
     - not run
     - not run
     - 14,439.8 at the floorplan (101,466 logic cells at synthesis)
     - ``r38_revision3_rate_placement.rst``
   * - r39
     - revision 3 with the high-mark pop claim, kept per-bank copies and the placement timing fixes (RTL of 1c3e09b): synthesis to detailed route of the base
     - -9.2 placed, +17.2 clock tree (SS alone), -80.2 clock tree and -22.6 global route (flow session)
     - -0.062 global route
     - +4.8 ps global route (flow session)
     - 0
     - 0 (detailed route, 1 h 19 min, 41.8 GB)
     - 14,935.9 at the floorplan (106,110 logic cells at synthesis)
     - ``r39_revision3_final_rtl.rst``
   * - r40
     - r39's database from the detailed route: ECO stage with repair and second route, closing stage, GDS, sign-off run (SIGNOFF OPEN, goals only), own checks, hand-off views; both ECO patch stages on its close.odb
     - +6.8 sign-off at SS (-30.3 closing stage, flow session, at the port ``me_fill_ready``)
     - 0 sign-off
     - +3.1 ps sign-off at FF
     - 0
     - 0 (second route, 1 h 23 min, 44.1 GB); sign-off DRC and LVS pass
     - 18,757.5 (sign-off); ECO B 86 instances at eco_placed (827 before its drop was gated by the hold), ECO A 3,370, over the limit of 300
     - ``r40_revision3_closed.rst``
   * - r41
     - ECO B on the r40 base: sign-off run of the r40 ECO B database (SIGNOFF FAIL: frozen, slack), then patch stage, route, closing stage with the setup round and GDS again, and its sign-off run (SIGNOFF FAIL: rtl, from 159 base nets that the patch stage dropped); sign-off run of the base again on the bench of this revision
     - ECO B +6.2 sign-off at SS (r40 ECO B database: -1.2 at ``u_wheel.list_bits[6]``); base +6.8 sign-off at SS
     - 0 sign-off
     - ECO B: met at FF (+3.6 ps); base: +3.1 ps
     - 0
     - 0 (ECO B route, 1 h 4 min, 42.7 GB); DRC and LVS pass
     - ECO B 87 instances added or moved (10 spares taken), within 300; ECO A 3,370 at eco_placed, over the limit
     - ``r41_eco_b_revision3.rst``
   * - r42
     - bench only: the rate and cascade stimuli of the pending rows with seeds 1 to 1,024 (the mix in a scratch copy of the bench that draws each request's handle within its bank), and the ECO A and ECO B patched benches with seeds 1 to 256; the rows now give the least favourable figure of each
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r42_rate_seed_sweep.rst``
   * - r43
     - ECO B on the r40 base with the mended drop: patch stage, route, closing stage, GDS, sign-off run (SIGNOFF OPEN, goals only), scan, clock tree and hand-off views; ECO A patch stages in two new forms (the first stopped at its placement check until base cells went back to their own place)
     - ECO B +6.2 sign-off at SS; ECO A -147.0 and then -39.2 at ``eco_placed`` (global routes)
     - 0 sign-off (ECO B)
     - ECO B +3.6 ps sign-off at FF
     - 0
     - 0 (ECO B route, 1 h 32 min, 42.7 GB); DRC and LVS pass
     - ECO B 87 instances, within 300; ECO A 738 and then 614 at eco_placed, over the limit
     - ``r43_eco_revisions_revision3.rst``
   * - r44
     - the base again from synthesis to GDS on a new machine, every recorded figure as in r39 and r40; ECO A patch stages in two forms of the transmit block that keep the base increment of the count
     - base as r40; ECO A -104.1 and -107.0 at ``eco_placed`` (global routes), so r43's form stays
     - 
     - base as r40
     - 0
     - 0 (base, both routes)
     - 
     - ``r44_rebuild_and_eco_a_count.rst``
   * - r45
     - keeping modifies without a placement and moves without the idle start (R3-30, R3-31), the base laid out from synthesis on that RTL and stopped after the ECO stage's swaps; each mend placed alone; rates, workload and cascade over seeds 1 to 1,024
     - -205.5 after placement, -182.5 at global route, -182.09 after the swaps, all at ``lane1_before_lane0_reg/D`` (-237.0 and -95.3 after placement with each mend alone; -11.0 at ``me_trig_ready`` after placement with the lock table's age bit found beside the rank)
     - -73.7 (global route)
     - +5.0 (global route)
     - 0
     - 0 (detailed route)
     - 
     - ``r45_keeping_and_moving_modifies.rst``
   * - r46
     - ECO B's patch-stage repair mended after a clean build of 91bdc73 failed ECO B's electrical slew check (56 pins at SS, worst 0.690 ns); scratch patch stages on the tree-stage database; the base of this RTL from synthesis to GDS; ECO B's patch stage on it
     - base: -22.8 after the tree, -8.3 at global route, -18.17 after the swaps on the route's extraction, -22.09 after the closing stage (both ``exp_valid``)
     - -0.066 after the tree, -0.015 at global route
     - +4.40 after the closing stage
     - 0
     - 0 (detailed route, 2 h 10 min, 42.2 GB; ECO stage's second route, 3 h 8 min, 44.4 GB)
     - ECO B slew violations at placement 0 -> 56 with the old repair (tree-stage database), 0 -> 0 mended on both databases; 518 instances added or moved at eco_placed on the closed base, over 300
     - ``r46_eco_b_slew_repair.rst``
   * - r47
     - modifies that keep session orders and level 1 lists without a placement (R3-34), in three forms of the period compare; the base from synthesis to the clock tree on that RTL, with wirelength-driven and timing-driven global placement; rates, workload and cascade over seeds 1 to 253
     - func mode -224.6 after placement (wirelength driven), -30.4 after placement and -61.0 after the tree (timing driven)
     - -9.89 and -0.28 after placement, -1.65 after the tree
     - +3.3 after the tree (flow session)
     - 
     - 
     - ``keep_lists`` 1.992 before the fix, 2.000 after (seeds 1 to 64); keep probe 0 errors, 4,568 on a copy without the compare
     - ``r47_modifies_that_keep_their_list.rst``
   * - r48
     - ECO B's patch size: the session hold joined to the high mark in a kept net; comparisons against the base synthesis of 6839937 and of c14555c, scratch patch stages of both forms on the placed base of c14555c
     - 
     - 
     - 
     - 
     - 
     - 64 points and 857 new cells before, 20 and 44 after (6839937); 119 instances added or moved before, 59 after (placed base of c14555c); slew and capacitance 0 -> 0
     - ``r48_eco_b_patch_size.rst``
   * - r49
     - ECO A's patch in a form that reaches the base through fewer nets; its comparison on three base netlists; its patch stage on the placed database of the base run after c14555c, without repair
     - 
     - 
     - 
     - 
     - 
     - ECO A: 97 patch points and 753 new cells where the form of r43 takes 253 and about 1,190 on the same netlist; 475 instances added or moved on the placed database without repair (279 spares taken), over 300; setup not read
     - ``r49_eco_a_fewer_nets.rst``
