Tile placement
==============

The tile is placed by ``make tile-place``: scan swap, floorplan at 52%,
pins, power grid, timing-driven global placement, scan stitching by
location, repair and detailed placement. Five runs decided the flow.

The first placement, with no guidance, met timing (WNS +22.5 ps at
``LANES`` = 16) but did not follow the data flow: the crossbar sat under the
pixel port and the counters were pushed west, which leaves no room for the
stripe's wiring plan. Bands per unit (a region each, north to south) were
added.

With the bands in place and the placer's own timing repair kept, global
placement diverged:

.. code-block:: text

   [INFO GPL-1014] Final placement area: 7823.03 (+2.20%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The placer's buffers crowded the free area inside the bands. Its repair is
now undone, the regions are removed after global placement, and repair runs
after scan stitching.

With the ranker in its own band below the crossbar, all 1,280 count bits
crossed the crossbar's band: global routing overflowed by 8,232 and WNS was
-35 ps. The ranker now shares the counters' band, which removed the overflow.

``repair_design`` then built 15-deep buffer chains on the reset and scan
enable nets (WNS -828 ps, then -16.6 ps). Synthesis buffers on those nets are
removed, a buffer tree is built for every net over 200 loads, and
``repair_timing`` follows.

The final run at ``LANES`` = 12 (commit a7f62f4) reports:

.. code-block:: text

   Instances: 40493
   Design area 5873 um^2 53% utilization.
   worst slack max -25.6
   tns max -36.5
   worst slack min 39.7
   Total          1378850        452254           32.80%             0 /  0 /  0

The worst path runs from ``ev_ready`` through the merge's load enable
(fanout 38) into the lanes' pop logic, 11 cells behind the 300 ps input
budget. It is within the 5% bound of the trial netlist and is left for the
RTL, which can compute the lanes' next state for both values of pop and
select last. Not run: clock tree, FF corner with a built tree, IR drop.

============================ ======================== ===========
Figure                       before (no guidance, 16) final (12)
============================ ======================== ===========
WNS (ps)                     +22.5                    -25.6
TNS (ps)                     0                        -36.5
global route overflow        0                        0
placed instances             not recorded             40,493
============================ ======================== ===========

The placement picture is ``runs/tile_placed.png``: pixel port, masks,
counters with the ranker, crossbar, lanes, and the merge, time base and
configuration receivers at the centre of the south edge.
