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

``make gds THREADS=14`` was started on a fresh clone of commit 6b69208 at
the r21 RTL and flow, with the ECO stage script of r21's last commit. After
the two failed tries above, the clone was moved to c02cbbf, which changes
only ``flow/eco.tcl``, and ``make gds`` was started again from the routed
database. No stage before the ECO stage read a changed file. The sign-off
run, the own checks, the hand-off views of the base and ECO B's patch stage
ran on the result.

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
