r22: ECO stage margins from the r21 correlation
===============================================

r21 met every sign-off check but slack, where setup missed by 0.7 ps on one
endpoint and hold by 7.5 ps on two endpoints into the write data of bank 3's
state SRAM at FF. Sign-off read setup 5.7 ps and hold 12.5 ps worse than the
ECO stage's own extraction. This run keeps every stage before the ECO stage
as in r21 and changes only the ECO stage's margins.

- Setup is repaired to a 10 ps margin (5 ps in r21).
- Hold is repaired to 5 ps as before, with the hold uncertainty of the 28
  macro clock pins raised from 10 to 25 ps for this repair alone, because
  the gap was seen only at the macros' data pins. The SDC is read unchanged
  at finish and by sign-off.

The first two tries of the ECO stage in this run set a 15 ps hold margin on
every endpoint. Both stopped at the buffer limit (RSZ-0060) and wrote no
database:

.. list-table::
   :header-rows: 1

   * - Hold repair
     - Endpoints under the margin
     - Buffers
     - Worst hold when stopped
   * - 15 ps margin, limit 2% of the instances
     - 5,543
     - 2,283
     - +7.3 ps (``u_level0_head[0]`` ``wdata_in[48]``)
   * - 15 ps margin, limit 5%
     - 5,543
     - 5,706
     - +11.2 ps (a scan input of bank 7's link engine)
   * - 5 ps margin, 25 ps at the macro clock pins
     - 989
     - 1,692
     - +5.0 ps, met

Most of the endpoints under a 15 ps margin were scan inputs, which sign-off
read within 5 ps of the flow in r21, so the wide margin spent buffers where
none were needed.

The run
-------

``make gds THREADS=14`` was started on a fresh clone of commit 6b69208,
whose ECO stage set the 15 ps hold margin on every endpoint. After its two
failed tries the clone was moved to c02cbbf, which changes only
``flow/eco.tcl`` and documents, and ``make gds`` went on from the routed
database. No stage before the ECO stage read a changed file, so synthesis,
placement, the tree, the global route and the detailed route are those of
r21, figure for figure. The sign-off run (``signoff run --record``, 12
cores), the own checks, the hand-off views of the base and ECO B's patch
stage ran on the result.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - synthesis to clock tree
     - as in r21 (88,856 logic cells, tree WNS +2.8 ps, hold +1.2 ps)
   * - global route
     - as in r21 (no overflow, WNS -9.0 ps, TNS -45.3 ps, hold +5.0 ps)
   * - detailed route, 14 threads
     - 0 violations after four iterations, 61 min, peak 38.4 GB
   * - ECO stage
     - 122 slew buffers, 71 cells resized for setup (61 to another
       threshold voltage), 1,692 hold buffers; 106,243 nets routed again from
       guides in 58 min, 0 violations, peak 40.5 GB
   * - finish and GDS
     - 53% utilization with every cell

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Check
     - r21
     - r22
   * - setup, func, SS
     - -0.7 ps on 1 endpoint
     - met, worst +7.5 ps
   * - hold, FF, func and shift
     - -7.5 ps on 2 endpoints
     - -7.3 ps on 2 endpoints, the same path into ``wd_in[60]`` of bank 3's
       state SRAM
   * - slew, SS
     - every pin within 0.32 ns
     - 2 pins over on one net (``_123377_`` to ``head_req_list[65]_reg/D``,
       0.337 ns)
   * - IR drop, VDD and VSS
     - 1.90% and 1.67%
     - 1.90% and 1.67%

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 3138 s
           fail slew/func/SS: 2 pins over; worst head_req_list[65]_reg/D 0.3366 ns (at most 0.32), _123377_/Y 0.3226 ns (at most 0.32)
   OPEN  slack        43 of 45 items passed, 3142 s
           fail hold/func/FF: -0.007348 ns (at least 0), u_bank[3].u_bank.u_state_pipe.pop_new[60]_reg/QN to u_bank[3].u_bank.u_state.g_256x64.u_macro/wd_in[60]; 2 of 34654 endpoints miss
   OPEN  goals        7 of 16 items passed, 0 s
   SIGNOFF FAIL bletilla_gts (not signed off): 25 passed; failed: electrical; open: slack, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 83 minutes with 15.3 GB resident at its peak, beside the own
checks. The slew miss now has a pending row, so the same database would read
SIGNOFF OPEN. Setup is closed by the 10 ps margin.

The hold miss is the r21 path again. The ECO stage reported every endpoint
at +5 ps or more with the raised macro uncertainty before its route, which
puts this path at +20 ps or more with the SDC's own 10 ps, where sign-off
reads -7.3 ps. The path has no hold buffer in the final database: the flop's
``QN`` drives an ``OAI22x1`` straight into the SRAM pin. The flow's own
extraction of the final database, read in a session with the fast corner
alone and in one with both corners, gives -7.35 ps on this path, exactly
sign-off's figure, with the same clock arrivals (190.6 ps at the flop, 215.4
ps at the SRAM). So the extraction and the corner loading agree with
sign-off, and the gap lies inside the ECO stage, between the view of its
hold repair and the database that it writes. We have not found it. The route
from guides also routes the clock nets again, and the stage's legalization
runs after the repair. The next run should report this path in the ECO stage
after the hold repair, after legalization and after the route.

The slew miss is one ``AO21x1`` driving one flop over a long wire. The ECO
stage repairs slew before its route from guides, and does not repair again
after it.

Own checks on the final database, all passing, each also seen to fail on its
planted fault: clock tree at SS (319.7 ps insertion, 37.4 ps skew) and FF
(217.8 ps, 36.1 ps), four-state after reset, utilization (46.1% at the
floorplan, 53.0% with every cell), SLVT share (5.1% of 108,740 instances),
pins (596), scan shift (8 chains), pin order of the new hand-off LEF, and the
ECO instance count's planted oversize. The hand-off views of the base were
built from this database.

ECO B on this base
------------------

``make build/bletilla_gts_eco_b/eco_placed.odb`` and the instance count at
``eco_placed`` on this run's ``eco.odb`` gave 28 instances with the
patch-point search of r21, and 23 with the search that ECO A's work changed
(two points). The revision was not routed: its route needs about 40 GB for
an hour, which could not run beside this sign-off run.

Not run: the ECO revisions' routes and sign-off runs, ``signoff run
--release``, and ``make signoff`` as one command.
