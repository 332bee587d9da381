r06: LVT mapping and buffering from the placement
=================================================

The RTL fixes listed in r05 went in, synthesis mapped logic and flops in LVT
alone, and the floorplan removed the 8,998 buffers that ABC had built before
placement, so that ``repair_design`` buffered from the placement.

.. code-block:: text

   logic cells 87,721 (synthesis), 95,040 cells after repair_design
   [INFO RSZ-0026] Removed 8998 buffers.
   [INFO RSZ-0038] Inserted 5968 buffers in 1699 nets.
   mode func corner slow
   wns_ps -631.3
   tns_ps -60715.2
   top -> top                        176  -631.3  gr_event[69]_reg/QN, gr_event[148]_reg/D
   top -> u_ingress_prs1.u_skid_gate   1  -263.8  gr_event[69]_reg/QN, ...u_skid_gate.u_icg/ENA
   u_bank.u_link_engine -> u_wheel     7  -234.1  ...walker_slot[1]_reg/QN, u_wheel.list_bits[2]_reg/D

The TNS fell a little, but the worst path grew. It runs from a lane register
through the lock lookup and grant (1,020 ps) to the lane arbiter's load
enable, which ``repair_design`` drove through a chain of 17 ``load_slew``
buffers of six loads each (480 ps). The chain is the same fault as ABC's, so
removing ABC's buffers did not help by itself.

The repair log showed why nothing was fixed after ``repair_design``:

.. code-block:: text

   0* | ... | -2384.004 | -213860.5 | -29976136.0 | 20972 | u_wheel.level0_bits\[969\]_reg/D
   final | ... | -1991.767 | ...
   [INFO RSZ-0099] Repairing 1 out of 20972 (0.00%) violating endpoints...

The flow's SDC leaves ``scan_en`` and ``test_mode`` free, and they carry an
input delay from ``pclk`` as well as from ``clk``. With the ``pclk`` to
``clk`` bound of one ``clk`` period, the ``pclk`` arrival of 2 ns made every
register behind the resets and scan controls fail by about 2.3 ns. Sign-off
and the report use the ``func`` SDC, where both controls are held at 0, so
the report never showed these paths, while ``repair_timing`` spent every pass
on them. The same was true in r04 and r05.

Fixes for r07: false paths between the two clocks through the scan controls,
with their reason in ``constraints/test.sdc``; the lock lookup of the lanes
from registered hit vectors, found one cycle ahead; ``repair_timing`` on the
worst tenth of the failing endpoints instead of the worst one.

Tried and dropped: ``repair_design -buffer_gain 4.0`` on the r06 global
placement inserted 12,431 buffers in 88,025 nets and left WNS at -2,858 ps,
so it was stopped before timing repair.
