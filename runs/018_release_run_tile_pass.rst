make signoff of commit bd5c032
==============================

``make signoff`` ran from a fresh clone of commit bd5c032, with its own
empty build folder, an empty home folder and only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT`` and ``PYTHON_EXE`` set. It started at 01:40 and shared the
machine for its first hour with a CI run on another clone.

Tile
----

The tile was built to GDS in 114 minutes (detailed routing and its reports
83 minutes of them) and came out the same as in run
`015 <015_clean_signoff_new_grid.rst>`__: the final netlist and DEF have
the same SHA-256 hashes, and the final SPEF differs from run 015's only in
its ``*DATE`` line. The router's markers fell through the same counts
(21,270 after the first pass, 0 at the end). The tile's sign-off run
passed every check and compared its figures with runs/signoff.csv:

.. code-block:: text

   signoff: tile-build passed in 6852 s
   signoff: tile-signoff passed in 1962 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Stripe
------

The stripe's build started on the tile's views at 03:35. The views (LEF,
Liberty of the three corners and the SPEF copies) are the same as run
`016 <016_flat_hold_views.rst>`__'s, apart from date lines, and the logs of
placement, clock tree, the clock-tree repair and global routing match run
016's line for line once times and memory are left out (global routing
again found 3,969 hold endpoints and inserted 568 buffers, in 37
minutes). Detailed routing started at 04:52.

=============================== ====================================
Step                            Result
=============================== ====================================
tile-build (8 and 12 threads)   pass, 114 minutes
tile-signoff (4 threads)        ``SIGNOFF PASS tile``, 33 minutes
stripe-build                    stopped in detailed routing
stripe-signoff                  not started
own checks and hand-off         not started
=============================== ====================================

Not run
-------

The run was stopped with the working session, before the stripe reached
its sign-off. Its stripe verdict, flat timing, IR maps and hand-off views
stand on run 016. If the clone's build folder survives, ``make signoff``
run again in that clone starts from the last stripe stage that finished.
