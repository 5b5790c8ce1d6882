make signoff of the current sources from a clean checkout
=========================================================

Runs 038 and 039 signed off the assertion change, but run 039 reused run
038's checkout after a fast-forward, so no single ``make signoff`` had run
from a clean checkout of the sources as they stand. Run 041 did that, at
commit 6948a22, which adds to run 039's sources the documents of the
configuration decoder's rule and the overload figures, and the stripe
bench's corrected fill figure (run 040).

Run 041
-------

``make signoff`` ran from a fresh clone of 6948a22, with an empty build
folder and home folder, on 15 cores, from 22:57:53 to 02:02:26
(3 h 5 min). A CI run on a clean clone of the same commit ran beside it
for its first 25 minutes, and ``signoff run --release`` for the tile ran
beside the stripe's build.

.. code-block:: text

   signoff: tile-build passed in 2826 s
   signoff: tile-signoff passed in 1031 s
   signoff: own-scan-tile passed in 53 s
   signoff: own-xcheck-tile passed in 14 s
   signoff: stripe-build passed in 5075 s
   signoff: own-scan-stripe passed in 172 s
   signoff: own-xcheck-stripe passed in 110 s
   signoff: stripe-signoff passed in 2147 s
   signoff: own-reports passed in 27 s
   signoff: own-flat-timing passed in 1014 s
   signoff: handoff passed in 998 s
   signoff: 0 steps failed
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS stripe: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The databases are those of run 038 byte for byte: ``6_final.odb`` of the
tile and ``4_cts.odb``, ``5_route.odb`` and ``6_final.odb`` of the stripe
have the same MD5 sums in both builds, and the sign-off wrote
``runs/signoff.csv`` with the same content as run 039. Every figure of run
039 therefore stands for run 041, and the pictures and IR maps of run 039
show run 041's layout. The hand-off views have the sizes of run 039's,
and every figure of the integration notes reads the same from both builds.
Flat timing gave the same slacks:

.. code-block:: text

   mode   corner    setup WNS    setup TNS     hold WNS     hold TNS  verdict
   func   SS        5.6 ps       0.0 ps      19.0 ps       0.0 ps  PASS
   func   FF      319.2 ps       0.0 ps       4.1 ps       0.0 ps  PASS
   shift  SS      768.4 ps       0.0 ps      19.0 ps       0.0 ps  PASS
   shift  FF      883.4 ps       0.0 ps       4.1 ps       0.0 ps  PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Stripe
   * - setup at SS (ps)
     - +5.6
     - +76.1
   * - hold at FF (ps)
     - +4.8
     - +4.1
   * - cells after synthesis
     - 40,035
     - 14,162
   * - power at TT on ``test=workload`` (mW)
     - 18.79
     - 162.19
   * - output slot fill
     - -
     - 99.83%
   * - rebinding (cycles)
     - 36
     - 42

The stripe bench's fill figure now counts four slots at every link edge
with ``olink_ready`` high. In the sustained run every such edge carries a
word, so the figure is 99.83% as before.

Release runs
------------

``signoff run --release`` ran on this build's checkout with its own output
folders:

.. code-block:: text

   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS stripe: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nothing was open for either: signoff/pending is empty, and the record check
compared the figures with runs/signoff.csv (19 and 20 items).

What was not checked
--------------------

* The sign-off's drc check draws 278 of the stripe's 1,386 windows and 36
  of the tile's 121.
* Mutants 8, 14, 91, 98 and 105 survive at the stripe and 107 at the tile,
  above the bars. Mutant 100 is killed only by the extra bench of
  ``test=scan_gate``, so the design's own bench alone catches 16 of the
  stripe's 20 control mutants (80%).
* The routed ECO had nothing to repair, so its repair paths were not run.
* The run shared the machine with a CI run and the release runs, so its
  duration is not that of a quiet machine.
