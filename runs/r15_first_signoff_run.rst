r15: first whole sign-off run
=============================

With no routed database (r14), the whole sign-off run was made on the global
route database of r13 after fill, written out as ``final.odb`` and streamed to
``final.gds`` (``FINISH_STAGE=groute`` for ``flow/finish.tcl``). It therefore
judges everything but the wires:

.. code-block:: text

   signoff run signoff/bletilla_gts.toml --out build/signoff/full -j 6
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  gatesim      24 of 24 items passed, 1240 s
   PASS  drc          3 of 3 items passed, 1567 s
           note: the deck ran on 101 of the die's 504 windows; --seed draws others
   FAIL  routing      4 of 6 items passed, 296 s
           fail opens: 105562 of 105579 signal nets open
   ERROR slack        0 of 1 items passed, 21 s
           error run: extraction found no routed net
   SIGNOFF FAIL bletilla_gts (not signed off): 13 passed; failed: structure, crossings, routing, power, ir, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, record; open: goals

The first attempt stopped earlier. Yosys could not read the final netlist,
because each scan-enable buffer of ``flow/scan_stitch.tcl`` has the name of
the net it drives:

.. code-block:: text

   final.v:427373: ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created at final.v:98083.7-98083.22!

``flow/finish.tcl`` now renames any instance that shares its name with a net
(681 of them). The stitching script should name its nets apart instead, which
needs a new placement and was not done here.

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - function
     - bench, coverage, mutants and gate simulation of both netlists pass
   * - logic
     - size, equivalence and the RTL match pass. Structure fails on 16 unread
       APB write-data bits, and crossings on 144 crossings with no entry
   * - layout
     - placement (51.8% utilization, 15,116 um2 of cells), macros and grid
       pass. Routing and LVS fail on open nets, and power and IR drop cannot
       run without parasitics
   * - timing
     - every check stops because extraction finds no routed net
   * - decks
     - DRC passes on the sampled windows, without signal wires
   * - project
     - 3 of 12 goals met (the rates of the bench), record not written

Every miss is listed in ``signoff/pending``. Not measured: timing at any
corner on extracted wires, power, IR drop, LVS of a routed layout. The record
(``runs/signoff.csv``) was not written, because these figures would not stand
for a routed block.
