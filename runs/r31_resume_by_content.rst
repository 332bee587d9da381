r31: make signoff resumed by content
====================================

``make signoff`` takes about 12 h on this machine when its steps run one
after another, and a session here ends at 8 h, with every process. Make
judged each stage by file dates, so a checkout laid anew made every finished
stage look stale, and ``make signoff`` cleaned the build folder at its start
in any case. A stage cut while it wrote its database left a file that a
later call could take as finished.

Since c7c99fd, make judges a stage by the content of its inputs: each
source file, each make setting that changes the stage's result, the tool
versions and the kit path have stamps in ``build/content/`` that change only
with what they hold, and each stage writes a done stamp last
(``doc/flow.rst``, *The whole run*). ``make signoff`` no longer cleans, and
the Makefile gives ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` their
build-machine paths when the environment has none. This run tried the scheme
by hand on the stages through global placement, as a new user would.

The run
-------

Two clones of c7c99fd were made in a scratch folder, each with ``build``
linked to the same empty folder. Every call was

::

   env -i PATH=$PATH HOME= make global-place THREADS=3

with the changes below, in the first clone for step 1 and in the second
clone after it. The times are those of ``/usr/bin/time`` around the call.

.. list-table::
   :header-rows: 1

   * - Step
     - What make did
     - Time
   * - 1. first clone, empty build folder
     - synthesis (88,856 logic cells), floorplan (46.1%), global placement;
       1.0 GB at the peak
     - 145 s (75, 21 and 48 s)
   * - 2. second clone, same build folder
     - nothing
     - 0.37 s
   * - the same with ``THREADS=2``
     - nothing
     - 0.34 s
   * - 3. ``touch`` on ``flow/floorplan.tcl``, ``flow/pdn.tcl``,
       ``flow/global_place.tcl``, ``rtl/*.sv``, ``constraints/*.sdc``
     - nothing
     - 0.36 s
   * - 4. a comment line added to ``flow/pdn.tcl``
     - floorplan and global placement, synthesis kept
     - 69 s
   * - 5. a comment line added to ``flow/floorplan.tcl``, the call's
       process group killed with SIGKILL 10 s into the floorplan
     - ``floorplan.done`` gone; the floorplan database of step 4 and
       ``global_place.done`` left
     -
   * - 6. the same call again
     - floorplan and global placement
     - 68 s
   * - 7. a second comment line in ``flow/pdn.tcl``, SIGKILL as soon as
       the date of ``floorplan.odb`` changed
     - ``floorplan.odb`` written whole (52,915,726 bytes), no
       ``floorplan.done``
     -
   * - 8. the same call again
     - floorplan and global placement
     - 66 s
   * - 9. a comment line added to ``flow/global_place.tcl``, SIGKILL 25 s
       into global placement
     - ``global_place.done`` gone, the database of step 8 left
     -
   * - 10. the same call again
     - global placement from its first iteration
     - 51 s
   * - 11. ``PLACE_DENSITY=0.61``, then without it
     - global placement each time
     - 49 s, 55 s
   * - 12. ``FLOW_HOME=/opt/orfs/flow/`` (the same kit), then without it,
       then once more
     - all three stages each time, then nothing
     - 149 s, 150 s, 0.29 s
   * - 13. ``make ci-early THREADS=3`` in the first clone
     - floorplan and global placement (the scripts of the first clone
       differ from the second's), the CI checks, ``signoff run --early``
     - 266 s

After the kill of step 9 the build folder held

.. code-block:: text

          0 19:01:13 floorplan.done
   52915726 19:01:12 floorplan.odb
   53610992 19:02:00 global_place.odb
          0 18:56:19 synth.done

and the global placement log ended in its 80th iteration:

.. code-block:: text

   Iteration | Overflow |     HPWL (um) |  HPWL(%) |   Penalty | Group
          80 |   0.7989 |  5.606900e+05 |   -0.09% |  7.60e-12 |

The call of step 10 placed again from iteration 0 (overflow 0.9240) to
iteration 410. In step 7 the kill came after the database was written and
before the call ended, so the database was whole but had no stamp, and
step 8 made it again. Step 13 ended as CI does:

.. code-block:: text

   CONSTRAINTS PASS flow
   CONSTRAINTS PASS func
   CONSTRAINTS PASS shift
   FLOORPLAN PASS
   FLOORPLAN FAIL (1)          (the planted east-edge pin)
   PASS  placement    2 of 2 items passed, 9 s
   PASS  constrained  19 of 19 items passed, 165 s
   SIGNOFF PARTIAL bletilla_gts (not signed off): 4 passed; not applicable: lock; not run: design, bench, ...

Before and after
----------------

A fresh clone of 76e5ed6, the commit before the change, on the same
finished build folder would redo every stage: ``make -n global-place``
there lists synthesis, floorplan and global placement.

.. list-table::
   :header-rows: 1

   * - Case
     - 76e5ed6
     - c7c99fd
   * - fresh checkout, finished build folder
     - every stage again
     - nothing, 0.37 s
   * - stage cut after it wrote its database
     - database taken as finished
     - stage again from its start
   * - ``make signoff``
     - build folder cleaned first
     - finished stages kept
   * - empty environment
     - stops in synthesis without ``FLOW_HOME`` (r27)
     - builds (steps 1 to 13)

What was not run
----------------

- ``make signoff`` itself, which needs about 9 h 20 min and 40 GB by the
  figures in ``doc/flow.rst``. Its order (each route alone, at most two
  sign-off runs at once, a failed ECO B route leaving ECO A's routes and the
  other sign-off runs to go on, a second checkout redoing no stage, a route
  killed by SIGKILL done again with the later ECO B stages) was tried once
  with stand-in commands that only wrote the files each stage names. That
  try is not kept.
- The stages after global placement, the sign-off runs and the hand-off
  views were not cut and resumed with the real tools.
- A change of a tool version was not tried, since the tools are those of
  the machine.
