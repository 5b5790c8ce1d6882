Tile clock tree and a first routing attempt
===========================================

``make tile-cts`` builds the tile's tree from its south-edge clock pin
through the 61 clock gates, with BUFx4, BUFx8 and BUFx12 (LVT), clock wires
estimated on M5, then reads the SDC again with the tree built and repairs
setup and hold at SS and FF. Its report (``build/tile/reports/4_cts_func.rpt``)
gives:

.. code-block:: text

   Insertion delay at ss: mean 330.0 ps
   Insertion delay at ff: mean 187.1 ps
   Setup at ss:  WNS      9.8 ps  TNS        0.0 ps
   Hold at ss:   WNS     -3.3 ps  TNS       -3.9 ps
   Hold at ff:   WNS      0.2 ps  TNS        0.0 ps
              71.9 skew

About 770 clock buffers and 1,173 hold buffers were added (56% utilisation).
The tree builder puts the clock gates on a shallow tree of their own, so each
gate is clocked about 150 ps before its flops. That gave -146.5 ps at the
counter bank's gating check before repair, and it is the main part of the
72 ps skew at SS. The remaining hold miss is on input ports (``scan_in``,
``cfg_wdata``): ``at_mean_arrival`` refers them to a gated lane-entry flop at
295 ps while their capturing flops sit at 358 to 361 ps. The repair session
saw +4.8 ps with its 6 ps margin; a fresh session reads -3.3 ps. The next run
should balance the gated branches and repair hold at the ports against the
sign-off SDC.

``make tile-route`` was started on that database. Global routing had no
overflow (M2 53%, M3 45%, M6 14%), and setup on the global routes was
-70.8 ps before repair and -19.8 ps after it. Detailed routing took 23
minutes for its first iteration (26,963 violations, mostly M2 end-of-line
keep-outs and shorts) and 27 for the second (9,629), and the run was stopped
in the third, so there is no routed database yet. The global-route layer
adjustments that halved a tile's detailed routing elsewhere are the next
step. Not run: extraction, routed timing, the shift mode on gated registers
with ``test_mode`` high (OpenSTA passes no edge through a held-open ICG).

==================== ================= ====================
Figure               placed (ideal)    clock tree built
==================== ================= ====================
setup WNS at SS (ps) -25.6             +9.8
hold WNS at FF (ps)  not run           +0.2
hold WNS at SS (ps)  +39.7             -3.3
utilisation          53.1%             56%
==================== ================= ====================
