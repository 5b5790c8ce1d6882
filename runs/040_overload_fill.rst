Output slot fill under sustained overload
=========================================

The specification said that markers closer than about 300 cycles (400 at
``LANES`` = 20) blank every other frame under sustained overload and that the
slot fill then falls to about 70%. Run 040 measured this at the stripe's
ports, at ``LANES`` = 12 and 20, and found the threshold at 12, the blanking
pattern and the bench's own fill figure wrong.

Run 040
-------

A scratch copy of the stripe bench at commit d8c686a, not committed, had a
test of its own beside the sign-off's runs. It applies the sustained run's
peak load (every pixel hitting every cycle with toggling phases, a shot every
cycle), holds ``olink_ready`` high, sends 14 markers a fixed spacing apart and
drains the link with a 15th marker 300 cycles after the last. The fill window
runs from the third marker to the 14th. The run counts the marker words with
the blanked flag, the event slots, the words written and the link edges with
``olink_ready`` high in the window. For ``LANES`` = 20 the package's
``LANES`` was changed in the copy, and the twelve listed stripe runs of the
bench passed at that size too (``test=scan_gate`` was not run there). Both
sizes were built as Verilator binaries from the sign-off's bench build command and run
with ``+period_ns=1`` and seeds 1 and 2. Under this load the seed changes only
the phase pattern, and both seeds gave the same figures.

.. code-block:: text

   LANES = 12, markers 256 cycles apart
   [4063.6 ns] overload: 15 frames with marker words, 6 blanked
   [4063.6 ns] overload: fill window 847.5 ns to 3663.5 ns, 1202 words, 12 marker words, 4756 event slots
   [4063.6 ns] overload: 1760 link edges with olink_ready high in the fill window
   FIGURE link_slot_fill_pct 98.92
   FIGURE overload_slots_per_ready_edge_pct 67.56

   LANES = 20, markers 256 cycles apart
   [4093.6 ns] overload: 15 frames with marker words, 6 blanked
   FIGURE link_slot_fill_pct 99.17
   FIGURE overload_slots_per_ready_edge_pct 88.30

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Spacing (cycles)
     - Frames blanked
     - Event slots per slot of a ready link edge
   * - 12
     - 256
     - 6 of 15 (frames 3, 4, 7, 8, 11 and 12)
     - 67.6%
   * - 12
     - 264, 268
     - 4 of 15
     -
   * - 12
     - 269, 270
     - 0 of 15
     -
   * - 12
     - 280, 300, 320
     - 0 of 9
     - 99.4 to 99.5%
   * - 20
     - 256
     - 6 of 15
     - 88.3%
   * - 20
     - 380
     - 4 of 9
     - 77.6%
   * - 20
     - 384, 388 / 392, 396
     - 6 of 15 / 4 of 15
     -
   * - 20
     - 397 to 400, 420
     - 0
     - 99.6%

Frames are blanked below 269 cycles at ``LANES`` = 12 and below 397 at 20, two
frames in every four at 256 cycles and one in three near the threshold. The
specification now gives about 270 and 400 cycles, the pattern at 256 cycles,
and 68% and 88% of the output slots.

The bench's fill figure
-----------------------

The sustained run's ``FIGURE link_slot_fill_pct`` divided the event slots by
four slots for each word written, so a link edge with ``olink_ready`` high and
no word offered never counted. Under overload it read 98.9% while two thirds
of the link's slots carried an event. The target counts every output slot
while ``olink_ready`` is high, so the figure now divides by four slots for each
link edge in the window at which ``olink_ready`` is high (4a7ccf6). In the
sustained run every ready edge carries a word, and the figure is unchanged:

.. code-block:: text

   [6034.6 ns] link slot fill over 2411 words and 2411 link edges with olink_ready high from 1776.5 ns to 5634.5 ns
   FIGURE link_slot_fill_pct 99.83

The same formula on a scratch overload case with markers 256 cycles apart
read 69.18% (6,838 event slots over 2,471 ready edges) where the old formula
read 98.99%, below the 98% bound, so the figure fails on a link that idles.

What was not run
----------------

The overload test stays a scratch case: the sign-off allows the stripe bench
no more runs than it has, and the sustained run's marker spacing is the
target's condition. The thresholds were searched with seed 1 alone.
