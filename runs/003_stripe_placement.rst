Stripe placement
================

The stripe is placed by ``make stripe-place`` on the tile's abstract and
Liberty views, which ``make tile-views`` writes from the placed tile, one
corner a session, from an SDC without a driving cell.

Left to the placer, the spine head's logic (pair merges, packer, FIFOs,
decoder, frame tracker, time base) spread west under tile 7, and core_clk
missed by 77.8 ps. The head's logic and the east pin buffers are now fenced
into the spine head. The relay stations then spread along the spine: tile 0's
second station covered 440 um and core_clk missed by 138.6 ps. Each station
is now packed under its reset column for global placement and released
before detailed placement.

The run on the ``LANES`` = 12 tile (commit a7f62f4) reports:

.. code-block:: text

   die 834.030 x 155.250 um, 129483 um2; core 127351 um2
   utilisation 74.5% (cells, taps and tiles over the core)
   SS setup core_clk     WNS    164.8 ps  TNS        0.0 ps  0 of 8907 endpoints failing
   SS setup link_clk     WNS    302.8 ps  TNS        0.0 ps  0 of 562 endpoints failing
   FF hold core_clk     WNS     14.3 ps  TNS        0.0 ps  0 of 8907 endpoints failing
   FF hold link_clk     WNS     15.7 ps  TNS        0.0 ps  0 of 562 endpoints failing
   stripe floorplan check: passed

The worst core path is the round trip from tile 0's last relay station to
pair merge 0 and back to the station's skid clock gate, because the merge's
ready depends on its valid inputs. The die is taller than the plan's 115 um
because the tile is 128.8 um tall, and 834 um wide so that the last bump
column's 16 um landing lies on the die.

======================= ========================= ===========================
Figure                  spine logic unguided (16) fenced head, packed (12)
======================= ========================= ===========================
core_clk WNS (ps)       -138.6                    +164.8
link_clk WNS (ps)       not recorded              +302.8
overflow                not recorded              0
======================= ========================= ===========================

Not run: clock trees, hold repair, routing, IR drop. The hold figures are
with ideal clocks.
