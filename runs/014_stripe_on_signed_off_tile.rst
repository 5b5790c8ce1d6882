Stripe routed on the signed-off tile
====================================

The stripe's flow of commit 783fd4a ran from its clock-tree database of run
`012 <012_stripe_tree_new_tile.rst>`__, built on the views of the signed-off
tile, through routing, the routed repair and GDS, with routing on 6
threads. The whole sign-off run then ran on 4 threads. The machine was shut
down before the run's ``drc``, ``mutants``, ``gatesim`` and ``rtl`` groups
ended, and the logs were lost with it. The figures below were copied from
the reports while the run was going.

Routing and timing
------------------

=================================== =================
Figure                              this run
=================================== =================
setup WNS, global routes            +12.67 ps
hold WNS, global routes             +18.51 ps
hold buffers added                  4,167
detailed routing                    0 violations
setup WNS, extracted, SS            +65.4 ps
setup WNS, extracted, FF            +327.7 ps
hold WNS, extracted, SS             +23.6 ps
hold WNS, extracted, FF             +5.3 ps
hold WNS, shift, FF                 +5.3 ps
routed repair                       nothing to repair
=================================== =================

The first pass missed hold by 9.5 ps at FF (run `009 <009_first_signoff.rst>`__).
The column padding in front of each tap driver and the hold margin on
global routes of commit a02967b closed it.

Sign-off
--------

The groups lock, size, structure, design, equiv (6 of 6), bench (15 runs),
placement, crossings, power, parasitics, corners, routing (0 markers), grid,
macros and coverage passed. Four groups failed:

- ``electrical``: slew 327.1 ps and 325.3 ps against 320 ps, on the D pins of
  ``u_fanout/g_pair[3].g_stage[0].source_data[14]`` and ``[8]``. The
  pending row for the scan port buffers passed, so it was stale.
- ``slack``: every slack check passed. The group failed only because the
  pending rows for hold were stale.
- ``lvs``: the pending row for shorts was stale (0 shorts). The n-well check
  counted 1,880 n-well rows inside the tile GDS, as in the first pass.
- ``ir``: VDD 1.9424% (13.6 mV, worst at ``g_tile[6]``) and VSS 2.0683%
  (14.5 mV, worst at ``g_tile[0]``) against the stripe's 1.8%, with each
  tile drawing its own 18.78 mW. The first pass read 0.93% and 1.10%,
  because its tiles were fed with a lower power figure.

Diagnosis
---------

The worst drops sit at the tile centres, between the bump landings. Each
rail has one or two bumps over a tile, and the tile's current reaches them
through M7 and then along the M8 and M9 straps. At 0.401 ohm per square on
M7 to M9 and 8.2 ohm (V7) and 6.3 ohm (V8) per cut, the lateral run on the
upper straps and the M7 segments to the tile's M6 landings carry most of
the drop, not the vias under the bumps.

The two slew misses are on a long spine bus from the packer side to the
fan-out of tile pair 3. Global routing had them under 320 ps, and
extraction read about 2% more.

Fix
---

Commit 7b08c56 repeats the M8 and M9 strap groups at half the bump pitch
(25 um) instead of the bump pitch, so every point of a tile is half as far
from an upper strap and the strap resistance per rail is halved. The
landing points under the bumps are unchanged. The global-route stage now
sets a 320 ps transition limit on the design and repairs slew with a 25%
margin before and after the hold repair, as the tile does since run
`010 <010_tile_south_strip.rst>`__. The effect of both is measured in the
next whole run.

Tile insertion at the stripe
----------------------------

Run 012 noted that the tile view's mean insertion (229.2 ps at SS) is about
90 ps under the tile's own report (320.1 ps). The tile's own SDC drives
every input, ``core_clk`` included, from a BUFx2, whose slow edge adds that
delay at the clock pin. The view's SDC has no driving cell, and the stripe
drives each tile's clock pin from a BUFx8, so the view's figure is the one
that applies at the stripe. Flat timing across the hierarchy judges the
balance, and it was not run here.
