r16: clock tree on the frozen netlist
=====================================

The flow was run again from synthesis to the tree on the frozen RTL (branch at
commit 52666a0, ``make cts THREADS=6 PLACE_TIMING_DRIVEN=0``), with the tree
of r12 unchanged.

.. code-block:: text

   CLOCK_TREE: corner slow parasitics placement registers 16335 macros 22 macro clock pins 28
   CLOCK_TREE: register_ps 324.6 to 367.9 (u_lock_table.cm_entry[320]_reg/CLK to push_data[204]_reg/CLK)
   CLOCK_TREE: insertion_ps 373.6 skew_ps 49.0
   CLOCK_TREE FAIL slow
   CLOCK_TREE: insertion_ps 254.5 skew_ps 51.7
   CLOCK_TREE PASS fast
   [INFO RSZ-0032] Inserted 3071 hold buffers.
   worst slack max -39.0

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (r04 netlist)
     - r16 (frozen netlist)
   * - Insertion SS / FF (ps)
     - 370.7 / 251.5
     - 373.6 / 254.5
   * - Skew SS / FF (ps)
     - 47.0 / 42.3
     - 49.0 / 51.7
   * - Hold buffers after the tree
     - 952
     - 3,071

The tree behaves as in r12 and still misses 350 ps at SS, by 24 ps. The
worst setup slack of the flow's own session after the tree is -39 ps. Not
run on this netlist: the func report, global and detailed routing, and the
sign-off run.
