r01: first synthesis
====================

The first synthesis of the whole block (``LOCK_DEPTH`` 32, flat, LVT and RVT
mapping with SLVT available, no ABC buffering) gave:

.. code-block:: text

   group         count     area_um2
   cells         74916       7447.4
   flops         16798       4898.6
   macros           22       9425.7
   logic         91795      12367.3

The requirements plan about 48,000 cells. The netlist holds 1.9 times that.
A count of register bits in the elaborated RTL shows where they are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Register bits
   * - eight link engines
     - 3,596
   * - eight state pipelines
     - 2,784
   * - wheel bitmaps (levels 0, 1, 2)
     - 3,072
   * - expiry queue upper ticks and flags
     - 1,216
   * - crossbar bank registers
     - 1,232
   * - lock table
     - 768

The banks alone are about 46,000 cells. ``LOCK_DEPTH`` moves the count by
only a few hundred cells across its accepted range of 24 to 48, so it cannot
bring the block near 48,000. It is set to 24, the value that comes nearest,
and the shortfall against the plan is listed as open.

The 17,000-pin synchronous reset and scan-enable nets had no buffers, which
stalled placement. The next synthesis passes a driver and load to ABC, which
buffers them: 85,468 logic cells and 11,744 um2, with 8,886 buffers.

Not checked: the SLVT share was not limited at synthesis. The flow reports it
after placement (0.5% in r03).
