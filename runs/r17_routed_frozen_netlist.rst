r17: clock tree, global and detailed route of the frozen netlist
================================================================

The r08 placement (commit 3ea6942, macros on the M4 tracks) went through the
tree, global route and detailed route with the stages of r10 to r14. Global
and timing repair after the route worked on the worst tenth of the failing
endpoints.

Clock tree (``make clock-tree-check``), the same figures as r16:

.. code-block:: text

   [INFO RSZ-0032] Inserted 3071 hold buffers.
   worst slack max -39.0
   CLOCK_TREE: insertion_ps 373.6 skew_ps 49.0
   CLOCK_TREE: insertion delay 373.6 ps over 350 ps
   CLOCK_TREE FAIL slow

Global route, flow session (SS and FF loaded, flow SDC):

.. code-block:: text

   Total          6185354       1648642           26.65%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1162928 um
   worst slack max -17.7
   worst slack min 2.3
   tns max -652.6

No ``DRT-0419`` warning (pin off its track) was given this time, where r14
had over a thousand, and no pin of a link macro failed in the maze route.

Detailed route. The first attempt with ten threads was stopped by our own
memory watch at 35.7 GB in its first iteration, which we had set too low.
The second attempt with thirteen threads and at most four iterations
(``ROUTE_ITERATIONS=4``) ran with up to 42 GB:

.. code-block:: text

   Completing 100% with 30648 violations.
   [INFO DRT-0199]   Number of violations = 41384.
   [INFO DRT-0199]   Number of violations = 6557.
   [INFO DRT-0199]   Number of violations = 4422.
   [INFO DRT-0199]   Number of violations = 118.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.
   Design area 25529 um^2 53% utilization.

The route ended with five violations of the router's own rules after the
bounded iterations and no antenna violation, so no antenna round ran. The
peak memory was 44.5 GB of the machine's 47 GB. The first iteration took
about 25 minutes and each later one about 10 to 17.

The route took 42 GB, where r14 was stopped at 15 GB with the macro pins off
the tracks. The memory need is therefore that of this netlist at this size,
1.8 times the planned cells, and not a fault of the off-track pins alone.

One mishap: ``flow/detail_route.tcl`` was edited while the router ran, and
OpenROAD reads its script as it goes, so after writing ``route.odb`` it read a
broken line and stopped with an error. The database had been written after
the antenna check and ``global_connect``, so it was kept. The final database
was written by ``flow/finish.tcl`` from ``route.odb`` (``FINISH_STAGE=route``);
the ECO stage was not run.

The finish stage left a tie cell from synthesis on a net named
``scan_out[0]``, which the written netlist merged with the port, so the
sign-off structure check and our scan-shift check both found two drivers on
``scan_out[0]``. ``flow/finish.tcl`` now removes tie cells with no load; on a
copy of this database it removed exactly that cell. The figures below are
from the database before that fix.

Sign-off
--------

``signoff run signoff/bletilla_gts.toml --out build/signoff/full -j 12`` on
``final.odb`` and ``final.gds`` of this run, both modes, SS, TT and FF:

.. code-block:: text

   PASS  size, design, bench, coverage, mutants, gatesim, equiv, rtl
   PASS  crossings    7 of 7 items passed
   PASS  placement, macros, grid, drc
   FAIL  structure    fail drivers: scan_out[0]
   FAIL  lvs          fail shorts: 2 shorts: _066730_ to net2623, _043664_ to u_bank[6].u_bank.link_rdata[16]
   OPEN  slack        setup/func/SS: -0.061577 ns, ...walker_slot[0]_reg/QN to u_wheel.list_bits[2]_reg/D; 6 of 34783 endpoints miss
                      hold/func/FF: -0.006388 ns, u_config_sync.status_hold[49]_reg/QN to ...status_hold[15]_reg/SI; 11 of 34781 endpoints miss
   OPEN  electrical   slew/func/SS: 708 pins over; worst u_core_reset.stage2_reg/SETN 1.799 ns (at most 0.32)
   OPEN  routing      fail shorts: 2 shorts: _066730_ to net2623 on M2, _043664_ to u_bank[6].u_bank.link_rdata[16] on M2
                      fail rules/Metal_Spacing/M3: VSS and scan_enable_6_72 at 276.813 102.036 um
   OPEN  record       runs/signoff.csv has no row for bletilla_gts
   SIGNOFF FAIL bletilla_gts (not signed off): 14 passed; failed: structure, power, ir, lvs, corners, parasitics, clocks, sdc, constrained, exceptions; open: routing, slack, electrical, goals, record
   Percentage drop  : 1.90 %   (VDD)
   Percentage drop  : 1.67 %   (VSS)
   Total power      : 1.52e-01 W

Several checks failed only because the pending list still held rows of r15
(parasitics, corners, power, ir, clocks, sdc, exceptions, constrained, and
LVS opens), under which nothing fails now; those rows were removed, and the
routing and record rows were rewritten with the figures of this run. The
command's verdict was therefore FAIL; with the list as it stands now, every
miss of this run has its row. The run was not repeated to show that. The
clock check of the command passes; our own insertion-delay check still
fails at SS by 24 ps, because it counts the latency from the clock pin.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (r04 netlist, global route)
     - r17 (frozen netlist, routed)
   * - Setup at SS, func (ps)
     - not timed
     - -61.6 on 6 endpoints
   * - Hold at FF (ps)
     - not timed
     - -6.4 on 11 endpoints
   * - Router violations
     - not routed
     - 5
   * - LVS
     - 105,562 opens
     - 2 shorts
   * - IR drop VDD / VSS
     - not measured
     - 1.90% / 1.67%

Not run: the ECO stage, which would repair the setup, hold and slew misses
and split the tie fan-out, and the hand-off views. The remaining misses are
in ``signoff/pending``.
