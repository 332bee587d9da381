r33: closing the routed base by flavour swaps alone
===================================================

The base's ECO stage removes every signal wire of the routed database,
repairs it with new buffers and routes it again from its guides, which costs
about an hour at 40.5 GB (r22, r27). Most of its buffers were hold buffers
for a gap that later proved to lie inside the stage itself (r22, r23). This
run asks whether the routed database can be closed by flavour swaps alone,
which move no wire and so need no second route.

The run
-------

A copy of the r27 ``route.odb`` (detailed route, no ECO stage) was closed in
a scratch folder with the existing scripts, 4 threads:

::

   CLOSE_PASS=extract CLOSE_STAGE=route CLOSE_OUT=.../close_vt.odb openroad flow/close.tcl
   CLOSE_STAGE=route CLOSE_OUT=.../close_vt.odb openroad flow/close.tcl
   CLOSE_OUT=.../close_vt.odb openroad flow/eco_close_setup.tcl
   CLOSE_OUT=.../close_vt.odb openroad flow/eco_close_setup.tcl

The extraction is the same command as in the closing stage. The closing
round mends hold to 3 ps at FF and keeps setup through a swapped cell at
10 ps, and the setup round swaps cells of failing slow-corner paths to the
next faster flavour while hold stays at 3 ps and no slew limit breaks.

.. code-block:: text

   ECO_CLOSE: 23 hold endpoints under 3 ps
   ECO_CLOSE: 24 flavour swaps, slew violations 0 -> 0
   CLOSE: worst max slack at slow -10.26 ps, u_bank[1].u_bank.u_link_engine.cmp_due_reg/D
   CLOSE: worst min slack at fast 2.99 ps, u_lock_table.cm_entry[230]_reg/SI
   ECO_SETUP: 14 setup endpoints under 5 ps
   ECO_SETUP: setup u_bank[1].u_bank.u_link_engine.cmp_due_reg/D -10.26 -> 10.92 ps
   ECO_SETUP: setup u_bank[7].u_bank.u_link_engine.phase[15]_reg/D -6.97 -> -3.13 ps
   ECO_SETUP: 16 flavour swaps, slew violations 0 -> 0
   ECO_SETUP: worst max slack at slow -3.12 ps, u_bank[7].u_bank.u_link_engine.phase[15]_reg/D

.. list-table::
   :header-rows: 1

   * - Flow extraction of the r27 route
     - Setup at SS
     - Hold at FF
     - Slew violations
   * - as routed
     - -10.3 ps, TNS -35.9 ps
     - -0.4 ps, 1 endpoint (``wdata_in[63]`` of level 0 head table 0)
     - 0
   * - closing round, 24 swaps (3 min, 3.2 GB)
     - -10.3 ps
     - +3.0 ps
     - 0
   * - setup round, 16 swaps (5 min, 3.1 GB)
     - -3.1 ps on 3 endpoints of bank 7's link engine
     - +3.0 ps
     - 0
   * - second setup round, no swap
     - -3.1 ps
     - +3.0 ps
     - 0

Hold needed no buffer. Without the stage's raised uncertainty at the macro
clock pins, which was a stand-in for the gap that r23 traced to the stage's
own repair, the routed database has one hold miss of 0.4 ps. Setup is left
3.1 ps short on three paths into bank 7's link engine phase register, whose
cells the round cannot make faster. These are the flow's figures. No
sign-off run read this database.

What changed
------------

The ECO stage now tries the swaps first (``flow/backend.mk``, rule of
``eco.done``). Where the setup round ends with setup and hold met at the flow
extraction and no slew violation, its database is the stage's result and no
second route runs. Otherwise the stage repairs and routes again from the
guides as before, and its log says which of the two it took. On the r27
route the rule would still route again, for the 3.1 ps. Closing by swaps
needs a few picoseconds more setup from the global-route stage, which the
next base build is to show.

Not run: the swap-closed database through finish, GDS and sign-off.
