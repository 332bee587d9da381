r42: rate and cascade figures over 1,024 seeds
==============================================

The rate and cascade rows of ``signoff/pending`` gave the figure of one
seed, or the extreme of a sweep of 4 to 41 seeds. This run draws each of
their stimuli with seeds 1 to 1,024 and lists the least favourable figure of
each, so that every listed figure is one that the design meets on every
seed tried.

What ran
--------

The bench of e9e0f7f (the RTL, bench and model of this commit), built once
with ``make -f tb/depth.mk DIR/bench MEASURE_DIR=DIR`` in a scratch folder,
ran ``+test=workload``, ``+test=rates`` and ``+test=cascade`` with
``+seed=1`` to ``+seed=1024`` and ``+period_ns=1.25``, and ``+test=full_arms``
with the same seeds, six runs side by side. Each figure was read from the
run's log (the workload's ``workload: SLOT_SHIFT`` lines, the rates run's
``FIGURE`` and ``rates:`` lines, the cascade's ``NOTE cascade`` lines); a
log without the line stops the summary.

The mix of the rates run takes its handles in a fixed order, so its figure
is 1.950 on every seed, and so is ``slot_mix``, whose ticks are fixed as
well; ``mix_spread``, which draws its ticks, also gives 1.950 on seeds 1 to
256. To draw the mix itself, a scratch copy of the bench (not kept) takes
each request's handle at random among the handles of the bank that the
fixed order gives it, so that consecutive requests still go to different
banks, and ran ``+test=slot_mix`` with seeds 1 to 1,024. Drawing the ticks
inside each slot at random instead left the figure at 1.950.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stimulus
     - Seeds 1 to 1,024
     - Least favourable, seed
     - Before (row)
   * - workload events, ``SLOT_SHIFT`` 6, ticks 20 to 28 slots ahead
     - 1.287 to 1.350
     - 1.287, 104
     - 1.313 (seeds 0 to 4)
   * - workload events, ``SLOT_SHIFT`` 10, ticks 1 to 2 slots ahead
     - 1.324 to 1.378
     - 1.324, 175
     - 1.348
   * - workload expiries, ``SLOT_SHIFT`` 6
     - 0.259 to 0.283
     - 0.259, 497
     - 0.275
   * - workload expiries, ``SLOT_SHIFT`` 10
     - 0.274 to 0.288
     - 0.274, 125
     - 0.284
   * - 1,024 random arms behind 1,024 spread ones (rates run)
     - 1.400 to 1.611
     - 1.400, 951
     - 1.581 (default seed)
   * - 2,048 random arms into an empty wheel (``full_arms``)
     - 1.429 to 1.591
     - 1.429, 915
     - 1.437 (seeds 1 to 41)
   * - mix with handles drawn within their bank (scratch bench)
     - 1.919 to 1.949
     - 1.919, 415
     - 1.950
   * - level 1 cascade, cycles
     - 2,452 to 2,476
     - 2,476, 550
     - 2,471 (seeds 1 to 16)
   * - level 2 cascade, cycles
     - 2,880 to 2,900
     - 2,900, 59
     - 2,892 (seeds 1 to 16)
   * - moving modifies to a later slot (rates run)
     - 0.985 to 1.067
     - 0.985, 985
     - 1.031 (default seed)
   * - moving modifies to an earlier slot (rates run)
     - 1.036 to 1.116
     - 1.036, 719
     - 1.085 (default seed)
   * - keeping modifies (rates run)
     - 1.999 to 2.001
     - 1.999, 551 seeds
     - 2.001 (default seed)

The other rates of the rates run are the same on every seed: spread arms
1.595, cancels 2.003, fills with triggers 2.001, partial fills, marks, full
fills and disarming triggers 1.000, expiries 0.500 spread and 0.250 in one
bank.

Moves to a later slot fall below their rate of 1.0 on 9 seeds (26, 58, 68,
374, 499, 506, 815, 885 and 985), and keeping modifies below 2.0 on 551.
The rates run's own seed meets both, so sign-off passes the two goals; the
README lists them as open. Every rates and cascade run passed its bench
checks. The workload run failed its floors (1.34 events at ``SLOT_SHIFT``
10, 0.27 expiries) on 371 of the 1,024 seeds and passed them on its own
seed. The bench calls those floors ones under the listed figures, which no
longer holds; they stay as they are until the next change of the bench,
since a bench change makes both ECO revisions again.

The ECO revisions
-----------------

The patched benches of ECO A (the form of f81bacb) and of ECO B, each built
in the same way from its patched copy of the RTL, bench and model, ran the
workload, rates, cascade and ``full_arms`` with seeds 1 to 256. Their
workload and cascade figures equal the base's seed for seed, and their
rates figures lie in the same ranges as the base's over those seeds, so
the ECO rows that point to the base rows hold on these seeds too. The
scratch mix with drawn handles ran on the base alone.

Where the rows changed
----------------------

``signoff/pending`` now gives for the workload 1.287 events and 0.259
expiries, for random arms 1.400, for the mix 1.919 and for the cascades
2,476 and 2,900 cycles, each with its seed range; the README's table and
open list quote the same figures.
