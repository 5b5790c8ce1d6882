make signoff of commit e2c5997 again: second run of release 1.0.1
=================================================================

``make signoff`` ran a second time from a fresh clone of commit e2c5997,
with an empty build folder and home folder, on 15 cores, from 16:54:08 to
20:18:48 (3 h 25 min). It started when run 032's stripe had finished
detailed routing, so its tile build and tile sign-off shared the machine
with run 032's stripe sign-off, own checks, hand-off and release runs, and
its later steps with a CI run. The checkout was not changed during the run. It ended:

.. code-block:: text

   signoff: tile: SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff: stripe: SIGNOFF PASS stripe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 0 steps failed

The project's own checks and ``make handoff`` passed in the same run.

Same result as run 032
----------------------

Both runs produced the same databases. The flow's thread counts are fixed
(the tile routes on 12 threads, the stripe's global and detailed routing
on 12), and no stage reads the machine's load or core count, so the
sharing of the machine changed only the durations.

.. list-table::
   :header-rows: 1

   * - File
     - Runs 032 and 033
   * - tile ``2_1_scan.odb`` to ``6_final.odb``, ``6_final.def``,
       ``6_final.v``
     - same SHA-1 digests
   * - tile ``1_synth.v``
     - differs only in the clone's path in its source attributes
   * - tile ``6_final.gds``, SPEF
     - differ only in their time stamps
   * - stripe ``4_cts.odb``, ``5_1_global_route.odb``, ``5_route.odb``
     - same SHA-1 digests
   * - stripe ECO
     - no miss on the extracted routes in either run, so no change
   * - stripe ``6_final.odb``, ``6_final.def``, ``6_final.v``
     - same SHA-1 digests
   * - hand-off Liberty, LEF, SDC and netlist files
     - the same, byte for byte

The figures of both sign-off runs are equal, every one of the 214 tile
items and 251 stripe items in their reports word for word, and so are
the flat timing (setup +5.6 ps at SS, hold +4.8 ps at FF in both modes),
the IR sum (2.706% VDD, 2.673% VSS at 1.25 times) and the hand-off
read-back lines. The figures of release 1.0.1 therefore have no spread
between builds at these thread counts. Run 032 gives them in full.

Stage durations
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Run 033 (s)
     - Run 032 (s)
   * - tile synthesis, scan swap, floorplan, pins, grid
     - 107
     - 107
   * - tile placement and scan stitch
     - 121
     - 113
   * - tile clock tree
     - 159
     - 130
   * - tile routing (12 threads)
     - 2,850
     - 1,801
   * - tile routed repair, finishing, final reports, pictures
     - 301
     - 314
   * - whole tile build
     - 3,568
     - 2,465
   * - tile sign-off (4 threads, beside the stripe)
     - 1,048
     - 981
   * - stripe tile views, synthesis, floorplan, grid, pixel band, spine
     - 220
     - 201
   * - stripe placement and scan stitch
     - 186
     - 163
   * - stripe clock trees and their repair
     - 429
     - 405
   * - stripe global routing and its repair
     - 1,522
     - 1,169
   * - stripe detailed routing (12 threads)
     - 2,295
     - 1,783
   * - stripe extraction and routed ECO
     - 65
     - 52
   * - stripe final, timing reports, GDS, pictures
     - 254
     - 197
   * - whole stripe build
     - 4,971
     - 3,970
   * - stripe sign-off (12 threads)
     - 2,745
     - 2,898
   * - stripe scan shift, four-state simulation, flat timing (beside)
     - 2,020
     - 1,760
   * - own reports
     - 24
     - 36
   * - hand-off views, their readback and the 12 SDC sessions
     - 972
     - 1,076
   * - whole ``make signoff``
     - 12,280
     - 10,445

The tile's routing took 47 minutes here against 30 in run 032, because
it ran beside run 032's 12-thread stripe sign-off; the router gave the
same wires.

What was not checked
--------------------

* The two runs shared the machine for most of run 033, so neither gives
  the duration of a run on a quiet machine. Run 026 (2 h 14 min) is the
  nearest figure for that.
* ``signoff run --release`` was run on run 032's build only.
