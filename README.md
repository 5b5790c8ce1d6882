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

![routed stripe](runs/stripe_routed_039.png)

The stripe (984.0 x 134.2 um, run 039, whose databases run 041 rebuilt byte
for byte) after detailed routing, north at the
top, signal and clock wires only: the eight tiles in a row, the pixel band
along the north edge, the spine below the tiles and the spine head at the
east end. Its global routing congestion is in
[runs/stripe_congestion_039.png](runs/stripe_congestion_039.png). The tile
is that of release 1.0.1, pictured in
[runs/tile_routed_032.png](runs/tile_routed_032.png).

## Current sources

Release 1.0.2 is commit 6948a22, and the sources on main are those of that
commit (later commits change documents and run records only). `make signoff`
ran from a clean checkout of 6948a22 (run
[041](runs/041_clean_signoff.rst), 3 h 5 min on 15 cores beside a CI run and
the tile's release run) and ended

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS stripe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with every own check and `make handoff` passing. `signoff run --release` on
run 041's build ended `SIGNOFF PASS tile: 28 passed` and `SIGNOFF PASS
stripe: 30 passed`. Run 041 built the databases of run
[038](runs/038_assertions_signoff.rst) byte for byte, and wrote
[runs/signoff.csv](runs/signoff.csv) with the same content as run 039. The
table of targets below gives run 041's figures, the integration notes give
run 041's views, and [signoff/pending](signoff/pending) is empty.

The changes since release 1.0.1:

* The units' assertions hold off while `scan_en` or `test_mode` is high and
  start again at the first reset after shift, so that a scan shift with the
  pixel and time-base inputs moving no longer fires them. Synthesis skips
  them, and the tile came out as in release 1.0.1. The stripe's synthesis
  mapped one cone of the output FIFO differently (14,162 cells against
  14,161), so the stripe was placed and routed anew: setup +76.1 ps at SS
  (release 1.0.1: +66.3) and hold +4.1 ps at FF (release 1.0.1: +10.4).
* `make signoff` starts flat timing only after the stripe's sign-off run has
  ended, since that run empties and rewrites the folder from which flat
  timing reads the netlist and parasitics.
* The stripe bench shifts with moving functional inputs in `test=scan_gate`,
  tests each reset at its least low time in `test=core_reset` and
  `test=link_reset`, judges the link ports at the edges that the interface
  gives, and fails the sustained run on a blanked frame.
* The integration notes give each reset pin a least low time, and the
  interface the edges at which the link ports are blocked and released
  after each pin change. The specification states the released floorplan,
  clocking and power grid, blanking under sustained overload, and the
  assertions' behaviour in test modes.
* The interface describes the configuration decoder's rule as the RTL
  builds it (hunting again from the word after a failed packet's check
  word), and the specification marks release 1.1's re-reading as deferred.
* The stripe bench's output slot fill counts four slots at every link edge
  with `olink_ready` high, so an idle link lowers it. Under overload with
  markers 256 cycles apart it reads 67.6% (run
  [040](runs/040_overload_fill.rst)). The sustained run reads 99.83% as
  before.

What stays open or thin:

* The tile closes at +5.6 ps setup at SS and +4.8 ps hold at FF, thinner
  than release 1.0's tile (+12.0 and +5.6 ps). The tile hold minimum is a
  scan hop inside the crossbar, with the 8 ps hold uncertainty already
  taken.
* The stripe keeps +4.1 ps of hold at FF (release 1.0.1: +10.4), on
  `u_fanout/g_pair[1].g_stage[0].source_select[1]` to
  `u_fanout/g_pair[1].local_select[1]`, with the 8 ps uncertainty taken.
  It sets the flat timing's hold minimum.
* The routed ECO's repair paths ran on run 024's database (run 029), not
  in a sign-off run, since no sign-off run since has needed the ECO. Its
  retry after DRT-1231 has not been exercised.
* Why `repair_timing` legalises its hold buffers inside its loop when the
  hops between the spine head and the taps get more margin at global
  routing was not found (run 030).
* Mutant 100 is killed only by the extra bench of `test=scan_gate`, which
  reaches inside the design, so the design's own bench alone catches 16 of
  the stripe's 20 control mutants (80%, bar 70%).
* The sign-off's drc check draws 278 of the stripe's 1,386 windows. The
  rules of M8, V8, M9 and V9 were run on a whole stripe GDS with these
  landings before run 026 (no marker).
* The tile is about 54% over the 26,000-instance estimate (40,035 cells after
  synthesis at `LANES` = 12).

| Target | Specification | Measured | Run |
|---|---|---|---|
| core_clk at SS | 1.0 ns, WNS >= 0 | tile +5.6 ps, stripe +76.1 ps (extracted, 5% OCV) | [041](runs/041_clean_signoff.rst) |
| link_clk at SS | 1.6 ns | met (stripe setup over both clocks +76.1 ps) | [041](runs/041_clean_signoff.rst) |
| hold at FF and SS | 8 ps uncertainty | tile +4.8 ps FF, +19.0 ps SS; stripe +4.1 ps FF, +37.0 ps SS | [041](runs/041_clean_signoff.rst) |
| flat timing across the hierarchy | no negative slack | setup +5.6 ps SS, hold +4.1 ps FF, both modes (`make own-flat-timing`) | [041](runs/041_clean_signoff.rst) |
| scan shift | 10 ns, 8 and 9 chains | 8 of 8 tile chains, 9 of 9 stripe chains (longest 7,351) (`make own-scan`) | [041](runs/041_clean_signoff.rst) |
| no unknown control output after reset | four-state simulation | tile 3 of 3, stripe 5 of 5 outputs (`make own-xcheck`) | [041](runs/041_clean_signoff.rst) |
| tile rebinding | at most 40 cycles | 36 | tile bench, `test=workload`, run 041 |
| stripe rebinding | at most 48 cycles | 42 | stripe bench, `test=workload`, run 041 |
| output slot fill | at least 98% with peak-load frames 1,000 cycles apart | 99.83% | stripe bench, `test=workload`, run 041 |
| capture latency | fixed at 5 cycles | 5 (bench checks every stamp) | tile and stripe benches |
| tile instances | about 26,000 | 40,035 cells after synthesis, 42,958 placed functional cells, at LANES = 12 | [041](runs/041_clean_signoff.rst) |
| stripe instances at top | about 10,000 | 14,162 cells after synthesis, 29,858 placed functional cells (8,192 of them the pixel band's buffers) | [041](runs/041_clean_signoff.rst) |
| placed instances | about 218,000 | 373,522 functional cells, tiles included; the plan corrects its size to about 380,000, because the pixel index travels with every crossbar sample, the QN-only scan flip-flops need about 5,000 inverters a tile, and every pixel input takes band buffers for hold | [041](runs/041_clean_signoff.rst) |
| tile utilisation | 52% starting | 51.88% floorplan (5,734.8 um2 of cells with scan), 56.74% final | [041](runs/041_clean_signoff.rst) |
| tile outline | near-square, at most 11,800 um2 | 107.136 x 107.460 um, height over width 1.003, 11,512.8 um2 | [041](runs/041_clean_signoff.rst) |
| channels between tiles | at most 12 um | 10.368 um, pitch 117.504 um (`make own-channels`) | [041](runs/041_clean_signoff.rst) |
| stripe die | at most 138,000 um2 | 984.042 x 134.190 um, 132,048.6 um2 | [041](runs/041_clean_signoff.rst) |
| SLVT share | at most 25% | 0% at both levels (only LVT and RVT are loaded) | [041](runs/041_clean_signoff.rst) |
| routing | clean | 0 router markers, routing, drc and lvs checks passed at both levels | [041](runs/041_clean_signoff.rst) |
| port registers from the mean clock arrival | 5% of the period | tile 35.9 ps (of 50), stripe 4.4 ps (core, of 50) and 9.0 ps (link, of 80) at SS | [041](runs/041_clean_signoff.rst) |
| static IR drop | 3% at 1.25x peak, levels added | tile 0.448% and 0.431% (of 0.6%), stripe 1.719% and 1.709% (of 1.8%) at 1.0x; sum at 1.25x 2.71% (VDD) and 2.68% (VSS) | [041](runs/041_clean_signoff.rst) |
| power | - | tile 18.79 mW, stripe 162.19 mW at TT on `test=workload` | [041](runs/041_clean_signoff.rst) |
| mutants | 85% all, 70% control | tile 30 of 30 and 19 of 20, stripe 28 of 30 and 17 of 20 (16 of 20 by the own bench alone); run 017 argues that the survivors change no output that the specification defines | [041](runs/041_clean_signoff.rst), [017](runs/017_mutant_survivors.rst) |
| coverage | 90% of lines and branches | tile 100% and 99.2% (98.5% of branches by the own bench alone), stripe 98.5% and 98.3% | [041](runs/041_clean_signoff.rst) |

`LANES` is 12, the nearest of the accepted 12 to 20 to the planned size.

## Release 1.1, deferred

Release 1.1 changes what the configuration decoder does after a packet fails
its check: it reads the failed packet's data words and then its check word
again before it takes new words from the link, so that a packet sent after
an abandoned one is not lost. The specification describes that rule under
Re-reading after a failed packet, marked as deferred. The RTL in `rtl/` hunts
again from the word after the failed packet's check word, as releases 1.0 and
1.0.1 do, and the interface (Configuration packets) describes that rule.

Release 1.1 was begun as an ECO on release 1.0.1's routed stripe and is
deferred. Its patches and stages (`eco/`, `flow/eco/` and
`signoff/stripe_eco.toml`) stay in the tree but are not part of `make` or
CI, and they run at commit d2023e6, where `make eco-src` and `make
eco-stripe` build them. At that commit the function checks passed on the
patched sources (bench 16 of 16, coverage 98.5% and 98.2%, mutants 93.3% and
80%; run [036](runs/036_bench_resync.rst)), the configuration packet model
held on the 1.1 rule (run [035](runs/035_model_resync.rst)), and detailed
routing of the spine head ended with 115 markers, so the ECO has no final
database and nothing of release 1.1 is signed off (run
[037](runs/037_eco_first_attempt.rst)).

## Release 1.0.1

Release 1.0.1 is commit e2c5997. `make signoff` was run twice from a clean
checkout of that commit, runs [032](runs/032_release_101_signoff.rst) (2 h
54 min on 15 cores) and [033](runs/033_release_101_repeat.rst)
(3 h 25 min, mostly beside run 032). Both ended

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS stripe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with every own check and `make handoff` passing. The two runs built the
same databases and hand-off views byte for byte (the synthesised netlists,
GDS and SPEF apart, which differ only in the clone's path and in time
stamps) and gave the same figures, so the figures have no spread between
builds at the flow's fixed thread counts.
Run 032 gave tile setup +5.6 ps at SS and hold +4.8 ps at FF, stripe +66.3
and +10.4 ps, and IR drops at 1.25 times of 2.71% (VDD) and 2.67% (VSS)
with both levels added.
`signoff run --release` on run 032's build gave `SIGNOFF PASS tile: 28
passed` and `SIGNOFF PASS stripe: 30 passed`. `make handoff` in each run
wrote and read back every view of both levels (see [doc/integration.rst](doc/integration.rst)).

The RTL is that of release 1.0. The changes:

* The builds are repeatable. Release 1.0's tile came out differently from
  one build to the next because `optimize_mirroring` visits nets in the
  order of their memory addresses. The flow now mirrors cells in name
  order (run [027](runs/027_repeatable_tile.rst)), and `make signoff`
  routes the tile on the 12 threads that the tile's makefile sets. The
  stripe needed no change for this.
* The spine head's clock tap is balanced 10 ps later than the spine taps.
  Extraction clocks the head's registers about 15 ps ahead of tap 7
  against the estimate of global routing, which left release 1.0 with
  2.1 ps of hold at FF between them and made three of four clean builds
  need the routed ECO (run [030](runs/030_stripe_hold_hops.rst)). The
  stripe now keeps 10.4 ps of hold at FF and needs no ECO.
* The stripe's routed ECO routes only the changed nets, in a window,
  against the untouched wiring, and fails on any router marker there. On
  run 024's routed stripe it ended with 0 markers (run
  [029](runs/029_routed_eco.rst)).
* `make handoff` writes stand-alone SDCs for each level, mode and corner
  and reads them back without the sign-off installation, and the Liberty
  read-back checks every port's arcs (see
  [doc/integration.rst](doc/integration.rst)).
* A bench run `test=scan_gate` watches every clock gate while `scan_en` or
  `test_mode` is high, and kills mutant 100 (run
  [028](runs/028_scan_gate_bench.rst)).
* `make model` runs with rumur, as installed from its Debian package (run
  [031](runs/031_models_rumur.rst)).


## Release 1.0

Release 1.0 is commit 61578b9, signed off by `make signoff` from a clean
checkout of that commit (run [026](runs/026_release_signoff_pass.rst), 2 h
14 min), with `SIGNOFF PASS` at both levels and `signoff run --release`
passing at both. Its stripe kept 2.1 ps of hold at FF, and a rerun of the
same commit needed the routed ECO, which release 1.0.1 fixes. Its
pictures are [runs/stripe_routed_026.png](runs/stripe_routed_026.png) and
[runs/tile_routed_026.png](runs/tile_routed_026.png).

## RTL freeze

The RTL and the benches are frozen at commit 693fdc6. A later change to
`rtl/` needs a reason from a report, a review or a failing test, given in its
commit. The tile outline of 107.136 x 107.460 um (11,512.8 um2) comes from
52% utilisation of the frozen tile's synthesised and scan-swapped cells
(5,734.8 um2) on a square core. The stripe's die is 984.042 x 134.190 um
(132,048.6 um2).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the tile (`tdcr_tile`) and the stripe (`tdcr_stripe`), one module per file |
| `tb/` | self-checking benches of both levels |
| `model/` | Python reference model, which also writes the tile bench's cases in `tests/cases/` (all but `tile_scan_gate.txt`, which is written by hand), and the Murphi models of the link ordering rules |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the Tcl stages of each level |
| `eco/` | release 1.1's deferred decoder ECO: the RTL and bench patches and the make rules of its stages (scripts in `flow/eco/`), run at commit d2023e6 and not part of the build or CI |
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
rumur (Debian package `rumur`, which `apt-get install rumur` installs; the
build does not install it), runs the configuration packet model again with
four buffer entries, and runs each model once more with each bad rule that
it must catch, the 1.0 decoder rule among them. It takes about five minutes
on 3 threads and is not part of CI (run [035](runs/035_model_resync.rst)).

`make signoff` rebuilds both levels to GDS and runs the sign-off command on
each. The tile goes through synthesis, floorplan, placement, clock tree,
routing, a routed repair that acts only when the extracted routes miss a
limit, finishing and GDS (`make tile-final`). Its sign-off run then goes on
beside the stripe's build on the routed tile's views (`make stripe-final
stripe-gds`), and the stripe's sign-off run follows, with `make own-scan`
(scan shift simulation of every chain) and `make own-xcheck` (four-state
simulation after reset) beside it. Flat timing across the hierarchy
(`make own-flat-timing`) and `make own-reports` (SLVT share, tile outline,
channels, IR at 1.25 times peak load with both levels added, IR maps) read
the sign-off runs' results, so they start once the stripe's run has ended.
`make handoff` then writes the stripe's LEF abstract, Liberty views and LVS
netlists, collects the GDS, LEF, Liberty, netlists, SPEF and SDC of both
levels and the IR maps in `build/handoff`, writes stand-alone SDCs and reads
every abstract, Liberty view and SDC back with its netlist, beside flat
timing. A step whose build failed is skipped and counted as failed.
[doc/integration.rst](doc/integration.rst) describes the views. In run
[038](runs/038_assertions_signoff.rst) (clean checkout, 15 cores, beside
bench work and two CI runs) the whole `make signoff` took 2 h 52 min: the
tile 45 minutes to GDS (33 minutes of routing on 12 threads) and its
sign-off run 17 minutes beside the stripe's build; the stripe 75 minutes to
GDS (24 minutes of global routing and its repair, 33 minutes of detailed
routing on 12 threads) and its sign-off run 36 minutes, then flat timing
(15 minutes) beside the hand-off views (15 minutes).
Each stage reruns only when the content of its inputs changes, so `make signoff` run again in the
same checkout after a stop starts from the last stage that finished; the
sign-off runs themselves always run again.
