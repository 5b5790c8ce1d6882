Budgie-TDCR interface
=====================

This document gives everything that can be seen at the ports of the tile
(``tdcr_tile``) and of the stripe (``tdcr_stripe``), cycle by cycle where it
matters, so that you can verify either level from it. Widths are given for
``LANES`` = 12, the value set in ``rtl/tdcr_pkg.sv``. Where a width follows
``LANES`` the table says so.

Conventions
-----------

* Every register samples on the rising edge of its clock. "Edge *t*" is the
  *t*-th rising edge of ``core_clk``. A value "sampled at edge *t*" is the
  value present on the pin just before that edge.
* A valid/ready transfer happens at an edge where both ``valid`` and
  ``ready`` are sampled high. ``valid`` never depends combinationally on
  ``ready``, and the data is held while ``valid`` is high and ``ready`` is
  low.
* Counts saturate at their all-ones value unless the table says they wrap.
* Bit 0 of every bus is the least significant bit.

Tile ports
----------

All tile ports are timed by ``core_clk``. Every output is driven by a register.
Every input except ``px_hit``, ``px_phase``, ``ev_ready`` and the scan ports
(``scan_en``, ``test_mode``, ``scan_in``) is registered at the pin.

``scan_out`` is defined only in scan shift (``scan_en`` and ``test_mode`` at
1), where it carries the last flip-flop of its chain. In functional mode its
value is undefined and can be unknown after reset, because some chains end
on flip-flops without a reset, so nothing may read it there.

============================ ====== ===== ==================================================
Port                         Dir    Edge  Function
============================ ====== ===== ==================================================
``core_clk``                 in     south core clock, 1.0 ns
``core_rst_n``               in     south synchronous reset, active low
``px_hit[127:0]``            in     north hit flag of pixel *p* at bit *p*, index 0 at the west
``px_phase[383:0]``          in     north fine phase of pixel *p* at bits [3p+2:3p]
``tb_coarse[15:0]``          in     south coarse time of the current sample
``tb_shot``                  in     south first sample of a new shot window
``tb_frame``                 in     south frame-end marker
``tb_blank``                 in     south with ``tb_frame``: the frame that this marker starts is blanked
``cfg_we``                   in     south configuration write strobe
``cfg_addr[7:0]``            in     south configuration register address
``cfg_wdata[31:0]``          in     south configuration write data
``ev_valid``                 out    south event valid
``ev_ready``                 in     south event ready, from the stripe's first relay station
``ev_data[27:0]``            out    south event word (see Event word)
``scan_en``                  in     south scan shift enable, also the clock gates' test enable
``test_mode``                in     south test mode, holds every clock gate open
``scan_in[7:0]``             in     south scan chain inputs
``scan_out[7:0]``            out    south scan chain outputs
============================ ====== ===== ==================================================

Reset
~~~~~

``core_rst_n`` is sampled like any other input. The tile is in reset from the
edge after the first edge at which ``core_rst_n`` is sampled low until the
first edge at which it is sampled high. While it is in reset, ``ev_valid`` is
0 and configuration writes and frame-end markers are ignored. A write or a
marker presented at the first edge where ``core_rst_n`` is sampled high is
accepted. Reset returns every configuration register to its default, unbinds
every lane, clears every counter, queue and pending status, and starts frame 0
(parity 0) with its counting pass.

Samples, shots and windows
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The pixel port register samples ``px_hit`` and ``px_phase`` at every edge.
The sample taken at edge *t* is called sample *t*. It is paired with the
``tb_coarse`` and ``tb_shot`` values sampled at the same edge *t*; the tile
delays them internally so that they stay with the sample.

A sample whose ``tb_shot`` is 1 opens a new shot window. Each lane keeps one
*armed* flag. A shot sets it, before the lane considers the hit of that same
sample. The lane takes a *candidate* from the first sample of the window in
which all of these hold:

* the lane is armed,
* the lane is bound, and the sample is in a frame in which it is bound,
* the bound pixel's hit bit is 1,
* the sample's coarse time is below the frame's active ``WINDOW`` value.

Taking a candidate clears the armed flag. The armed flag is not touched by a
frame boundary or by rebinding, and reset clears it. An unbound lane takes no
candidate.

In a frame that is not blanked, a candidate is queued when the lane's 4-entry
queue has room, and is otherwise dropped and counted in the lane's drop
counter. In a blanked frame every candidate is dropped and counted.

The capture of sample *t* happens at edge *t* + 5, for every lane and every
binding. The time stamp of a queued candidate is
``{coarse[15:0], phase[2:0]}`` of its own sample, so the offset between a hit
and its stamp does not depend on queue state, binding or configuration.

Frames, ranking and rebinding
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame-end marker is ``tb_frame`` sampled high at edge *m*, outside reset and
while the tile is not ranking. A marker sampled while the tile is ranking
(edges *m* + 1 to *m* + ``REBIND_CYCLES``) is ignored. The tile itself needs
no other spacing between markers; the 256-cycle spacing is kept by the
stripe.

* The counting pass of a frame counts, for every unmasked pixel, the samples
  *t* with hit = 1 from the first sample of the frame up to sample *m* - 1.
  The counters then hold their values until the new binding takes effect.
* At the marker, the committed configuration (see Configuration registers)
  becomes active, and the ranker starts. It reads the frozen counts with the
  new active ``MASK`` and ``BIND_THRESHOLD``.
* The candidates for binding are the unmasked pixels whose count is at least
  ``BIND_THRESHOLD``. Up to ``LANES`` of them are selected: those with the
  highest counts, ties taken from the lower pixel index. The selected pixels
  are assigned to lanes 0, 1, 2, ... in increasing pixel index. Lanes without
  a selected pixel are unbound for the frame.
* The new binding takes effect at sample *b* = *m* + ``REBIND_CYCLES``.
  ``REBIND_CYCLES`` is fixed (36), whatever the counts, masks or ``LANES``.
  Sample *b* is the first sample of the new frame. It is routed under the new
  binding, counted in the new counting pass (the counters are cleared for
  it), and the new frame's ``WINDOW`` value applies to it.
* The frame number counts accepted markers, and its low bit is the frame
  parity carried by every event.

``tb_blank`` is sampled with ``tb_frame``. When a marker is accepted with
``tb_blank`` = 1, the frame that starts at *b* is *blanked*: its lanes are
bound as usual but queue nothing, every candidate is dropped and counted, and
the frame owes no status event.

Lane status
~~~~~~~~~~~

A lane closes a frame when sample *b* of the next frame reaches its capture
stage (edge *b* + 5). For a frame that is not blanked, it then creates one
status event for the closed frame. The status carries the drop count since
the last status that the lane created, including the drops of blanked frames
in between, and the drop counter is cleared. When a blanked frame closes, no
status is created, the drop counter keeps counting, and the lane marks its
next status as spanning a blanked frame.

Each lane holds up to two pending statuses. If a frame closes while two are
pending, its drop count is added (saturating) to the newer pending status,
whose overrun bit is set, and no status is created for that frame. The merged
status keeps its own parity, pixel and unbound fields, and its spans_blank bit
is the OR of both. The stripe
never lets this happen (see Frame markers and blanking); a tile alone does
it only when its output is held off across three frame ends.

Order within a lane: the status of frame *f* leaves after every hit event of
frame *f* from that lane and before every hit event of frame *f* + 1 from that
lane. A status is never dropped.

Event word and event merge
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile offers one event per cycle on ``ev_valid``/``ev_data``. Lanes are
served round-robin: once a lane holds an event, at most ``LANES`` - 1 events of
other lanes leave before it. Beyond that the order between lanes is free. The order within one
lane is the order of its queue and statuses as given above. ``ev_ready`` drives
the enable of the output register directly, so the tile can transfer one event
at every edge at which ``ev_ready`` is high. While ``ev_ready`` is high and any
lane holds an event, ``ev_valid`` is never low for more than 16 consecutive
cycles.

========= ============ ===================================================
Bits      Field        Meaning
========= ============ ===================================================
[27]      kind         0 hit, 1 status
[26]      parity       low bit of the frame number of the event's frame
[25:19]   pixel        bound pixel index; for an unbound lane's status, the lane number
[18:0]    payload      hit: ``{coarse[15:0], phase[2:0]}``; status: see below
========= ============ ===================================================

Status payload:

========= ================= ===============================================
Bits      Field             Meaning
========= ================= ===============================================
[18]      unbound           the lane was unbound in the closed frame
[17]      spans_blank       the drop count includes one or more blanked frames
[16]      overrun           a later frame's drops were merged into this status
[15:0]    drop_count        candidates dropped, saturating at 65535
========= ================= ===============================================

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

A write at the tile is ``cfg_we`` = 1 with ``cfg_addr`` and ``cfg_wdata``.
Every register has three copies. A write goes to the *staging* copy. A write
to ``COMMIT`` copies every staging register to its *shadow* in one cycle. An
accepted frame-end marker copies every shadow to the *active* copy, which the
logic uses. A commit sampled at the same edge as an accepted marker takes
effect after it: that marker applies the shadows as they were before the
commit. Writes to other addresses are ignored. Registers cannot be read back.

======= ================== ======= ========= ==============================================
Address Name               Bits    Default   Function
======= ================== ======= ========= ==============================================
0x00    ``MASK0``          [31:0]  0         mask of pixels 31 to 0, 1 = masked
0x01    ``MASK1``          [31:0]  0         mask of pixels 63 to 32
0x02    ``MASK2``          [31:0]  0         mask of pixels 95 to 64
0x03    ``MASK3``          [31:0]  0         mask of pixels 127 to 96
0x04    ``BIND_THRESHOLD`` [9:0]   1         least count for a pixel to be bound
0x05    ``WINDOW``         [15:0]  0xFFFF    samples with coarse time below this are stamped
0xFF    ``COMMIT``         -       -         copies staging to shadow; data ignored
======= ================== ======= ========= ==============================================

A masked pixel is not counted and never bound.

Test inputs
~~~~~~~~~~~

The tile has 61 clock gates, each an ICG cell behind the ``tdcr_clock_gate``
wrapper. While ``scan_en`` or ``test_mode`` is high, every one of them passes
every edge of ``core_clk``, so each register behind a gate loads its input at
every edge, whatever its functional enable. A word held in such a register
can therefore change, and the rules of the functional outputs do not hold
while either input is high. The scan chains exist only in the netlist, so in
RTL the open gates are the only effect of the two inputs, and they can be seen
only at the gates and the registers behind them. Reset the tile before you
return to functional operation.

Stripe ports
------------

============================ ====== ===== ==================================================
Port                         Dir    Clock Function
============================ ====== ===== ==================================================
``core_clk``                 in     -     core clock, 1.0 ns
``link_clk``                 in     -     link clock, 1.6 ns, asynchronous to ``core_clk``
``core_rst_n``               in     -     asynchronous reset of the core domain, active low
``link_rst_n``               in     -     asynchronous reset of the link domain, active low
``px_hit[1023:0]``           in     core  hit flag of stripe pixel *q* = 128 *k* + *p* (tile *k*, pixel *p*)
``px_phase[3071:0]``         in     core  fine phase of stripe pixel *q* at bits [3q+2:3q]
``tb_shot``                  in     core  shot strobe
``tb_frame``                 in     core  frame-end marker
``olink_valid``              out    link  output link valid
``olink_ready``              in     link  output link ready
``olink_data[127:0]``        out    link  output word (see Output words)
``dlink_valid``              in     link  downstream configuration link valid
``dlink_ready``              out    link  downstream configuration link ready
``dlink_data[31:0]``         in     link  configuration word (see Configuration packets)
``scan_en``                  in     both  scan shift enable
``test_mode``                in     both  test mode
``scan_in[8:0]``             in     both  scan inputs; chain 8 is the link domain's
``scan_out[8:0]``            out    both  scan outputs
============================ ====== ===== ==================================================

Pixel inputs reach the tile's pixel port register in the same cycle. The
time base and configuration reach every tile through pipelines of equal
depth, so the tiles act on a marker, a shot or a commit at the same edge.

Time base
~~~~~~~~~

``tb_shot`` and ``tb_frame`` are registered at the stripe's pins. A stripe
edge *s* at which ``tb_shot`` is sampled high gives coarse time 0 to the
samples that the tiles take at edge *s* + ``TB_DEPTH``, and the coarse time
then rises by one at every edge, saturating at 0xFFFF, until the next shot.
After a core reset it counts from 0 as if a shot had been taken at the reset.
``TB_DEPTH`` is 6. A hit sampled at the stripe's pixel pins at edge *t* is
therefore stamped with *t* - ``TB_DEPTH`` - *s*, a fixed offset that range
calibration takes into account.

A ``tb_frame`` sampled at edge *s* reaches every tile at edge
*s* + ``TB_DEPTH``. The new binding takes effect at the tiles' sample
*s* + ``TB_DEPTH`` + ``REBIND_CYCLES`` = *s* + 42, within the bound of 48.

Frame markers must be at least 256 cycles apart. The stripe accepts a
``tb_frame`` only if at least 256 cycles have passed since the last accepted
one; an earlier one is ignored, and the marker word of the frame that the last
accepted marker started flags it, also in the 42 cycles in which the tiles
still route the frame before it. The tiles therefore never see a marker while ranking.

Frame markers and blanking
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stripe counts the status events of each frame as they reach the spine
head. Once all ``8 * LANES`` statuses of frame *f* have arrived, and the
marker of frame *f* - 1 has been written to the output, the stripe writes the
marker word of frame *f* to the output, behind every event of frame *f*.

When the stripe accepts the frame-end marker of frame *f*, it blanks frame
*f* + 1 (``tb_blank`` = 1 to every tile) if the marker word of frame *f* - 1
has not yet been written. Frames 0 and 1 are never blanked, and the first marker
after reset is accepted. A blanked frame owes no status, and its marker word is
written once the frame has ended and the marker of the frame before it has
been written, with its blanked flag set.

The stripe keeps at most 8 ended frames whose marker words are unwritten,
besides the frame in progress. While 8
are outstanding, a ``tb_frame`` is ignored and flagged like one that comes too
early. Together these rules give the following guarantees, which the bench
checks:

* No event of frame *f* + 2 enters the output before the marker word of
  frame *f*, so at most two frames, of different parity, have events between
  consecutive marker words.
* A lane never holds more than two pending statuses, so no status is merged
  at the stripe.

Output words
~~~~~~~~~~~~

``olink_data`` carries either an event word or a marker word. An event word
has four 32-bit slots, slot *i* at bits [32i+31:32i], filled from slot 0 in
the order in which the events reached the packer. A slot is either empty (all
zero) or holds one event:

========= ============ ===================================================
Bits      Field        Meaning
========= ============ ===================================================
[31]      valid        1
[30:28]   tile         tile number, 0 at the west
[27:0]    event        the tile's event word
========= ============ ===================================================

The packer writes a word when its four slots are full, or when its first slot
has waited ``FLUSH_TIMEOUT`` core cycles, or before a marker word. Slot 0 of
an event word is never empty.

A marker word has bit 31 clear and bit 30 set:

=========== ===================== =========================================
Bits        Field                 Meaning
=========== ===================== =========================================
[31]        valid                 0
[30]        marker                1
[15:0]      frame                 frame number, wrapping
[47:32]     discarded_packets     configuration packets discarded since the last core reset, wrapping
[64]        ignored_marker        a ``tb_frame`` was ignored during this frame
[65]        blanked               the frame was blanked
all others  -                     0
=========== ===================== =========================================

The output FIFO holds 8 words, and one more stands in the link-domain output
register that drives ``olink_data``. While ``olink_ready`` is high and the FIFO is
not empty, one word leaves at every ``link_clk`` edge.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

Words arrive on the ``dlink_`` link. A packet is a header, *N* data words and
a check word:

========= ============ ===================================================
Bits      Field        Meaning
========= ============ ===================================================
[31:24]   sync         0xA5
[23:16]   tiles        one bit per tile; 0 addresses the stripe's own registers
[15:8]    address      register address of the first data word
[7:0]     length       *N*, 1 to 16
========= ============ ===================================================

Data word *i* is written to address + *i*. The check word is the sum, modulo
2^32, of the header and the data words. A word is a valid header when its
sync field is 0xA5, its length is 1 to 16 and address + length is at most
0xFF, so that no data word lands on ``COMMIT``.

The configuration FIFO holds 8 words. The decoder buffers a whole packet and
checks it before it issues any write.
While hunting, it discards every word that is not a valid header. A packet
that passes is issued as *N* writes on consecutive cycles to every addressed
tile, followed by one write to ``COMMIT``. The writes and the commit reach
every addressed tile at the same edge.

A packet whose check word does not match is discarded and counted once. Words
discarded while hunting are not counted. The decoder then hunts again from the
word after the failed packet's check word. A failed packet costs no cycle
beyond its words, so a stream of failing packets is taken at the link's rate
with ``dlink_ready`` high. A corrupted data word followed by a resend of its
packet is discarded and counted once, and the resend is committed. A header
that you send in place of a failed packet's check word is taken as that check
word and lost.

The decoder takes no word while it issues a packet. After the check word of a
packet that passes, it takes the next word at the 18th core edge at the
earliest, and ``dlink_ready`` can fall once the FIFO is full. Whatever the
words, the decoder spends at most 18 core cycles on each word that it takes
from the link, so it always comes back to the link.

A packet is checked only when its check position has arrived. If you abandon a
packet after its header, the decoder takes your next words as the abandoned
packet's data and check word, so a packet that you send before the abandoned
header's check position has passed is lost. The words after that position
are hunted, and a word of the lost packet can form a false header there,
because the check word of a short packet usually does. For example the
one-word packet ``0xA5300501, 0x00000008`` has the check word ``0xA5300509``,
which is a valid header of length 9. To recover, send 17 words that cannot be
a header, for example ``0x00000000``, and then send the packet again. Every
check position lies at most 17 words after its header and no packet opens on
these words, so the decoder is hunting when they have been taken. There is no
receive time-out.

Stripe registers (``tiles`` = 0) are staged and take effect at the commit.
Writes to other stripe addresses are ignored.

======= ================== ======= ========= ==============================================
Address Name               Bits    Default   Function
======= ================== ======= ========= ==============================================
0x00    ``FLUSH_TIMEOUT``  [7:0]   16        core cycles before a partial word is written; 0 acts as 1
======= ================== ======= ========= ==============================================

The packer compares the age of a partial word's first slot with the
``FLUSH_TIMEOUT`` in force, so a value committed while a partial word waits
applies at once, also to that word.

Resets of the stripe
~~~~~~~~~~~~~~~~~~~~

Each stripe reset is synchronised in its own domain and reaches every
register of the domain, tiles included, at the same edge.

* ``core_rst_n`` alone: the tiles, the time base, the relay stations, the
  packer, the marker logic and the decoder's issuing stage are reset. A packet
  being issued is lost with the staging registers that it had written. Both
  asynchronous FIFOs are emptied through the reset handshake, so the link side
  discards any word that it held.
* ``link_rst_n`` alone: the link halves of both FIFOs are reset and both FIFOs
  are emptied through the handshake. The decoder's receiving stage loses the
  packet that it was assembling. A packet that has passed its check is still
  issued in full, with its commit.
* Once the handshake has reached the link halves, ``olink_valid`` and
  ``dlink_ready`` are 0 until the FIFOs leave reset, and the core side sees the
  output FIFO as full, so the packer holds and the lanes drop and count their
  hits.
* Each FIFO leaves reset only when both of its halves are held and both
  pointers are 0.

Both resets are synchronous, so a pin change acts some edges later. The table
counts edges from the pin change. The edge that first samples a change is
uncertain by one for each synchroniser, so each edge in the table can come one
later. With the integration notes' least low time, both ports are blocked
before the pin rises.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Pin change
     - ``dlink_ready``
     - ``olink_valid``
   * - ``core_rst_n`` falls
     - 0 from the 4th link edge after the 7th core edge
     - 0 from the same edge
   * - ``core_rst_n`` rises
     - 1 from the 5th link edge after the 7th core edge
     - 1 from the same edge at the earliest, once a word has been written
   * - ``link_rst_n`` falls
     - 0 from the 5th link edge
     - 0 from the 5th link edge
   * - ``link_rst_n`` rises
     - 1 from the 6th link edge
     - 1 once the core side has written a word after the handshake, about 11
       link edges at the earliest

After ``core_rst_n`` rises, the core domain first takes ``tb_shot``,
``tb_frame``, the pixel inputs and configuration writes at the 6th core edge
after the first edge that follows the release.

Words that cross a port between a pin's fall and the port's block:

* ``dlink`` words taken after ``core_rst_n`` falls are cleared with the
  configuration FIFO and are never decoded.
* ``dlink`` words taken after ``link_rst_n`` falls can be read by the core side
  before the handshake holds it, so each is either decoded or cleared, and the
  order is free. A packet whose last word is among them can therefore be
  committed or lost. Send the packet again from its header after the reset.
* ``olink`` goes on carrying words of the stream from before the reset until
  ``olink_valid`` falls, and no word is withdrawn before then.

At power-up, ``olink_valid`` and ``dlink_ready`` are defined only from the 5th
link edge after both pins are low.

Test inputs of the stripe
~~~~~~~~~~~~~~~~~~~~~~~~~

``scan_en`` and ``test_mode`` act on every tile as on a tile alone (see Test
inputs), and in the same way on the spine's 60 clock gates, so all 548 gates
of the stripe pass every edge of their clock while either input is high.
``test_mode`` also takes each port reset straight past its synchroniser.
Reset both domains before you return to functional operation.

Where requests meet
-------------------

================================================ =====================================================
Case                                             Outcome
================================================ =====================================================
lane queue full at a candidate                   dropped and counted in that lane's drop count
two lanes offer an event in one cycle            round-robin; order between lanes is free
status of frame *f* and a hit of frame *f* + 1   the status leaves first
status and a hit of the same frame               the hit leaves first
frame closes with two statuses pending           merged into the newer one, overrun set (tile alone only)
marker while ranking                             ignored by the tile; at the stripe, ignored and flagged
marker while the previous frame's marker unsent  next frame blanked
commit and marker at the same edge               marker applies the older shadows, then the commit
packet across a frame end                        the commit decides: a marker before it applies none of the packet
reset in mid-packet (link)                       packet being received lost; a checked one still issued
reset in mid-packet (core)                       packet lost, tile registers at defaults
events from several tiles in one cycle           merged round-robin; order between tiles is free
partial word and a due marker                    the partial word is written first
word offered at the first edge after a reset     waits for ``dlink_ready``, then taken and hunted
word offered while a packet is issued            waits in the FIFO; taken at the 18th core edge after
                                                 the packet's check word at the earliest
packet sent before an abandoned packet's check   lost; its words are taken as the abandoned packet's
position has passed                              data and check word, and the rest are hunted
header in place of a failed packet's check word  taken as the check word and lost
================================================ =====================================================
