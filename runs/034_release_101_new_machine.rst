Release 1.0.1 rebuilt on a new machine
======================================

The machine was replaced, so its build cache was empty. ``make signoff`` ran
from a fresh clone of commit bc4c6bb (release 1.0.1's files with later
changes to the README, run records and one comment), with an empty build
folder and home folder, on 15 cores, from 21:57:07 to 01:16:42 (3 h 20 min). It shared
the machine with the release 1.1 work (bench and mutant runs of the patched
sources, the configuration packet model and the ECO's first routing), so
its durations are not those of a quiet machine. It ended SIGNOFF PASS at
both levels, with every own check passing:

.. code-block:: text

   signoff: tile-build passed in 2750 s
   signoff: tile-signoff passed in 1039 s
   signoff: stripe-build passed in 5015 s
   signoff: own-flat-timing passed in 1686 s
   signoff: stripe-signoff passed in 3245 s
   signoff: own-reports passed in 36 s
   signoff: handoff passed in 929 s
   signoff: 0 steps failed
   SIGNOFF PASS stripe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The sign-off's figures are those of run 032: tile setup +5.6 ps at SS and
hold +4.8 ps at FF, stripe +66.3 ps and +10.4 ps, power 18.79 and 162.12 mW,
14,161 synthesised stripe cells. Each run's ``--record`` rewrote
``runs/signoff.csv`` in the clone, and the file came out unchanged.

This build is the start of release 1.1's ECO: its routed stripe
(``build/stripe/6_final.odb``) and synthesised netlist are the ones that the
ECO's stages read.

.. list-table:: Stripe stages, seconds
   :header-rows: 1

   * - Stage
     - Threads
     - Run 034
   * - global placement
     - 4
     - 134
   * - clock tree and its repair
     - 4
     - 406
   * - global routing and repair
     - 12
     - 1,655
   * - detailed routing
     - 12
     - 2,271
   * - routed ECO (no repair needed)
     - 12
     - 41
