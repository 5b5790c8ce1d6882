Assertions off in scan shift: make signoff of the current sources
=================================================================

The units' assertions (lane, ranker, event merge, frame tracker, decoder and
asynchronous FIFO) checked their invariants whenever their reset was
released, so the arbitrary state that the open clock gates load in scan
shift fired them. In the stripe bench's new scan shift case (``test=scan_gate``:
1,500 cycles of traffic, 600 cycles of shift at 10 ns with random pixel,
time-base and scan inputs, then both resets) the run stopped in the first
shift in 9 of 9 seeds before the change:

.. code-block:: text

   [4660000] %Error: tdcr_ranker.sv:453: Assertion failed in stripe_tb.dut.g_tile[0].u_tile.u_ranker: 'assert' failed.

With the ranker's assertions removed in a scratch copy, the frame tracker's
status-count assertion (``tdcr_frame_tracker.sv:162``) fired next, in 2 of 3
seeds. Each unit now holds its assertions off while ``scan_en`` or
``test_mode`` is high and until a reset that comes at least 8 edges after
both fall (bc1a4ac). The flags live in assertion pass actions, which
synthesis skips. After the change the case passes in seeds 1 to 9, and a
broken invariant planted in the frame tracker and in the lane still fires in
a functional run.

The same change set makes ``make signoff`` start flat timing only after the
stripe's sign-off run has ended, because that run empties and rewrites the
folder from which flat timing reads the netlist and parasitics (50d4796),
and adds the reset cases at the least low time of each pin (86c7c84) and a
check that the sustained run blanks no frame (8a34f72).

Run 038
-------

``make signoff`` ran from a fresh clone of commit 50d4796, with an empty
build folder and home folder, on 15 cores, from 16:10:45 to 19:02:40
(2 h 52 min), beside the bench work and two CI runs. At 18:08, before the
stripe's sign-off step began, the clone was fast-forwarded to 8a34f72, which
changed the stripe bench, the documents, the CI script and the Makefile's
include of the deferred ECO. No input of a flow stage changed, so the stripe's
sign-off and own checks ran on that commit's files and the databases stayed
those of 50d4796. The tile's sign-off had run on 50d4796, whose tile bench is
the same.

.. code-block:: text

   signoff: tile-build passed in 2689 s
   signoff: tile-signoff passed in 1041 s
   signoff: stripe-build passed in 4509 s
   signoff: own-scan-stripe passed in 198 s
   signoff: own-xcheck-stripe passed in 122 s
   signoff: stripe-signoff FAILED in 2156 s
   signoff: own-flat-timing passed in 927 s
   signoff: handoff passed in 905 s
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL stripe (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, faults, record

The stripe's gate-level runs failed on the final netlist from the second
random start, every run at the same edge:

.. code-block:: text

   fail final/test=workload: fails from seed2: BENCH FAIL, after: [6.8 ns] ERROR olink_valid falls without a transfer

The new bench judged the output link's valid/ready rule from the first link
edge. From a random start the output FIFO's handshake registers can hold
the link half before the power-up reset reaches it, so ``olink_valid`` fell
at the 4th link edge. The interface defines the link ports only from the 5th
link edge after both pins are low, and the bench now judges the rule from
there (7fe1a77). ``signoff run --only gatesim`` on run 038's databases with
that bench: 24 of 24.

The tile came out as in release 1.0.1. In a scratch build of the sources
before and after the change, its synthesised netlists differed only in
source attributes and its placed and clock-tree databases were byte for
byte the same, and run 038's tile sign-off gave run 032's figures. The stripe's synthesis mapped the
asynchronous FIFO's read side differently (14,162 cells against 14,161, one
inverter more around ``read_valid``), so the stripe was placed and routed
anew, with setup +76.1 ps at SS (release 1.0.1: +66.3) and hold +4.1 ps at FF
(release 1.0.1: +10.4).

Run 039
-------

After the bench fix (7fe1a77), ``make signoff`` ran again in the same
checkout, fast-forwarded to that commit, from 19:02:39 to 20:08:58 (1 h 6 min). Every flow
stage found its inputs unchanged and was skipped, so the databases are run
038's. The sign-off runs, the own checks and the hand-off views ran again:

.. code-block:: text

   signoff: tile-build passed in 2 s
   signoff: stripe-build passed in 3 s
   signoff: tile-signoff passed in 962 s
   signoff: own-scan-tile passed in 4 s
   signoff: own-xcheck-tile passed in 12 s
   signoff: own-scan-stripe passed in 182 s
   signoff: own-xcheck-stripe passed in 107 s
   signoff: stripe-signoff passed in 1996 s
   signoff: own-reports passed in 27 s
   signoff: handoff passed in 320 s
   signoff: own-flat-timing passed in 1003 s
   signoff: 0 steps failed
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS stripe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``runs/signoff.csv`` is run 039's record. Against release 1.0.1 (run 032):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 032
     - Run 039
   * - tile setup at SS, hold at FF
     - +5.6, +4.8 ps
     - +5.6, +4.8 ps
   * - stripe setup at SS
     - +66.3 ps
     - +76.1 ps
   * - stripe hold at FF and SS
     - +10.4, +30.4 ps
     - +4.1, +37.0 ps
   * - flat timing, setup at SS and hold at FF
     - +5.6, +4.8 ps
     - +5.6, +4.1 ps
   * - stripe synthesised cells, placed functional cells
     - 14,161, 29,657
     - 14,162, 29,858
   * - stripe wire length
     - 370,715 um
     - 372,591 um
   * - stripe IR at 1.0 times, VDD and VSS
     - 1.717%, 1.708%
     - 1.719%, 1.709%
   * - sum at 1.25 times, VDD and VSS
     - 2.71%, 2.67%
     - 2.71%, 2.68%
   * - stripe power at TT
     - 162.12 mW
     - 162.19 mW
   * - stripe mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - stripe coverage, lines and branches
     - 98.4%, 98.1%
     - 98.5%, 98.3%

The routed stripe is `stripe_routed_039.png <stripe_routed_039.png>`__, its
global routing congestion `stripe_congestion_039.png
<stripe_congestion_039.png>`__, and its IR maps `ir_039_stripe_VDD.png
<ir_039_stripe_VDD.png>`__ and `ir_039_stripe_VSS.png
<ir_039_stripe_VSS.png>`__. The tile's pictures are those of run 032.

The stripe's hold minimum at FF is now
``u_fanout/g_pair[1].g_stage[0].source_select[1]`` to
``u_fanout/g_pair[1].local_select[1]``, +4.1 ps after the 8 ps uncertainty.
Mutant 106 (the pair merge's ``last_odd`` stuck at 0) survived the bench with
the new reset cases, whose stimulus moved the random runs off the stall that
had starved tile 2, and is caught by the sustained run's blanking check
(8a34f72).

.. list-table:: Stages, seconds (run 038)
   :header-rows: 1

   * - Stage
     - Threads
     - Tile
     - Stripe
   * - synthesis
     - 1
     - 104
     - 82
   * - global placement
     - 4
     - 84
     - 115
   * - clock tree and its repair
     - 4
     - 149
     - 446
   * - global routing and repair
     - 12
     - (in routing)
     - 1,419
   * - detailed routing
     - 12
     - 1,964
     - 1,967
   * - routed ECO (no repair needed)
     - 12
     - 56
     - 33

Not run: a make signoff from a clean checkout of 7fe1a77 itself, and a
quiet-machine duration. ``test=random +seed=22``, outside the sign-off's
seeds, fails with "a packet checked 29.3 ns before a frame marker may commit
on either side of it", as it did before this change; the bench's power-up
reset holds ``core_rst_n`` low for 11.8 ns, under the least low time that
the start-up steps now ask for.
