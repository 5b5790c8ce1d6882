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
