First make signoff from a clean checkout
========================================

``make signoff`` ran once from a fresh clone of commit a02967b, with its own
empty build folder, an empty home folder and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` set. The clone was advanced to commit
7a9b4c5 before its tile reached the routed repair stage. That commit
changed only ``flow/tile/eco.tcl``, so every earlier stage had the same
inputs at both commits.

What ran
--------

The tile went through synthesis, floorplan, placement, clock tree and
routing with the same figures as the working build of run 010, stage for
stage, at the same thread counts:

.. code-block:: text

   Lanes: 1 at each end of the south strip, 10 in the band.
   worst slack max -29.69         (global routes, before repair)
   worst slack max 11.09          (global routes, after repair)
   worst slack min 6.01
   [INFO DRT-0199]   Number of violations = 21128.
   [INFO DRT-0199]   Number of violations = 4638.

The routed repair stage of 7a9b4c5 then removed every signal wire to route
the tile again from the guides, and global routing stopped:

.. code-block:: text

   ECO: 211 cells added, 358 nets changed.
   Total cells:                   42211
   Diamond Move Success:          42211 (100.00%)
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   tile: eco failed, see build/tile/logs/eco.log

The run went on as ``scripts/signoff.sh`` intends, each step failing for the
missing database:

========================== ====== =============================================
Step                       Result Note
========================== ====== =============================================
tile-build                 fail   GRT-0232 in the routed repair, after 73 min
tile-signoff               fail   function groups passed (design, bench,
                                  coverage, mutants, goals); the rest found no
                                  ``6_final.odb``
stripe-build               fail   the same tile stage, run again by make
stripe-signoff             fail   function groups passed (design, bench,
                                  coverage, mutants, goals); no stripe
                                  database
own-scan                   fail   no tile database
own-xcheck                 pass   four-state simulation at both levels
own-reports                fail   no sign-off reports to read
handoff                    fail   no tile database
========================== ====== =============================================

The whole run took 95 minutes and ended ``signoff: 7 steps failed``.

Fix
---

Commit a8b68ad takes the routed repair out of the normal path. The routing
stage repairs slew 25% under the limit on the global routes, before and
after its timing repair, because the 68 nets over the limit were already
over it there (up to 499 ps) and extraction read 1.02 to 1.29 times the
estimate. The repair stage keeps the routes when the extracted ones miss
nothing, and otherwise routes only the changed nets.

Not run
-------

No stage after the tile's routing ran in this run, so it gives no figure of
the stripe, the flat timing, the IR maps or the hand-off views. The next
``make signoff`` from a clean checkout is the first that can reach GDS at
both levels; at this run's pace it takes about four and a half hours.
