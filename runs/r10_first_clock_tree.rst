r10: first clock tree
=====================

The first tree was built on the r04 netlist and placement, rebuilt on this
branch, by the stock tree builder from the ``clk`` pin at the southwest corner
(``flow/cts.tcl``). We set the clock wire parasitics to M5 and used LVT
buffers (``BUFx16f`` at the root, ``BUFx4`` to ``BUFx12f`` below). The 28
clock pins of the 22 macros were taken off ``clk`` before the tree was built
and each was joined to the nearest ungated leaf afterwards. The tree builder
split ``clk`` into a branch for the 81 clock gates and a register branch:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 81 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 13767 sinks.
   [INFO CTS-0018]     Created 1768 clock buffers.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 8.

Our own check (``make clock-tree-check``) measured it with placement
parasitics and the late derate of the SDC:

.. code-block:: text

   CLOCK_TREE: corner slow parasitics placement registers 16111 macros 22 macro clock pins 28
   CLOCK_TREE: insertion_ps 443.5 skew_ps 148.7
   CLOCK_TREE FAIL slow
   CLOCK_TREE: corner fast parasitics placement registers 16111 macros 22 macro clock pins 28
   CLOCK_TREE: insertion_ps 284.6 skew_ps 93.9
   CLOCK_TREE FAIL fast

Both extremes were macros. The leaf picked for ``u_bank[6]`` link macro was
on the shallow clock-gate branch (``clknet_leaf_4_clk``), which gave the
earliest sink at 294.8 ps. The expiry-queue macros at the east end hung on a
leaf 18 to 22 um away, and with the other macros they loaded their leaves.
The registers alone spread from 353.7 to 420.6 ps at SS. The path to the
latest register runs through three buffers that ``-repair_clock_nets`` put on
the trunk from the pin (111 ps), a split buffer and eight levels of about
30 ps each.

Fixes for r11:

- SLVT clock buffers, because eight levels of LVT buffers alone take 240 ps
  at SS;
- a macro may only join a leaf that clocks registers.

Hold repair after the tree added 1,430 buffers. Setup was not repaired beyond
ten passes on the worst endpoint, since the placed netlist is 700 ps short.
