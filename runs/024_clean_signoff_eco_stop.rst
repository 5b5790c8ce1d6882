make signoff of commit b721766, stopped in the stripe's routed ECO
==================================================================

``make signoff`` ran from a fresh clone of commit b721766 on a machine with
an empty cache, with its own empty build folder, an empty home folder and
only ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``,
``TMPDIR`` and ``TERM`` set. It started at 17:57. CI ran on another clone of
the same commit beside the tile's build and passed (``ci: 9 passed, 0
failed``).

Tile
----

The tile was built to GDS in 36 minutes and its sign-off run passed beside
the stripe's build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 92
   * - scan swap, floorplan, pins, grid
     - 18
   * - global placement, scan stitch, placement
     - 120
   * - clock tree and repair
     - 126
   * - routing (14 threads)
     - 1,556
   * - routed report, routed repair, finish, GDS
     - 129
   * - final reports of both modes, pictures
     - 148
   * - sign-off run (4 threads, beside the stripe's build)
     - 787
   * - scan shift and four-state simulations
     - 46

.. code-block:: text

   Routed: ss max slack 16.0 ps, total 0.0 ps
   Routed: ff min slack 6.2 ps, total 0.0 ps
   ECO: no miss on the extracted routes, so the routes stay as they are.
   SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The routing gave run 022's figures (setup +16.0 ps at SS, hold +6.2 ps at
FF), although it ran on 14 threads where run 022 ran on 12 and run 023 on
14 gave +12.0 ps and +5.6 ps. The router's result therefore depends on more
than its thread count, and a tile built again may differ by a few
picoseconds. A ``signoff run --release`` of the tile on this build, in its
own output folder, also ended ``SIGNOFF PASS tile: 28 passed``.

Stripe
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - tile views
     - 38
   * - synthesis
     - 60
   * - scan swap, floorplan, pins, grid, pixel band, spine
     - 44
   * - global placement, scan stitch, placement
     - 114
   * - clock trees and their repair
     - 313
   * - global routing and its repair
     - 1,165
   * - detailed routing (12 threads)
     - 2,246
   * - extraction
     - 23

The hold repair on the global routes put 15 ps more of hold uncertainty on
the 70 scan hops between spine taps and 20 ps of margin on every endpoint,
found 3,701 endpoints under it and inserted 3,874 hold buffers in one
pass. Global routing and its repair took 19 minutes, where the 35 ps margin
on every endpoint of run 022 had not ended after two and a half hours.

.. code-block:: text

   stripe: hold uncertainty 23 ps on 70 scan hops between spine taps, of 4220 tapped flip-flops
   [INFO RSZ-0046] Found 3701 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3874 hold buffers.
   Design area 96227 um^2 74% utilization.
   worst slack max -4.23
   worst slack min 17.48

Detailed routing started from 8,827 markers, nearly all on M2 and M3
(shorts, end-of-line keep-out and rechecks), and ended with none after 26
iterations in 37 minutes, against 9,222 markers and 97 minutes on the
earlier stripe (run 016). The router reached 253 markers at its third
iteration and spent the rest on the last few.

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    196      0    128      0      5      0      3      0
   EOL                  0    352      0    126      0     64      0      7      0      0      0      0
   Metal Spacing       82    194      0    311      0    115      0     77      0    132      0      0
   Recheck              5   1310      0    974      0    221      0     26      0      6      0      0
   Short                0    680     23   1134     17    117     14     20      3      6      1      2
   eolKeepOut           0   1752      0    350      0    324      0     36      0     14      0      0

On the extracted routes one endpoint missed hold at FF, a functional path
that the global-route estimate had passed:

.. code-block:: text

   stripe: routed, setup at SS: WNS     56.4 ps  TNS        0.0 ps
   stripe: routed, hold at FF: WNS    -16.1 ps  TNS      -16.1 ps
   0 | ... | -16.085 | -16.085 | u_fanout/g_pair[1].local_select[1]$_SDFF_PN0_/D

The routed ECO added three cells, which left an untouched scan-enable pin
beside them without an access point, and the router stopped:

.. code-block:: text

   stripe: 3 cells added, 0 resized or moved, 0 removed
   stripe: 6 nets to route again
   [ERROR DRT-1231] Pin g_pair\[3\].u_merge/u_output/skid_data\[26\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 194 stripe: detailed routing of the ECO failed: DRT-1231

The ECO routes that net again when this happens, but it looked for the
pin in the Tcl error, and this OpenROAD puts only the message id there and
the pin in its log, in other words than the ones the script expected.
Commit b7fa710 keeps the router's output of each attempt and reads the pin
from it, in either wording, and allows eight attempts.

``make signoff`` went on after the failed build, so the stripe's sign-off
run, its scan shift, flat timing, IR reports and hand-off failed on the
missing final database (``SIGNOFF FAIL stripe``), as they must. The run
took 1 hour 56 minutes to that point.

Not checked
-----------

Where the 8,827 first markers of the stripe's detailed routing lie was not
mapped. The same routed database was taken on through the repaired ECO in
the same folder, outside ``make signoff``, and ``make signoff`` of commit
b7fa710 was started from a fresh clone at 20:01 (run 025).
