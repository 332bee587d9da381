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
- The ECO B route was not repeated before the sign-off run.

The route after the sign-off run
--------------------------------

The route stage, closing stage, finish and GDS were then run again from the
renamed ``eco_placed.odb`` with ``make ECO_ROUTE=1 THREADS=14 ECO_THREADS=8``,
the thread counts of r24. The router gave the same violation counts in every
iteration (41,820, 6,765, 4,996, 126, 3 and 0), took 60 min at a peak of
39.2 GB, and the closing stage made no swap (hold +3.79 ps). The final DEF
equals r24's byte for byte, so the database that the sign-off run judged is
the one that the committed flow builds. The extracted SPEF differs from
r24's in its header date and in the 687 renamed instances. The sign-off run
was not repeated on the rebuilt database.

On the rebuilt final database the hand-off views of ECO B were built again,
scan shift passes on eight chains (lengths 2,315 to 2,320 and 179),
``check-eco-size-eco_b`` counts 23 instances, and the pin order of both
hand-off LEFs passes (596 pins).
