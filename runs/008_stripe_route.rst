Stripe scan, clock tree and routing
===================================

This run took the stripe from its floorplan to a routed database and GDS,
with ``make stripe-route`` and ``make stripe-final stripe-gds``, on four
threads. Its tile views came from a copy of the tile's clock-tree database
written before the gated-branch balancing of `007 <007_tile_routing.rst>`__,
so its Liberty is an estimate of the tile, not the routed tile.

Scan and clock tree
-------------------

The 4,665 stripe flip-flops were swapped for SDFH before the floorplan and
stitched into nine chains after global placement. Chains 0 to 7 take 526 to
529 spine registers each and then continue through chain *k* of tiles 0 to 7.
Chain 8 holds the 445 link registers.

The ``core_clk`` trunk is a balanced tree of BUFx12 from the east pin to the
centre of each tile's south edge, with one tap for the tile's clock pin and
one for the spine registers below it. Taps and clock gates are then padded
so that the tiles' registers lead the spine's by about 20 ps at FF, because a
pixel input has only its 50 ps minimum input delay and one band buffer to
cover the skew between the bond field's clock and the tile's port registers.
From ``build/stripe/reports/4_cts_tree.rpt``:

.. code-block:: text

   Core clock at SS (ps): tile pin, tile registers (pin plus the view's mean insertion 264.4), spine registers
   column          pin    tile_regs   spine_mean  spine_min  spine_max    flops
   0             601.8        866.2        926.1      924.8      927.7       59
   7             615.2        879.6        925.0      910.7      932.0      313
   head              -            -        906.6      890.4      926.9     2411

At FF the tiles lead by 20 to 45 ps, and at SS by about 60 ps, more than
intended. Flat timing across the hierarchy judges that skew.

Routing
-------

Global routing had no overflow. Detailed routing went from 8,563 markers to
0 in 16 iterations (94 minutes, 17.7 GB peak). No spine wiring used the
reserved M6 tracks over the tiles: the east-west buses stayed in the spine
rows (M6 19 mm of 320 mm in all, M7 0.3 mm).

============================== ======== ======== ======== ========
Stage (func)                   Setup SS Setup FF Hold SS  Hold FF
============================== ======== ======== ======== ========
tree and repair (estimated)    +76.7    +334.7   +13.8    +4.9
global route, after repair     +31.4    -        -        +5.0
routed (extracted)             +80.8    +338.8   +5.2     -9.5
============================== ======== ======== ======== ========

Slack is in ps. In ``shift`` the routed stripe has hold -1.4 ps at FF.

Sign-off trial
--------------

``signoff run signoff/stripe.toml --only timing,layout`` on the routed
database (24.6 minutes) passed placement, grid, macros, routing, corners,
parasitics, clocks, constrained, exceptions and sdc. It failed on:

* slack: hold -9.5 ps at FF on six endpoints, the worst a scan path from a
  column 6 relay station (clock at 518 ps) to a column 5 fan-out register
  (592 ps). The balancing pads each column's taps in one pass and
  overshoots, and there is no hold repair on the extracted routes.
* electrical: ``scan_in[8]`` has no port buffer, because its only load was
  stitched after the ports were buffered.
* power and ir could not run: the tile's GDS and sign-off run did not exist.

The crossings check passed on its own run, 7 of 7 items.
