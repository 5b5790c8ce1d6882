Release 1.1 ECO, first attempt on release 1.0.1's routed stripe
===============================================================

The ECO's stages (``eco/eco_flow.mk``, scripts in ``flow/eco/``) ran on run
034's routed stripe, ``ECO_START=.../build/stripe/6_final.odb``, with the
decoder patch of commit c5dad83. Synthesis, the netlist patch, scan, spares
and placement ran end to end. Routing did not converge, so there is no final
database, GDS or sign-off run of the ECO yet.

Netlist patch
-------------

The patched sources synthesise to 14,607 stripe cells (1.0.1: 14,169; the
decoder from 2,172 to 2,610) and 4,791 registers (58 new). The comparison
matches registers by name and compares each register input's fan-in cone by
structure, taking buffers as wires and like inputs in any order. Where the
structure differs and a cone has at most 18 leaves, it simulates every leaf
value with the gates' Liberty functions.

.. code-block:: text

   eco: 25 register inputs of another structure proved equal over every value of their leaves
   eco: 162 registers with a changed fan-in cone, 58 new registers, 0 register inputs left open
   eco: 749 removed start cells listed in .../removed_cells.txt

The 162 registers are the 32 bits of ``sum``, the 32 bits of the buffer's top
entry, the header, counter, state, issue and count registers, the buffer's
clock gate and the configuration FIFO's read side, whose ``in_ready`` changed.
1,183 cells were added (1,125 gates and the 58 flip-flops) and 749 removed
(743 gates and 6 repair buffers), and the pins of 284 start nets changed. On
a copy of the unpatched sources the comparison reports 0 changed registers
and the patch stage writes the start unchanged. A start netlist with one
register renamed stops it with "1 registers of the start have no match".

Scan and spares
---------------

The 58 new flip-flops were swapped to SDFH and stitched into chain 5 between
two adjacent decoder flip-flops, ``u_decoder/buffer[125]`` and
``u_decoder/issue_address[3]``, so chain 5 grows from 527 to 585 and the rest
of every chain keeps its order. 32 spare gates and inverters (the spine's most
used kinds) stand in four groups with their inputs tied: two in the spine head
and two in the spine under tiles 2 and 5. No spare flip-flops were added.

Placement
---------

With every start cell locked, the new cells were legalised within 7 um of
where the patch put them, and no start cell moved. The spine head's rows are
47.3% full, so the head has room. The first attempt placed without repair,
and an extraction of its partly routed head showed setup at SS of -537.5 ps:
the patch hangs new gates on a signal's nearest copy, so a new control signal
drove about a hundred loads with 932 ps of slew. Placement now repairs slew
and setup on the new cells before it locks the start cells:

.. code-block:: text

   eco: placement estimate before repair, setup at SS: WNS   -518.5 ps  TNS   -57023.2 ps
   eco: placement estimate after repair, setup at SS: WNS     14.1 ps  TNS        0.0 ps
   eco: placement estimate after repair, hold at FF: WNS     -2.9 ps  TNS       -2.9 ps
   eco: 1276 new cells placed, 1257 in the spine head, moved 1.51 um on average and 6.95 um at most (u_decoder/eco_3180_)
   eco: no start cell moved

Routing
-------

Routing takes the nets whose pins changed, keeps every other wire, and runs
one detailed-routing window per OpenROAD session, because a second
``detailed_route`` in one session stopped with DRT-0406 (no vertical tracks
for M3 at a point outside its window) in a trial on a routed tile. The
stripe's own routed ECO (``flow/stripe/eco.tcl``) retries after DRT-1231 in
the same session, so it is likely to meet the same error; that is not
changed here. The two spine windows routed clean. The head window did not:

.. list-table::
   :header-rows: 1

   * - Head window
     - Nets
     - Detailed routing
     - Markers on its nets or new cells
     - On untouched wires alone
   * - without placement repair, 20 passes
     - 1,471
     - 2,355 s
     - 124 (59 shorts, 62 end-of-line, 10 spacing and others)
     - 23
   * - with placement repair, after the DRT-1231 retry
     - 1,530
     - 1,967 s
     - 115
     - 83

In the run with placement repair the first head session stopped with

.. code-block:: text

   [ERROR DRT-1231] Pin u_tracker/marker_frame\[13\]$_SDFFE_PN0P_/SE does not have access point
   eco: no access point on u_tracker/marker_frame\[13\]$_SDFFE_PN0P_/SE, so net13464 is routed again in the next session

and the next session routed that net with the others, so the retry after
DRT-1231 has now run once. Many of the markers are shorts between an
untouched start wire and a new cell beside it, which the router cannot clear
while those wires stay fixed.

Next
----

The untouched nets that the markers name must be routed again with the
window's nets, as the DRT-1231 retry does for a net without access, and the
new cells kept clear of the start's access shapes. Then the timing repair,
fill, final views and GDS (the stripe's own ``extract.tcl``, ``eco.tcl`` and
``final.tcl`` on the ECO's folder), the ECO's sign-off with its ``[frozen]``
table, and ``make signoff`` for 1.1. None of these has run.
