Stripe clock tree on the signed-off tile
========================================

The stripe's flow of commit a02967b ran from the signed-off tile of run
`010 <010_tile_south_strip.rst>`__ through its clock tree and repair
(``make stripe-cts``, 4 threads, about 18 minutes with the views, synthesis
and placement). Routing was not started, because it would not have ended
in this session.

.. code-block:: text

   stripe: buffered scan port scan_in[8]
   stripe: tile insertion delay at SS 199.4 to 259.0 ps
   stripe: gate balance round 1, 36 buffers added
   stripe: gate balance round 4, 0 buffers added
   stripe: balance round 1, spine target 533.9 ps at FF, 47 buffers added
   stripe: balance round 4, spine target 533.9 ps at FF, 0 buffers added
   stripe: func Setup at SS:  WNS    114.0 ps  TNS        0.0 ps
   stripe: func Hold at SS:   WNS      5.1 ps  TNS        0.0 ps
   stripe: func Hold at FF:   WNS      5.0 ps  TNS        0.0 ps
   stripe: shift Hold at FF:   WNS      5.0 ps  TNS        0.0 ps

=========================== ================ ================
Figure (placement estimate) first pass       this run
=========================== ================ ================
tiles' lead at FF           21 to 44 ps      22 to 31 ps
tiles' lead at SS           45 to 85 ps      41 to 57 ps
setup WNS at SS             +80.8 (routed)   +114.0
hold WNS at FF              -9.5 (routed)    +5.0
=========================== ================ ================

The tiles' lead is taken against the tile registers' arrival that the
stripe computes as the tile pin plus the Liberty view's mean insertion
(229.2 ps at SS, 135.9 ps at FF). The tile's own report gives a mean
insertion of 320.1 ps at SS and 184.4 ps at FF on the same database, so the
view's figure is about 90 ps short at SS. If flat timing confirms it, the
tile registers arrive after the spine rather than ahead of it, which
matches the first pass's flat timing (tile 7's pixel port registers about
100 ps after the mean). This was not checked here.
