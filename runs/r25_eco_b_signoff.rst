r25: ECO B sign-off on a start database with legal names
=========================================================

The r24 sign-off run of ECO B could not run its frozen check, because the
start database ``close.odb`` still had instances named like nets (the
scan-enable buffers, such as ``scan_enable_0_0``). The base renamed them only
in its finish stage. The closing stage now renames them before it writes
``close.odb`` (commit c048c4e).

The run
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time, peak memory
   * - base closing stage on the r22 ``eco.odb``, finish and GDS
     - 6 swaps as in r23, 687 instances renamed in the closing stage and
       none at finish, final DEF equal to r23's byte for byte
     - 10 min at 8 threads
   * - base hand-off views from that final database
     - pin order of the LEF passes, 596 pins
     - 11 min
   * - ECO B patch stage on the renamed ``close.odb``
     - DEF and the 1,185,256 route guides equal to r24's ``eco_placed.odb``
       once its 687 instances are renamed the same way
     - 228 s at 8 threads, 3.5 GB
   * - ``check-eco-size-eco_b`` on the r24 final database against the
       renamed ``close.odb``
     - 23 instances (21 added, 2 spare tie cells removed), within 300
     -
   * - ``signoff run signoff/bletilla_gts_eco_b.toml --record`` on the r24
       final database
     - SIGNOFF OPEN, 28 passed, goals open on their pending rows
     - 101 min at ``-j 8``

The patch stage's database differs from r24's only in instance names, so the
r24 route, closing stage and finish were not run again before the sign-off
run. The sign-off command judged the r24 final database, whose finish stage
had already given the scan-enable buffers their ``_buffer`` names, against
the renamed start database.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 252 s
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 3 changes
   PASS  equiv        6 of 6 items passed, 678 s
   PASS  slack        45 of 45 items passed, 4362 s
   PASS  routing      6 of 6 items passed, 6033 s
   OPEN  goals        7 of 16 items passed, 0 s
   SIGNOFF OPEN bletilla_gts_eco_b (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup at SS is met by 3.4 ps and hold at FF by 3.8 ps. The figures written to
``runs/signoff.csv`` are those of r24, since the database is the same.

What is open or not run
-----------------------

- The goals are ECO B's pending rows, the base's throughput misses, since
  ECO B does not change the list engine.
- The ECO B route was not repeated before the sign-off run. It was started
  afterwards from the renamed ``eco_placed.odb``, to compare its final DEF
  with r24's (see below).
