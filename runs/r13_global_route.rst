r13: global route
=================

The r12 tree was routed globally with signals on M1 to M7 and the clock on
M4 to M7 (``flow/global_route.tcl``). M1 was reduced by 80% and the other
layers by 25%. The router removed its overflow in three extra iterations:

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M1               26449          3063           11.58%             0 /  0 /  0
   M2              999238        457486           45.78%             0 /  0 /  0
   M3             1361814        607114           44.58%             0 /  0 /  0
   M4             1047145        420329           40.14%             0 /  0 /  0
   M5             1100172        192633           17.51%             0 /  0 /  0
   M6              800994        270729           33.80%             0 /  0 /  0
   M7              807434         10028            1.24%             0 /  0 /  0
   Total          6143246       1961382           31.93%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1351155 um

The two incremental routes after repair ended without congestion as well.
Repair on routed parasitics inserted 231 buffers for 125 slew violations, 123
hold buffers and resized 126 cells on the worst setup path. The func report at
SS (``REPORT_STAGE=groute``):

.. code-block:: text

   wns_ps -951.0
   tns_ps -370379.9
   cells 105479 slvt_pct 4.8
   top -> top               675  -951.0  head_req_list[29]_reg/QN, head_req_list[63]_reg/D
   top -> u_bank.u_link_engine  368  -821.3  head_req_list[29]_reg/QN, ...u_link_engine.phase[0]_reg/D

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree (r12), placement parasitics
     - Global route
   * - WNS func SS (ps)
     - -722.8
     - -951.0
   * - TNS func SS (ns)
     - -282.1
     - -370.4
   * - SLVT share
     - 4.7%
     - 4.8%

The routes are not the limit. The usage stays under 46% on every layer, and
M5 to M7 are lightly used. Timing is not nearly met: the routed wires add
about 230 ps to the head-table request loop of r04, which the RTL must break.
Detailed routing was started on this database, because the overflow is zero
and the remaining miss is not one that routing settings can close.

The slew report also showed one ``TIEHIx1`` cell that drives 101 pins over
the die (the set pins of the ``pclk`` reset synchronizer among them) with
4.1 ns of slew. The ECO stage now gives each tie load its own cell. Placement
is the right place for that, and it has not been moved there yet.
