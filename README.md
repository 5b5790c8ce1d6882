# Budgie-TDCR

Budgie-TDCR is the pixel-to-converter router stripe of a stacked SPAD flash
lidar sensor, in ASAP7 at 1.0 GHz. Eight hardened tiles sit in a row above a
logic spine. Each tile samples the hit flags and fine phases of 128 macropixels
every core cycle, counts them per pixel during a frame, ranks them at frame end
and binds the busiest pixels through a pipelined crossbar to its converter
lanes, which time-stamp the first hit of every shot window. The stripe merges
the tiles' events into a 128-bit output link on its own 625 MHz clock,
distributes the time base, and decodes configuration packets from a 32-bit
downstream link.

![routed tile](runs/tile_routed.png)

The routed tile (89.4 x 128.8 um), north at the top, signal and clock wires
only: pixel port and counters with the ranker, the crossbar band, the lanes
and the south-edge receivers. The placed tile and stripe are in
[runs/tile_placed.png](runs/tile_placed.png) and
[runs/stripe_placed.png](runs/stripe_placed.png).

## Status

The design is not signed off. Both levels have gone through scan, clock
trees and routing to GDS once, and the sign-off command has run whole on
each. The tile's detailed routing was stopped after iteration 4 with 3,210
markers, so its layout is not yet clean (opens and shorts, slew and a few
ps of setup and hold). The stripe routed clean but misses hold by 9.5 ps at
FF and was built on views of an earlier clock-tree database of the tile.
Every miss stands in [signoff/pending](signoff/pending) with its figure and
cause. RTL freeze is declared below.

Figures come from commit 5ef208b and the runs recorded in
[runs/](runs/index.rst): the tile from [007](runs/007_tile_routing.rst), the
stripe from [008](runs/008_stripe_route.rst), the sign-off runs of
[009](runs/009_first_signoff.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS | 1.0 ns, WNS >= 0 | tile -22.5 ps (17 endpoints), stripe +80.8 ps (extracted) | [009](runs/009_first_signoff.rst) |
| link_clk at SS | 1.6 ns | met (stripe setup worst +80.8 ps over both clocks) | [009](runs/009_first_signoff.rst) |
| hold at FF and SS | 8 ps uncertainty | tile -3.4 ps FF, -14.0 ps SS (on `scan_in[6]`, a net without parasitics); stripe -9.5 ps FF | [009](runs/009_first_signoff.rst) |
| flat timing across the hierarchy | no negative slack | setup -22.5 ps, hold -13.7 ps SS and -9.5 ps FF (tile 7's pixel port registers) | [009](runs/009_first_signoff.rst) |
| scan shift | 10 ns, 8 and 9 chains | setup met at both levels; `make own-scan` passes every chain | [009](runs/009_first_signoff.rst) |
| no unknown control output after reset | four-state simulation | `make own-xcheck` passes at both levels | [009](runs/009_first_signoff.rst) |
| tile rebinding | at most 40 cycles | 36 | tile bench, `test=workload` |
| stripe rebinding | at most 48 cycles | 42 | stripe bench, `test=workload` |
| output slot fill | at least 98% | 99.83% | stripe bench, `test=workload` |
| capture latency | fixed at 5 cycles | 5 (bench checks every stamp) | tile and stripe benches |
| tile instances | about 26,000 | 41,798 placed cells, 6,191 um2, at LANES = 12 | [009](runs/009_first_signoff.rst) |
| tile utilisation | 52% starting | 51.9% floorplan, 56.5% routed | own outline check, [009](runs/009_first_signoff.rst) |
| tile width | 88 to 90 um | 89.424 um | own outline check |
| channels between tiles | at most 12 um | 10.56 to 10.61 um | own channel check |
| stripe die | - | 834.030 x 155.250 um | [008](runs/008_stripe_route.rst) |
| SLVT share | at most 25% | 0% (only LVT and RVT are loaded) | own SLVT check |
| routing | clean | tile 3,210 markers, 125 DRC deck markers; stripe 0 markers | [009](runs/009_first_signoff.rst) |
| port skew | 5% of the period or 30 ps | tile 19.2 ps | [009](runs/009_first_signoff.rst) |
| static IR drop | 3% at 1.25x peak, levels added | stripe 0.93% (VDD) and 1.10% (VSS) at 1.0x peak against its 1.8%; tile not measured | [009](runs/009_first_signoff.rst), [map](runs/ir_stripe_VDD.png) |
| mutants | 26 of 30, 14 of 20 | tile 30 and 19, stripe 28 and 16 | [mutants](runs/004_stripe_mutants.rst) |
| coverage | 90% of lines and branches | tile 100% and 98.4%, stripe 98.4% and 98.0% | [mutants](runs/004_stripe_mutants.rst) |

`LANES` is 12, the nearest of the accepted 12 to 20 to the planned size. The
tile is about 60% over the 26,000-instance estimate.

## RTL freeze

The RTL and the benches are frozen at commit 693fdc6. A later change to
`rtl/` needs a reason from a report, a review or a failing test, given in its
commit. The tile outline of 89.424 x 128.790 um (11,517 um2) comes from 52%
utilisation of the frozen tile's synthesised and scan-swapped cells
(5,735 um2) at a width of 89.424 um. The stripe's die is 834.030 x
155.250 um (129,483 um2).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`tdcr_tile`) and the stripe (`tdcr_stripe`), one module per file |
| `tb/` | self-checking benches of both levels |
| `model/` | Python reference model, which also writes the tile bench's cases in `tests/cases/` |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the Tcl stages of each level |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | the CI driver and the floorplan checks |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table, run records and layout pictures |

## Building and testing

The project needs the machine's EDA tools: `signoff` (the project's sign-off
command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, ImageMagick, Python 3 and
GNU make. Nothing else is installed by the build.

The test command is

    make ci

It runs the model's self-test and `signoff run --only lock,design,bench,coverage,mutants`
on both levels, and beside them the tile and stripe flows through placement,
the floorplan checks of both levels, and `signoff run --early` on each placed
database. It ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds both levels to GDS (`make tile-final`, then
`make stripe-final stripe-gds` on the routed tile's views), runs
`signoff run` on the tile and then the stripe, and then the project's own
checks: `make own-scan` (scan shift simulation of every chain),
`make own-xcheck` (four-state simulation after reset) and `make own-reports`
(SLVT share, tile outline, channels, IR at 1.25 times peak load with both
levels added, IR maps and flat timing across the hierarchy). It takes
hours. Each stage reruns only when the content of its inputs changes.
