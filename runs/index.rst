Runs
====

Every run that decided something has a record below the table. Slack is at
the SS corner with ideal clocks and the 5% derates and setup uncertainty of
the sign-off limits, unless the row says otherwise. Hold is at the FF corner
with ideal clocks. Overflow is the global router's total after placement.
DRC is the detailed router's marker count at the end of its run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `001_tile_first_synthesis <001_tile_first_synthesis.rst>`__ (LANES = 16)
     - 981a042
     - tile
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 47,645 cells, 6,274 um2
   * - `001_tile_first_synthesis <001_tile_first_synthesis.rst>`__ (LANES = 12)
     - d14cfb6
     - tile
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 40,035 cells, 5,238 um2
   * - `002_tile_placement <002_tile_placement.rst>`__, no placement guidance (LANES = 16)
     - before a7f62f4
     - tile
     - placement
     - +22.5
     - 0
     - -
     - 0
     - -
     - 6,787 um2 placed
   * - `002_tile_placement <002_tile_placement.rst>`__, ranker below the crossbar
     - before a7f62f4
     - tile
     - global route
     - -35
     - -
     - -
     - 8,232
     - -
     - -
   * - `002_tile_placement <002_tile_placement.rst>`__, final (LANES = 12)
     - a7f62f4
     - tile
     - placement, global route
     - -25.6
     - -36.5
     - +39.7 (SS)
     - 0
     - -
     - 89.424 x 128.790 um, 5,873 um2, 53.1%
   * - `003_stripe_placement <003_stripe_placement.rst>`__, spine logic unguided
     - before f220f45
     - stripe
     - placement
     - -138.6
     - -
     - -
     - -
     - -
     - -
   * - `003_stripe_placement <003_stripe_placement.rst>`__, LANES = 12 tiles
     - a7f62f4
     - stripe
     - placement, global route
     - +164.8 core, +302.8 link
     - 0
     - +14.3 core, +15.7 link
     - 0
     - -
     - 834.030 x 155.250 um, 74.5%
   * - `006_tile_clock_tree <006_tile_clock_tree.rst>`__
     - 34e0e4a
     - tile
     - clock tree; detailed route stopped
     - +9.8 (after tree), -19.8 (global route)
     - 0 (tree), -127 (global route)
     - +0.2 FF, -3.3 SS
     - 0
     - 9,629 after 2 iterations, unfinished
     - 6,215 um2, 56%
   * - `007_tile_routing <007_tile_routing.rst>`__, M2 0.5 and M3 0.35 held back
     - 135174b
     - tile
     - global route; repair stopped
     - -158.0 (global route, before repair)
     - -5,718
     - -32.1 (SS)
     - 0
     - -
     - -
   * - `007_tile_routing <007_tile_routing.rst>`__, full detailed routing
     - daeeabb
     - tile
     - detailed route, stopped at iteration 7
     - +7.3 (global route, after repair)
     - 0
     - +5.5 (SS)
     - 0
     - 2,440 after 8 iterations, unfinished
     - 6,239 um2, 56%
   * - `007_tile_routing <007_tile_routing.rst>`__, padding of one site
     - 5ef208b
     - tile
     - global route, stopped
     - -1.1 (tree)
     - -1.1 (tree)
     - +5.0 (SS, tree)
     - overflow after 47 extra iterations
     - -
     - 6,205 um2, 56%
   * - `007_tile_routing <007_tile_routing.rst>`__, routing ended after iteration 4
     - 5ef208b
     - tile
     - GDS
     - -22.5 (extracted)
     - -146.9
     - -6.9 FF, -21.6 SS
     - 0
     - 3,276
     - 6,239 um2, 56%
   * - `008_stripe_route <008_stripe_route.rst>`__
     - 4ca3401
     - stripe
     - GDS
     - +80.8 core (extracted)
     - 0
     - -9.5 FF, +5.2 SS
     - 0
     - 0
     - 834.030 x 155.250 um, 75%
   * - `010_tile_south_strip <010_tile_south_strip.rst>`__
     - 7a9b4c5
     - tile
     - GDS (routed, no repair), whole sign-off
     - +8.1 (extracted)
     - 0
     - +2.0 FF, +17.9 SS
     - 0
     - 0 after 8 iterations (47 min)
     - 6,197 um2 of cells, 57%
   * - `010_tile_south_strip <010_tile_south_strip.rst>`__, slew margin on global routes
     - a8b68ad
     - tile
     - GDS, SIGNOFF PASS
     - +5.7 (extracted)
     - 0
     - +2.6 FF, +13.8 SS
     - 0
     - 0 after 10 iterations (32 min)
     - 6,224 um2 of cells, 57%
   * - `011_clean_signoff <011_clean_signoff.rst>`__, make signoff from a clean checkout
     - a02967b, then 7a9b4c5
     - tile
     - routed repair, stopped (GRT-0232)
     - +11.1 (global route)
     - 0
     - +6.0 (global route)
     - 0
     - same as 010
     - -
   * - `012_stripe_tree_new_tile <012_stripe_tree_new_tile.rst>`__
     - 9d26f58
     - stripe
     - clock tree and repair
     - +114.0 core (estimate)
     - 0
     - +5.0 FF, +5.1 SS
     - -
     - -
     - 834.030 x 155.250 um
   * - `013_clean_signoff_tile_pass <013_clean_signoff_tile_pass.rst>`__, make signoff from a clean checkout
     - 783fd4a
     - tile
     - GDS, SIGNOFF PASS; stripe stopped in detailed routing (machine shut down)
     - +5.7 (extracted)
     - 0
     - +2.6 FF
     - 0
     - 0
     - 6,224 um2 of cells, 57%
   * - `014_stripe_on_signed_off_tile <014_stripe_on_signed_off_tile.rst>`__
     - 783fd4a
     - stripe
     - GDS, sign-off run cut off before drc, mutants, gatesim, rtl
     - +65.4 core (extracted)
     - 0
     - +5.3 FF, +23.6 SS
     - 0
     - 0
     - 834.030 x 155.250 um
   * - `015_clean_signoff_new_grid <015_clean_signoff_new_grid.rst>`__, make signoff from a clean checkout
     - a1c6977
     - tile
     - GDS, SIGNOFF PASS
     - +5.7 (extracted)
     - 0
     - +2.6 FF
     - 0
     - 0
     - 6,224 um2 of cells, 57%
   * - `015_clean_signoff_new_grid <015_clean_signoff_new_grid.rst>`__, M8 and M9 groups at 25 um
     - a1c6977
     - stripe
     - GDS, SIGNOFF FAIL on record alone (no stripe row in runs/signoff.csv), lvs open on the n-well tool row; flat hold -34.8 SS
     - +65.1 core (extracted)
     - 0
     - +5.4 FF, +22.3 SS
     - 0
     - 0 after 51 minutes
     - 834.030 x 155.250 um
   * - `016_flat_hold_views <016_flat_hold_views.rst>`__, tile views with parasitics, pixel delay chains
     - 3f6d1ca
     - stripe
     - SIGNOFF OPEN (27 passed; lvs open on the n-well tool row); flat timing PASS in both modes (hold +18.9 SS, +3.3 FF)
     - +61.9 core (extracted)
     - 0
     - +3.3 FF, +26.8 SS
     - 0
     - 0 after 97 minutes; 481 router markers after the routed repair (clock nets' double-spacing rule), routing and drc groups passed
     - 834.030 x 155.250 um
   * - `004_stripe_mutants <004_stripe_mutants.rst>`__
     - f220f45
     - stripe
     - function
     - -
     - -
     - -
     - -
     - -
     - 21 of 30 mutants caught, then 28 of 30 (693fdc6)
   * - `017_mutant_survivors <017_mutant_survivors.rst>`__
     - 3a828fb
     - tile and stripe
     - function
     - -
     - -
     - -
     - -
     - -
     - tile 30 of 30 and 19 of 20, stripe 28 of 30 and 16 of 20; 7 survivors argued, no run added
   * - `018_release_run_tile_pass <018_release_run_tile_pass.rst>`__, make signoff from a clean checkout
     - bd5c032
     - tile
     - GDS, SIGNOFF PASS, identical to run 015; stripe stopped in detailed routing (global routing the same as run 016)
     - +5.7 (extracted)
     - 0
     - +2.6 FF
     - 0
     - 0
     - 6,224 um2 of cells, 57%
   * - `019_ordering_model <019_ordering_model.rst>`__, Murphi models of the link ordering rules and stripe bench run ``link_stall``
     - 29f6310, ca13ca4
     - stripe
     - model check and bench
     - -
     - -
     - -
     - -
     - -
     - ``link_order`` 4,058,570 states in 125 s and ``config_packet`` 15,377 states, no error; 9 of 9 negative runs caught; stripe bench 16 of 16 with ``link_stall``
   * - `020_stripe_equivalence_points <020_stripe_equivalence_points.rst>`__
     - 3f6d1ca (run 016)
     - stripe
     - equivalence with the RTL
     - -
     - -
     - -
     - -
     - -
     - 8 of 18,777 points left to random cycles, all 8 proved outside the check by register correspondence, no run added
   * - `021_handoff_views <021_handoff_views.rst>`__, make handoff on run 016's final databases
     - 6742f92
     - tile and stripe
     - hand-off views written and read back
     - -
     - -
     - -
     - -
     - -
     - stripe abstract, Liberty at SS, TT and FF and LVS netlists added; every port of both netlists matched in each abstract and Liberty view
   * - `022_square_tile <022_square_tile.rst>`__, the near-square tile and the stripe's new grid
     - 122a44d to 76d72a6
     - tile (stripe stopped in global routing)
     - tile sign-off, ``SIGNOFF PASS tile: 27 passed``
     - +16.0 ps
     - 0.0
     - +6.2 ps
     - -
     - 0
     - tile 107.136 x 107.460 um, 11,512.8 um2; stripe die 984.042 x 134.190 um
   * - `023_tile_rebuild_stripe_tree <023_tile_rebuild_stripe_tree.rst>`__, the tile on 14 threads and the stripe to its clock trees
     - 90340e9
     - tile; stripe to 4_cts
     - tile sign-off, ``SIGNOFF PASS tile: 28 passed``; stripe clock trees and repair
     - tile +12.0 ps; stripe +24.2 ps (4_cts)
     - 0.0
     - tile +5.6 ps; stripe +5.0 ps (4_cts)
     - -
     - 0
     - tile routing 45 minutes on 14 threads; 70 scan hops between spine taps found
   * - `024_clean_signoff_eco_stop <024_clean_signoff_eco_stop.rst>`__, make signoff of b721766 from a clean checkout
     - b721766
     - tile; stripe to its routed ECO
     - tile ``SIGNOFF PASS`` (and with ``--release``); stripe stopped on DRT-1231 in the ECO
     - tile +16.0 ps; stripe +56.4 ps (routed)
     - 0.0
     - tile +6.2 ps; stripe -16.1 ps FF (routed)
     - -
     - tile 0; stripe 0 before the ECO
     - stripe routing 37 minutes from 8,827 first markers; tile built in 36 minutes
   * - `025_clean_signoff_eco_shorts <025_clean_signoff_eco_shorts.rst>`__, make signoff of b7fa710 from a clean checkout
     - b7fa710 to 1c39a99
     - tile; stripe to its routed ECO, stopped by hand
     - tile ``SIGNOFF PASS``; ECO stopped on seven M4 markers; stripe sign-off outside make signoff ``SIGNOFF FAIL`` (grid, ir, drc, record)
     - stripe +59.0 ps (after the ECO, outside make signoff)
     - 0.0
     - stripe +0.3 ps FF (after the ECO)
     - -
     - stripe 7 shorts after the ECO
     - same databases as run 024 up to the ECO
   * - `026_release_signoff_pass <026_release_signoff_pass.rst>`__, make signoff of 61578b9 from a clean checkout
     - 61578b9
     - tile and stripe
     - sign-off, own checks and hand-off views; ``SIGNOFF PASS`` at both levels
     - tile +12.0, stripe +66.9
     - 0.0
     - tile +5.6 FF, stripe +2.1 FF
     - 0
     - 0 (tile, stripe)
     - tile 11,512.8 um2, stripe 132,048.6 um2
   * - `027_repeatable_tile <027_repeatable_tile.rst>`__, make signoff of 94bed66 from a clean checkout; two tile builds of 9c71318
     - 94bed66; 9c71318
     - tile and stripe; tile
     - ``SIGNOFF PASS`` at both levels after the stripe's routed ECO; two identical tile builds
     - tile +16.0, stripe +59.0; tile +5.6
     - 0.0
     - tile +6.2 FF, stripe -16.0 FF before the ECO and +0.1 after; tile +4.8 FF
     - 0
     - stripe 7 router markers after the ECO; tile 0
     - tile 11,512.8 um2, stripe 132,048.6 um2
   * - `028_scan_gate_bench <028_scan_gate_bench.rst>`__, clock gate run and mutants
     - 3264b41
     - tile and stripe benches
     - bench, design, coverage and mutants pass; mutant 100 killed
     - -
     - -
     - -
     - -
     - -
     - -
   * - `029_routed_eco <029_routed_eco.rst>`__, routed ECO on run 024's stripe
     - 1d0e1ba
     - stripe
     - routed ECO, 3 cells, 6 nets routed again
     - +56.4
     - 0.0
     - -16.1 FF before, +0.4 FF after
     - -
     - 0 in the changed region
     - -
   * - `030_stripe_hold_hops <030_stripe_hold_hops.rst>`__, run 026's stripe from global routing to extraction
     - 61578b9
     - stripe
     - analysis of a routed database
     - -
     - -
     - +2.1 FF extracted, +25.0 FF at global routing on the same path
     - -
     - -
     - -
   * - `031_models_rumur <031_models_rumur.rst>`__, make model
     - 402713c
     - model
     - both Murphi models and nine bad rules pass
     - -
     - -
     - -
     - -
     - -
     - -
   * - `032_release_101_signoff <032_release_101_signoff.rst>`__, make signoff of e2c5997 from a clean checkout
     - e2c5997
     - tile and stripe
     - sign-off, own checks and hand-off views; ``SIGNOFF PASS`` at both levels
     - tile +5.6, stripe +66.3
     - 0.0
     - tile +4.8 FF, stripe +10.4 FF
     - 0
     - 0 (tile, stripe)
     - tile 11,512.8 um2, stripe 132,048.6 um2
   * - `033_release_101_repeat <033_release_101_repeat.rst>`__, make signoff of e2c5997 again from a clean checkout
     - e2c5997
     - tile and stripe
     - sign-off, own checks and hand-off views; ``SIGNOFF PASS`` at both levels, same databases as run 032
     - tile +5.6, stripe +66.3
     - 0.0
     - tile +4.8 FF, stripe +10.4 FF
     - 0
     - 0 (tile, stripe)
     - tile 11,512.8 um2, stripe 132,048.6 um2
   * - `034_release_101_new_machine <034_release_101_new_machine.rst>`__, make signoff of bc4c6bb on a new machine
     - bc4c6bb
     - tile and stripe
     - sign-off, own checks and hand-off views; ``SIGNOFF PASS`` at both levels, figures of run 032
     - tile +5.6, stripe +66.3
     - 0.0
     - tile +4.8 FF, stripe +10.4 FF
     - 0
     - 0 (tile, stripe)
     - tile 11,512.8 um2, stripe 132,048.6 um2
   * - `035_model_resync <035_model_resync.rst>`__, make model with the release 1.1 decoder
     - c7e53c4
     - model
     - both Murphi models, the wide run and twelve bad rules pass; the 1.0 rule fails the new commit property
     - -
     - -
     - -
     - -
     - -
     - -
   * - `036_bench_resync <036_bench_resync.rst>`__, release 1.1 bench on the 1.0.1 and the 1.1 decoder
     - 5f1986a
     - stripe
     - bench: ``test=config`` fails on 1.0.1 (84 errors) and every run passes on 1.1; other runs equal to 1.0
     - -
     - -
     - -
     - -
     - -
     - -
   * - `037_eco_first_attempt <037_eco_first_attempt.rst>`__, release 1.1 ECO on run 034's routed stripe
     - c5dad83
     - stripe
     - patch, scan, spares, placement; detailed routing of the spine head stopped with markers
     - +14.1 (placement estimate)
     - 0.0
     - -2.9 FF (placement estimate)
     - -
     - 115 (head window)
     - 1,276 cells added, 749 removed
   * - `038_assertions_signoff <038_assertions_signoff.rst>`__, make signoff of 50d4796 (assertions off in scan shift)
     - 50d4796
     - tile and stripe
     - tile ``SIGNOFF PASS``; stripe ``SIGNOFF FAIL`` in gatesim alone (a bench fault at power-up); own checks and hand-off views pass
     - tile +5.6, stripe +76.1
     - 0.0
     - tile +4.8 FF, stripe +4.1 FF
     - 0
     - 0 (tile, stripe)
     - tile 11,512.8 um2, stripe 132,048.6 um2
   * - `039 <038_assertions_signoff.rst>`__, make signoff again in run 038's checkout at 7fe1a77
     - 7fe1a77
     - tile and stripe
     - sign-off, own checks and hand-off views; ``SIGNOFF PASS`` at both levels on run 038's databases
     - tile +5.6, stripe +76.1
     - 0.0
     - tile +4.8 FF, stripe +4.1 FF
     - 0
     - 0 (tile, stripe)
     - tile 11,512.8 um2, stripe 132,048.6 um2
   * - `040_overload_fill <040_overload_fill.rst>`__, stripe bench under sustained overload at LANES = 12 and 20 (scratch case)
     - d8c686a
     - stripe
     - RTL simulation; the fill figure's formula corrected in 4a7ccf6
     - -
     - -
     - -
     - -
     - -
     - -
   * - `041_clean_signoff <041_clean_signoff.rst>`__, make signoff of 6948a22 from a clean checkout (release 1.0.2)
     - 6948a22
     - tile and stripe
     - ``SIGNOFF PASS`` at both levels, own checks and hand-off views; release runs pass; databases those of run 038 byte for byte
     - tile +5.6, stripe +76.1
     - 0.0
     - tile +4.8 FF, stripe +4.1 FF
     - 0
     - 0 (tile, stripe)
     - tile 11,512.8 um2, stripe 132,048.6 um2

The checks that the project writes were each seen to fail on a bad input, as
`005_own_checks <005_own_checks.rst>`__ records, and the readback of the
hand-off views as `021_handoff_views <021_handoff_views.rst>`__ records.
