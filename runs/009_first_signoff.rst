First whole sign-off runs
=========================

``signoff run signoff/tile.toml --record`` and ``signoff run
signoff/stripe.toml --record`` ran whole, each with four jobs, on the tile
of `007 <007_tile_routing.rst>`__ (routing ended after iteration 4) and the
stripe of `008 <008_stripe_route.rst>`__, at commit 5ef208b. The stripe's
GDS was streamed again once the tile's GDS existed, so that it holds the
routed tile. Neither level passes. Every failed item stands in
``signoff/pending``.

Tile
----

The run took 19 minutes and ended ``SIGNOFF FAIL tile (not signed off): 19
passed; failed: routing, power, ir, drc, lvs, parasitics, slack,
electrical``. Function, logic, clocks and constraints all passed: bench (12
runs, rebinding 36 cycles), coverage (100% of lines, 98.4% of branches),
mutants (100%, 95% in control logic), gatesim, equiv, rtl, structure,
crossings, corners, clocks (skew 44.5 ps, port skew 19.2 ps, slew 24.8 ps),
sdc, constrained, exceptions, grid and placement (41,798 cells, 56.5%).

.. code-block:: text

   FAIL  routing      4 of 32 items passed, 841 s
   FAIL  drc          (M4.S.2 78, M5.S.2 18, V4.S.1-2-3 15, ...; 125 markers)
   FAIL  lvs          6 of 7 items passed, 236 s
           fail shorts: 83 shorts: VDD to VSS to _00_ to clknet_0_g_lane[11] ...
   FAIL  parasitics   0 of 3 items passed, 363 s
           fail SS: 16 of 41819 loaded nets have no or partial parasitics (unrouted or open?): scan_in[6], scan_in[0]_buffered6742, ...
   ERROR power        error run: the parasitics do not fit the layout (instance scan_in\[6\]_buffer6736:A not found)
   FAIL  slack        setup/func/SS: -0.02248 ns, g_lane[11].u_lane/status_first ... to g_lane[8].u_lane/queue_ready ...; 17 of 13695 endpoints miss
                      hold/func/SS: -0.014031 ns, scan_in[6] to g_lane[9].u_lane/older_ahead[2]$_DFF_P_/SI
   FAIL  electrical   slew/func/SS: 1048 pins over; worst u_crossbar/_14856_/A2 0.4636 ns (at most 0.32)
                      port_buffers: 6 ports meet logic with no buffer or pad between: scan_out[1], ...

Causes:

* Routing, DRC and LVS: the router's 3,210 markers (711 shorts) from the
  unfinished detailed routing. Their places (x 27 to 58 um, y 1 to 13 um)
  show the cause: the south strip holds the merge, the configuration
  receivers and the ends of the lanes, and lane 11's cells and the event
  word nets crowd there. The next placement must give the south centre
  room, which a global padding of one site did not do (run 007).
* Parasitics, power and IR: the scan input buffers were named after their
  bus bit (``scan_in[6]_buffer6736``). Such a bracketed name that is no bus
  bit is escaped differently in the netlist and in the SPEF. Commit 4bbde9a
  names them without brackets. The two hold misses on ``scan_in[6]`` are
  timed without the parasitics of that net.
* Slew: no repair runs after detailed routing, and crossbar select nets
  that were within the limit on the global routes are not on the extracted
  ones. An ECO stage on the routed database is the next step.
* Port buffers: the scan stitch connects the last flip-flop of a chain
  straight to its ``scan_out`` port.

Stripe
------

The stripe's run passed lock, size, design, structure, crossings (7 of 7),
placement, grid, macros, parasitics, corners, routing (0 markers), bench
(15 runs), coverage, power, ir, clocks, constrained, exceptions and sdc.
It failed on:

.. code-block:: text

   FAIL  equiv        fail macros: 8 of 4680 macro inputs differ from the synthesised netlist: g_tile[0].u_tile/scan_in[0], ...
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[8]
   FAIL  slack        fail hold/func/FF: -0.009544 ns (at least 0), g_relay[0].g_station[3].u_station/out_data[12]$_DFF_P_/QN to
                      u_fanout/g_pair[2].g_stage[1].source_select[1]$_SDFF_PN0_/SI; 6 of 14003 endpoints miss
   FAIL  lvs          fail wells: 1880 n-wells reach no tap (fill every row): 749.976,86.226 um, ...
                      fail shorts: 1 shorts: VDD to VSS to net11073 to net8020
   FAIL  gatesim      fail synth/test=workload: fails from seed1, seed2, seed3: %Error: tdcr_lane.sv:254: Assertion failed in
                      stripe_tb.dut.u_g_tile[1].u_tile.g_lane[0].u_lane
   FAIL  rtl          error registers: 8 of 4661 registers' next states are undecided, with differences elsewhere:
                      g_pair[0].u_merge.u_output.out_data[29], ...
                      fail macros: 8 of 4680 macro inputs differ from the RTL: g_tile[0].u_tile/scan_in[0], ...

Causes, where known:

* equiv and rtl macros: the RTL chains the tiles' scan ports and feeds tile
  0 from the stripe's ``scan_in`` ports, while the layout puts the spine's
  share of each chain in front of tile 0. Only scan shift reads these pins.
* gatesim: every run stops at the first clock edge (1 ns) on the lane's
  queue assertion inside a tile. From a random start the tile's synchronous
  reset comes through the stripe's reset synchroniser and distribution tree
  some cycles later, and the lane's assertions are only held off while
  reset is asserted, not until it first arrives. The tile's own gatesim,
  whose bench drives the tile's reset from the first edge, passed.
* hold and the scan input buffer: as recorded in `008 <008_stripe_route.rst>`__.
* lvs wells and the one short, and the undecided registers: not yet
  analysed.

The stripe was built on views of an earlier clock-tree database of the tile
(before the gated-branch balancing), so its Liberty of the tile is an
estimate. Its GDS holds the routed tile of 007.

Own checks
----------

``make own-scan`` passed at both levels on the final netlists (tile: 8
chains of 852 and 853 flip-flops, stripe: chains 0 to 7 of 7,343 to 7,352
and chain 8 of 445, 0 bits wrong). ``make own-xcheck`` passed at both levels
(tile 3 of 3 outputs, stripe 5 of 5). ``make own-slvt`` (0% SLVT at both
levels), ``make own-outline`` (89.424 x 128.790 um, 51.90% starting
utilisation) and ``make own-channels`` (channels 10.56 to 10.61 um, pitch
99.984 to 100.032 um) passed. ``make own-ir`` and the tile's IR maps could
not run, because the tile's run has no IR figures. The stripe's IR maps at
peak load are `ir_stripe_VDD.png <ir_stripe_VDD.png>`__ (0.01 to 6.53 mV,
worst 0.93% of 0.7 V, in the spine head) and `ir_stripe_VSS.png
<ir_stripe_VSS.png>`__ (worst 1.10%), drawn by ``scripts/report/ir_maps.py``.

``make own-flat-timing`` read the stripe's and the tile's final netlists
with each level's extracted SPEF (the tile's for each of its eight copies)
and failed in every mode:

.. code-block:: text

   mode   corner    setup WNS    setup TNS     hold WNS     hold TNS  verdict
   func   SS      -22.5 ps   -1175.6 ps     -13.7 ps   -4321.2 ps  FAIL
   func   FF      351.6 ps       0.0 ps      -9.5 ps    -512.1 ps  FAIL
   shift  SS      754.4 ps       0.0 ps     -13.7 ps   -4321.2 ps  FAIL
   shift  FF      878.5 ps       0.0 ps      -9.5 ps    -512.1 ps  FAIL

The setup misses are the tile's own. The worst hold paths at SS run from
the pixel inputs to tile 7's pixel port registers, whose clock arrives at
884.2 ps, while the 50 ps minimum input delay counts from a mean arrival of
779.9 ps. So the tiles' port registers sit about 100 ps after the mean of
the flat design, which the stripe, built on views of an older tile, did not
see. 4,512 of 356,717 drivers had no parasitics; that share and the mean
arrival are not analysed yet.
