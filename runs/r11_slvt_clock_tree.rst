r11: SLVT clock buffers
=======================

The tree of r10 was built again with ``BUFx16f_ASAP7_75t_SL`` at the root and
``BUFx4``, ``BUFx8`` and ``BUFx12f`` SLVT below, and the macros were joined
only to leaves that clock registers.

.. code-block:: text

   CLOCK_TREE: register_ps 323.7 to 378.3 (...entry_tick[9]_reg/CLK to u_bank[0]...cf_fifo[91]_reg/CLK)
   CLOCK_TREE: macro_ps 353.1 to 396.6 (u_bank[4] link macro to u_expiry_queue[0] macro/wclk)
   CLOCK_TREE: insertion_ps 396.6 skew_ps 72.9
   CLOCK_TREE FAIL slow
   CLOCK_TREE: insertion_ps 269.9 skew_ps 60.6
   CLOCK_TREE PASS fast

The skew is now within 80 ps, and the insertion delay fell by 47 ps at SS.
The latest register was on the leaf that also drove the ``u_bank[0]`` state
macro:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        10   57.7   87.7   51.7 1574.5 ^ clkbuf_leaf_775_clk_regs/Y (BUFx8_ASAP7_75t_SL)
                    88.9    5.5 1579.9 ^ u_bank[0].u_bank.u_state_pipe.cf_fifo[91]_reg/CLK

A leaf without a macro takes about 30 ps. A macro clock pin is 25 fF in its
Liberty view, so one or two of them double the load of a leaf.

Fix for r12: every macro gets a leaf buffer of its own beside its clock pins,
driven from the parent of the nearest register leaf, so it sits at the same
depth as the registers and loads no register leaf.
