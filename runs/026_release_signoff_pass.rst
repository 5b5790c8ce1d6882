make signoff of commit 61578b9: SIGNOFF PASS at both levels
============================================================

``make signoff`` ran from a fresh clone of commit 61578b9 with an empty
build folder and home folder, on 15 cores, from 00:14:47 to 02:28:21
(2 h 14 min). The checkout was not changed during the run. It ended:

.. code-block:: text

   signoff: tile: SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff: stripe: SIGNOFF PASS stripe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 0 steps failed

Both sign-off runs were given ``--record``, and runs/signoff.csv is the
file that they wrote. The project's own checks (scan shift, four-state
simulation, flat timing, SLVT share, outline, channels, IR sum and maps)
and ``make handoff`` passed in the same run.

Change from run 025
-------------------

Commit 61578b9 draws each 16 um bump landing as six M9 strips, 1.6 um wide
at a 2.88 um pitch, each cut onto the two M8 straps of its rail, because
the kit's deck allows M9 no wider than 2 um (M9.W.5, 35 markers in run
025's sign-off). The abstract's supply pins (six strips for each bump, 180
shapes for each rail), the IR feed points (12 cuts a landing, 360 for each
rail) and the floorplan check follow the strips. The check was seen to fail
on run 025's grid database ("1 landing strips of its rail, 16 cuts" at
every bump). Before the run, two probes were made on run 024's final
stripe, with its pixel delay buffers connected to their supplies (commit
d472b98) and its landings redrawn by the new script:

.. list-table::
   :header-rows: 1

   * - Probe
     - Square landings
     - Strips
   * - signoff ``ir``, VDD and VSS
     - 1.724% and 1.718%
     - 1.712% and 1.705%
   * - kit deck, rules of M8, V8, M9 and V9, whole GDS
     - 60 markers, all M9.W.5
     - 0 markers

Stage durations
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - tile synthesis, scan swap, floorplan, pins, grid
     - 124
     - 40,035 cells
   * - tile placement and scan stitch
     - 134
     -
   * - tile clock tree
     - 139
     -
   * - tile routing (14 threads)
     - 1,473
     - 20,898 markers at the first iteration, 0 at the end
   * - tile routed repair, finishing, final reports
     - 235
     - no miss on the extracted routes, so no change
   * - whole tile build
     - 2,123
     -
   * - tile sign-off (4 threads, beside the stripe)
     - 789
     - ``SIGNOFF PASS tile: 27 passed``
   * - tile scan shift and four-state simulation
     - 49
     - 8 of 8 chains, 3 of 3 outputs
   * - stripe tile views, synthesis, floorplan, grid, pixel band, spine
     - 154
     -
   * - stripe placement and scan stitch
     - 136
     -
   * - stripe clock trees and their repair
     - 305
     -
   * - stripe global routing and its repair
     - 1,224
     - overflow 0, setup -28.8 ps and hold +18.8 ps on the global routes, 3,929 hold buffers
   * - stripe detailed routing (12 threads)
     - 1,951
     - 9,017 markers at the first iteration, 0 at the end
   * - stripe extraction and routed ECO
     - 54
     - no miss on the extracted routes, so no change
   * - stripe final, timing reports, GDS, pictures
     - 245
     -
   * - whole stripe build
     - 4,029
     -
   * - stripe sign-off (12 threads)
     - 1,723
     - ``SIGNOFF PASS stripe: 29 passed``; drc 27 min of it
   * - stripe scan shift, four-state simulation, flat timing (beside)
     - 1,082
     - 9 of 9 chains, 5 of 5 outputs, flat timing pass
   * - own reports
     - 20
     - SLVT, outline, channels, IR sum, IR maps pass
   * - hand-off views and their readback
     - 119
     - every view read back

Timing
------

The stripe's routed ECO found nothing to repair this time: on the extracted
routes hold at FF was +2.1 ps, where run 024's database needed one hold
buffer for -16.1 ps. Its repair paths (DRT-1231, open nets, marker nets)
were therefore not exercised in this run. The tile came out with setup
+12.0 ps and hold +5.6 ps, the figures of run 023, where runs 024 and 025
gave +16.0 and +6.2 ps from the same commit's tile flow on the same thread
count. Runs 023 and 026 ran beside other work on the machine, runs 024
and 025 on a quiet one, so the tile's routing appears to depend on the load.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted, 5% OCV)
     - Tile
     - Stripe
     - Flat, both netlists
   * - setup at SS, ``func``
     - +12.0 ps
     - +66.9 ps
     - +12.0 ps
   * - hold at FF, ``func`` and ``shift``
     - +5.6 ps
     - +2.1 ps
     - +2.1 ps
   * - hold at SS
     - +10.2 ps (route report), +12.6 ps (sign-off)
     - +21.8 ps
     - +21.5 ps
   * - port skew at SS
     - 26.8 ps (of 50)
     - 19.7 ps core, 10.3 ps link
     -
   * - worst slew at SS
     - 266 ps (of 320)
     - 264 ps
     -

The stripe's hold minimum runs from ``u_decoder/cfg_data[28]`` to the
fan-out stage of merge pair 3. The margin goal of a few picoseconds after
extraction is met in the tile and not at the stripe's FF hold.

Power, IR and layout
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Stripe
   * - power at TT, ``test=workload``
     - 18.75 mW
     - 161.73 mW (150.0 mW in the tiles)
   * - IR drop at 1.0 times, VDD and VSS
     - 0.456% and 0.423% (of 0.6%)
     - 1.711% and 1.705% (of 1.8%)
   * - sum at 1.25 times (``make own-ir``)
     - 2.71% VDD, 2.66% VSS (of 3%)
     -
   * - die
     - 107.136 x 107.460 um, 11,512.8 um2
     - 984.042 x 134.190 um, 132,048.6 um2
   * - placed cells (functional)
     - 42,914
     - 29,757, and 373,069 with the tiles
   * - wire length
     - 261,262 um
     - 371,807 um
   * - router markers, drc, lvs
     - 0, pass, pass
     - 0, pass (278 of 1,386 windows), pass
   * - SLVT share
     - 0%
     - 0%

The IR maps are `ir_026_tile_VDD.png <ir_026_tile_VDD.png>`__,
`ir_026_tile_VSS.png <ir_026_tile_VSS.png>`__,
`ir_026_stripe_VDD.png <ir_026_stripe_VDD.png>`__ and
`ir_026_stripe_VSS.png <ir_026_stripe_VSS.png>`__. The routed stripe is
`stripe_routed_026.png <stripe_routed_026.png>`__, its global routing
congestion `stripe_congestion_026.png <stripe_congestion_026.png>`__ and
the routed tile `tile_routed_026.png <tile_routed_026.png>`__.

Release runs
------------

``signoff run --release`` ran on this build's checkout with its own output
folders, after ``make signoff``:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS stripe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open for either: signoff/pending is empty, and the record
check compared the figures with runs/signoff.csv (19 and 20 items).

What was not checked
--------------------

* The sign-off's drc check draws 278 of the stripe's 1,386 windows. The
  probe above ran the upper-metal rules on the whole GDS of run 024's
  stripe, not on this run's GDS.
* Six mutants survive at the stripe (8, 14, 91, 98, 100 and 105), above the
  bars; run 017 gives the reasoning for the earlier survivors.
* ``make model`` was not run: rumur is not installed on this machine (last
  run 019).
