r12: leaf buffers for the macro clock pins
==========================================

Each of the 22 macros now has its own leaf buffer (``clkbuf_macro_N``) placed
at its clock pins and driven from the parent net of the nearest register
leaf. The two-port macros have both clock pins on it. We first used
``BUFx8``, as the register leaves do, and then ``BUFx16f``, because two macro
pins and their wire are about 55 fF.

.. code-block:: text

   CTS: u_bank\[0\].u_bank.u_link.g_256x32.u_macro on clkbuf_macro_0 from clknet_7_44__leaf_clk_regs, 2.4 um from its pins
   CLOCK_TREE: corner slow parasitics placement registers 16111 macros 22 macro clock pins 28
   CLOCK_TREE: register_ps 323.7 to 359.1 (...entry_tick[9]_reg/CLK to exp_data[69]_reg/CLK)
   CLOCK_TREE: macro_ps 339.1 to 370.7 (u_bank[4] link macro to u_expiry_queue[0] macro/rclk)
   CLOCK_TREE: insertion_ps 370.7 skew_ps 47.0
   CLOCK_TREE: insertion delay 370.7 ps over 350 ps
   CLOCK_TREE FAIL slow
   CLOCK_TREE: insertion_ps 251.5 skew_ps 42.3
   CLOCK_TREE PASS fast

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
     - Hold buffers
   * - r10, LVT, macros on leaves
     - 443.5
     - 148.7
     - 284.6
     - 93.9
     - 1,430
   * - r11, SLVT, macros on register leaves
     - 396.6
     - 72.9
     - 269.9
     - 60.6
     - 
   * - r12, macro leaves of ``BUFx8``
     - 385.7
     - 62.0
     - 257.4
     - 48.1
     - 
   * - r12, macro leaves of ``BUFx16f``
     - 370.7
     - 47.0
     - 251.5
     - 42.3
     - 952

The skew meets 80 ps at both corners. The insertion delay still misses 350 ps
at SS by 21 ps. The registers alone reach 359 ps, so the macros are not the
only cause. The trunk from the pin to the root of the register branch takes
about 137 ps before the eight levels of the H-tree start, because the tree's
root is placed at the middle of the sinks, about 180 um from the pin.

This is the case in which the specification calls for a hand-placed trunk
with every gated branch balanced by hand. That has not been tried yet. The
miss is listed in ``signoff/pending`` with this figure. All figures are at
placement parasitics, with the late derate of the SDC on every sink, and the
macro figures rest on typical-only views.
