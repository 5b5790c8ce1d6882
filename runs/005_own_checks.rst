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
