make signoff of commit e2c5997: first run of release 1.0.1
==========================================================

``make signoff`` ran from a fresh clone of commit e2c5997 with an empty
build folder and home folder, on 15 cores, from 15:10:46 to 18:04:51
(2 h 54 min). The checkout was not changed during the run. It ended:

.. code-block:: text

   signoff: tile: SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   signoff: stripe: SIGNOFF PASS stripe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: 0 steps failed

Both sign-off runs were given ``--record``, and runs/signoff.csv is the
file that they wrote. The project's own checks (scan shift, four-state
simulation, flat timing, SLVT share, outline, channels, IR sum and maps)
and ``make handoff`` passed in the same run. Run 033, the second run of
the same commit, started in its own clone at 16:54, when this run's
stripe had finished detailed routing, so this run's stripe sign-off, own
checks and hand-off shared the machine with run 033's tile build.

Changes from run 026
--------------------

The RTL is unchanged since release 1.0. The tile mirrors its cells in name
order (run 027), ``make signoff`` routes the tile on the 12 threads of the
tile's makefile, the stripe's clock tree stage brings the spine head's tap
10 ps later than the spine taps (run 030), the routed ECO works in a window
(run 029), ``make handoff`` writes and reads back stand-alone SDCs and
checks the Liberty views' arcs, and the benches have the run
``test=scan_gate`` (run 028).

Stage durations
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - tile synthesis, scan swap, floorplan, pins, grid
     - 107
     - 40,035 cells
   * - tile placement and scan stitch
     - 113
     -
   * - tile clock tree
     - 130
     -
   * - tile routing (12 threads)
     - 1,801
     - overflow 0; 21,084 markers at the first iteration, 0 at the end
   * - tile routed repair, finishing, final reports, pictures
     - 314
     - no miss on the extracted routes, so no change
   * - whole tile build
     - 2,465
     -
   * - tile sign-off (4 threads, beside the stripe)
     - 981
     - ``SIGNOFF PASS tile: 27 passed``
   * - tile scan shift and four-state simulation
     - 50
     - 8 of 8 chains, 3 of 3 outputs
   * - stripe tile views, synthesis, floorplan, grid, pixel band, spine
     - 201
     -
   * - stripe placement and scan stitch
     - 163
     -
   * - stripe clock trees and their repair
     - 405
     -
   * - stripe global routing and its repair
     - 1,169
     - overflow 0, setup -7.3 ps and hold +17.9 ps on the global routes,
       3,859 hold buffers
   * - stripe detailed routing (12 threads)
     - 1,783
     - 8,980 markers at the first iteration, 0 at the end
   * - stripe extraction and routed ECO
     - 52
     - no miss on the extracted routes, so no change
   * - stripe final, timing reports, GDS, pictures
     - 197
     -
   * - whole stripe build
     - 3,970
     -
   * - stripe sign-off (12 threads, beside run 033 from 16:54)
     - 2,898
     - ``SIGNOFF PASS stripe: 29 passed``
   * - stripe scan shift, four-state simulation, flat timing (beside)
     - 1,760
     - 9 of 9 chains, 5 of 5 outputs, flat timing pass
   * - own reports
     - 36
     - SLVT, outline, channels, IR sum, IR maps pass
   * - hand-off views, their readback and the 12 SDC sessions
     - 1,076
     - every view read back

Repeatability
-------------

Every tile database from ``2_1_scan.odb`` to ``6_final.odb``, and the
final DEF and netlist, have the same SHA-1 digests as those of the two
builds of commit 9c71318 in run 027, whose tile flow this commit keeps.
The synthesised netlists differ only in the clone's path in their source
attributes, the GDS files only in their time stamps. The stripe's ``4_cts.odb``,
``5_1_global_route.odb`` and ``5_route.odb`` are byte for byte those of
run 030's trial build of the clock tree change, which ran the same stage
scripts one by one at the flow's thread counts. Run 033 compares the whole
of this run with a second ``make signoff``.

Timing
------

The routed stripe needed no ECO: the hold at FF on the extracted routes
was +10.4 ps, where run 026 kept +2.1 ps. The paths that set run 026's
minimum and run 024's miss, from the spine head to the fan-out stage and to
the spine taps, now keep at least +13.5 ps (``u_fanout/g_pair[2]`` to the
skid buffer of tap 3). The stripe's worst hold path runs from the reset
tree's register of tile 5 to a scan input of tap 3's skid buffer. The tile
keeps the margins of run 027's builds.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted, 5% OCV)
     - Tile
     - Stripe
     - Flat, both netlists
   * - setup at SS, ``func``
     - +5.6 ps
     - +66.3 ps
     - +5.6 ps
   * - hold at FF, ``func`` and ``shift``
     - +4.8 ps
     - +10.4 ps
     - +4.8 ps
   * - hold at SS
     - +18.1 ps (route report), +19.0 ps (sign-off)
     - +30.4 ps
     - +19.0 ps
   * - port skew at SS
     - 35.9 ps (of 50)
     - 7.2 ps core, 8.5 ps link
     -
   * - worst slew at SS
     - 268 ps (of 320)
     - 299 ps
     -

.. code-block:: text

   tile   setup/func/SS  0.005641 ns  u_ranker/selected[5]$_SDFF_PP0_/QN to u_ranker/next_pixel[23]$_DFFE_PP_/D
   tile   hold/func/FF   0.004824 ns  u_crossbar/word_p1[32]$_DFF_P_/QN to u_crossbar/word_p2[35]$_DFF_P_/SI
   stripe setup/func/SS  0.066312 ns  g_relay[2].g_station[2].u_station/out_valid$_SDFFE_PN0P_/QN to g_relay[2].g_station[2].u_station/u_skid_gate/u_icg/ENA
   stripe hold/func/FF   0.010356 ns  core_reset_tile_n[5]$_DFF_P_/QN to g_relay[3].g_station[1].u_station/skid_data[7]$_DFF_P_/SI

The flat timing's minimum in both modes lies inside the tile. Its
worst tile hold path at FF is a scan hop of the crossbar (4.8 ps), below
the 5 ps aimed at for the stripe, with the 8 ps hold uncertainty already
taken.

Power, IR and layout
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Stripe
   * - power at TT, ``test=workload``
     - 18.79 mW
     - 162.12 mW
   * - IR drop at 1.0 times, VDD and VSS
     - 0.448% and 0.431% (of 0.6%)
     - 1.717% and 1.708% (of 1.8%)
   * - sum at 1.25 times (``make own-ir``)
     - 2.71% VDD, 2.67% VSS (of 3%)
     -
   * - die
     - 107.136 x 107.460 um, 11,512.8 um2
     - 984.042 x 134.190 um, 132,048.6 um2
   * - placed cells (functional)
     - 42,958
     - 29,657, and 373,321 with the tiles
   * - wire length
     - 261,304 um
     - 370,715 um
   * - router markers, drc, lvs
     - 0, pass, pass
     - 0, pass (278 of 1,386 windows), pass
   * - SLVT share
     - 0%
     - 0%

The IR maps are `ir_032_tile_VDD.png <ir_032_tile_VDD.png>`__,
`ir_032_tile_VSS.png <ir_032_tile_VSS.png>`__,
`ir_032_stripe_VDD.png <ir_032_stripe_VDD.png>`__ and
`ir_032_stripe_VSS.png <ir_032_stripe_VSS.png>`__. The routed stripe is
`stripe_routed_032.png <stripe_routed_032.png>`__, its global routing
congestion `stripe_congestion_032.png <stripe_congestion_032.png>`__ and
the routed tile `tile_routed_032.png <tile_routed_032.png>`__.

Release runs
------------

``signoff run --release`` ran on this build's checkout with its own output
folders after ``make signoff``, beside run 033:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS stripe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open for either: signoff/pending is empty, and the record
check compared the figures with runs/signoff.csv (19 and 20 items).

What was not checked
--------------------

* The sign-off's drc check draws 278 of the stripe's 1,386 windows and 36
  of the tile's 121.
* Mutants 8, 14, 91, 98 and 105 survive at the stripe and 107 at the tile,
  above the bars; run 017 gives the reasoning. Mutant 100 is killed only by
  the extra bench of ``test=scan_gate``, so the design's own bench alone,
  which binds at a release, catches 16 of the stripe's 20 control mutants
  (80%).
* The routed ECO had nothing to repair, so its repair paths were not run
  in this build (run 029 ran them on run 024's database).
