r24: ECO B routed on the closed base
====================================

ECO B (the ``CTRL[1]`` auction hold of session-close expiries) had been
taken only to global route. This run builds it to GDS on the r23 base
``close.odb`` and runs its sign-off configuration.

The run
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time, peak memory
   * - synthesis of the patched RTL
     - 88,905 logic cells (base 88,856)
     - 116 s, 0.6 GB
   * - patch-point search
     - 3 new registers, 2 patch points
     - 171 s, 3.5 GB
   * - patch stage on ``close.odb``
     - 17 cells added, 2 spares taken, 5 register and macro pins
       reconnected, new flops on existing clock leaves and in the ``pclk``
       and ``clk`` chains, 48 nets routed again globally
     - 208 s at 4 threads, 3.5 GB
   * - detailed route from the guides
     - wires of 108,030 nets removed and routed again, violations by
       iteration 30,637, 5,866, 4,384, 111, 3 and 0, no antenna violation
     - 64 min at 14 threads, 39.2 GB
   * - closing stage
     - no hold endpoint under 3 ps (worst +3.79 ps at
       ``u_lock_table.cm_entry[211]_reg/SI``), no slew miss, no swap
     - 6 min, 3.3 GB
   * - finish and GDS
     - fillers, names
     - 2 min

The instance count against ``close.odb`` is 23 at ``eco_placed`` and at
``final`` (``make check-eco-size-eco_b``): 21 added, 2 spare tie cells
removed, none resized or moved.

``flow/eco_lib.tcl`` changed after the patch stage ran (a patch point whose
driver repair had cloned). The patch stage was run again with the changed
script into a scratch folder, and its instance list (name, master,
location) equals that of the database routed here, line for line.

Sign-off
--------

``signoff run signoff/bletilla_gts_eco_b.toml --record`` took 79 min with 12
cores at a peak of 18.9 GB and ended in SIGNOFF FAIL: 27 checks passed, the
goals are open on ECO B's pending rows (the base's throughput misses), and
the frozen check could not run.

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 226 s
           error run: yosys exited with 1: .../frozen/start.v:438763: ERROR: Cannot add cell `\scan_enable_0_0' because a signal with the same name was already created at .../frozen/start.v:36805.7-36805.22!
   PASS  slack        45 of 45 items passed, 3108 s
   PASS  lvs          7 of 7 items passed, 2225 s
   SIGNOFF FAIL bletilla_gts_eco_b (not signed off): 27 passed; failed: frozen; open: goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen check writes the start database, ``close.odb``, as a netlist. In
that database the scan-enable buffer ``scan_enable_0_0`` still has the name
of a net, because the base renames such instances only in its finish stage.
The fix is to rename them in the closing stage, so that ``close.odb`` has
legal names, and to build ECO B again from it. That needs the patch stage
and the 64-minute route again, and was not run in this session.

Equivalence and the RTL check prove the routed ECO B database equal to the
patched netlist and RTL. Setup, hold, electrical, LVS, DRC, grid, IR,
crossings and the gate-level bench pass. Scan shift passes on eight chains
(the ``pclk`` chain 179 flops long, the fourth ``clk`` chain 2,320). The
hand-off views were built from the final database and the pin order of its
LEF passes.
