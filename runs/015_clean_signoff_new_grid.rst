make signoff with the stripe's denser upper grid
================================================

``make signoff`` ran from a fresh clone of commit 7b08c56, with its own
empty build folder, an empty home folder and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` set. The clone was advanced to commit
a1c6977 while the tile was being built. That commit changed only runs/ and
signoff/pending, which no build stage reads, so the stripe's sign-off run
was to read the pending rows of a1c6977. The machine had been replaced
since run `013 <013_clean_signoff_tile_pass.rst>`__, so nothing came from an
earlier build.

Tile
----

The tile was rebuilt stage for stage as in runs 010 and 013, at the same
thread counts and with the same figures. Its build took 106 minutes instead
of 48, because a CI run of the same commit ran beside its placement and
routing (the detailed router's markers went 21,270, 4,586, 3,728, 221, 14,
4, 2, 1, 1, 0 as before).

.. code-block:: text

   signoff: tile-build passed in 6372 s
   signoff: tile-signoff passed in 2257 s
   figures: ... cell_area_um2=6224.4 ... power_mw=18.777 period_ns=1 setup_slack_ns=0.005749 hold_slack_ns=0.002567 timed_endpoints=27464 ...
   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The global routing congestion of the tile's clock-tree database is in
`tile_congestion.png <tile_congestion.png>`__ (41,826 nets, no overflow).
The crossbar band across the middle of the tile is the hottest part, as
the architecture expects, and the counter bank under the pixel pins is
the next.

Stripe
------

The stripe was built on the views of the tile above. Its clock tree gave
the same balance as run `012 <012_stripe_tree_new_tile.rst>`__, and global
routing repaired slew with the 25% margin of commit 7b08c56:

.. code-block:: text

   stripe: tile insertion delay at SS 199.4 to 259.0 ps
   stripe: tile insertion delay at FF 118.8 to 152.9 ps
   stripe: balance round 4, spine target 533.9 ps at FF, 0 buffers added
   worst slack max -34.68
   worst slack min -0.76
   [INFO RSZ-0034] Found 85 slew violations.
   [INFO RSZ-0038] Inserted 230 buffers in 168 nets.
   [INFO RSZ-0032] Inserted 4166 hold buffers.
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
   worst slack max 12.67
   worst slack min 18.79

Run `014 <014_stripe_on_signed_off_tile.rst>`__, with a 10% margin and no
repair after the hold buffers, read two pins over the limit after
extraction. Here the hold buffers pushed two nets past the 25% margin, and
the second repair fixed them.

Own checks
----------

``make own-xcheck`` (both levels) and ``make own-scan-tile`` were run beside
the stripe's routing, from the same clone and build:

.. code-block:: text

   xcheck tile: 3 of 3 outputs pass, 63 s: XCHECK PASS
   xcheck stripe: 5 of 5 outputs pass, 494 s: XCHECK PASS
   scan tile: 8 of 8 chains pass, flip-flops or block chains off the chains: 0, chain report agrees, 106 s: SCAN PASS

Detailed routing went from 9,178 markers after the first iteration to 0,
in 51 minutes on 12 threads. The last ten markers, all M3 spacing or
shorts against the spine's supply rails, took the stubborn-tile
iterations. The routed repair found nothing to repair:

.. code-block:: text

   stripe: routed, setup at SS: WNS     65.1 ps  TNS        0.0 ps
   stripe: routed, setup at FF: WNS    326.9 ps  TNS        0.0 ps
   stripe: routed, hold at SS: WNS     22.3 ps  TNS        0.0 ps
   stripe: routed, hold at FF: WNS      5.4 ps  TNS        0.0 ps
   stripe: no setup or hold miss on the extracted routes, so the routes stay as they are
   signoff: stripe-build passed in 11629 s

The routed stripe is in `stripe_routed.png <stripe_routed.png>`__ and its
global routing congestion in `stripe_congestion.png <stripe_congestion.png>`__.
The map reads full over the tiles, because the tile abstracts block M1 to
M5 there. The spine's rows are the hottest part of the stripe's own area,
and no row reads full.

Stripe sign-off
---------------

The stripe's sign-off run on 14 threads passed every group that had ended
when this record was written, among them both groups that run 014 failed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 253 s
   PASS  bench        15 of 15 items passed, 287 s
   PASS  gatesim      22 of 22 items passed, 442 s
   PASS  power        4 of 4 items passed, 603 s
   PASS  electrical   13 of 13 items passed, 648 s
   PASS  slack        30 of 30 items passed, 651 s
   PASS  rtl          7 of 7 items passed, 1173 s
   PASS  routing      6 of 6 items passed, 1257 s
   PASS  ir           2 of 2 items passed, 1300 s
   PASS  mutants      2 of 2 items passed, 1334 s

The LVS group ended open on its n-well item alone, which signoff/pending
lists as a fault of the check. It was tried again here and counted the
same 1,880 n-well rows inside the tile GDS:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 1762 s
           fail wells: 1880 n-wells reach no tap (fill every row): 749.976,86.226 um, ...

The drc, clocks, constrained, sdc, exceptions, levels, goals and record
groups had not ended after 43 minutes, when this record was written, so
the run has no verdict here. ``make own-scan``, ``make own-reports`` (IR
summed over both levels at 1.25 times, IR maps) and ``make handoff`` come
after it in ``make signoff`` and had not started either. Of the own checks,
the stripe's scan shift simulation and the SLVT, outline and channel checks
were run beside it:

.. code-block:: text

   scan stripe: 9 of 9 chains pass, flip-flops or block chains off the chains: 0, chain report agrees, 424 s: SCAN PASS
   slvt: PASS
   outline: PASS
   channels: PASS

The denser upper grid took the static drop from 1.94% to 1.45% on VDD
(10.1 mV) and from 2.07% to 1.66% on VSS (11.6 mV), inside the stripe's
1.8%. Mutants: 28 of 30 caught overall and 16 of 20 in control logic, as
before.

========================= =========== ===========
Figure                    run 014     this run
========================= =========== ===========
IR drop VDD, 1.0x         1.94%       1.45%
IR drop VSS, 1.0x         2.07%       1.66%
worst slew                327.1 ps    under 320 ps
setup WNS SS, extracted   +65.4 ps    +65.1 ps
hold WNS FF, extracted    +5.3 ps     +5.4 ps
========================= =========== ===========

Flat timing
-----------

``make own-flat-timing`` read the stripe's and the tile's netlists and
extracted parasitics from the two sign-off runs, beside the stripe's run:

.. code-block:: text

   flat: func SS: 4576 unannotated drivers among 363566 cells (264 s)
   flat: func SS: setup WNS 5.7 ps, TNS 0.0 ps; hold WNS -34.8 ps, TNS -31399.9 ps (674 s)
   flat: func FF: setup WNS 308.6 ps, TNS 0.0 ps; hold WNS -21.3 ps, TNS -16098.0 ps (697 s)

Setup is met, and its worst path is the tile's own. Hold misses at both
corners, on many endpoints, although the stripe meets hold on the tile's
Liberty views at both corners. So the clock arrival at the tile registers
in the flat design differs from the view's mean insertion, against which
the stripe balances its tile pins. The worst hold paths at SS run from the
pixel inputs to the pixel port registers of tile 2 (-34.8 ps at
``g_tile[2].u_tile/u_pixel_port/hit[5]``, required 956.1 ps), the same kind
of path that failed in the first pass. Those registers sit under the tile's
north edge, farthest from its clock pin. The paths and the unannotated
drivers were not analysed further in this session, and the shift mode had
not finished when this record was written.

The rest of the run
-------------------

The session that started this run ended before its stripe sign-off did,
and that stopped it. The next session ran the steps of ``make signoff``
that had not ended, on the same clone and build, in the same order:
``signoff run -j 14 signoff/stripe.toml``, then ``make own-scan``,
``make own-xcheck`` and ``make own-reports``. The stamps of every stage
matched, so nothing was built again. The sign-off run ended in 73 minutes:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 4136 s
   PASS  exceptions   3 of 3 items passed, 4136 s
   PASS  constrained  19 of 19 items passed, 4137 s
   PASS  sdc          23 of 23 items passed, 4151 s
   PASS  drc          3 of 3 items passed, 4367 s
           note: the deck ran on 269 of the die's 1344 windows; --seed draws others
           note: 201130 markers lie in 19 rules that stock blocks break too, and are not judged
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for stripe: run once with --record, and commit it
   SIGNOFF FAIL stripe (not signed off): 28 passed; failed: record; open: lvs; not applicable: frozen, antenna, rebuilt, faults

Every check of the stripe's design passed or stands open on the n-well
tool row. The run fails on ``record`` alone: runs/signoff.csv held the
tile's figures and none of the stripe's, because no stripe run had been
made with ``--record``. The stripe's figures are recorded by the next run
that rebuilds it, `016 <016_flat_hold_views.rst>`__, since commit 410cc75
changes the stripe.

The own checks that came after it:

.. code-block:: text

   signoff: own-scan passed in 301 s
   signoff: own-xcheck passed in 396 s
   ir: VDD: 1.25 x (0.422% + 1.448%) = 2.337% (at most 3%): PASS
   ir: VSS: 1.25 x (0.423% + 1.662%) = 2.606% (at most 3%): PASS
   ir-maps: PASS (4 maps written)

The IR maps at peak load are `ir_015_stripe_VDD.png <ir_015_stripe_VDD.png>`__,
`ir_015_stripe_VSS.png <ir_015_stripe_VSS.png>`__,
`ir_015_tile_VDD.png <ir_015_tile_VDD.png>`__ and
`ir_015_tile_VSS.png <ir_015_tile_VSS.png>`__. The stripe's worst drop is
at the tiles' own supply pins (the points in the middle of each grey
tile; ``11.6 mV at g_tile[0].u_tile`` on VSS), and its own cells in the
spine and the band read less; the tile's worst drop is along its north
edge, under the pixel port and counters.
