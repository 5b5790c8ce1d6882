Tile SIGNOFF PASS from a clean checkout
=======================================

``make signoff`` ran from a fresh clone of commit 783fd4a, with its own
empty build folder, an empty home folder and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` set.

What ran
--------

The tile came whole from one ``make`` run for the first time. Every stage
gave the figures of run `010 <010_tile_south_strip.rst>`__ (commit a8b68ad)
at the same thread counts, and the final timing report of the routed tile
was identical to that run's.

.. code-block:: text

   signoff: tile-build passed in 2889 s
   [INFO DRT-0199]   Number of violations = 0.
   SIGNOFF PASS tile: 28 passed

=============================== ==========================
Step                            Result
=============================== ==========================
tile-build (8 and 12 threads)   pass, 48 minutes
tile-signoff (4 threads)        ``SIGNOFF PASS tile``, 16 minutes
stripe-build                    reached detailed routing
stripe-signoff                  not started
own checks and hand-off         not started
=============================== ==========================

Not run
-------

The machine was shut down while the stripe was in detailed routing, which
ended every step of the run. No stripe database, stripe sign-off, flat
timing, IR map or hand-off view came from it, and its logs were lost with
the machine. The stripe's figures on the same tile come from run
`014 <014_stripe_on_signed_off_tile.rst>`__.
