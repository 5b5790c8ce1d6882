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

![placed tile](runs/tile_placed.png)

The placed tile (89.4 x 128.8 um), north at the top: pixel port, counters with
the ranker, crossbar, lanes, and the south-edge receivers. The placed stripe is
in [runs/stripe_placed.png](runs/stripe_placed.png).

## Status

The design is not signed off. The RTL, the benches and the placement of both
levels are in place, and the tile has a first clock tree (setup +9.8 ps at SS,
hold +0.2 ps at FF and -3.3 ps at SS on two input ports, see
[runs/006](runs/006_tile_clock_tree.rst)). Its detailed routing has not yet
finished in reasonable time. The stripe's clock trees, routing, GDS and the
whole sign-off run of both levels follow. RTL freeze has not been declared. Figures below come from commit
a7f62f4 (RTL, flow and constraints), run as recorded in [runs/](runs/index.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS | 1.0 ns, WNS >= 0 | tile -25.6 ps, stripe +164.8 ps (placed, ideal clock) | [tile](runs/002_tile_placement.rst), [stripe](runs/003_stripe_placement.rst) |
| link_clk at SS | 1.6 ns | +302.8 ps (placed, ideal clock) | [stripe](runs/003_stripe_placement.rst) |
| hold at FF | 8 ps uncertainty | stripe +14.3 ps core, +15.7 ps link (ideal clock); tile not run at FF | [stripe](runs/003_stripe_placement.rst) |
| scan shift | 10 ns | constraints checked by the early sign-off; slack not run | open |
| tile rebinding | at most 40 cycles | 36 | tile bench, `test=workload` |
| stripe rebinding | at most 48 cycles | 42 | stripe bench, `test=workload` |
| output slot fill | at least 98% | 99.83% | stripe bench, `test=workload` |
| capture latency | fixed at 5 cycles | 5 (bench checks every stamp) | tile and stripe benches |
| tile instances | about 26,000 | 40,493 placed at LANES = 12 | [synthesis](runs/001_tile_first_synthesis.rst) |
| tile utilisation | 52% starting | 51.9% floorplan, 53.1% placed | [tile](runs/002_tile_placement.rst) |
| tile width | 88 to 90 um | 89.424 um | [tile](runs/002_tile_placement.rst) |
| channels between tiles | at most 12 um | 10.56 to 10.61 um | [stripe](runs/003_stripe_placement.rst) |
| stripe die | - | 834.030 x 155.250 um | [stripe](runs/003_stripe_placement.rst) |
| SLVT share | at most 25% | none: the flow loads only LVT and RVT | flow settings |
| static IR drop | 3% at 1.25x peak | not run | open |
| mutants | 26 of 30, 14 of 20 | tile 30 and 19, stripe 28 and 16 | [mutants](runs/004_stripe_mutants.rst) |
| coverage | 90% of lines and branches | tile 100% and 98.4%, stripe 98.4% and 98.0% | [mutants](runs/004_stripe_mutants.rst) |

Nothing that CI runs is open, so there is no pending list yet. `LANES` is 12, the
nearest of the accepted 12 to 20 to the planned size; the tile is still about
54% over the 26,000-instance estimate.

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

`make tile-place` and `make stripe-place` build each level to placement in
`build/`. Each stage reruns only when the content of its inputs changes.
