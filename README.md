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

![routed stripe](runs/stripe_routed_024.png)

The stripe of run 025 (984.0 x 134.2 um) after its detailed routing and
routed ECO, north at the top, signal and clock wires only: the eight tiles
in a row, the pixel band along the north edge, the spine below the tiles
and the spine head at the east end. This database still holds seven M4
shorts from the ECO (see below). Its global routing congestion is in
[runs/stripe_congestion_024.png](runs/stripe_congestion_024.png). The routed
tile of run 022 is in [runs/tile_routed_022.png](runs/tile_routed_022.png).

## Status

Figures below are from commits b721766 to 1c39a99 (runs 024 and 025) and
earlier, as each row names.

**Tile: signed off.** The near-square tile (107.136 x 107.460 um, height
over width 1.003, 11,512.8 um2 against the 11,800 um2 goal) was built by
`make signoff` from a clean checkout twice on this machine, in 36 minutes
each, with the same final DEF and netlist (SHA-256), and its sign-off runs
ended `SIGNOFF PASS tile: 27 passed` (runs
[024](runs/024_clean_signoff_eco_stop.rst) and
[025](runs/025_clean_signoff_eco_shorts.rst), recorded in
[runs/signoff.csv](runs/signoff.csv)): setup +16.0 ps at SS, hold +6.2 ps
at FF, IR 0.45% and 0.42% against 0.6%. `signoff run --release` on run
024's tile also ended `SIGNOFF PASS tile: 28 passed`.

**Stripe: not signed off.** Both `make signoff` runs built the stripe on
the square tile through detailed routing (0 markers, from 8,827 at the
first iteration, in 37 to 41 minutes) and stopped in the routed ECO, which
must repair one hold miss at FF (-16.1 ps on the extracted routes). Run 024
stopped because the ECO did not find the pin of a DRT-1231 stop in this
OpenROAD's output. In run 025 that was mended, and then the router's repair
left two untouched nets open and shorted two others on M4 in seven places.
The open nets are now routed again, but the seven shorts come back at the
same places when their nets are routed again, so run 025 was stopped. The
cause is not yet found. A final database with the shorts was given to the
sign-off command outside `make signoff`
([025](runs/025_clean_signoff_eco_shorts.rst)): `SIGNOFF FAIL stripe (not
signed off): 26 passed; failed: grid, ir, drc, record`. Timing, routing
(the seven markers are not seen as shorts) and lvs, n-wells included,
passed. The grid and IR checks failed because the 4,096 delay buffers of
the pixel band had no supply net, which commit d472b98 mends at its stage;
the drc check failed because every 16 um M9 bump landing breaks M9's 2 um
maximum width (M9.W.5), which is not yet mended; the record check failed on
a damaged copy of runs/signoff.csv in that checkout.

**Not done:** a `make signoff` that ends `SIGNOFF PASS` at both levels,
which needs the bump landings drawn within M9's maximum width and then a
whole run from a clean checkout (about 3.5 hours on this machine); the
stripe's IR drop on the new grid, flat timing, scan shift and the IR sum
on that run; and the release. [signoff/pending](signoff/pending) lists the
landings' width. The grid and IR items are not listed, since their cause is
mended, and the stripe's hold at FF keeps only 0.3 ps after its ECO.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS | 1.0 ns, WNS >= 0 | tile +16.0 ps (square tile, extracted, sign-off run); stripe +59.0 ps after its ECO, not signed off (slack check passed outside `make signoff`) | [024](runs/024_clean_signoff_eco_stop.rst), [025](runs/025_clean_signoff_eco_shorts.rst) |
| link_clk at SS | 1.6 ns | met on the square-tile stripe after its ECO (setup worst over both clocks +59.0 ps), not signed off | [025](runs/025_clean_signoff_eco_shorts.rst) |
| hold at FF and SS | 8 ps uncertainty | tile +6.2 ps FF (square tile); stripe -16.1 ps FF on its routes, +0.3 ps FF and +32.4 ps SS after its ECO, not signed off | [024](runs/024_clean_signoff_eco_stop.rst), [025](runs/025_clean_signoff_eco_shorts.rst) |
| flat timing across the hierarchy | no negative slack | not run on the square tile; earlier tile: both modes pass, hold +3.3 ps FF, pixel inputs +6.0 ps FF | [016](runs/016_flat_hold_views.rst) |
| scan shift | 10 ns, 8 and 9 chains | not run on the square tile; `make own-scan` 8 of 8 and 9 of 9 chains on the earlier levels | [016](runs/016_flat_hold_views.rst) |
| no unknown control output after reset | four-state simulation | not run on the square tile; `make own-xcheck` passed at both earlier levels | [016](runs/016_flat_hold_views.rst) |
| tile rebinding | at most 40 cycles | 36 | tile bench, `test=workload` |
| stripe rebinding | at most 48 cycles | 42 | stripe bench, `test=workload` |
| output slot fill | at least 98% | 99.83% | stripe bench, `test=workload` |
| capture latency | fixed at 5 cycles | 5 (bench checks every stamp) | tile and stripe benches |
| tile instances | about 26,000 | 40,035 cells after synthesis, 6,267.3 um2 of cells routed, at LANES = 12 | [022](runs/022_square_tile.rst) |
| tile utilisation | 52% starting | 52% floorplan (5,734.8 um2 of cells with scan) | [022](runs/022_square_tile.rst) |
| tile outline | near-square, at most 11,800 um2 | 107.136 x 107.460 um, height over width 1.003, 11,512.8 um2 | [022](runs/022_square_tile.rst) |
| channels between tiles | at most 12 um | 10.368 um, pitch 117.504 um (placed stripe; own channel check not yet run on a final stripe) | [022](runs/022_square_tile.rst) |
| stripe die | at most 138,000 um2 | 984.042 x 134.190 um, 132,052 um2 (placed) | [022](runs/022_square_tile.rst) |
| SLVT share | at most 25% | 0% at both levels (only LVT and RVT are loaded) | own SLVT check, [015](runs/015_clean_signoff_new_grid.rst) |
| routing | clean | tile 0 router markers, drc and lvs groups passed (square tile); square-tile stripe 0 router markers before its ECO and 7 after it, routing and lvs checks passed (n-wells included) outside `make signoff` | [024](runs/024_clean_signoff_eco_stop.rst), [025](runs/025_clean_signoff_eco_shorts.rst) |
| port skew | 5% of the period or 30 ps | tile 26.5 ps at SS | [022](runs/022_square_tile.rst) |
| static IR drop | 3% at 1.25x peak, levels added | tile 0.455% (VDD) and 0.423% (VSS) at 1.0x against its 0.6% (square tile); stripe not measured on the new grid, since 4,096 pixel delay buffers had no supply net (mended at their stage, not yet rerun) (earlier: 1.47% and 1.70% against 1.8%, sum at 1.25x 2.37% and 2.65%) | [022](runs/022_square_tile.rst), [016](runs/016_flat_hold_views.rst) |
| tile power | - | 18.75 mW at TT on `test=workload` | [022](runs/022_square_tile.rst) |
| mutants | 26 of 30, 14 of 20 | tile 30 and 19, stripe 28 and 16; run 017 argues that none of the 7 survivors changes an output that the specification defines | [015](runs/015_clean_signoff_new_grid.rst), [017](runs/017_mutant_survivors.rst) |
| coverage | 90% of lines and branches | tile 100% and 98.5%, stripe 98.4% and 98.1% | [011](runs/011_clean_signoff.rst) |

`LANES` is 12, the nearest of the accepted 12 to 20 to the planned size. The
tile is about 54% over the 26,000-instance estimate after synthesis.

## RTL freeze

The RTL and the benches are frozen at commit 693fdc6. A later change to
`rtl/` needs a reason from a report, a review or a failing test, given in its
commit. The tile outline of 107.136 x 107.460 um (11,512.8 um2) comes from
52% utilisation of the frozen tile's synthesised and scan-swapped cells
(5,734.8 um2) on a square core. The stripe's die is 984.042 x 134.190 um
(132,052 um2).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`tdcr_tile`) and the stripe (`tdcr_stripe`), one module per file |
| `tb/` | self-checking benches of both levels |
| `model/` | Python reference model, which also writes the tile bench's cases in `tests/cases/`, and the Murphi models of the link ordering rules |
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

`make model` checks the two Murphi models of the link ordering rules with
rumur (Debian package `rumur`, installed by hand with `apt-get install
rumur`) and runs each once more with a bad rule that it must catch. It takes
about six minutes on 4 threads and is not part of CI (run 019).

`make signoff` rebuilds both levels to GDS and runs the sign-off command on
each. The tile goes through synthesis, floorplan, placement, clock tree,
routing, a routed repair that acts only when the extracted routes miss a
limit, finishing and GDS (`make tile-final`). Its sign-off run then goes on
beside the stripe's build on the routed tile's views (`make stripe-final
stripe-gds`), and the stripe's sign-off run follows. The project's own
checks come last: `make own-scan` (scan shift simulation of every chain),
`make own-xcheck` (four-state simulation after reset) and `make own-reports`
(SLVT share, tile outline, channels, IR at 1.25 times peak load with both
levels added, IR maps and flat timing across the hierarchy). `make handoff`
then writes the stripe's LEF abstract, Liberty views and LVS netlists,
collects the GDS, LEF, Liberty, netlists, SPEF and SDC of both levels and
the IR maps in `build/handoff`, and reads every abstract and Liberty view
back with its netlist, in about four minutes (run
[021](runs/021_handoff_views.rst)). [doc/integration.rst](doc/integration.rst)
describes the views. No whole run of the current flow has
ended. In run 024 (clean checkout, 15 cores) the tile took 36 minutes to
GDS (26 minutes of routing on 14 threads) and its sign-off run 13 minutes
beside the stripe's build; the stripe took 11 minutes to its clock trees
and their repair, 19 minutes of global routing and its repair, and 37
minutes of detailed routing on 12 threads, and stopped in the routed ECO
(run 025: about 8 minutes an attempt). Run 016 took a 54-minute sign-off
run on the earlier stripe. Each stage reruns only
when the content of its inputs changes, so `make signoff` run again in the
same checkout after a stop starts from the last stage that finished; the
sign-off runs themselves always run again.
