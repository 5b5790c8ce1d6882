Own checks on bad inputs
========================

Each check that the project writes was run once on an input made to break
it, and failed.

Tile floorplan check (``make tile-check``, ``scripts/check_tile_floorplan.tcl``)
   Run on two copies of ``build/tile/3_place.odb``. In the first,
   ``place_pin`` had moved ``px_hit[5]`` to the south edge. The check
   printed ``pins: FAIL (... px_hit[5] is not on M5 at the north edge,
   px_phase[15] is not east of px_hit[5])`` and ``7 passed, 1 failed``, and
   exited 1. In the second, the VDD pin of one counter flip-flop was
   disconnected. The check printed ``supplies: FAIL (1 supply pins open
   ...)``, and the flow's own guard stopped with
   ``[ERROR FLW-0012] 1 supply pins are not connected``.

Stripe floorplan check (``make stripe-check``, ``scripts/check_stripe_floorplan.tcl``)
   Run on a copy of ``build/stripe/3_place.odb`` with tile 3 moved 2 um east
   and mirrored. It exited 1 with seven failures: orientation, placement
   status, a tile 2.000 um off the 100 um grid, 622 pins off track, a
   12.560 um channel, and 512 pixel pins no longer above their tile pins.
   With ``STRIPE_CHECK_ODB`` unset it prints FAIL and exits 1.

Model self-test (``python3 model/tdcr_model.py --selftest``)
   ``--break CHECK`` feeds each of its 13 checks a bad input. Every one
   reported FAIL and the program exited 1, for example the ranking checks
   with the wrong lane list and ``stripe_frames`` with "more statuses than
   lanes".

Benches
   The tile bench was run on 16 faults planted by hand in a copy of the RTL
   (among them a queue of depth 3, a lane that never disarms, blanked frames
   that queue hits, a window compare of ``<=``, a one-cycle-late rebinding, a
   lost write at the first edge after reset, and a fixed-priority merge). It
   failed on every one. The stripe bench failed on six such faults (the
   reset handshake not holding the far side, an armed flag never cleared,
   the packer ignoring ``FLUSH_TIMEOUT``, a marker accepted 255 cycles after
   the last, blanking never set, counters that do not saturate). Sign-off's
   mutant check draws its own faults on top of these.

Scan shift simulation (``make own-scan``, ``scripts/sim/scan_shift.py``)
   Run on copies of the tile netlist written from ``build/tile/4_cts.odb``
   and of the stripe netlist. With one flip-flop's SE tied to 0 (chain 3,
   position 100) the trace still passed, and the shift printed ``chain 3:
   length 852 traced, not inverted; no lag repeats the input; 544 of 1110
   bits wrong: FAIL``. With one SI moved to skip its predecessor (chain 5) it
   printed ``... is on no chain`` and ``chain report differs``. With tile 3's
   ``scan_in[2]`` and ``scan_in[3]`` swapped in the stripe netlist it
   stopped with ``chain 2 starts at input scan_in[3], not scan_in[2]``.
   Each run ended ``SCAN FAIL`` and exited 1.

Four-state simulation (``make own-xcheck``, ``scripts/sim/xcheck.py``)
   Run on a copy of the tile bench that forces ``ev_valid`` to X for five
   cycles. It printed ``xcheck: ev_valid: 5 of 1204 samples X or Z, first at
   213.000 ns, 266 nonzero: FAIL`` and ``XCHECK FAIL``, and exited 1.

Layout and report checks (``make own-reports``, ``scripts/report/``)
   Each was run on a damaged copy of its input and exited 1:

   ========== ====================================================================
   Check      Output on the damaged copy
   ========== ====================================================================
   SLVT       ``slvt: tdcr_tile: FAIL: 33.33% SLVT (at most 25%)`` (every third
              cell swapped to its SLVT twin)
   outline    ``tdcr_tile is 92.016 x 128.790 um, width 92.016 um (88 to 90 um):
              FAIL`` and ``starting utilisation 50.40% ... (outline from 52%):
              FAIL``
   channels   ``g_tile[2].u_tile to g_tile[3].u_tile: channel 12.560 um, pitch
              101.984 um ... FAIL`` (tile 3 moved 2 um east)
   IR margin  ``ir: VDD: 1.25 x (0.412% + 2.100%) = 3.140% (at most 3%): FAIL``
              (a report with a raised stripe drop)
   IR maps    ``ir-maps: FAIL: cannot read .../VSS.voltage.csv: could not
              convert string to float`` (a damaged voltage file)
   flat       ``flat: func SS: FAIL: 7 instances of tdcr_tile, not 8`` (one tile
   timing     renamed in the stripe netlist)
   ========== ====================================================================
