Tile south strip and routed repair
==================================

This run placed the tile again with every unit held to a single rectangle,
then took it through the clock tree, routing and a new routed repair stage.
It started from the netlist of run 007 (the tile's RTL change at commit
ca15782 touched assertions only, and synthesis gives a byte-identical
netlist).

Cause of the router markers
---------------------------

Run 007 left 3,276 router markers after five iterations, nearly all in the
south centre. The cell density of the placed tile, in bins of 10 x 5 um,
showed why: the south unit's box (x 30 to 59 um, y 1 to 12 um) was full.

.. code-block:: text

   y (um)  x:  0-10  10-20  20-30  30-40  40-50  50-60  60-70  70-80  80-89
     5          0.30   0.46   0.70   1.00   0.99   0.99   0.66   0.56   0.30
     0          0.00   0.04   0.42   0.83   0.77   0.74   0.27   0.28   0.14

Lanes 1 and 11 sat on top of the merge and the time-base receivers. The
lanes' region had three boxes (the band above the strip and both ends of
the strip), and the global placer spreads a region over the bounding box of
its boxes, so lane cells were placed in the south unit's box while the south
unit's own region filled it too. The placer's log gives the lanes' region
3,887.6 um2, where its boxes add up to 4,218 um2.

Fix
---

Every region of ``flow/tile/global_place.tcl`` is now one rectangle. The
first lane takes the west end of the south strip and the last lane the east
end, each as a region of its own, and the other ten lanes the band above:

.. code-block:: text

   Lanes: 1 at each end of the south strip, 10 in the band.
   Unit lanes: 9240 cells, 1469 um2 of cells in 1 boxes
   Unit south: 1092 cells, 163 um2 of cells in 1 boxes
   Unit lanes_west: 933 cells, 150 um2 of cells in 1 boxes
   Unit lanes_east: 924 cells, 147 um2 of cells in 1 boxes

The same bins after placement:

.. code-block:: text

   y (um)  x:  0-10  10-20  20-30  30-40  40-50  50-60  60-70  70-80  80-89
     5          0.38   0.58   0.56   0.52   0.55   0.61   0.55   0.56   0.26
     0          0.17   0.42   0.47   0.50   0.47   0.45   0.46   0.42   0.17

Each scan output now has a buffer of its own after the stitch, and the
routing stage holds slew to 320 ps, the sign-off limit, in its repair.

Results
-------

============================== ======================= =======================
Figure                         run 007                 this run
============================== ======================= =======================
placed setup WNS (SS)          -                       +12.4 ps
hold buffers after the tree    1,173                   1,422
global route wire length       365,344 um              340,627 um
setup, global routes, before   -85.5 ps                -29.7 ps
setup, global routes, after    +7.3 ps                 +11.1 ps
hold, global routes, after     +5.5 ps                 +6.0 ps
router markers by iteration    27,530, 9,623, 9,136,   21,128, 4,638, 3,981,
                               4,061, 3,276 (stopped)  254, 47, 12, 12, 0
detailed routing time          110 min, unfinished     47 min at 12 threads
setup WNS, extracted (SS)      -22.5 ps                +8.1 ps
hold WNS, extracted (SS / FF)  -14.0 / -3.4 ps         +9.4 / +2.0 ps
pins over the slew limit (SS)  1,048                   68 nets
============================== ======================= =======================

The extracted figures are those of the routed stage's timing report
(``reports/5_route_func.rpt``). The nets over the slew limit are mostly
64-load select nets of the crossbar, driven by an AND2x4 and spread over
56 um, whose slew reached 641.5 ps on the extracted routes while the
estimate from global routes had passed them.

Routed repair
-------------

A new stage (``flow/tile/eco.tcl``, ``make tile-eco``) reads the routed
database and the parasitics that the timing report extracted, repairs slew,
setup and hold at SS and FF, legalises the new cells alone, and routes again
only the nets whose pins changed. Three attempts shaped it:

* Extraction in the same session drops the router's patches from the
  wires in memory, so the SPEF now comes from the report's session.
* ``repair_design`` with the extracted parasitics as the source crashed in
  the global-route estimate of a net that it had just split (a segmentation
  fault, then RSZ-0074). Changed nets are now estimated from placement.
* The first routing of the 358 changed nets went from 3,433 markers to 651
  in one iteration, and then stopped on a pin without access point:

  .. code-block:: text

     [ERROR DRT-1231] Pin g_lane\[5\].u_lane/g_entry\[1\].stored\[15\]$_DFF_P_/SI does not have access point

  Routing the nets of every cell beside a new one as well (4,066 more nets)
  started at 18,600 markers and was stopped. The new cells are now
  legalised with one site of padding, so that none abuts an old cell's
  pins, and the stage retries the router up to three times on a pin that
  it names.

The repair found 68 slew violations and fixed them with 132 buffers, and
added 79 hold buffers for a 6 ps margin at FF (hold at FF +2.0 ps before,
+6.0 ps estimated after).

Then every wire was removed to route the tile again from the guides, and
global routing stopped with GRT-0232 (run `011 <011_clean_signoff.rst>`__).
The routing stage therefore repairs slew 25% under the limit on the global
routes, before and after its timing repair (commit a8b68ad). The nets over
the limit were already over it on the final global routes of this run (up
to 499 ps, 1,051 pins), and the extracted slew of those pins was 1.02 to
1.29 times the estimate. On that stage's first run the slew repair found 318
violations after global routing, 5 after timing repair and none at the end.

Sign-off of the routed tile
---------------------------

The routed database of this run was finished (fill, checks, GDS) without
the routed repair and judged whole
(``signoff run signoff/tile.toml -D stage=6_noeco``, 19 minutes at four
cores). Every check passed except slew and the rows of
``signoff/pending`` that nothing fails under any more:

.. code-block:: text

   PASS  routing: 0 of 42013 signal nets open, 0 violations, 0 shorts
   PASS  drc: ran 258 rules
   PASS  lvs: 0 n-wells reach no tap, 0 shorts, 0 of 42015 nets open
   PASS  ir: drop/VDD 0.47786 % (at most 0.6), drop/VSS 0.45229 % (at most 0.6)
   PASS  power: total 18.7 mW on the run test=workload, mode func, corner TT
   PASS  slack: setup/func/SS 0.008078 ns, hold/func/FF 0.00203 ns
   PASS  clocks: port_skew/func/SS 0.019976 ns (at most 0.05)
   fail  slew/func/SS: 1050 pins over; worst u_crossbar/_15890_/B2 0.6415 ns (at most 0.32)

The setup path (+8.1 ps at SS) runs from the ranker's ``selected`` register
to ``next_pixel``. The hold path at FF (+2.0 ps) is a scan path inside the
configuration registers, so flat timing, which reads hold inside a block a
few ps worse, may show it failing.

Routing with the slew margin
----------------------------

The routing stage of commit a8b68ad ran from this run's clock-tree database
on 12 threads, in a folder of its own, and its database then took the place
of ``5_route.odb`` in the build, where ``make tile-final`` went on from it.
The routed repair found nothing to repair and kept the routes:

.. code-block:: text

   [INFO RSZ-0034] Found 318 slew violations.
   [INFO RSZ-0038] Inserted 243 buffers in 128 nets.
   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 8 buffers in 4 nets.
   ECO: no miss on the extracted routes, so the routes stay as they are.

=============================== ===================== =====================
Figure                          routed above          with the slew margin
=============================== ===================== =====================
setup, global routes, after     +11.1 ps              +10.6 ps
hold, global routes, after      +6.0 ps               +5.8 ps
router markers by iteration     21,128 ... 0 (8)      21,270, 4,586, 3,728,
                                                      221, 14, 4, 2, 1, 1, 0
detailed routing time           47 min                32 min
setup WNS, extracted (SS)       +8.1 ps               +5.7 ps
hold WNS, extracted (SS / FF)   +9.4 / +2.0 ps        +9.0 / +2.6 ps
worst slew, extracted (SS)      641.5 ps              283.5 ps
cells (without taps and fill)   -                     42,182
cell area                       6,245 um2, 57%        6,272 um2, 57%
=============================== ===================== =====================

The whole sign-off run of that database (``signoff run signoff/tile.toml
--record``, 11 minutes at ten cores) passed every check, and its figures
are in ``runs/signoff.csv``:

.. code-block:: text

   PASS  electrical: slew/func/SS 0 pins over; worst u_crossbar/_17026_/B 0.2835 ns (at most 0.32)
   PASS  slack: setup/func/SS 0.005749 ns, hold/func/SS 0.013775 ns, hold/func/FF 0.002567 ns
   PASS  ir: drop/VDD 0.42171 % (at most 0.6), drop/VSS 0.42257 % (at most 0.6)
   PASS  clocks: port_skew/func/SS/core_clk 0.02111 ns (at most 0.05)
   PASS  power: 18.78 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Not yet run on this tile: the stripe's rebuild on its views, flat timing
across the hierarchy, the scan shift simulation of the final netlist, the
IR sum of both levels and the tile's IR map. The hold slack at FF is 2.6 ps,
on a path from the crossbar into lane 11, and flat timing has read hold
inside a block a few ps worse than the block alone.
