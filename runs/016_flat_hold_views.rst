Flat hold on the pixel inputs: tile views without parasitics, and delay chains
==============================================================================

Run 015's flat timing of the stripe with its eight routed tiles missed hold
in mode ``func`` on the pixel inputs alone. This record gives the diagnosis,
the two fixes of commit 410cc75, and the stripe rebuilt with them.

Diagnosis
---------

All 2,334 failing endpoints at SS were pixel port registers: 512 each in
tiles 2 and 3, 506 in tile 4, 401 in tile 5, 402 in tile 6 and one in tile
0. The worst path, read from run 015's flat session at SS:

.. code-block:: text

   Startpoint: px_hit[261] (input port clocked by core_clk)
   Endpoint: g_tile[2].u_tile/u_pixel_port/hit[5]$_DFF_P_
                 814.4  814.4   clock network delay (propagated)
                  50.0  864.4 v input external delay
      1.3   14.0   27.7  894.3 v input240/Y (BUFx2_ASAP7_75t_R)
      0.6   10.7   27.0  921.3 v g_tile[2].u_tile/input127/Y (BUFx2_ASAP7_75t_R)
                 941.4  941.4   clock network delay (propagated)
                   8.0  949.4   clock uncertainty
                   0.0  949.4   clock reconvergence pessimism
                   6.7  956.1   library hold time
                       -34.8   slack (VIOLATED)

The same endpoint in the stripe's own sign-off timing (run 015, ``slack``
group, func SS) passed by +23.8 ps, against a hold arc of 195.4 ps in the
tile's slow view. Two causes make up the gap.

1. The tile's views had no wire parasitics. ``tile_views.tcl`` ran
   ``extract_parasitics`` and then ``write_timing_model``, but OpenROAD's
   timer reads extracted parasitics only from a SPEF; a session that
   repeated the view script's steps reported ``Found 42767 unannotated
   drivers`` and a clock arrival of 213.2 ps at ``hit[5]``'s register,
   where the tile's sign-off SPEF gives 273.9 ps. The view's hold arc at
   ``px_hit[5]`` was 194.7 ps (fall) and is 257.0 ps with the SPEF read
   back. The stripe's tree balanced the tiles against the shorter view
   insertion (229.2 ps at SS, 135.9 ps at FF), so in flat timing the tile
   registers came about 36 ps after the spine's at SS (mean 870.0 ps
   against 833.9 ps), where the tree had meant them to come before.

2. Flat timing derates the whole clock path, about 870 ps at SS, 5% early
   at the budget's reference register and 5% late at the capturing
   register, and the two paths share no common point that OpenSTA credits
   (reconvergence pessimism 0.0 above). The stripe's own timing derates
   only the trunk up to the tile's clock pin, because a view's check arcs
   hold the tile's tree at nominal delay. A pixel input reaches its
   register through two buffers only, about 55 ps at SS, so the 50 ps
   budget leaves nothing for that spread.

The other 4,576 drivers that flat timing left without parasitics are the
572 ``clkload*`` cells of each tile copy, whose outputs drive nothing (a
tile-only session listed all 572 as ``clkload<n>/Y``).

Fixes (commit 410cc75)
----------------------

- ``flow/stripe/tile_views.tcl`` writes the extracted parasitics to a SPEF
  and reads it back before ``write_timing_model``, and stops when more
  than 1% of the tile's drivers stay unannotated. With the old steps the
  check stopped the view script (``42767 drivers without parasitics ...,
  more than 2146``); with the SPEF read back it counts the 572 clock-load
  cells.
- ``flow/stripe/pixel_buffers.tcl`` puts three BUFx2 behind each pixel
  port buffer, in the band's next seven rows under each pin, so that every
  pixel input reaches its tile through four buffers. At FF, where the miss
  was 21.3 ps, three buffers add about 38 ps.
- ``scripts/check_stripe_floorplan.tcl`` traces a tile pin back through
  the chain to its port and admits the chain's buffers in the band. It
  was run on a placed database with a foreign buffer added in the band and
  failed there (``1 others intruder_test``).

Stripe build
------------

The stripe was rebuilt from a clean clone of commit 410cc75 on run 015's
tile build, copied with its stamps. The tile's inputs had not changed, and
the tile's targets were held with ``make -o``, so only the stripe was
built, from its tile views on. The views now give the tile's tree its
extracted insertion, and the trunk was balanced against it:

.. code-block:: text

   tile-views: SS parasitics read from build/stripe/tile-views/tdcr_tile_SS.spef, 572 drivers without parasitics
   stripe: placed 4096 pixel buffers in the band, 27 of them shifted past a tap
   stripe: chained 12288 delay buffers behind 4096 pixel buffers on 7 rows, 183 cells shifted in all
   stripe: tile insertion delay at SS 245.5 to 310.0 ps        (run 015: 199.4 to 259.0 ps)
   stripe: tile insertion delay at FF 151.2 to 189.1 ps        (run 015: 118.8 to 152.9 ps)
   stripe: balance round 4, spine target 568.4 ps at FF, 0 buffers added

Global routing repaired 84 slew misses and inserted 568 hold buffers,
against 4,166 in run 015, and ended at +18.2 ps setup and +18.5 ps hold.
Detailed routing took 97 minutes on 12 threads (markers 9,222, 2,273,
1,965, 250, 78, 28, 28, 14, then 4 for six iterations, then 0; peak memory
30.6 GB). The extracted routes missed hold at FF on paths inside the
stripe, and the routed repair added 11 buffers:

.. code-block:: text

   stripe: routed, setup at SS: WNS     61.9 ps  TNS        0.0 ps
   stripe: routed, setup at FF: WNS    324.8 ps  TNS        0.0 ps
   stripe: routed, hold at SS: WNS     12.9 ps  TNS        0.0 ps
   stripe: routed, hold at FF: WNS    -17.0 ps  TNS      -58.7 ps
   stripe: repaired, estimated, hold at FF: WNS      5.3 ps  TNS        0.0 ps
   stripe: 11 cells added, 0 resized or moved, 0 removed
   stripe: 22 nets to route again

The repair's detailed routing took eight to twenty minutes an iteration
on the markers of the unchanged routes (567, 485, 481, 481), so the first
attempt, capped at ten iterations, was stopped after two, and commit
3f6d1ca caps it at four; the stage ran again from the routed database:

.. code-block:: text

   stripe: 22 nets routed again, 481 router markers left
   stripe: ECO routed, setup at SS: WNS     61.9 ps  TNS        0.0 ps
   stripe: ECO routed, setup at FF: WNS    324.9 ps  TNS        0.0 ps
   stripe: ECO routed, hold at SS: WNS     26.8 ps  TNS        0.0 ps
   stripe: ECO routed, hold at FF: WNS      3.3 ps  TNS        0.0 ps

The 481 markers are the router's own, all on M1 and M2 spacing, and were
not reduced by its iterations; whether any of them is real is for the
sign-off routing and DRC checks to judge, which had not run on this
database when this record was written.

Flat timing on the routed stripe
--------------------------------

``scripts/report/flat_timing.tcl`` was run by hand in mode ``func`` at SS
and FF on the routed stripe before its repair (a netlist written from
``5_route.odb`` and the stage's own SPEF, ``5_route.spef``), with the
eight tiles' sign-off netlist and SPEF:

.. code-block:: text

   flat: func SS: setup WNS 5.7 ps, TNS 0.0 ps; hold WNS 12.9 ps, TNS 0.0 ps
   flat: func FF: setup WNS 325.9 ps, TNS 0.0 ps; hold WNS -17.0 ps, TNS -58.7 ps

The pixel inputs now meet hold with four buffers each: the worst is
+30.1 ps at SS and +5.0 ps at FF (``px_hit[389]`` into tile 3's
``u_pixel_port/hit[5]``, the chain adding 35.7 ps at FF). No path across
a tile's edge misses. The FF miss is the stripe's own -17.0 ps, equal to
the stripe's timing on its views, and the routed repair above is for it.
The setup figure at SS is the tile's own worst path.

========================================= ============ ============
Figure                                    run 015      this run
========================================= ============ ============
flat hold, pixel inputs, SS               -34.8 ps     +30.1 ps
flat hold, pixel inputs, FF               -21.3 ps     +5.0 ps
flat hold failing endpoints, SS           2,334        0
hold buffers at global routing            4,166        568
tile insertion in the view, SS mean       229.2 ps     277.7 ps
routed setup WNS, SS                      +65.1 ps     +61.9 ps
========================================= ============ ============

The routed stripe is in `stripe_routed_016.png <stripe_routed_016.png>`__
and its global routing congestion in
`stripe_congestion_016.png <stripe_congestion_016.png>`__; the band of
pixel buffers along the north edge is now eleven rows deep.

Sign-off run and flat timing
----------------------------

``signoff run -j 11 --record signoff/stripe.toml`` was started on the
repaired stripe, and ``make own-flat-timing`` ran beside it with
``REPORT_STRIPE_RUN`` set to a copy of that run's netlist and SPEF
(``layout/final.v``, ``parasitics/SS.spef`` and ``FF.spef``), taken once
the run had written them, and ``REPORT_FLAT_JOBS=4``. Flat timing passed
in both modes at both corners:

.. code-block:: text

   mode   corner    setup WNS    setup TNS     hold WNS     hold TNS  verdict
   func   SS        5.7 ps       0.0 ps      18.9 ps       0.0 ps  PASS
   func   FF      326.8 ps       0.0 ps       3.3 ps       0.0 ps  PASS
   shift  SS      767.4 ps       0.0 ps      18.9 ps       0.0 ps  PASS
   shift  FF      884.2 ps       0.0 ps       3.3 ps       0.0 ps  PASS
   flat: PASS

The pixel inputs' worst hold is +30.4 ps at SS and +6.0 ps at FF
(``u_pixel_port/phase[17]`` and ``hit[5]`` of tile 3). The sign-off run's
groups that had ended when this record was written all passed, among them
routing and slack on the database that the routed repair left with 481
router markers (drc had not ended):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 724 s
   PASS  corners      11 of 11 items passed, 725 s
   PASS  slack        30 of 30 items passed, 727 s
   PASS  power        4 of 4 items passed, 734 s
   PASS  routing      6 of 6 items passed, 845 s
   PASS  rtl          7 of 7 items passed, 1010 s

and before them size, structure, design, crossings, equiv, placement,
bench, coverage, gatesim, grid and parasitics. Later, ir and mutants
passed too, and lvs ended open on the n-well tool row alone, as in run
015:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1121 s
   PASS  mutants      2 of 2 items passed, 1129 s
   OPEN  lvs          6 of 7 items passed, 1320 s
           fail wells: 1880 n-wells reach no tap (fill every row): ...

``make own-scan`` and ``make own-xcheck`` were run beside the sign-off
run on the rebuilt stripe, from the same clone and build:

.. code-block:: text

   scan tile: 8 of 8 chains pass, flip-flops or block chains off the chains: 0, chain report agrees, 68 s: SCAN PASS
   scan stripe: 9 of 9 chains pass, flip-flops or block chains off the chains: 0, chain report agrees, 249 s: SCAN PASS
   xcheck tile: 3 of 3 outputs pass, 37 s: XCHECK PASS
   xcheck stripe: 5 of 5 outputs pass, 273 s: XCHECK PASS

End of the sign-off run
-----------------------

The first sign-off run with ``--record`` was stopped before its drc,
clocks, constrained, sdc, exceptions, levels, goals and record groups
ended. ``signoff run -j 14 --record signoff/stripe.toml`` was then run
again on the same build, in the same clone brought to commit 3a828fb
(which changed only the README, runs/ and signoff/pending since the
build). It took 54 minutes, drc 7.5 of them. Every check of the design
passed, and lvs ended open on the n-well item of signoff/pending alone,
which the check failed again in the same way:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 2776 s
   PASS  exceptions   3 of 3 items passed, 2777 s
   PASS  constrained  19 of 19 items passed, 2777 s
   PASS  sdc          23 of 23 items passed, 2784 s
   PASS  drc          3 of 3 items passed, 3237 s
           note: the deck ran on 269 of the die's 1344 windows; --seed draws others
           note: 203289 markers lie in 19 rules that stock blocks break too, and are not judged
   OPEN  lvs          6 of 7 items passed, 1313 s
           fail wells: 1880 n-wells reach no tap (fill every row): ...
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN stripe (not signed off): 27 passed; open: lvs; not applicable: lock, frozen, antenna, rebuilt, faults, record

The drc group passed on the database that the routed repair left with 481
router markers. Those markers are all metal spacing on M1 and M2, and
each of the 481 has among its two sources one of the 171 nets that carry
the clock tree's non-default rule (double spacing); 383 of them are
against a rail. The router of the repair holds those nets to the rule,
while the deck and the routing check hold them to the LEF's spacing, and
both passed. The stripe's row of runs/signoff.csv comes from this run
(setup +61.9 ps, hold +3.3 ps, 166.4 mW, 14,161 synthesised cells).

The own checks were run after it from the same clone and build:

.. code-block:: text

   ir: VDD: 1.25 x (0.422% + 1.474%) = 2.370% (at most 3%): PASS
   ir: VSS: 1.25 x (0.423% + 1.695%) = 2.647% (at most 3%): PASS
   ir-maps: stripe VDD: 688116 pins, 418 x 78 bins (die from report.json), drop 0.14 to 10.32 mV, worst 1.47% of 0.7 V
   ir-maps: stripe VSS: 688116 pins, 418 x 78 bins (die from report.json), drop 0.31 to 11.87 mV, worst 1.70% of 0.7 V
   slvt: tdcr_stripe: PASS: 0.00% SLVT (at most 25%)
   outline: tdcr_tile is 89.424 x 128.790 um, width 89.424 um (88 to 90 um): PASS
   channels: widest channel 10.608 um (at most 12 um), pitch 100 um within 0.024 um

``make handoff`` collected the views of both levels. The stripe's IR maps
are in runs/ir_016_stripe_VDD.png and runs/ir_016_stripe_VSS.png; the
tile's are those of run 015, whose tile this run reused.

What was not run
----------------

``make signoff`` was not run from a clean checkout of these commits. The
stripe was rebuilt from a clean clone, and the tile's build was taken from
run 015, whose inputs the later commits do not change. The rtl check's
8 compare points that rest on random cycles were not analysed again. The
mutant survivors are analysed in run 017.
