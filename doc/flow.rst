Bletilla-GTS implementation flow
================================

``bletilla_gts`` is built flat in ASAP7 from one Yosys script and a few
OpenROAD scripts, driven by the top ``Makefile``. Each OpenROAD stage starts
from the database of the stage before it and writes its own database to
``build/bletilla_gts/``. Reports go to ``build/bletilla_gts/reports/`` and logs
to ``build/bletilla_gts/logs/``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``make synth``
     - ``flow/synth.tcl``
     - ``synth.v``, ``reports/synth_cells.txt``
   * - ``make floorplan``
     - ``flow/floorplan.tcl`` with ``scan_swap.tcl``, ``macros.tcl``,
       ``pins.tcl`` and ``pdn.tcl``
     - ``floorplan.odb``, ``reports/floorplan.txt``
   * - ``make global-place``
     - ``flow/global_place.tcl`` with ``scan_stitch.tcl``
     - ``global_place.odb``
   * - ``make place``
     - ``flow/place.tcl``, then ``flow/report.tcl`` once for each mode
     - ``place.odb``, ``reports/place_func.txt``, ``reports/place_shift.txt``
   * - ``make flow-ci``
     - ``flow/check_constraints.tcl``, ``flow/check_floorplan.tcl``
     - pass or fail, through global placement

``flow/setup.tcl`` holds the kit paths, the threshold voltages and the cells
that are not used, and is read by Yosys and OpenROAD alike. ``flow/open.tcl``
reads the LEFs and the Liberty of each corner. The thread count is the make
variable ``THREADS`` (8 by default), and ``PLACE_DENSITY`` sets the target
density of global placement (0.60 by default). The stages after placement are
in ``flow/backend.mk`` and are described under *Clock tree* and *Routing and
GDS* below. The ECO revisions are in ``flow/eco_flow.mk`` and the hand-off
views in ``flow/handoff.mk``, each described in its own section at the end.

Synthesis
---------

The RTL is read with ``read_slang`` from the list in ``rtl/files.f``, which
must name exactly the files in ``rtl/`` with ``gts_pkg.sv`` first. Make stops
when the two differ. The 22 macros are black boxes from their Liberty.

- The design is flattened and mapped at the SS corner. Flops come from the RVT
  library and logic from RVT and LVT. SLVT is left to timing repair, because
  no more than 32% of the instances may be SLVT.
- DFFHQx4 and the cells of 0.33 drive and below are not used. DFFHQx4 has no
  scan equivalent.
- The clock gates are the RTL's own ``ICGx1_ASAP7_75t_R`` instances, which are
  kept.
- A flop that drives a wire marked ``keep`` in the RTL is kept too, before the
  first ``opt_merge``. These are the per-bank copies of the walker and drain
  state, the walker's slot copies and the unit reset stages, which would
  otherwise be merged into one flop with a net across the die.
- Every flop is named after its register with a ``_reg`` suffix, so that the
  equivalence proof can match registers by name.
- ABC is given a driver and a load, so that it buffers nets of high fanout.
  The synchronous resets reach almost every flop, and an unbuffered net of
  that size stalls the parasitic estimates of timing-driven placement.

The cell report counts buffers and tie cells apart from the logic, because
placement removes and adds them.

Outline
-------

The core is sized from the synthesized cell area and the macro area at 46%
utilization, as a 1.6:1 rectangle. The height is rounded to the 0.27 um row
and the width to the 0.054 um site. The first synthesis of the full RTL gave
the following figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard-cell area after synthesis
     - 12,368 um2
   * - Macro area (22 macros)
     - 9,661 um2
   * - Core area at 46%
     - 47,890 um2
   * - Core (width x height)
     - 276.91 x 173.07 um
   * - Die margin around the core
     - 1.08 um
   * - Macro channel
     - 28.76 um

The outline was fixed at RTL freeze (core 278.64 x 174.15 um, die 280.80 x
176.31 um, from the frozen netlist at 46%), and ``flow/floorplan.tcl`` states
it as numbers, so that a later netlist and both ECOs keep it. The floorplan
check holds the outline to those numbers and the utilization at the
floorplan to 40 to 50%. A figure outside that band passes only while the
utilization row of ``signoff/pending`` states it, so any further growth fails
the check again; ``make check-floorplan-fails`` runs the same database against
a pending list without that row and must see the check fail.

Where the netlist enters the floorplan, the synthesis buffers are removed and
every load of a tie cell gets a tie cell of its own (``repair_tie_fanout``).
One ``TIEHI`` had reached 101 set pins across the die, with 1.8 ns of slew.

Macro rows and channels
-----------------------

The macros stand in two rows, flush with the north and south core edges. The
band between the rows (89 um) holds the lanes, the lock table, the crossbar and
the walker.

- North row, west to east: bank 0, bank 2, the level 0 and level 1/2 head
  tables of the even banks, bank 4, bank 6, the time-expiry queue.
- South row in the same order: banks 1 and 3, the head tables of the odd
  banks, banks 5 and 7, the session-close queue.
- Every kit macro has its pins on its west edge. In each bank the state macro
  is mirrored so that its pins face the link macro's pins across a channel,
  and the bank's sequencer is placed in that channel. The level 0 head table
  faces the level 1/2 table in the same way. The expiry queues are mirrored so
  that their pins face the east margin.
- The north row is the south row turned upside down, so the pins near the top
  of a kit macro face the middle band in both rows.
- Neighbouring groups abut on their pinless edges, which leaves all spare
  width to the five channels of a row.

A row holds 123.12 um of macros (four banks of 16.72 + 8.36 um, two head
tables of 8.36 um and a 6.08 um queue), a 4 um west margin and a 6 um east
margin. The five channels share the rest. Each channel must be at least 18 um
wide: 14 um of rows between the 2 um keep-outs, because shorter rows beside a
macro get no tap cells. The floorplan widens the core when the synthesized
area is too small for that, and says so in its log.

Every macro has a 2 um keep-out in which no row is made. The macros are
fixed before tap cells are inserted.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - West
     - ``clk`` and ``rst_n`` at the south end of the middle band, then
       ``prs0_*`` and ``prs1_*``
     - M4
   * - East
     - ``me_*``, ``exp_*``, within the middle band
     - M4
   * - South
     - ``tc_time``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, on
       the western 45%
     - M5
   * - North
     - ``apb_*``, ``pclk``, ``presetn``, on the western 45%
     - M5

North and south pins lie over the macro rows, which block M1 to M4 only.

Power grid
----------

- M1 and M2 rails follow the rows.
- M5 straps (0.12 um) and M6 straps (0.288 um) at a 5.4 um pitch.
- M7 straps (0.544 um) at a 10.8 um pitch carry the ``VDD`` and ``VSS`` pins.
- Each macro's M4 supply stripes are crossed by M5 straps at a 2.4 um pitch,
  which join the M6 straps above.
- The M6 to M7 vias are placed at a cut pitch of 0.078 um, because the
  default arrays break the V6 spacing rule.

Scan
----

Before placement every ``DFFHQN`` flop is replaced by the ``SDFH`` flop of the
same drive and threshold. The reset
synchronizers (``DFFASRHQN``) stay out of the chains. After global placement
the flops are stitched by location into eight chains: chains 0 to 6 on
``clk``, each a vertical strip of the core, and chain 7 on ``pclk``. A chain
snakes through its strip in 5.4 um bands from ``scan_in[i]`` to
``scan_out[i]``. ``SDFH`` has only a ``QN`` output, so the data inverts at
every stage of a chain. The scan enable is joined at the same time. Every 24
flops along a chain share a ``BUFx4`` placed at their centre, and those
buffers hang on ``scan_en``, which repair then buffers further. The enable is
left open during global placement because a net of 17,000 pins stalls its
parasitic estimates. A chain never ends on the first stage of a
synchronizer (``meta_reg``).

Placement and timing
--------------------

Global placement is timing driven by default (``PLACE_TIMING_DRIVEN=1``).
The placements that met timing up to r46 were made without it, in a third
of the time, but on the RTL of R3-34 the wirelength-driven placement spread
the loads of the lock table's select nets so far that slew repair strung
them on chains of up to eleven buffers, and the func mode missed setup by
224.6 ps after placement; timing driven, it missed by 30.4 ps (r47). The
mode is OpenROAD's reweighting of the nets of the critical paths by their
slack between density iterations, which is the
sensitivity-guided net weighting described in *VLSI Physical Design: From
Graph Partitioning to Timing Closure*, Chapter 8 (Timing Closure), section
"Sensitivity Guided Net Weighting for Placement Driven Synthesis". After
global placement the ports are buffered, the design is repaired for slew,
capacitance and fanout, setup is repaired with SLVT available, and the cells
are legalized.

The flow reads ``constraints/flow.sdc``, in which ``scan_en`` and
``test_mode`` are free, so that shift paths behind the clock gates are timed
and repaired. It loads the slow (SS) and fast (FF) libraries together. The
timing report then reads ``constraints/func.sdc`` and
``constraints/shift.sdc`` in turn, at the slow corner only, with placement
parasitics, 5% OCV derates, 10% on the macros and 30 ps setup uncertainty.
It lists WNS, TNS, the share of SLVT cells, the failing endpoints grouped by
the units at their two ends, and the worst paths. The macros have a typical
view only, so every figure that crosses a macro is an estimate.

Spare cells
-----------

After global placement ``flow/spares.tcl`` places a pool of spare cells
sized from ECO A, the larger of the two ECOs. Every spare is an ``_R``
(RVT) cell, the flavour that leaks least, named
``spare_SITE_KIND_N``. An ECO that takes a spare swaps it to the flavour
that it needs, which keeps the footprint. Eight spares share a ``TIELOx1``
on their inputs, and the asynchronous set and reset of a spare
``DFFASRHQNx1`` are tied high by a ``TIEHIx1``. The combinational spares
and the ties are ``dont_touch``, and their supplies are joined before that,
because ``global_connect`` passes over ``dont_touch`` cells. The spare flops
hang on the ``clk`` or ``pclk`` port net, so the tree reaches them, and
join no scan chain until an ECO takes them.

What ECO A used
~~~~~~~~~~~~~~~

``flow/probes/eco_new_cells.tcl`` lists the cells of an ECO database that
the base does not have, with master and place, and gives each one the unit
of the first registers in its fanout. On the r30 ECO A final database it
finds 1,320 cells: the 1,251 added and 69 spares that the patch stage took.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Placed
     - Masters used most
     - Flavour
   * - lock grant (lane contention, compares, drop and won-lane logic)
     - 504
     - around the grant registers, median 19 um and 90% within 37 um of
       their centre
     - ``INVx1`` 137, ``OA211x2`` 40, ``AO22x1`` 32, ``NAND2x1`` 25,
       ``XNOR2x2`` 25, ``AND2x2`` 23, ``AO21x1`` 21, ``AND4x1`` 20
     - SLVT
   * - commit entries
     - 74
     - among the lock table's entries, median 10 um from their centre
     - ``INVx1`` 10, ``AND2x2`` 7, ``OA21x2`` 6, ``OR4x1`` 6
     - SLVT
   * - confirm gates of the banks
     - 21
     - beside each bank's confirm register
     - ``OR2x2`` 10, ``INVx1`` 7
     - SLVT
   * - sequence count at the port, ``exp_data``, credits owed
     - 237
     - along the east edge by the transmit register, median 20 um from
       their centre
     - ``AND2x2`` 72, ``INVx1`` 44, ``AO21x1`` 35, ``XOR2x2`` 18,
       ``OR3x1`` 16, ``OAI21x1`` 15
     - SLVT
   * - other logic of the patch
     - 43
     - spread
     - ``INVx1`` 21, ``AND2x2`` 12
     - SLVT
   * - drop and won-lane flops, renamed registers
     - 6
     - lock table
     - ``SDFHx1`` 4, ``SDFHx4`` 2
     - LVT, one SLVT
   * - repair buffers and clones (slew, setup)
     - 284
     - over the whole core
     - ``BUFx2`` 201, ``BUFx6f`` 21, ``BUFx4f`` 19, ``BUFx3`` 17, larger 22
     - LVT 219, SLVT 44, RVT 21
   * - hold buffers
     - 151
     - over the whole core
     - ``BUFx2`` 151
     - RVT

Hold repair uses ``BUFx2`` only, because the kit's delay cells are barred
with every other ``xp`` cell (``dont_use`` in ``flow/setup.tcl``).

Sizing
~~~~~~

- A master gets spares where ECO A used it at least 8 times in one group of
  the table (lock, port, buffers). Below that, a kind is not worth a place
  in every cluster, and those cells stay new.
- Its number is 1.25 times what ECO A used, rounded up. The margin covers a
  mapping that moves with the next revision's RTL and spares that are in
  the pool but out of reach of a cell.
- Spare flops are twice what each ECO adds on each clock: ECO A adds three
  flops on ``clk`` in the lock table, and ECO B one on ``clk`` at the
  configuration crossing and two on ``pclk`` (``SDFHx1`` and
  ``DFFASRHQNx1``), which EB-4 of the design review asks for.
- ECO B's 18 logic cells are few and mostly at the crossing's ``pclk``
  side, so each of its kinds gets two spares there.

.. list-table::
   :header-rows: 1

   * - Group
     - Kinds and numbers
     - Cells
   * - lock grant and commit entries
     - ``INVx1`` 219, ``OA211x2`` 54, ``AND2x2`` 53, ``AO22x1`` 40,
       ``NAND2x1`` 38, ``XNOR2x2`` 32, ``AND4x1`` 30, ``AO21x1`` 29,
       ``OA21x2`` 28, ``OR2x2`` 24, ``OR3x1`` 23, ``NOR2x1`` 22, ``OR4x1`` 22,
       ``AOI22x1`` 20, ``AND3x1`` 18, ``AO221x1`` 18, ``AOI21x1`` 15,
       ``OA222x2`` 13, ``MAJx2`` 12
     - 710
   * - expiry port
     - ``AND2x2`` 90, ``INVx1`` 55, ``AO21x1`` 44, ``XOR2x2`` 23, ``OR3x1`` 20,
       ``OAI21x1`` 19, ``AND3x1`` 12
     - 263
   * - buffers
     - ``BUFx2`` 455, ``BUFx6f`` 27, ``BUFx4f`` 24, ``BUFx3`` 22
     - 528
   * - ECO B logic at the crossing
     - ``OR2x2`` 6, and 2 each of ``AND2x2``, ``OR4x1``, ``OA211x2``,
       ``OA222x2``, ``AOI21x1``, ``AO21x1``, ``OAI21x1``
     - 20
   * - flops
     - ``SDFHx1`` 6 on ``clk`` at the lock grant, 2 on ``clk`` at the
       crossing, 2 on ``pclk``; ``DFFASRHQNx1`` 2 on ``pclk``
     - 12
   * - all
     - 1,533 spares and 278 ties
     - 1,811

By this rule ECO A's mapping finds a kind in the pool for all but 125 of its
1,320 cells: 68 logic cells of the lock group, 28 of the port group, 26
buffers and clones larger than ``BUFx6f`` or of rare kinds, and the three
registers that the patch stage renames, which count as added. Those 125 are
the floor of ECO A's count with this pool, before any cell that finds no
free spare within reach.

Places
~~~~~~

The script finds every place by query on the globally placed database. A
group's spares of each kind are shared out over its sites in proportion to a
weight, which is one and one more for every register of a given set within
20 um of the site.

- Lock grant and commit entries: sites at a 15 um pitch over the middle 80%
  (in x and in y) of the registers ``u_lock_table.*``, ``gr_event*`` and
  ``lane_valid*``, weighted by the lane registers ``gr_event*`` and
  ``lane_valid*``. ECO A's spare flops are shared out over the same sites.
- Expiry port: sites in the same way over ``stat_expired*``, ``exp_data*``,
  ``exp_valid*`` and ``u_expiry_tx.*``, weighted by the sequence count
  ``stat_expired*``.
- Buffers: a 20 um grid over the core, without the points inside a macro
  or within 2 um of one. Half the buffers are spread evenly over it and
  half by the lane registers.
- ECO B: its ``clk`` flops at the centre of the ``u_config_sync`` registers
  on ``clk``, and its ``pclk`` flops and logic spares at the centre of the
  registers on ``pclk``.

The weights come from where ECO A's cells sat. Its lock-grant logic lay
around the lane registers, west of the lock table's entries (70 to 100 um
from the south edge, 170 to 250 um from the west edge, densest at 210 to
230 um), and not over the entries. Its port logic lay by the sequence count,
and its repair and hold buffers gathered over the same area as its logic.
An even share over the sites left the spares at the centre used up while
those at the edges of the boxes stayed free (run r32).

The cells of a site are laid in a block of about two columns to a row
around it, and legalization puts them on rows.

Area and reach
~~~~~~~~~~~~~~

Measured on the placed database of r32:

.. list-table::
   :header-rows: 1

   * - Figure
     - First revision (20 clusters)
     - Pool sized from ECO A
   * - spares and ties
     - 600 and 600
     - 1,533 and 278 at 136 sites
   * - area
     - 106.1 um2
     - 147.0 um2
   * - share of the core
     - 0.22%
     - 0.30%
   * - utilization at the floorplan
     - 46.1%
     - 46.1%
   * - utilization with every cell after placement
     - 50.8%
     - 50.9%
   * - placed cells with a ``BUFx2`` spare within 20 um
     -
     - 98.3% (the farthest 37.9 um)

The pool is placed after the floorplan, so the utilization at the floorplan
does not change, and with the pool the outline would read 46.4%.

To judge the places before an ECO runs on them, we took the places of ECO
A's 1,320 new cells in r30 and let each one take the nearest free spare of
its footprint on the placed pool, in the order of the list (an estimate,
since the next revision's ECO will map and place its cells anew):

.. list-table::
   :header-rows: 1

   * - Pool
     - Taken within 20 um
     - Left new within 20 um
     - Left new within 30 um
   * - the 20 clusters of the first revision
     - 72
     - 1,248
     - 1,217
   * - this pool with even shares over its sites
     - 685
     - 635
     - 480
   * - this pool, weighted as above
     - 997
     - 323
     - 217

``make reports/unit_pull.txt`` (``flow/unit_pull.tcl``) reads a placed
database and gives, for the lock table, the ingress units, the transmit unit
and the shaper, the centre of the unit's cells against the centre of the pins
that its nets reach outside it.

Checks
------

``make flow-ci PLACE_TIMING_DRIVEN=0`` runs the flow through global placement
and fails on any of the following. CI places without the timing-driven mode,
which repairs and rebuffers the whole design at its reweighting step and takes
about half an hour at this size.

- an unconstrained endpoint or another ``check_setup`` finding in the flow or
  func constraints, or a loop or clock fault in the shift constraints (in
  shift mode OpenSTA passes no clock edge through a gate whose SE is held at
  1, so the registers behind the gates cannot be judged there);
- a constraint that matches no object;
- a macro outside the core, off its edge, overlapping another, turned the
  wrong way, or with a channel under 14 um;
- a row inside a macro keep-out;
- a port on the wrong edge or layer, a west or east port outside the middle
  band, a north or south port outside the west 45% of its edge, or ``clk``
  or ``rst_n`` above a parser pin;
- a supply pin off ``VDD`` or ``VSS``, or a grid that ``check_power_grid``
  rejects;
- routing layers other than M1 to M7, or a supply wire above M7;
- an outline away from 1.6:1, or a floorplan utilization more than 1% from
  46%;
- a flop that is not a scan flop, or, once stitched, a chain count other than
  eight, a chain that mixes clocks, ends on a synchronizer or misses its
  ``scan_out``, or a scan flop on no chain.

``make check-floorplan-fails`` moves ``prs0_valid`` to the east edge in a copy
of the database and expects the check to fail.

Own checks
----------

The sign-off command does not measure five of the block's targets, so short
scripts of our own cover them. ``make own-checks`` runs them on ``CHECK_DB``,
which is ``build/bletilla_gts/final.odb`` unless it is given on the command
line. Each check prints one line that starts with its name and ``PASS`` or
``FAIL`` and carries its figure. A check that cannot run fails too: a missing
tool, database or verdict line, a crash, or a simulation that exceeds
``CHECK_TIMEOUT`` (3600 s). ``make -k own-checks`` shows every verdict even
when one fails. The checks are not part of CI, because the final database
exists only after a full build.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Limit
   * - ``check-xstate``
     - Four-state simulation of the RTL in Icarus. Both resets are asserted
       and released, the configuration is written, four orders are armed and
       expire. ``prs0_ready``, ``prs1_ready``, ``me_fill_ready``,
       ``me_trig_ready`` and ``exp_valid`` are sampled at every ``clk`` edge,
       ``apb_pready`` and ``apb_pslverr`` at every ``pclk`` edge, from the
       release of their reset on.
     - no unknown or floating sample, and the run reaches ready and all four
       expiries
   * - ``check-utilization``
     - Synthesized cell area, which the floorplan stores in the database,
       plus macro area over the core area. The area of the cells now in the
       database is printed beside it and not judged.
     - 46% within 1%
   * - ``check-slvt``
     - SLVT instances over all instances but macros, fill and tap cells.
     - at most 32%
   * - ``check-pins``
     - Every port on its edge and layer, west and east ports between the
       macro rows, north and south ports in the west 45% of their edge, and
       ``clk`` and ``rst_n`` below every parser pin.
     - no fault
   * - ``check-scan-shift``
     - A 256-bit random pattern through each of the eight chains of the
       netlist written from the database, with ``scan_en`` and ``test_mode``
       at 1 and both clocks at 10 ns.
     - every bit at ``scan_out`` after exactly the chain's length in cycles,
       inverted when the length is odd

``make own-checks-fails`` plants one fault for each check in a copy of its
input and passes only when the check fails with that fault's message.

.. list-table::
   :header-rows: 1

   * - Target
     - Planted fault
   * - ``check-xstate``
     - the reset of the banks' ``clear_done`` flag removed from a copy of the
       RTL, so that the four readies are unknown during the state clear
   * - ``check-utilization``
     - a tenth cut off the east side of the core (51.1% at the floorplan)
   * - ``check-slvt``
     - a third of the instances swapped to their SLVT twins
   * - ``check-pins``
     - ``prs0_valid`` moved to the east edge, and ``scan_out[0]`` moved to the
       east end of the south edge
   * - ``check-scan-shift``
     - the middle flop of chain 3 takes its scan input from two flops back,
       so that one flop drops out of the chain

Four-state simulation. Icarus does not take the RTL's assignment patterns, so
Yosys reads the RTL with ``read_slang``, runs ``proc`` alone and writes it as
plain Verilog. The kit's model of ``ICGx1_ASAP7_75t_R`` and our macro models
complete the design. The translated RTL makes the output of a multiplexer
unknown when its select is unknown, which is more pessimistic than an ``if``
in RTL simulation. Icarus needs the Debian package ``iverilog``.

Both resets fall 10 ps after power-up, so that the asynchronous clears see an
edge, and are held for their minimum length (2.5 ns and 20 ns). The core then
leaves reset 6.9 ns after power-up. The simulation runs twice, with the first
``pclk`` edge at 6.0 ns and at 9.5 ns, because until that edge the ``pclk``
side of the configuration crossing holds unknown values.

Scan shift simulation. ``flow/checks/scan_netlist.tcl`` traces the chains in
the database with the procs that the floorplan check also uses, writes their
lengths, and writes the netlist without fill and tap cells. The scan stitch
names each enable buffer after the net that it drives, which Verilog does not
allow, so these buffers get a ``_buffer`` suffix in this netlist. The kit
ships models of its RVT cells only, and LVT and SLVT cells are simulated with
the RVT model of the same name. The models are read from the kit under
``$FLOW_HOME``. The simulation has no delays, so a race between clock
branches can only make a flop take the next bit early, which fails the
check. On the placed database the simulation takes about 2.5 minutes.

We ran the checks on the placed database of the RTL and flow of commit
ce9942f (``make place PLACE_TIMING_DRIVEN=0``, then ``make own-checks
own-checks-fails CHECK_DB=build/bletilla_gts/place.odb``). Every planted fault
was caught. The final database does not exist yet, so no check has run on it.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the placed database
   * - ``check-xstate``
     - fails. It passes with ``pclk`` from 6.0 ns, but with ``pclk`` from
       9.5 ns the core takes an unknown configuration word and no expiry
       leaves.
   * - ``check-utilization``
     - passes, 46.0% at the floorplan (49.9% with the placed cells)
   * - ``check-slvt``
     - passes, 0.9% of 100,965 instances
   * - ``check-pins``
     - passes, 596 ports
   * - ``check-scan-shift``
     - passes, chains of 2,326 (six chains), 2,320 and 209 flops

The failing run comes from the configuration crossing. With ``rst_n`` at its
minimum length the core leaves reset before ``pclk`` has had an edge, while
the request flop on the ``pclk`` side still holds its power-up value. The core
synchronizes that value, may take the word behind it as the configuration,
and then counts the reload as done.

Clock tree
----------

``make cts`` runs ``flow/cts.tcl`` on the placed database and writes
``cts.odb``.

- The clock wire parasitics are those of M5, the lowest clock layer that
  passes over the macros.
- The 28 clock pins of the 22 macros are taken off ``clk`` before the tree is
  built, so that the tree builder does not balance them as sinks of their own.
- The stock tree builder works from the ``clk`` pin with SLVT buffers
  (``BUFx16f`` at the root, ``BUFx4`` to ``BUFx12f`` below). It gives the 81
  clock gates a branch of their own and balances the gated branches.
- Each macro then gets a ``BUFx16f`` leaf (``clkbuf_macro_N``) at its clock
  pins, driven from the parent of the nearest register leaf that reaches the
  pin through buffers only. A macro is therefore never clocked behind a clock
  gate, and its 25 fF pins load no register leaf.
- The SDC is read again with the tree built, because the port budgets count
  from the mean arrival at the registers. Hold is repaired with a 5 ps margin,
  then setup for ten passes on the worst endpoint, then hold again.

``CLOCK_TRUNK=1`` builds the hand-placed trunk of ``flow/clock_trunk.tcl``
instead, four ``BUFx24`` stages from the pin to the centre of the sinks with
the tree below them. It gave longer insertion delays than the stock tree
(r19) and is kept for comparison only.

``make clock-tree-check`` measures the tree at SS and at FF, one corner a
session (``flow/clock_tree_check.tcl``). The sinks are every edge-triggered
register on ``clk`` and every macro clock pin. The latency of a sink is the
late arrival of the rising ``clk`` edge at its pin, with the derates of the
SDC, less the arrival at the ``clk`` pin. That arrival is the delay of the
``BUFx2`` driving cell that the SDC puts on every input, which stands for the
chip's spine, and the check prints it and fails when it cannot read it. The
skew is the spread of the latencies. The check fails above
350 ps of insertion delay or 80 ps of skew, and also when the corner's
libraries are not the ones loaded, when no register or macro is found, or
when a sink has no arrival. ``make clock-tree-check-fails`` takes the write
clock pin of the time-expiry queue macro off its net in a copy of the
database and expects the check to fail on that sink.

Routing and GDS
---------------

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Result
   * - ``make global-route``
     - ``flow/global_route.tcl``
     - ``groute.odb``, congestion reports
   * - ``make route``
     - ``flow/detail_route.tcl``
     - ``route.odb``, ``reports/route_drc.rpt``
   * - ``make eco``
     - ``flow/eco.tcl``
     - ``eco.odb``
   * - ``make close``
     - ``flow/close.tcl``, ``flow/eco_close.tcl``
     - ``close.odb``, ``close.spef``
   * - ``make finish``
     - ``flow/finish.tcl``
     - ``final.odb``, ``final.def``
   * - ``make gds``
     - ``flow/gds.py``
     - ``final.gds``

- Global routing uses M2 to M7 for signals and M4 to M7 for the clock, the
  layers of the detailed route. M1 keeps the cell pins and rails. The other
  layers are reduced by the platform's 25%. The design is repaired for slew
  and capacitance with margins of 20% and 10%, and for fanout, on
  global-route parasitics, then for hold and setup as after the tree, each
  followed by incremental routing of the nets that moved. Setup is repaired
  to a margin of 20 ps, because r17 lost 44 ps between global route and the
  routed database. Up to r20 this stage routed on M1 to M7 and the detailed
  route routed globally again on M2 to M7, so the repair was made on other
  wires than those built. Since r21 the detailed router follows the guides of
  this stage, which its database keeps, and fails if it holds none.
- Detailed routing runs under jemalloc (``libjemalloc2``), which gives the
  memory of each finished batch of routing windows back. The peak within a
  batch stays: 32 GB at 12 threads in the r21 probe, against 44 GB for the
  whole r20 route under the C library's allocator. ``ROUTE_ITERATIONS``
  bounds the router's iterations and ``ANTENNA_ROUNDS`` the antenna rounds.
  The first result is saved as ``route_first.odb`` before the antenna rounds.
  Never edit a script while its stage runs, because OpenROAD reads the script
  as it goes.
- The kit has no diode cell, so antenna violations are mended with jumpers
  and routed again, at most three times.
- The ECO stage first tries to close the routed database by flavour swaps
  alone, which move no wire. In a copy (``swap.odb``) it runs the closing
  round (hold to 3 ps at FF) and the setup round (setup to 5 ps at SS, hold
  kept at 3 ps, no new slew violation) on the route's own extraction. When
  setup and hold are met there with no slew violation, that copy is the
  stage's result and the design is not routed again. On the r27 route the
  swaps met hold (+3.0 ps, 24 swaps, no buffer) and left setup at -3.1 ps on
  three paths into bank 7's link engine (r33), so that route would still
  take the repair below.
- Otherwise the ECO stage extracts the routed parasitics, removes every signal wire,
  repairs slew, setup and hold, and moves only new and resized cells. It then
  routes the changed nets globally and routes the whole design again from
  the guides, because a detailed route over the routed database did not fit
  in memory (r20). The wires go once the incremental global route has
  started and before any repair. Removed after repair, as up to r25, the
  same loop stopped twice on the r26 routed database with a segmentation
  fault in ``dbWire_destroy``, on a net whose wire could be removed from the
  routed database before repair. The repair reads its parasitics from the
  SPEF, and in r26 it gave the same figures in either order. Setup is repaired to a 10 ps margin and hold to 5 ps,
  with 15 ps more hold uncertainty at the 28 macro clock pins for this
  repair alone. Sign-off read setup 5.7 ps and hold 12.5 ps worse than this
  stage's extraction in r21, and the hold gap was seen only at the macros'
  data pins. A 15 ps hold margin on every endpoint needed 5,706 buffers,
  mostly on scan paths, and still stopped at the buffer limit (r22).
  In r40 OpenROAD crashed in the global router's destructor as it exited,
  after the stage had written ``eco.odb``. The recipe removes ``eco.odb``
  before the session and keeps it after a failed exit only when the stack
  in the log is that of the exit and the file was written.
- The repair of the ECO stage times a net that it splits with a buffer on
  the net's old extracted wire, since the resizer makes no estimate of its
  own over read parasitics (``EST-0027``). In r22 the launching flop of the
  worst hold path kept 16.9 fF of wire after a buffer took its far load, and
  the stage saw 23.8 ps of hold slack where the routed net gave -7.35 ps.
  The closing stage therefore extracts the routed database again and judges
  it there. That extraction read the r22 final database exactly as sign-off
  did. It runs in a session of its own, and the round reads its SPEF into a
  fresh copy of the database, because the extractor rewrites the wires that
  it reads. A database written in the same session lost 21 M2 shapes on the
  way to the GDS, which sign-off's LVS found. Hold misses under 3 ps at FF are mended by moving cells on the path to
  a slower threshold voltage, from the endpoint back to the launching flop,
  while the setup slack through each cell stays at 10 ps or more at SS.
  Slew misses are mended by moving the driver to a faster one, while hold
  through it stays at 3 ps. The flavours of a cell share its layout, so no
  wire moves. What the round cannot mend is printed with ``ECO_CLOSE:`` and
  left to sign-off. The setup floor is judged with ``constraints/flow.sdc``,
  in which ``test_mode`` is free, so its worst path (-63.2 ps from
  ``test_mode``) is one that sign-off's modes hold constant.
- The base's closing stage then runs the setup round of the ECO flows
  (``flow/eco_close_setup.tcl``) on the same extraction. After the ECO
  stage's second route of r37 nothing mended setup, and sign-off missed it
  by 10.9 ps at two list-bit registers of the walker, exactly as the
  closing stage's session read them. The round's swaps took both to +8.3
  and +5.2 ps on a copy of that database. This has not yet run inside a
  whole build.
- The scan-enable buffers carry the names of the nets that they drive, which
  Verilog does not allow. The closing stage renames them with ``_buffer``
  before it writes ``close.odb``, because each ECO revision starts there and
  its frozen check reads that database as a netlist (in r24 it could not).
  The finish stage renames any that are left.
- Filler cells are placed last. They add only M1 rails, which the grid
  already has.
- The GDS is written by KLayout from ``$PYTHON_EXE``. It reads the DEF with
  the layer map of the kit's technology file and the kit's LEFs, then merges
  the standard-cell GDS of the kit, all by path under ``$FLOW_HOME``. The kit
  has no layout for the SRAM macros, so their cells stay empty, and any other
  empty or orphan cell fails the step.

``make route-image`` draws M2 to M7 of the GDS, each in a colour of its own,
over the die (``reports/final.png``) and in a 12 x 7.5 um window at its
centre (``reports/final_detail.png``), and the global-route congestion map
(``reports/congestion.png``) from the usage and capacity that the global
router leaves in the database for every gcell. The map shows each gcell's
fullest layer from black through blue, green and yellow to red at full, and
obstructions, the macros among them, count as used.

``make signoff`` takes these stages, the ECO revisions and the sign-off runs
in the order of *The whole run* below.

ECO revisions
-------------

An ECO is a patch ``eco/REV.patch`` on the frozen RTL, bench and model, which
make applies to a copy in ``build/REV/src/``. The frozen sources and
scripts stay as they are, so make still rebuilds the base database, and every
ECO starts from the base routed database after the base's own ECO and
closing stages (``close.odb``, before fillers). Either ECO can
therefore be taken without the other. A revision builds in
``build/bletilla_gts_REV/``.

.. list-table::
   :header-rows: 1

   * - Result in ``build/bletilla_gts_REV/``
     - Script
     - Result
   * - ``synth.v``
     - ``flow/synth.tcl``, unchanged, run from a copy beside the patched RTL
     - the netlist of the patched RTL, ``reports/synth_cells.txt``
   * - ``eco.patch``
     - ``flow/eco_diff.py`` with ``flow/eco_equiv.tcl``
     - the changed registers, the patch points and the new logic
   * - ``eco_placed.odb``
     - ``flow/eco_a.tcl`` or ``flow/eco_b.tcl``, with ``flow/eco_lib.tcl``
     - the patched base, legalized, repaired and globally routed
   * - ``eco_routed.odb``
     - ``flow/eco_route.tcl``
     - detailed routing and antenna repair
   * - ``eco_repaired.odb`` (ECO A)
     - ``flow/eco_repair.tcl``
     - repair on the extraction of the first route, wires removed, new
       guides for the changed nets
   * - ``eco_rerouted.odb`` (ECO A)
     - ``flow/eco_route.tcl``
     - the second detailed route, from the guides
   * - ``eco_close.odb``
     - ``flow/close.tcl``, as for the base; for ECO A also
       ``flow/eco_close_setup.tcl``
     - the closing round on the revision's own extraction, and ECO A's setup
       round
   * - ``final.odb``, ``final.def``, ``final.gds``
     - ``flow/eco_finish.tcl``, ``flow/gds.py``
     - fillers, instance names and the GDS

The make target of a database is its done stamp (``eco_placed.done`` for
``eco_placed.odb``, ``final.done`` for ``final.odb`` and ``final.def``), as
*What make redoes* below describes. ``synth.v``, ``eco.patch`` and
``final.gds`` are targets of their own.

``make eco-revisions`` builds ``eco_placed.odb`` for every patch in ``eco/``
with ``ECO_THREADS`` threads (4 by default). Detailed routing takes most of
the machine's memory (see *Routing and GDS*), so ``eco_routed.odb`` is built
only when make is given ``ECO_ROUTE=1``, and so is ECO A's
``eco_rerouted.odb``. Any target that needs them fails
otherwise, instead of starting the router. The finish stage repeats the filler and
naming steps of ``flow/finish.tcl``, which only writes the base database.

Changed registers
~~~~~~~~~~~~~~~~~

Yosys maps the whole design with ABC, and a small RTL change moves the
mapping of most cones without changing their function. On the trial patch
below, 10,238 registers had cones of a new shape. The shape is therefore only
a first filter, and the function decides.

- ``flow/eco_diff.py`` cuts both netlists at every register, clock gate,
  macro and port, and writes them side by side as one module on the shared
  register, macro and port outputs, with every gate output as an output of
  its own. ``flow/eco_equiv.tcl`` turns it into an AIG, and ABC merges the
  nodes that it proves equal (``dc2``, ``&fraig -x``, then ``fraig`` with
  10,000 backtracks). Two nets with the same literal afterwards have the
  same function.
- An endpoint is a register, gate or macro input, or an output port. It is
  unchanged when its cone has the same shape or its net the same function in
  both netlists, and changed otherwise. An equality that ABC cannot prove
  makes the patch larger, never wrong.
- Registers found only in the new netlist are added, and those found only in
  the base are removed.
- Synthesis may keep a register under another name when the register that
  it was merged with has changed. In ECO A the base's ``cf_valid_reg`` is
  ``u_lock_table.confirm_valid_reg``, because ``cf_valid`` no longer equals
  the confirm register. An added and a removed register of one master whose
  inputs have the same functions hold the same value from reset on, so the
  revised one takes the base name and the AIG is built again.
- A register that feeds itself is matched by master and bit index, and the
  match stands where its inputs are then proved equal with the added
  registers at reset. In ECO A the base's ``gr_event[65]_reg`` and
  ``gr_event[148]_reg`` (the session bits of the two lanes) are
  ``lane_event[65]_reg`` and ``lane_event[148]_reg``. Their inputs change
  through the lane grant, which a won fill forces, so they count as changed
  registers too.
- A register matched under another name takes the revised name in the
  database at the end of the patch stage, because the sign-off equivalence
  check pairs registers by name. Each rename counts as one instance removed
  and one added.
- An ECO may state its registers in the make variable ``ECO_REGISTERS_REV``.
  The step then fails unless they are exactly the registers found.

The changed, added and removed registers head ``eco.patch`` and are listed
in ``logs/eco_diff.log`` and ``logs/eco_patch.log``.

Patch points
~~~~~~~~~~~~

A copied cone reaches back to the registers, and once one net of a cone
changes, every net after it has a new function that no base net shares. In
ECO B the base ties ``session_hold`` low, synthesis folded the logic behind
it, and 111 endpoints changed with 3,105 cells in their new cones. We
therefore find the base nets where the function first differs (the patch
points) and drive them with new logic, so that the base's own logic after
them computes the new functions.

- The revised netlist enters the AIG a third time, with the outputs of the
  added registers at their reset value (zero for every register that either
  ECO adds).
- Where that does not give the base back at every endpoint, the change also
  enters through new logic (ECO A drops a confirm in the same cycle as the
  compare). The ECO then names the nets of that logic in the make variable
  ``ECO_SIGNALS_REV``, each with the value that gives the base back, and its
  RTL keeps them with a ``keep`` attribute so that they survive synthesis.
  ECO A names ``u_lock_table.fill_wins``, which is 0 in the base. A stated net that matches no gate net
  stops the step. They are forced with the added registers.
- Without stated nets, every revised net without a base function in the
  fanin of those endpoints is tied to 0 and to 1 at each of its loads, in one
  more AIG. A net whose tied load has the function of a base net is forced
  to that value as well. On ECO A this forced many nets of logic that was
  only mapped anew, which is why ECO A states its nets.
- The fanout of the forced nets is walked inputs first. On each path the
  first revised net whose forced function is that of a base net gives a
  patch point: that base net, to be driven with the revised net's real
  value. A register output in either phase is taken before a gate net,
  because all of its loads then follow from one point. A register output of
  the other phase takes the new value through an inverter.
- Synthesis keeps a stated net but folds it into some of its loads, so they
  do not read it (in an earlier form of ECO A every bank's ``fill_won`` had
  no load at all).
  For the endpoints that forcing leaves wrong, every base net near the
  stated net's registers in their cone is ANDed and ORed with the stated
  net in one more AIG. A revised net equal to one of those gives that base
  net as a point, gated by the stated net.
- The base with every point driven so enters a new AIG beside the revised
  netlist, and every endpoint after a point is proved equal or not. A point
  whose new drive breaks an endpoint that was right is dropped. Where an
  endpoint after a point is still wrong, the base has folded the point's
  net into some of its loads, and the walk goes on past that point. The
  search runs again after either, for at most six rounds. A point after
  another one in the base is left out, because it takes its new value from
  the first.
- The new value of a point is built as a few gates on its old net where one
  of 20 forms is proved equal to it: the old value ANDed or ORed with a new
  signal of the point's own fanin, alone or joined with one base net of the
  old value's fanin, each in either phase. The cheapest signals are tried,
  and the cheapest proved form is taken. Otherwise the revised cone of the
  point is copied.
- Every endpoint that no point makes right, such as the inputs of a new
  register, keeps the cone copy of the previous section. It is the fallback
  where no point is found, and with no point at all the patch is the cone
  copy alone.
- A cone net whose function is the inverse of a base net takes an inverter on
  that net, because the two syntheses often choose opposite phases.
- Nets after a point carry new functions, so no cone takes one of them.

Every equality that decides a point or a form is proved by ABC. A point
that is not proved to make its endpoints right leaves them to the copy.

A point is found only where some revised net has the base function with the
new registers at reset. Where the ECO's RTL joins a new register with a base
register in one gate, ABC may fold that gate into the gates after it, and
then no revised net carries the base register's function. The search walks
on into the logic after it, where the first nets with base functions lie
deep in wide cones whose new values no form covers, and copies them. ECO B
met this on the RTL of 6839937, where its ``queue_high[1] || sess_held`` was
folded into the pop claim and session start gates of six of the eight link
engines (64 points, 857 new cells). Its RTL therefore keeps the joined net
(``sess_blocked``), which leaves one gated point on the high-mark flop in
every bank (r48). An ECO whose change joins the base logic at a register
should keep the joining net in the same way.

The patch on the database
~~~~~~~~~~~~~~~~~~~~~~~~~

- Each changed endpoint gets the cone of the new netlist, copied down to
  registers, ports and macro outputs. Register names match between the
  netlists, gate and net names do not. A cone net with the function of a
  register or port output, or of a constant, is taken from that output or a
  new tie cell. A cone net of the same shape or function as a base net is
  taken from the database where that net still has its synthesized driver.
  Every other cell is copied and named ``eco_REV_cell_N``.
- The loads of a patch point move to the net of its new value. The loads of
  the point in the database, through buffers, must be those of the
  synthesized net, or the stage stops, because repair may have cloned the
  driver. A point gated by a form keeps its old driver as the input of the
  new gate. New cells that read the point's old net stay on it, because
  they were built on its old value.
- Cells of the old cone that have lost every load are removed, back to the
  registers and ports.
- A new flop becomes the ``SDFH`` flop of its drive and threshold, as scan
  insertion does.
- New cells are placed at the centre of the cells that they connect to
  (nets of more than 32 pins are left out). Each new cell then takes a free
  spare where one is within reach (*Spares first* below).
- The clock pin of a new flop joins the leaf net of the nearest base register
  on the same clock (the same port or clock gate in the new netlist). No tree
  is built. A flop behind a new clock gate takes the output of that gate. A
  new flop that took a spare flop keeps the spare's leaf, which is a leaf of
  the same clock.
- A new flop goes into the chain of its clock, after the nearest flop on that
  clock, and takes that flop's scan enable. The chain grows by one stage, so
  its inversion parity changes.
- Legalization runs with every other cell locked.
- For repair, every other instance and net is marked do-not-touch, apart
  from the base cells with an input on a net of the new logic: repair stops
  at the first held load before which it would put a buffer, and leaves
  every later net as it was (ODB-1211 with RSZ-3006 in ``repair_design``,
  ODB-0370 in setup repair). Then ``repair_design`` with the margins of the
  base stages (20% of the slew limit, 10% of the capacitance limit), five
  passes of setup repair and hold repair with a 5 ps margin run on placement
  parasitics.
  The free base cells go back to their own size and place, keeping the
  threshold voltage that repair gave them. A cell that goes back to its
  own size can leave the net that it drives over the slew limit, so
  ``repair_design`` runs again with those cells held, where it can only
  buffer their nets, for up to three more rounds (``ECO: repair_design
  round`` in the log). The new cells are then legalized again. The log
  gives the slack at every reconnected ``D`` pin.
- ECO B's stage counts the slew and capacitance violations of the whole
  design on placement parasitics when it opens the base and again after
  repair, and fails if the patched database has more (``ECO_LIMITS`` in the
  log).
- Global routing is started incrementally when the database is opened. The
  wires of every net on a new cell or on a replaced pin are removed, and
  those nets are routed globally at the end.

Spares first
~~~~~~~~~~~~

Every new cell of an ECO stage takes a free spare before it is kept as a new
instance (``flow/eco_spares.tcl``). The rule:

- A spare is free while nothing hangs on its output.
- A cell takes the nearest free spare of its footprint, that is of its
  function and drive, within 20 um (Manhattan, ``ECO_SPARE_REACH``). The
  spare is swapped to the cell's flavour, which keeps the footprint, so a
  spare in the pool's RVT serves an SLVT gate, an LVT repair buffer or an
  RVT hold buffer alike.
- The spare takes every net of the cell and stays where it stands. The
  cell is deleted, and a tie that has lost its last load goes too.
- A new register takes a spare flop only where the flop's clock comes from
  the port that the register's peers are clocked from, and it keeps the
  spare's leaf. The spare takes the register's name, because the sign-off
  equivalence check pairs registers by name. A register behind a new clock
  gate is placed new.
- A taken spare is never moved and keeps its size. Legalization locks it
  with the base cells, the sizing of new cells holds it, and repair that
  upsizes it is set back to its size at the new flavour, as base cells are.

The stages take spares at these points:

.. list-table::
   :header-rows: 1

   * - Stage
     - New cells offered to the pool
   * - patch (``flow/eco_a.tcl``, ``flow/eco_b.tcl``)
     - the copied logic and the new flops after placement, and for ECO A the
       cells again after ``eco_size_new``, whose sizing may have moved them
       onto a kind of the pool
   * - repair on global routes (``eco_repair_routed``, ECO A) and held
       repair (``eco_repair``, ECO B)
     - the buffers, clones and hold buffers that the resizer inserted, once
       repair has ended and before legalization
   * - repair on the routed extraction (``flow/eco_repair.tcl``, ECO A)
     - the slew and hold buffers of that stage, before legalization
   * - closing stage and setup round (``flow/close.tcl`` with
       ``flow/eco_close.tcl``, ``flow/eco_close_setup.tcl``)
     - none, because these stages only swap flavours and add no cell

The resizer places its own buffers and cannot be told to use a spare, so a
buffer that it inserts is replaced by a spare afterwards, within reach of
where the resizer put it. Its timing is then that of the spare's place,
which the stage's last report reads on the incremental global route. Cells
of kinds that the pool does not hold, cells without a free spare in reach
and the registers that the patch stage renames stay new instances.

On the r23 ``close.odb``, whose clusters hold no buffer, 282 of the 283
buffers and clones of ECO A's repair on global routes stayed new (r32). On
the second revision's pool, the estimate of *Area and reach* leaves 110 of
ECO A's 435 repair and hold buffers new within 20 um, 25 of them of sizes
that the pool does not hold.

The spare flop that a new register takes hangs on another leaf than the one
that the nearest peer would give it. In r32 that alone took the patch
stage's setup on global routes from -14.6 to -57.3 ps, through a hold buffer
that repair then put on ``test_mode``. This is a listed weakness of the rule
until an ECO on the second revision's pool has been routed.

Instance count
~~~~~~~~~~~~~~

``make check-eco-size-REV`` compares the ECO database with the base
``close.odb``, where the ECO started. The ECO database is ``final.odb``, or
``eco_placed.odb`` with ``ECO_SIZE_STAGE=eco_placed``.
``flow/checks/eco_instances.tcl`` lists the instances of each database with
master, location and orientation, and for every ``spare_*`` instance also
the net on each signal and clock pin. ``flow/checks/eco_size.tcl`` sorts
every difference into one class.

.. list-table::
   :header-rows: 1

   * - Class
     - Instance
     - Judged
   * - added
     - only in the ECO database
     - yes
   * - moved
     - in both, at another location or orientation, whatever its master
     - yes
   * - taken
     - a ``spare_*`` instance in both, in place, with the same footprint (its
       flavour may change) and another net on at least one pin; or a name
       only in the ECO database at exactly the place, orientation and
       footprint of a ``spare_*`` instance that is only in the base
     - no
   * - resized
     - in both, in place, with another master
     - no
   * - removed
     - only in the base database
     - no

The requirements limit what an ECO adds or moves, so only added and moved
instances are judged, and the check fails above 300 of them together. A
spare that an ECO takes keeps its cell and its place and only changes its
wiring, so it is reported as taken. A spare flop that an ECO takes is
renamed to its register, because the sign-off equivalence check pairs
registers by name, which the second form of the taken class matches. A
spare that moved counts as moved. The check also fails on a database that
is missing or unreadable or a line that it cannot parse.

Fillers are left out, because they are placed last over the whole core. An
instance that the closing or finish stage renamed with ``_buffer`` is
matched with its base name. A register that the patch stage renames counts
as removed and added.

``make check-eco-size-fails`` takes a copy of the base ``close.odb``, moves
199 ``NAND2`` cells and one rewired spare by one site, adds 120 buffers,
gives 30 spares a net on their output, renames one spare flop and swaps 25
inverters to SLVT, and expects the check to fail on exactly 320 instances.

The r30 ECO A and r24 ECO B final databases in these classes:

.. list-table::
   :header-rows: 1

   * - Class
     - ECO A (r30)
     - ECO B (r24)
   * - added
     - 1,251
     - 21
   * - moved
     - 9
     - 0
   * - taken
     - 57, all on SLVT
     - 2
   * - resized
     - 351
     - 0
   * - removed
     - 72
     - 2
   * - judged (added and moved)
     - 1,260, fails
     - 21, passes

The nine moved instances of ECO A are spares that the patch stage took and
then sized or legalized off their place, and three more spares that it took
were upsized in place and count as resized. The former count gave 1,740
and 23, with every class judged.

Equivalence of the patched database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each patch point is proved in ABC inside the changed-register step before it
is taken. The equivalence of an ECO database with its patched RTL is the
sign-off command's ``equiv`` and ``rtl`` checks on the revision's final
database. During the r21 trials below, the netlist of each ``eco_placed.odb``
was also proved once against the patched synthesis with the AIG of the
changed-register step. That script is not kept in the project, because the
sign-off command makes this check.

Trial run
~~~~~~~~~

The ECO patches of A and B did not exist when the flow was written, so we ran
it on two trial patches of our own, which are not committed. The first adds
one bit to ``CTRL`` in ``gts_apb_regs`` (``auction_hold``, written from
``pwdata[1]`` and read back at bit 1). The base was a copy of the r17
``route.odb``.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
     - Peak memory
   * - synthesis
     - 88,996 logic cells
     - 91 s
     - 0.6 GB
   * - changed registers
     - ``apb_prdata[1]_reg`` changed, ``u_apb_regs.auction_hold_reg``
       added, 47 cells in the new cones
     - 148 s
     - 3.5 GB
   * - patch stage (4 threads)
     - 10 instances added (the new flop and 9 cone cells, the other 38
       cone cells found in the base), 5 dead cells removed, 34 nets routed
       again
     - 186 s
     - 3.3 GB
   * - ``check-eco-size-eco_trial`` on ``eco_placed.odb``
     - passes with 15 (10 added, 5 removed)
     - 7 s
     - 0.4 GB
   * - ``check-eco-size-fails``
     - fails on 320 instances as planted
     - 9 s
     - 0.4 GB

The new flop joined the leaf net ``clknet_leaf_3_pclk`` and the ``pclk``
chain (chain 7) between ``apb_late_fills[9]_reg`` and
``apb_rejected[8]_reg``. On placement parasitics the two reconnected ``D``
pins have 5,422 ps and 9,455 ps of setup slack, and the worst hold slack
among them is 28 ps.

To try the spare cells, we placed the 20 clusters with ``flow/spares.tcl``
into a copy of the r17 ``route.odb``, legalized it and ran the first trial
patch on that copy. A ``NAND2x1`` and a ``NOR2x1`` of the cone took spares
of the clusters at the configuration crossing and the APB registers, and the
count gave 8 added and 7 removed instances (the two spare ties among them),
15 in all, in 243 s and 3.7 GB. A spare that is taken keeps its name, master
and place, so only its removed tie is counted.

The second trial patch registers ``session_hold`` in ``gts_shaper`` from
``me_mkt_state`` reading auction, on the copy with spares. It shows where the
flow is weak. The new flop joined a ``clk`` leaf and chain, but 102
registers changed (the commit word, its valid bit and the credit and token
logic all depend on the hold), and their cones were copied whole down to the
registers. The comparison took 149 s (3.5 GB) and the patch stage 206 s
(3.8 GB). It added 712 instances, took 81 spares and removed 544 dead cells,
so the count failed at 1,258. Repair stopped three times on pins that the
do-not-touch marking shields (RSZ-3006, ODB-0373, RSZ-3009), and the stage
reported each stop and went on. A change of this kind needs the new logic
spliced in where the function first differs, which led to the patch points
above.

To try the stages after routing, we copied the ``eco_placed.odb`` of an
earlier run of the first trial patch (23 new cells) to ``eco_routed.odb``
without detailed routing, so its 52 changed nets had guides but no wires.
On that copy the finish stage took 97 s (2.9 GB) and renamed 694 instances,
the instance count on ``final.odb`` matched the one on ``eco_placed.odb``
(28), ``make handoff-eco_trial`` wrote every view in seven sessions of at
most 2.6 GB, and the pin order check passed on its LEF. These views stand for
no revision, because the changed nets were never routed.

What was not run in the trial: the removal of a register, a new clock gate
and a changed output port, none of which the trial patches exercise.

ECO A and ECO B on a stand-in base
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The base routed database ``eco.odb`` of the current RTL did not exist yet, so
we ran both ECOs on the global-route database of run r21
(``groute.odb``, built from commit a6f75cf, whose RTL is that of this
commit) with its netlist as the base, 3 threads and one OpenROAD session at a
time::

  make ECO_BASE_DB=.../r21/build/bletilla_gts/groute.odb \
       ECO_BASE_SYNTH=.../r21/build/bletilla_gts/synth.v ECO_THREADS=3 \
       build/bletilla_gts_eco_b/eco_placed.odb

ECO B gives back the base with ``CTRL[1]`` at reset, so the added registers
alone explain the change. The search found three points in one round, and
ABC proved a gated form for each of them:

.. code-block:: text

   ECO_DIFF: round 1, 3 patch points for 3 revised nets, 103 changed endpoints fixed, 0 not fixed, 0 broken
   ECO_DIFF: 111 endpoints changed on 103 existing registers, 3 registers added, 0 removed, 49 cells in the new cones
   ECO_DIFF: 3 patch points take 14 new cells, 8 endpoints take copied cones
   ECO: point _060824_ takes _061522_ (and and 1 1 0), 93 loads
   ECO: point _060832_ takes _061522_ (or and 0 1 0), 87 loads

The first point is the read-back of ``CTRL`` (one load). The other two are
the shaper's issue and its inverse, 93 and 87 loads in the database, each
gated by ``session_hold`` joined with one base net of the issue logic. The
eight copied endpoints are the inputs of the three new registers.

.. list-table::
   :header-rows: 1

   * - Step
     - ECO B
     - ECO A
   * - synthesis (logic cells, time, peak memory)
     - 88,905, 88 s, 0.6 GB
     - 89,076, 90 s, 0.6 GB
   * - changed registers and patch points
     - 111 endpoints changed, 3 points, 49 cells in the new logic (3,105
       before), 144 s, 3.5 GB
     - 830 endpoints changed, 61 points, 560 endpoints copied, 7,074 cells
       in the new logic (9,010 before), 1,017 s, 3.7 GB
   * - patch stage on ``groute.odb``
     - 22 cells added, 4 spares taken, 0 dead cells, 55 nets routed again,
       192 s, 3.1 GB
     - 3,681 cells added, 135 spares taken, 2,769 dead cells removed, 5,890
       nets routed again, 225 s, 3.3 GB
   * - ``check-eco-size-REV`` on ``eco_placed.odb``
     - passes with 28 (24 added, 4 spare ties removed), 6 s, 0.4 GB
     - fails with 6,474 (3,547 added, 2,893 removed, the rest spares moved
       by legalization), 9 s, 0.4 GB
   * - one-off equivalence run on ``eco_placed.odb`` (not kept)
     - passes, 35,528 endpoints proved equal and the 8 ``scan_out`` ports
       left out, 156 s, 3.6 GB
     - fails, 240 endpoints differ and ``cf_valid_reg`` is not matched to
       ``u_lock_table.confirm_valid_reg``, 194 s, 3.7 GB
   * - the same run on a copy with a planted wrong rewire
     - fails as planted: ``_108130_/B`` moved back to the old net, and
       ``apb_prdata[1]_reg/D`` differs, 166 s, 3.6 GB
     - fails as expected on the database of the run before the last one,
       but proves nothing on a database that already fails, 163 s, 3.7 GB

On placement parasitics the new register inputs of ECO B have at least
386 ps of setup slack and 9.9 ps of hold slack. A separate timing session on
its ``eco_placed.odb`` gave 34.0 ps of setup slack (at
``u_shaper.bucket[7]_reg/D``) and at least 73.0 ps of hold slack on the
worst paths through the new gates of the patch points. Repair found 23 setup and
1,234 hold violations, all of the stand-in base, which is a global-route
database before the base's own ECO stage. The first equivalence run failed
on the eight ``scan_out`` ports only, which the chains drive and synthesis
leaves open, so they are left out of the comparison and counted.

The ECO A figures are those of the ECO A patch before its contention rules
were revised (the older of two full fills, partial fills and marks, equal
stamps). The revised patch has not been run through this flow.

ECO A does not fit. Its change enters through new logic (the compare of the
match time with the tick drops the confirm in the same cycle) as well as
through its new registers, and the search does not find that signal cleanly:

.. code-block:: text

   ECO_DIFF: register u_lock_table.confirm_valid_reg is the base register cf_valid_reg
   ECO_DIFF: 327 endpoints not explained by the added registers, 6726 cofactors tried
   ECO_DIFF: 731 endpoints spoiled by the signals, 30 signals dropped
   ECO_DIFF: round 1, 113 patch points for 110 revised nets, 162 changed endpoints fixed, 540 not fixed, 4222 broken
   ECO_DIFF: round 2, 61 patch points for 58 revised nets, 270 changed endpoints fixed, 338 not fixed, 0 broken

- The cofactor test forced 96 signals, most of them nets of logic that the
  second synthesis only mapped anew. Dropping the 30 that spoil endpoints
  leaves points that cover 270 of the 830 endpoints.
- ``lane_event[148]_reg`` and ``lane_event[65]_reg`` of the revised netlist
  are the base's ``gr_event[148]_reg`` and ``gr_event[65]_reg``, held by a
  feedback through themselves. The guess by bit index was not proved with
  the match assumed, so both count as added and removed, and everything that
  they feed is copied.
- The 560 copied endpoints are mostly the transmit register
  (``exp_data``, 96), the lane registers (``gr_event``, 82), the queue live
  bits (57) and the lock table's entry registers.
- Repair stopped three times on pins that the do-not-touch marking shields
  (RSZ-3006, ODB-0373, RSZ-3009), and the reconnected inputs of the queue
  live bits miss setup by up to 1.3 ns on placement parasitics.

The equivalence check of the ECO A database fails on 240 endpoints (the
confirm words and entries of the banks, ``bk_cf_word`` and ``bk_cf_entry``,
among them), and the register that the comparison matched by function
(``cf_valid_reg``) is not matched on the database. We have not found the
cause. Either a rewire of the patch stage differs from the netlist proof, or
the confirm register's input in the database is changed, and the 240
endpoints then follow from it. Keeping cones off the nets after the two
removed registers, which lose their driver in the database, did not change
the result. The check did what it is for and stopped a
wrong database, which is one more reason that ECO A is not taken as done.

These figures led to the stated signals, the register-output points and
the other changes of *Patch points*, which the next section measures.

What was not run:

- detailed routing, finishing and the GDS of either ECO, so no ECO has a
  final database or hand-off views, and the instance count has not been
  taken on a routed final database;
- either ECO on ``eco.odb`` of the current base, which will differ from the
  stand-in in its repair buffers and cloned gates (the stage stops where a
  patch point's loads differ from the synthesized ones);
- the sign-off run on an ECO revision;
- the patch stage of ECO B again after the slack report through the patch
  points was added, so its figures above come from the separate session.

ECO A with stated signals
~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the changed-register step of the revised ECO A patch against the
netlist of run r22 (``ECO_THREADS=2``), first with the cofactor votes and
then with the patch that keeps ``fill_wins`` and ``fill_won`` and states
them. The second run ends:

.. code-block:: text

   ECO_DIFF: register lane_event\[148\]_reg is the base register gr_event\[148\]_reg, proved with that assumed
   ECO_DIFF: 259 endpoints not explained by the added registers and stated signals
   ECO_DIFF: 99 points of stated signals found by function
   ECO_DIFF: round 1, 22 patch points for 19 revised nets, 519 changed endpoints fixed, 303 not fixed, 0 broken
   ECO_DIFF: round 3, 53 patch points for 41 revised nets, 813 changed endpoints fixed, 9 not fixed, 0 broken
   ECO_DIFF: round 6, 64 patch points for 51 revised nets, 819 changed endpoints fixed, 3 not fixed, 0 broken
   ECO_DIFF: point _020003_ takes _058593_ (_020003_ | u_lock_table.fill_wins)
   ECO_DIFF: point _083147_ takes _082525_ (_083147_ & ~u_bank\[0\].u_bank.u_state_pipe.fill_won)

.. list-table::
   :header-rows: 1

   * - Figure
     - cofactor votes
     - stated signals
   * - changed endpoints (registers)
     - 830 (810)
     - 828 (812)
   * - added, removed and renamed registers
     - 5, 2, 1
     - 3, 0, 3
   * - patch points
     - 87
     - 64
   * - endpoints with a copied cone
     - 736
     - 9
   * - cells that the patch adds (the others are found in the base)
     - about 4,100
     - 630
   * - time, peak memory
     - 1,348 s, 3.7 GB
     - 745 s, 3.5 GB

- The ``QN`` output of the confirm register (``cf_valid_reg``, 206 loads)
  is one point, ORed with ``fill_wins``, so the confirm words and entries of
  the banks and the transmit register follow from it.
- Each bank's kill is one point, gated by its ``fill_won``, found by
  function because synthesis folded ``fill_won`` into its loads.
- The lane session bits are two points on their register outputs, and the
  grant and its allocation logic take the other points.
- The copy of ``fill_wins`` is 372 of the 630 cells. It holds the compare
  of the 48-bit match time with the tick behind the lane select, the hit
  of the confirmed entry by each lane and the age tests, and 166 of its
  cells read the confirm message registers. The other 63 points, the three
  flops and the inputs of the new flops take the remaining 258.
- Two runs of the step chose 58 and 64 points, because the search walks
  sets in hash order. The make rule now fixes the hash seed.

The base ``eco.odb`` of r22 was late (its ECO stage stopped once on
RSZ-0060, the maximum buffer count, and ran again), so we first ran the
patch stage on the r22 ``route.odb`` as a stand-in, in a folder of
its own and with the base netlist of r22. It first stopped on two faults of
the stage, now fixed: a register-output point also drove the scan input of
the next flop in the chain, and a point had a load that repair had cloned.

.. list-table::
   :header-rows: 1

   * - Step on the stand-in
     - Result
   * - patch
     - 630 cells added, 64 points, 195 dead cells removed, 60 spares taken,
       three registers renamed, 1,099 nets routed again, 195 s, 3.4 GB
   * - setup at SS on placement parasitics, before repair
     - WNS -1,373.4 ps on 394 endpoints, the worst ``stat_expired[31]_reg/D``
   * - repair (``repair_timing -setup``, 5 passes)
     - stopped by us after 10 minutes in its first pass
   * - instance count against ``route.odb``, without repair
     - fails with 831 (569 added, 254 removed, 8 spares moved)
   * - sign-off ``equiv`` and ``rtl`` on a copy with the finish stage's
       instance names
     - both pass, 6 of 6 items each (57 s and 354 s), with ``scan_en`` and
       ``test_mode`` at 0 and the eight ``scan_out`` ports left out

.. code-block:: text

   stat_expired[31]_reg/D (SDFHx1_ASAP7_75t_L) 1576.64 2950.05 -1373.40 (VIOLATED)
   ECO_SIZE FAIL: 831 instances added, removed, resized or moved, above 300

The base ``eco.odb`` of r22 then appeared, and the same stage without
repair ran on it through ``make build/bletilla_gts_eco_a/eco_placed.odb``
with ``ECO_SCRIPT`` set to a copy of ``flow/eco_a.tcl`` without
``eco_repair``, which is not kept. Every point's loads matched, and the
figures are those of the stand-in: 630 cells added, 195 dead cells removed,
60 spares taken, 212 s and 3.5 GB.

.. code-block:: text

   stat_expired[31]_reg/D (SDFHx1_ASAP7_75t_L) 1576.64 2940.74 -1364.09 (VIOLATED)
   ECO_SIZE FAIL: 831 instances added, removed, resized or moved, above 300

On a copy of that database with the finish stage's instance names, the
sign-off ``equiv`` and ``rtl`` checks pass too (6 of 6 items each, 49 s and
294 s, with scan held off). The equivalence check now pairs ``u_lock_table.confirm_valid_reg`` and the
two lane session bits by name, which the earlier ECO A database failed on.
The dead cells count as removed, and most of them are the base's own grant
and confirm logic after the points. The copy of ``fill_wins`` is placed at
the centre of what it connects to and still has its unsized cells, which
is where the slack goes. The count of the database therefore cannot meet
the limit of 300 with this patch, because the copy of ``fill_wins`` alone
is more than the margin that the rest leaves. EA-R7 and EA-R8 of the design
review stay open.

Not run on this patch: repair to its end on either database, global
routing after repair, and ECO B on the changed step, whose points may now
differ from the 3 of the run above.

ECO A on the closed base
~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage now starts from ``close.odb``, the base after its closing
round of threshold-voltage swaps. We ran ``make
build/bletilla_gts_eco_a/eco_placed.odb`` with repair, and then
``check-eco-size-eco_a`` with ``ECO_SIZE_STAGE=eco_placed``, both with the
r22 netlist as ``ECO_BASE_SYNTH`` and ``ECO_THREADS=2``. The patch has the
64 points and 630 cells of the run on ``eco.odb``, and 195 dead cells go.
The repair steps end after about 7 minutes without completing:

.. code-block:: text

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   ECO: repair_timing stopped: GRT-0703
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'msg\[24\]_reg/QN'.
   ECO: repair_timing stopped: RSZ-3009
   ECO_SIZE FAIL: 945 instances added, removed, resized or moved, above 300

Setup repair stops in its first pass, apparently because a move touches a
net that the incremental global route holds without a segment at one of
its pins. Whatever it changed before the stop stays in the database and is
counted. We then tried the compare of ECO A registered one cycle earlier
(the specification's compare form), which changed the patched netlist
around the grant. Its first run stopped on a point whose driver repair had
cloned in the base, with part of the loads on the clone:

.. code-block:: text

   Error: eco_a.tcl, 11 ECO: patch point _053895_ has the loads {...} in the database, not {...}

The patch stage now follows a missing load up to a clone of the point's
driver, through buffers, and moves the clone's loads as well. A clone must
have the driver's function and the same input nets on every pin, so it
carries the old value. Any other missing load still stops the stage. The
second run passed, and the dead clone went with the other dead cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - compare in k+2 (kept)
     - compare in k+1
   * - patch points, endpoints with a copied cone
     - 64, 9
     - 61, 57
   * - cells added, dead cells removed, spares taken
     - 630, 195, 60
     - 879, 490, 58
   * - worst setup at SS before repair (placement parasitics)
     - -1,364.1 ps
     - -742.4 ps
   * - worst setup at the reconnected pins after the repair steps
     - -1,049.5 ps (``u_lock_table.cm_entry_valid[3]_reg/D``)
     - -496.0 ps (``stat_expired[31]_reg/D``)
   * - ``check-eco-size-eco_a`` at ``eco_placed``
     - 945 (676 added, 254 removed, 9 resized, 6 moved)
     - 1,379 (833 added, 542 removed, 4 moved)
   * - patch stage time, peak memory
     - 564 s, 3.6 GB
     - 282 s, 3.6 GB

In the second run repair stopped on RSZ-3006 (a buffer before a load that
is held do-not-touch) in ``repair_design`` and in its first setup pass, and
on RSZ-3009 in hold repair. The figures after repair therefore come from
unfinished repairs in both runs. The compare in k+1 halves the miss, but
the search then copies the cones of the bank credit registers, which the
run of the k+2 form reached through points, because ABC mapped the grant
anew. The
specification keeps the compare in k+2.

The patched bench with the k+1 form, built on Verilator from a copy of the
patch, passes all twelve runs. A copy of it that always compares the fill
channel's head fails the ``race`` run (17 errors), on the fills that wait
in a lane before the confirm and on the older fill in lane 1.

Not run: repair to its end, the route and sign-off of either database, the
sign-off ``equiv`` and ``rtl`` checks on the k+1 form, and a search that
gives the k+1 form the points of the k+2 form.

Repair without the incremental global route. To test the reading above that
setup repair stops because of the incremental global route, a probe ran the
patch stage's steps on the same ``close.odb`` (that of r23 and r26) in the
order of ``flow/eco_a.tcl``, with the k+2 patch, but without
``global_route -start_incremental`` and without the route after repair
(one thread, 28 minutes, 2.9 GB). GRT-0703 did not occur. Repair still
stopped, on RSZ-3006 in setup repair (a buffer before loads that the
do-not-touch marking holds) and on RSZ-3009 in hold repair, as in the k+1
run:

.. list-table::
   :header-rows: 1

   * - Figure
     - before repair
     - after the repair steps
   * - worst setup at SS (placement parasitics)
     - -1,364.1 ps at ``stat_expired[31]_reg/D``
     - -1,145.3 ps at ``u_lock_table.cm_entry_valid[3]_reg/D``
   * - total negative setup slack
     - -223.7 ns
     - -113.2 ns
   * - new cells of the stage
     - 626
     - 768

The worst path before repair runs from ``gr_event[70]_reg`` through four
base gates and about twenty gates of the patch to the statistics counter.
After repair, the worst path holds 75 ``BUFx2`` cells in series from the
setup repair's rebuffering, between a base gate and three gates of the
patch, which add about 1.6 ns to a path that was not the worst before. So
the incremental global route is not the only thing that stops the repair:
the do-not-touch marking of every untouched cell and net leaves it few
moves, and the moves that it makes can make a path worse. The probe's
script is not kept, and its database was not routed or counted.

ECO A with the registered compare
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fourth form of ECO A registers the compare of each lane in k+1 (the
specification's ECO A revision, *Registered compare, not taken*). Its patch
is ``eco/trials/eco_a_registered_compare.patch``, which takes the place of
``eco/eco_a.patch`` for a trial. We ran
``make build/bletilla_gts_eco_a/eco_placed.odb`` on ``close.odb`` with the
base netlist as ``ECO_BASE_SYNTH`` and ``ECO_THREADS=3``. The changed-register
step took 644 s at 3.6 GB and gave 87 points and 257 endpoints with a
copied cone. The patch stage stopped in the incremental global route:

.. code-block:: text

   ECO: 2868 cells added, 87 patch points, 252 register and macro pins reconnected
   ECO: 2064 dead cells removed
   ECO: repair_design stopped: RSZ-3006
   ECO: repair_timing stopped: ODB-0370
   ECO: repair_timing stopped: RSZ-3009
   ECO: 4678 nets to route again
   2# grt::GlobalRouter::updateDirtyRoutes(bool) in /usr/local/bin/openroad.bin
   Command terminated by signal 11

The added cells by source, counted from the patch file (2,863 in all, where
the stage counts 2,868):

.. list-table::
   :header-rows: 1

   * - Source
     - Cells
   * - cones of the two ``tick_ok`` flops (compares and each lane's head select)
     - 611
   * - cones of the other 253 endpoints that the search left
     - 1,824
   * - new values of the 87 patch points
     - 373
   * - won-lane and drop flops' cones
     - 8
   * - gates of the point forms, inverters for a point's phase
     - 22, 25

Of these, 281 are inverters and 102 copied buffers. A trial copy of the
stage that turns each copied buffer into a wire added 2,766 cells, left the
worst setup slack 112 ps worse after the repair steps and stopped in global
route in the same place, so the stage keeps its buffers.

A copy of ``flow/eco_a.tcl`` without ``eco_route_changed`` (not kept)
wrote the database in 234 s at 3.6 GB, with the same cells and repair stops.
On it, ``check-eco-size-eco_a`` gives

.. code-block:: text

   ECO_SIZE: added     2736
   ECO_SIZE: removed   2182
   ECO_SIZE: resized      0
   ECO_SIZE: moved       23
   ECO_SIZE FAIL: 4941 instances added, removed, resized or moved, above 300

and the sign-off ``equiv`` and ``rtl`` checks, on a configuration copy that
names it, pass with 6 of 6 items each (52 s and 350 s, with scan held off).

Not run: the incremental global route to its end, repair past the stops
above, and anything after the patch stage.

ECO A with the registered drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sizing alone does not close the kept form above. With its new cells moved to
SLVT and sized, with every base cell held (``eco_size_new`` below), the drop
still arrived 1,165 ps after the clock edge at SS, because the lane select
waits for the entry hits and the compare follows the select. It then entered
the base at the confirm register's output, at the start of the sequence
count's carry chain (112 ps of slack in the base) and of the paths to the
banks' confirm registers (476 ps), so setup missed by 983.3 ps at
``stat_expired[31]_reg/D``. The specification's ECO A revision therefore
lets the confirm leave as in the base, clears it at the banks and at
``exp_valid`` one cycle later from the drop flop, counts the sequence number
at the port, and gives each lane its own compare ahead of the lane select.

The search for patch points depends on how ABC maps the lock grant, which
moves with small changes of the RTL. We ran the changed-register step on
eight more forms of the patch, side by side (about 11 minutes and 3.6 GB
each):

.. list-table::
   :header-rows: 1

   * - Form of the patch
     - Endpoints with a copied cone
     - Cells in the patch
   * - drop in the confirm cycle, one compare (kept until now)
     - 9
     - 1,634
   * - the same with a compare for each lane
     - 436
     - 6,146
   * - the same, the confirm words loaded at every confirm
     - 444
     - 6,184
   * - one compare, the confirm words loaded at every confirm
     - 480
     - 6,443
   * - the last two with the grant and contention nets kept
     - 188 and 185
     - 4,156 and 3,222
   * - registered drop, one compare
     - 151
     - 3,173
   * - registered drop, a compare for each lane (taken on revision 2)
     - 76
     - 1,777
   * - the same with both compare results kept
     - 143
     - 3,828

In the form taken on revision 2, the copied cones are those of the count at
the port (68 endpoints: the count, the sequence field of ``exp_data`` and
the credits owed) and the inputs of the three new flops and the two lane
session bits. Revision 3 takes another form (*ECO A on revision 3* below).

The patch stage changed in four ways for ECO A:

- New cells on a net of more than 32 pins take the branch of that net's
  buffer tree with the same phase whose driver is nearest
  (``eco_near_taps``). Placement leaves such nets out, and on the registered
  drop without this step the drop flop's reset gate sat 751 ps of wire from
  the reset branch that the patch gave it.
- New cells move to SLVT and are sized with every base cell held, without
  buffering, which a held load stops (``eco_size_new``).
- The whole design is routed globally again with the base's settings and
  repaired on those wires, base cells included (``eco_repair_routed``).
  Repair may not remove buffers, and a base cell that it upsizes goes back to
  its own size at the threshold voltage that repair chose, and to its own
  place, before a second pass without sizing; repair shifts a cell that it
  upsizes at the core's edge to keep it inside. Upsized base cells overlap
  their neighbours, which the legalization of new cells cannot mend, so the
  stage ends with ``check_placement``.
- Base cells that the patch leaves without loads stay in place, so that the
  frozen placement holds, and the stage ends by removing every net with a
  driver and no load (``eco_drop_unloaded``). The first route of this
  database stopped within 5 minutes on 123 such pins, which no guide visits
  (DRT-0222).

ECO B keeps the incremental global route and the held repair of
``eco_repair``, with which it was signed off.

.. code-block:: text

   ECO: 882 cells added, 76 patch points, 73 register and macro pins reconnected
   ECO: 18 inputs of new cells moved to a nearer branch of their tree
   ECO: 879 new cells on SLVT
   ECO: 27 base cells back to their own size
   worst slack max 5.6
   tns max 0.0

On the global routes the stage ends with setup met at SS (+5.6 ps) in 836 s
at 8 threads and 4.5 GB. ``check-eco-size-eco_a`` at ``eco_placed`` counts
1,326 instances (956 added, 72 removed, 298 resized, none moved). The
removed are 69 spare tie cells and the three renamed registers, and most of
the resized are threshold-voltage swaps of base cells by repair. The
sign-off ``equiv`` check passes on the placed database, on a configuration
copy that names it (6 of 6 items, 86 s, with scan held off).

The route from the guides took 57 min at 39.4 GB and ended with 0
violations, but the routed database was not closed (r28 record). At
sign-off, setup at SS missed by up to 43.9 ps on 17 lock-grant endpoints
and hold at FF by 19.0 ps at a new flop's scan input, which the stage did
not repair. Scan chain 3 was cut, because a patch point on a register
output moved the buffers under it, one of which feeds the next flop's scan
input, and the stage kept only the scan inputs on the point's own net.

Margins for the new logic
~~~~~~~~~~~~~~~~~~~~~~~~~

A probe compared the patch stage's global-route estimate with the routed
extraction of r28. The base part of the worst path read about the same in
both, but the new cells' long nets carried 30 to 50% more wire capacitance
once routed, on x1 drivers placed at the centre of their pins, so the path
to ``cm_first[0]`` went from +41.0 ps on global routes to -43.9 ps. The
patch stage therefore changed in three ways (r29):

- A scan input behind a buffer that a patch point moves goes back to the
  old net (two in ECO A).
- During the two setup passes on global routes, the registers that new
  logic feeds (1,460 in ECO A) get 60 ps more setup uncertainty than the
  clock's 30 ps. Base paths keep the base's margin, so the repair does not
  spread over the whole design.
- Hold is repaired on the global routes at the base's margin of 5 ps.

Each ECO revision's closed database also takes a setup round of its own
(``flow/eco_close_setup.tcl``) on the closing stage's extraction. ECO B
has taken it since its route on revision 3 left a walker path 1.2 ps short
at sign-off (r41). It moves
cells of failing SS paths to a faster flavour while hold through them stays
at 3 ps, so no wire moves. On the r28 database it made 8 swaps and moved
the worst path only from -43.94 to -38.28 ps, because most cells on those
paths were already on SLVT or carried hold paths of their own. It is a last
step, not the fix.

Run again with these library changes, ECO B's patch stage wrote the same
netlist and instance list as its r24 database, so ECO B was not rebuilt.

In r29 the patch stage took 1,076 s at 8 threads and 4.6 GB, and added 61
hold buffers and 158 setup buffers. The route from the guides took 68 min
at 39.4 GB with 0 violations. At sign-off, hold is met at every corner and
the lock-grant endpoints meet setup, but one base endpoint misses setup at
SS by 7.3 ps (``u_bank[5].u_bank.u_link_engine.cmp_due_reg/D``). Every gate
on that path is on SLVT, so the setup round could not mend it. The round
did not then swap the capturing flop, whose SLVT flavour has about 5 ps less
setup time at SS in the kit's Liberty, which would not be enough. The same
endpoint read -6.4 ps after the r28 route. Read in OpenSTA sessions later
(r30), it had +17.1 ps on the base's own route and +33.8 ps on the patch
stage's global routes, so the route from the guides cost it 24.4 ps against
the base and 41.1 ps against the estimate (EA-R18). The own scan check
passes, and ``check-eco-size-eco_a`` counts 1,597 instances at ``final``,
the added hold and setup buffers among them.

Repair on the routed extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The path to ``cmp_due`` is base logic that the new cells do not touch. Its
nets had the same cells, loads and capacitance in the base's route and in
ECO A's, but two of its long broadcast stages were 17.9 and 9.8 ps slower in
ECO A's, so the loss comes from how the router built those wires, and only an
extraction of the route sees it. The base flow meets the same kind of loss
with its ECO stage, which repairs on the first route's extraction and
routes again. ECO A now does the same in two stages after its first route:

- ``flow/eco_repair.tcl`` extracts the routed wires and reads them at every
  corner, removes every signal wire, repairs slew and capacitance with the
  base's margins, setup to 10 ps (the base ECO stage's margin) and hold to
  5 ps, and ends the incremental global route, so only the changed nets get
  new guides. Every cell that was placed before the stage keeps its place and
  its size: setup repair may swap flavours and pins, insert buffers, clone
  gates and split loads; a size change goes back to the old size at the new
  flavour; placed cells are locked while new cells are legalized, and the
  stage fails if one moved.
- ``eco_rerouted.odb`` is the second route from the guides, by the route
  stage's script with the repaired database as input.

The setup round on the closed database now tries the capturing register of
a failing endpoint first and reads hold at every pin of a candidate. Tried on
the r29 closed database, it swapped three capturing flops to SLVT and moved
``cmp_due_reg/D`` from -7.29 to -2.05 ps.

In r30, run from the r29 routed database, the repair added 75 slew buffers
and 75 hold buffers and made 2 flavour swaps and 3 pin swaps for the 16
endpoints under its margin, with no placed cell moved (282 s at 8 threads,
4.5 GB). The second route took 59 min at 39.5 GB with 0 violations. The
closing stage made one swap and the setup round one. Sign-off reads SIGNOFF
OPEN with 28 checks passed and only the goals open: setup +7.6 ps at SS, on a
lock-grant path through the new logic, and hold +4.1 ps at FF. The own scan
check passes, and the count is 1,740 instances at ``final``. The second
route adds about 65 min to ECO A's build.

ECO A on revision 3
~~~~~~~~~~~~~~~~~~~

On revision 3 the form above (count at the port) took 181 patch points with
2,960 new cells and 3,370 instances at ``eco_placed`` (r40). ECO A's RTL
now keeps every base function while its new flops are 0, so that the
comparison explains each changed endpoint by a new flop or by
``fill_wins``, and the patch reaches the base through few nets (plan,
*ECO A revision*):

- The sequence count and the credits owed take a message at its load, as
  in the base, and give a dropped one back in the next cycle from the
  sequence field of ``exp_data``. The count at the port had changed 68
  endpoints for every input, with or without a drop.
- Each bank takes the winning fill's mark from a flop of its event head,
  so the kill keeps the base logic behind a new flop. Synthesis had folded
  the stated ``fill_won`` into the kill, which left 74 endpoints
  unexplained, so ECO A now states ``fill_wins`` alone.
- The drop hands the lock to the winning fill without the grant. One cycle
  after the drop, its flops free the commit entry, take it out of both
  lanes' held hits and set the lanes' age bit for the fill, which the base
  grant logic then grants. The change enters at the D inputs of lock-table
  registers (``cm_hit``, ``cm_entry_valid``, ``lane1_before_lane0``) from
  flops, where the won lane's bypass of the hit and age tests had left 400
  endpoints to copied cones. The drop itself decides late in the confirm
  cycle, and fed straight into those registers it missed setup at SS by
  147 ps at the age bit on the patch stage's global routes (r43).

The comparison of the r40 synthesis netlist with the patched one (r43):

.. code-block:: text

   ECO_DIFF: 0 endpoints not explained by the added registers and stated signals
   ECO_DIFF: round 3, 230 patch points for 227 revised nets, 1134 changed endpoints fixed, 0 not fixed, 0 broken
   ECO_DIFF: 1172 endpoints changed on 1133 existing registers, 19 registers added, 0 removed, 2710 cells in the new cones
   ECO_DIFF: 230 patch points take 2317 new cells, 38 endpoints take copied cones

The patch stage on the r40 ``close.odb`` (``make
build/bletilla_gts_eco_a/eco_placed.done THREADS=4``, 25 min at 5.1 GB):

.. code-block:: text

   ECO: 1184 new cells on SLVT
   ECO: 35 base cells back to their own size, 1 to their own place
   worst slack max -39.2
   tns max -113.0
   ECO_SIZE: added      614
   ECO_SIZE: taken      713 (668 of them on another flavour)
   ECO_SIZE: resized    193
   ECO_SIZE: removed     57
   ECO_SIZE FAIL: 614 instances added or moved, above 300 (713 taken, 193 resized and 57 removed besides)

ECO A thus adds or moves 614 instances at ``eco_placed``, over the limit of
300. Setup at SS on the global routes misses by 39.2 ps at
``stat_expired[31]_reg/D``: the patch builds the count's new increment,
which reads the sequence field of ``exp_data`` after a drop, as a chain of
AND gates from the drop flop through the select of the messages sent. The
revision is not routed on revision 3.

ECO A through fewer nets
~~~~~~~~~~~~~~~~~~~~~~~~

Most instances of the form above come from the comparison rather than from
the patch stage's repair. We counted the patch file of its comparison on the RTL of
6839937 (227 patch points, 2,759 new cells by the step's count), taking
every cone net of a base function from the base as the stage does and adding
the gates of the point forms. It adds about 1,300 cells, and most of them
rebuild base logic rather than the ECO's own:

.. list-table::
   :header-rows: 1

   * - Source
     - Cells
   * - copies of the commit lane's clear term and of the lanes' commit hits,
       because the grant was held in the cycle of a drop (``cm_grant`` and
       ``commit_alloc`` gated by the drop flop)
     - about 440
   * - the messages sent and the credits owed: the count's register outputs
       ANDed with the drop, and a patch again at each user of the count
       (``status_hold``, ``exp_data``, the increment)
     - about 330
   * - ``fill_wins``: two compares, the contention tests and the lane select
     - 336
   * - points in the banks, wheel and queues, the age bit, new flops and the
       gates of the point forms
     - about 200

Two causes stand behind the first two rows. A new flop that synthesis folds
into a large base term (the commit lane's grant) leaves no base net at which
the new value can enter, so the whole term is copied. And where synthesis
builds a select of a new flop in two gates, the first of them (the count
ANDed with the drop) already has the function of a base net with the new
flops at 0. The comparison takes it as the point, with only part of the new
value, and patches every user after it once more. The copied increment of
the count behind that point is the chain of AND gates that missed setup in
r43.

The patch now reaches the base through fewer nets (``eco/eco_a.patch``):

- The grant is not held in the cycle of a drop. The shaper keeps a drop's
  credit and token return for a cycle without the return of a dead commit
  (``drops_waiting``), so the drop enters the shaper at ``credit_return``
  alone.
- The count and the credits owed select the dropped message as
  ``(count | set) & keep``, where ``set`` and ``keep`` are kept nets of the
  drop flop and ``exp_data`` that do not read the count. The first gate on
  the count then carries the whole new value, the comparison takes the
  count's register outputs as points, and every user of the count follows
  unchanged. The age bit takes the drop in the same form, with its arrival
  order kept as a net.
- The lane arbiter sets the winning fill's session bit in its lane register,
  in place of two won-lane flops ORed into the grant, so the lane registers
  keep their base names.
- One compare follows the lane select, which comes from registers, and its
  borrow ripples through blocks of 16 bits.

The patched bench passes its twelve runs. The comparison of both forms,
each pair on one base netlist:

.. list-table::
   :header-rows: 1

   * - Base netlist
     - Form
     - Patch points
     - New cells, step's count
     - Endpoints with copied cones
     - Cells that the patch adds
   * - 6839937 (make)
     - r43
     - 227
     - 2,759
     - 38
     - about 1,300
   * - c14555c
     - r43
     - 254
     - 2,963
     - 44
     - about 1,310
   * - c14555c
     - this one
     - 112
     - 1,032
     - 38
     - about 680
   * - the base run after c14555c, with bank changes not yet committed
     - r43
     - 253
     - 2,587
     - 38
     - about 1,190
   * - the same
     - this one
     - 97
     - 1,888
     - 40
     - 753

The routed base of this RTL does not exist yet, so we ran the patch stage
on the base run's placed database (``place.odb``, no clock tree) with the
patch of the last row, two threads and a scratch copy of the stage. New
flops there take the ``clk`` net itself, because no leaf exists, and the
repair on global routes (``eco_repair_routed``) was left out, since on a
database without a tree it would repair the base's own paths. The count is
therefore that of the patch before repair:

.. code-block:: text

   ECO: 753 cells added, 97 patch points, 21 register and macro pins reconnected
   ECO_SPARES: 277 of 753 cells took a spare within 20 um, 476 stay new, 0 were taken spares before
   ECO_SPARES: new for want of a spare in reach: AO21x1 71 INVx1 58 AND2x2 56 OAI21x1 50 NOR2x1 42 OR2x2 31 SDFHx1 16 OA211x2 14 OA21x2 13 XOR2x2 12
   ECO: 734 new cells on SLVT
   ECO_SPARES: 2 of 476 cells took a spare within 20 um, 474 stay new, 277 were taken spares before
   ECO_SIZE FAIL: 475 instances added or moved, above 300 (279 taken, 0 resized and 23 removed besides)

The 475 instances are 458 copied cells and gates of the point forms, 16 new
flops (three more took spare flops) and the renamed ``tx_valid_reg``. The kinds that find no spare are
those of the compare and of the count's select. The pool over the lock table holds 29 ``AO21x1`` and
no ``OAI21x1``, and the compare's ripple alone maps to about 60 and 45 of
them. So ECO A in this form adds 475 instances before any repair, against the
limit of 300, and the cells that the comparison leaves (about 285 in
``fill_wins``, 125 in the count's select, 120 in the banks) are what keeps
it over the limit, together with a pool whose kinds were chosen from an
earlier mapping. The stage took 24 min at 5.0 GB. Its timing reports mean
nothing on this database, because the unbuffered ``clk`` net gives arrival
times of tens of nanoseconds, so the setup of the new form is not known.

Hand-off views
--------------

``make handoff`` writes the views of the base revision and of every ECO
revision whose ``final.odb`` is finished (its ``final.done`` exists), each
into ``build/handoff/REV/``. Each OpenROAD session loads the final database
once and renames the scan-enable buffers in the same way, so the netlist and
the SPEF agree.

.. list-table::
   :header-rows: 1

   * - Session
     - Views
   * - views
     - netlist with and without supplies, abstract LEF, SPEF from extraction
   * - one for each mode
     - ``bletilla_gts_MODE.sdc`` from ``write_sdc``, and a model SDC without
       the driving cell on ``clk`` and ``pclk``
   * - one for each mode and corner
     - ``bletilla_gts_MODE_CORNER.lib`` from ``write_timing_model``, with that
       corner alone loaded

A timing model needs its own session because, with both corners loaded, the
fast model takes the slow clock-to-output delays. The driving cell is left
out of the model SDC because ``write_timing_model`` would add its delay on
the clock port to every arc. The hand-off SDC is written by the tool, so it
needs none of our constraint files or the SDC procedures of the sign-off command,
and make fails if it contains ``source`` or an install path. The GDS and the
pin order file are copied.

We ran ``make handoff`` on a copy of the r17 ``final.odb`` with 4 threads,
one session at a time.

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Peak memory
     - Worst setup and hold slack
   * - views
     - 73 s
     - 2.0 GB
     -
   * - SDC, ``func`` and ``shift``
     - 61 s, 56 s
     - 2.1 GB
     -
   * - ``func`` at SS
     - 78 s
     - 2.6 GB
     - -61.6 ps, 8.0 ps
   * - ``func`` at FF
     - 80 s
     - 2.6 GB
     - 301.1 ps, -6.4 ps
   * - ``shift`` at SS
     - 78 s
     - 2.6 GB
     - 5298.0 ps, 17.9 ps
   * - ``shift`` at FF
     - 75 s
     - 2.6 GB
     - 5618.4 ps, -6.4 ps

The ``func`` slacks equal those of the r17 sign-off run. In the two models
the delay from ``clk`` to ``exp_valid`` at the smallest load is 431 ps at SS
and 272 ps at FF.

Pin order
~~~~~~~~~

``doc/pin_order.csv`` is generated and committed. ``make pin-order`` writes
it again with ``flow/pin_order.tcl`` from the base ``final.odb``. It lists
every signal pin with its edge, its place along the edge (from the south on
the west and east edges, from the west on the north and south edges), its
layer and its centre. The committed file was written from the r17 final
database (596 pins).

``make check-pin-order`` holds the LEF of every hand-off folder to that file,
edge by edge and place by place (``flow/checks/check_pin_order.tcl``).
``make check-pin-order-fails`` swaps the shapes of ``prs0_valid`` and
``prs1_data[0]`` in one copy of the base LEF, and of ``prs0_valid`` and
``exp_valid`` in another, and expects both to fail. Both checks passed on
the base hand-off LEF of r17.

The whole run
-------------

``make signoff`` builds the base and both ECO revisions to GDS, runs the
sign-off command with ``--record`` on each (into ``build/signoff/full``,
``build/signoff/eco_b`` and ``build/signoff/eco_a``), counts each ECO's
instances and shifts its scan chains, builds the hand-off views of the three
revisions, and runs the own checks and the clock tree check with their
planted faults. ``SIGNOFF_REVS`` names the ECO revisions to take (both by
default, ECO B first) and ``SIGNOFF_REVS=`` leaves them out.

The command keeps every stage that an earlier call finished. A run that a
session end cut short goes on from where it stopped when the same command is
given again, from the same checkout or from a freshly laid checkout of the
same commit on the same build folder. A clean build needs an empty build
folder, for example ``build`` linked to a new empty folder. A step runs even
when an earlier one failed, unless it needs that step's results, and any
failure fails the target at the end.

What make redoes
~~~~~~~~~~~~~~~~

A checkout laid anew gives every file a new date, so make does not judge the
sources by their dates. ``flow/content.mk`` keeps a stamp in
``build/content/`` for each input of a stage:

- each source file, by its SHA-1 (``build/content/flow/pdn.tcl.sha1``);
- each make setting that changes a stage's result, by its value
  (``build/content/make/PLACE_DENSITY``);
- each tool, by its version line (``openroad -version``, ``yosys -V``,
  ``verilator --version``, ``signoff --version``), and the kit by its path
  ``FLOW_HOME``.

A stamp is rewritten only when what it holds changes, so its date moves with
the content alone. Every stage rule depends on its stamps and on the stage
before it.

A stage that writes its results under fixed names has a done stamp beside
them (``build/bletilla_gts/floorplan.done``,
``build/bletilla_gts_eco_a/eco_routed.done``, ``build/signoff/full.done``,
``build/handoff/base/views.done``), and later stages depend on that stamp.
The recipe removes the stamp first and writes it once the tool has ended
cleanly. A stage that is killed at any point, by SIGKILL too, leaves no stamp
even when its database looks whole, so the next call does it again from its
start, and the stages after it too. The GDS files and the hand-off copies are
written under a temporary name and renamed, as the ECO netlists and patch
files already were. A sign-off run that ends in SIGNOFF FAIL leaves no stamp,
so it runs again on the next call.

.. list-table::
   :header-rows: 1

   * - Stage
     - Settings in its key
     - Tools and kit in its key
   * - synthesis, base and ECO
     -
     - Yosys, ``FLOW_HOME``
   * - global placement
     - ``PLACE_DENSITY``, ``PLACE_TIMING_DRIVEN``
     - OpenROAD, ``FLOW_HOME``
   * - placement, global route, ECO stage
     - ``REPAIR_PASSES``
     - OpenROAD, ``FLOW_HOME``
   * - clock tree
     - ``CLOCK_TRUNK``, ``CLOCK_TRUNK_STAGES``, ``REPAIR_PASSES``
     - OpenROAD, ``FLOW_HOME``
   * - detailed route
     - ``ROUTE_ITERATIONS``, ``ANTENNA_ROUNDS``
     - OpenROAD, ``FLOW_HOME``
   * - finish
     - ``FINISH_STAGE``
     - OpenROAD, ``FLOW_HOME``
   * - changed registers of an ECO
     - ``ECO_REGISTERS_REV``, ``ECO_SIGNALS_REV``
     - Yosys, ``FLOW_HOME``
   * - ECO patch stage
     - ``ECO_SCRIPT``
     - OpenROAD, ``FLOW_HOME``
   * - ECO A repair
     - ``ECO_REPAIR_SETUP_MARGIN``
     - OpenROAD, ``FLOW_HOME``
   * - every other OpenROAD stage
     -
     - OpenROAD, ``FLOW_HOME``
   * - GDS
     -
     - ``PYTHON_EXE``, ``FLOW_HOME``
   * - sign-off run
     -
     - the command, Verilator, Yosys, OpenROAD, ``FLOW_HOME``,
       ``PDK_ROOT``

A sign-off run's sources are every tracked file in ``signoff/``, ``rtl/``,
``tb/``, ``model/`` and ``constraints/`` and the design file, and for an ECO
also its design file, its patched sources and the base ``close.odb``.

``THREADS`` and ``ECO_THREADS`` are in no key. A stage repeats its result
byte for byte only at the thread counts that made it (r25), but a result made
at other counts is as valid, and a route costs an hour and 40 GB. A run that
must repeat a record exactly is given that record's thread counts on an
empty build folder.

Note the following limits of the scheme:

- The own checks, the clock tree check's planted fault and the instance
  counts are verdicts and run on every call, beside the sign-off runs.
- The targets outside ``make signoff`` (the bench and model targets, the
  placement reports, the pictures, ``pin-order``) still go by file dates.
- A build folder from before these stamps has none, so its first call builds
  everything again.
- ``--record`` writes ``runs/signoff.csv`` in the checkout that ran the
  sign-off run. A later call from another checkout keeps that run and does
  not write the file again.
- ``openroad -version`` prints only the release (26Q2), so a rebuilt
  OpenROAD of the same release is not seen. The build folder must be emptied
  after such an update.

Order of the steps
~~~~~~~~~~~~~~~~~~

A detailed route needs about 40 GB of the machine's 47 GB, so each route runs
alone. A sign-off run needs 15 to 19 GB, so two run side by side once the last
route is done, and the last ECO's closing stage, the hand-off views and the
own checks take turns in a third job slot beside them. A third sign-off run
would bring the peak to about 49 GB by the figures below, taking 15 GB for
ECO A's run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Thread setting
     - Time
     - Peak memory
   * - synthesis
     - one thread
     - 2 min (r27)
     - 1.0 GB with floorplan and global placement (r31)
   * - floorplan, global and detailed placement
     - ``THREADS``
     - 20 min at 14 (r27)
     - not recorded
   * - clock tree
     - ``THREADS``
     - 5 min at 14 (r27)
     - not recorded
   * - global route
     - ``THREADS``
     - 15 min at 14 (r27)
     - not recorded
   * - detailed route
     - ``THREADS``
     - 69 min at 14 (r27)
     - 38.5 GB (r27)
   * - ECO stage, swaps alone
     - ``THREADS``
     - 8 min at 4 (r33)
     - 3.2 GB (r33)
   * - ECO stage with its route, where the swaps leave a miss
     - ``THREADS``
     - 66 min at 14 (r27)
     - 40.5 GB (r27)
   * - closing stage, finish and GDS
     - ``THREADS``
     - 9 min at 14 (r27)
     - not recorded
   * - base sign-off run
     - ``-j THREADS``
     - 85 min at 14 (r26)
     - 14.9 GB (r26)
   * - ECO synthesis
     - one thread
     - 116 s (r24), 109 s (r28)
     - 0.6 GB (r24, r28)
   * - changed registers, ECO B and ECO A
     - one thread
     - 171 s (r24), 701 s (r28)
     - 3.5 GB (r24), 3.6 GB (r28)
   * - patch stage, ECO B and ECO A
     - ``ECO_THREADS``
     - 208 s at 4 (r24), 1,076 s at 8 (r29)
     - 3.5 GB (r24), 4.6 GB (r29)
   * - ECO B route
     - ``THREADS``
     - 64 min at 14 (r24)
     - 39.2 GB (r24)
   * - ECO B closing stage, finish and GDS
     - ``ECO_THREADS``
     - 8 min (r24)
     - 3.3 GB (r24)
   * - ECO B sign-off run
     - ``-j THREADS``
     - 79 min at 12 (r24)
     - 18.9 GB (r24)
   * - ECO A first route
     - ``THREADS``
     - 57 min at 14 (r28)
     - 39.4 GB (r28)
   * - ECO A repair
     - ``ECO_THREADS``
     - 282 s at 8 (r30)
     - 4.5 GB (r30)
   * - ECO A second route
     - ``THREADS``
     - 59 min at 14 (r30)
     - 39.5 GB (r30)
   * - ECO A closing stage, setup round, finish and GDS
     - ``ECO_THREADS``
     - 12 min at 8 (r30)
     - 3.4 GB (r30)
   * - ECO A sign-off run
     - ``-j THREADS``
     - 74 min at 14, beside its hand-off views (r30)
     - not recorded
   * - hand-off views of one ECO
     - ``THREADS``
     - 9 min beside a sign-off run (r30)
     - under 3 GB a session (r26)
   * - base hand-off views and own checks
     - ``THREADS`` and one thread
     - 32 min at 14 (r27)
     - under 3 GB a session (r26)

``make signoff`` calls make again with ``-k -j 3`` (``SIGNOFF_JOBS``) on a
list of phases that ``.WAIT`` separates. Before the first phase every stamp
is renewed, which takes seconds. ECO A goes last, so that its closing stage
and setup round overlap the sign-off runs. The expected length of each part,
from the figures above:

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps
     - Expected length
   * - 1
     - base to global route, beside the ECO synthesis and changed-register
       steps
     - 42 min
   * - 2
     - base detailed route and ECO stage
     - 1 h 20 min where the swaps close the route, 2 h 15 min where it is
       routed again
   * - 3
     - base closing stage, finish and GDS, beside both patch stages
     - 25 min
   * - 4
     - ECO B route, closing stage, finish and GDS
     - 1 h 12 min
   * - 5
     - ECO A first route, repair and second route
     - 2 h 1 min
   * - 6
     - base and ECO B sign-off runs, and beside them ECO A's closing stage,
       finish and GDS, the base and ECO B hand-off views, the own checks, and
       ECO B's instance count and scan shift
     - about 1 h 30 min
   * - 7
     - ECO A sign-off run, hand-off views, instance count and scan shift,
       then the pin order of every hand-off LEF
     - about 1 h 15 min

That is about 9 h 20 min in all, or about 8 h 25 min where the swaps close
the base route, against about 12 h when the steps ran one after another. The patch stages were timed at 8 threads, and ``ECO_THREADS``
is 4 unless it is given. Two sign-off runs side by side at ``-j 14`` share 15
cores and have not been timed together, so phase 6 may take longer. A
session of 8 h therefore ends near the end of phase 6. The same command in
the next session keeps phases 1 to 5 and runs phases 6 and 7 again, about
2 h 45 min.

The phases keep the memory in bounds only while nothing else runs on the
machine. In r29 a route ran beside a CI run at low priority and took 68 min,
against 57 min in r28.
