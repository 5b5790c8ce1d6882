Budgie-TDCR specification
=========================

Budgie-TDCR is the pixel-to-converter router stripe of a stacked SPAD flash
lidar sensor. It sits on the logic die under 1,024 macropixels of the sensor
die and contains eight identical tiles in a row, each serving 128 of them. In
each 1 ns core cycle a tile samples the hit flag and the 3-bit fine phase of
all 128 pixels. During a frame it counts the hits of each pixel. At the end of
the frame it ranks the pixels by count and binds the busiest 12 through a
pipelined crossbar to its 12 converter lanes for the next frame. A lane stamps
the first hit of each shot window with the coarse time and the fine phase, and
the tile sends the stamped events to the stripe on a valid/ready link.

The stripe merges the events of its eight tiles into a 128-bit output link
that carries four events per 1.6 ns link cycle. It distributes the coarse time
base and the frame-end marker to the tiles, writes a marker word into the
output after the last event of each frame, and decodes configuration packets
from a 32-bit downstream link into tile registers. Keep the :doc:`interface`
at hand while you read, because the ports, registers and word formats are
given there and not repeated here.

Levels, clocks and modes
------------------------

These names are used by the sign-off limits and do not change.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Definition
   * - hardened level
     - ``tile`` (module ``tdcr_tile``), eight instances of one hardened block
   * - top level
     - ``stripe`` (module ``tdcr_stripe``)
   * - core clock
     - ``core_clk``, 1.0 ns at both levels
   * - link clock
     - ``link_clk``, 1.6 ns, asynchronous to ``core_clk``, stripe only
   * - resets
     - ``core_rst_n`` and ``link_rst_n``, active low. They are asynchronous at
       the stripe ports and synchronised inside. The tile's ``core_rst_n`` is
       synchronous.
   * - modes
     - ``func``, and ``shift`` with every clock at 10 ns and ``scan_en`` and
       ``test_mode`` held at 1
   * - sizing parameter
     - ``LANES``, the converter lanes per tile, planned 16 and accepted from 12
       to 20. It is set only in the package, to 12, the accepted value nearest
       to the planned tile size (see Tile under Floorplan).

Registers have a synchronous reset or none, because the scan flip-flops of the
kit have no asynchronous reset. Widths and counts in this document are for
``LANES`` = 12.

The targets come from the Budgie-TDCR requirements (Targets). The sign-off
limits of each level hold those that sign-off measures, and the benches print
the rest as figures (see Bench figures).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - Value
   * - ``core_clk``
     - 1.0 GHz at SS, 0.63 V, 100 C
   * - ``link_clk``
     - 625 MHz
   * - scan shift
     - 100 MHz on both clocks
   * - corners
     - SS and FF in both modes
   * - setup uncertainty
     - 30 ps on ``core_clk``, 50 ps on ``link_clk`` and in ``shift``
   * - hold uncertainty
     - 8 ps
   * - SLVT cells
     - at most 25% of cells
   * - starting tile utilisation
     - 52%
   * - channels between tiles
     - at most 12 um
   * - static IR drop
     - at most 3% per rail at 1.25 times the peak-load power, shared between
       the levels
   * - pixel port to lane capture
     - 5 cycles, fixed
   * - frame-end marker to new binding
     - at most 48 cycles from the stripe port
   * - output slot fill
     - at least 98% while ``olink_ready`` is high in the sustained run, whose
       peak-load frames are 1,000 cycles apart

The tile
--------

Units and pipeline
~~~~~~~~~~~~~~~~~~

Stage numbers count core cycles from the pixel port register (P0). The sample
registered at P0 at edge *t* is called sample *t*. Its lane captures it at
edge *t* + 5 whatever the binding and configuration, because range calibration
assumes a constant offset between a hit and its capture.

.. list-table::
   :header-rows: 1
   :widths: 10 16 20 54

   * - Stage
     - Edge
     - Unit
     - Function
   * - P0
     - *t*
     - pixel port
     - registers ``px_hit`` and ``px_phase`` in a band under the north pins.
       ``tb_coarse`` and ``tb_shot`` are registered at the south edge at the
       same edge.
   * - P1
     - *t* + 1
     - rate counters
     - count the hits of unmasked pixels during the counting pass
   * - P1
     - *t* + 1
     - crossbar group stage
     - one-hot AND-OR select of a 4-bit pixel word (hit and phase) inside each
       of 8 groups of 16 pixels, for each lane
   * - P2 to P4
     - *t* + 2 to *t* + 4
     - crossbar reduction
     - OR the group results in pairs, from 8 to 4 to 2 to 1, and carry the
       words south with the pixel index that selected them
   * - P5
     - *t* + 5
     - converter lanes
     - shot window, capture of coarse time and fine phase, 4-entry event
       queue, drop counter, pending statuses
   * - after P5
     -
     - event merge
     - round-robin over the lanes into the output register

The coarse time, the shot strobe and a new-binding flag travel beside the
pixel words from P0 to P5, and each lane sees the time base of the sample it
captures. The ranker and the configuration registers work beside this
pipeline. Clock gates (an ICG cell behind the ``tdcr_clock_gate`` wrapper)
serve the counter bank, the ranker, the lane queues and the configuration
registers.

Shot windows and capture
~~~~~~~~~~~~~~~~~~~~~~~~

A sample with its shot strobe set opens a new shot window and arms the lanes.
An armed lane takes the first sample of the window in which it is bound, its
pixel's hit bit is 1 and the coarse time is below the active ``WINDOW``. It is
then disarmed until the next shot. The sample it takes is queued with its
pixel index and the 19-bit time of that sample (coarse time and fine phase).
When the queue is full, the sample is dropped instead and the lane's drop
counter counts it. A frame boundary or a rebinding leaves the armed flag as it
is. The exact rule is in :doc:`interface` (Samples, shots and windows).

Counting pass
~~~~~~~~~~~~~

The counting pass of a frame counts the hits of each unmasked pixel from the
first sample of the frame up to the sample before the frame-end marker. The
counters then hold their values for the ranker and are cleared for the first
sample of the next frame. The samples taken while the ranker works are still
routed and stamped under the old binding, in the old frame, but no counter
counts them.

Ranking
~~~~~~~

At an accepted frame-end marker the committed configuration becomes active and
the ranker starts on the held counts with the new ``MASK`` and
``BIND_THRESHOLD``. A pixel is a candidate when it is unmasked and its count
is at least ``BIND_THRESHOLD``. When there are no more candidates than lanes,
all of them are selected. Otherwise the ranker finds the ``LANES``-th largest
candidate count by a radix select, one count bit at a time from the most
significant. For each bit it counts the candidates that match the value found
so far and have that bit set. It sets the bit when these, together with the
candidates already known to lie above, reach ``LANES``. At two cycles a bit
the ten bits take 20 cycles.

The candidates above the value found are selected, and candidates equal to it
are taken from the lowest pixel index up until ``LANES`` pixels are selected.
A tie thus goes to the lower index. The selected pixels are then compacted
into lanes 0, 1, 2 and upward in increasing pixel index. A lane left without a
pixel is unbound for the frame and captures nothing. A masked pixel cannot be
selected, whatever its count.

The ranker runs the same schedule for any counts, and the new binding takes
effect ``REBIND_CYCLES`` = 36 cycles after the marker. The select follows the
10-bit count width and the compaction works on the 128-bit selection mask.
Neither depends on ``LANES``, and the same 36 cycles hold for any size from 12
to 20 lanes.

Frame timing and the rebinding budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rebinding is defined on samples. The binding is in effect from the first
sample that is routed under it, which is also the first sample of the new
frame. The table follows one frame end from the stripe's ``tb_frame`` pin,
sampled at edge *s*, to the lanes.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Stripe edge
     - Tile edge
     - Event
   * - *s*
     -
     - ``tb_frame`` sampled at the stripe port and accepted
   * - *s* + 6
     - *m*
     - marker sampled at the tile. The shadows become active, the counters
       hold and the ranker starts.
   * - *s* + 7 to *s* + 41
     - *m* + 1 to *m* + 35
     - ranking
   * - *s* + 42
     - *b* = *m* + 36
     - first sample of the new frame, routed under the new binding and
       counted
   * - *s* + 47
     - *b* + 5
     - sample *b* reaches the lanes, which close the old frame and create its
       statuses

The requirement of at most 48 cycles from the marker to the new binding is
shared between the levels as follows.

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Part
     - Cycles
     - Limit
   * - stripe port register to the tiles' marker edge (``TB_DEPTH``)
     - 6
     -
   * - tile marker edge to the new binding (``REBIND_CYCLES``)
     - 36
     - 40
   * - stripe port to the new binding
     - 42
     - 48

The stripe keeps 6 cycles of margin and the tile 4. Both depths are constants,
and the figure does not vary with traffic, counts or configuration.

Events and statuses
~~~~~~~~~~~~~~~~~~~

A tile event is a 28-bit word with a kind bit, the frame parity (the low bit
of the frame number), a 7-bit pixel index and a 19-bit payload. A hit carries
the coarse time and fine phase of the sample it came from. A status carries a
16-bit saturating drop count and three flags, which say that the lane was
unbound, that the count spans one or more blanked frames, and that a later
frame's drops were merged into it. An unbound lane puts its lane number in the
pixel field of its status. The bit positions are in :doc:`interface` (Event
word and event merge).

A lane closes its frame when the first sample of the new frame reaches P5,
which the new-binding flag marks. The lane takes its drop count at that point
and creates one status for the closed frame. Drops are thus charged to the
pixel that lost them. The status leaves after the hits of the closed frame
from that lane and before the hits of the next one, and it is never dropped.
Each event carries its frame parity, and you can place it even when the events
of two frames interleave in the stream.

A lane holds up to two pending statuses. If a third frame closes while two are
pending, its drop count is added, saturating, to the newer one and its overrun
flag is set. The stripe prevents this case (see Back-pressure and blanking).
You will see it only when you drive a tile alone and hold its output off
across three frame ends.

Event merge
~~~~~~~~~~~

The merge serves the lanes round-robin and offers one event per cycle on
``ev_valid`` and ``ev_data``. ``ev_ready`` comes from a register in the
stripe's first relay station and drives the enable of the tile's output
register directly. The tile can then pass one event in each cycle in which
ready is high. A second register on ready inside the tile would make the tile
decide two cycles late and lose beats. The order between lanes is free, and
the order within a lane is as given above.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

Each tile register (the pixel mask, ``BIND_THRESHOLD`` and ``WINDOW``) exists
as a staging, a shadow and an active copy. A write on the ``cfg_`` bus goes to
the staging copy. A write to ``COMMIT`` copies the staging registers to their
shadows in one cycle, and an accepted frame-end marker copies the shadows to
the active copies, which the logic reads. No frame runs with half a packet
applied, and the tiles that a packet addresses switch at the same marker. The
mask and threshold take part in the ranking that the marker starts, and
``WINDOW`` applies from the first sample of the new frame. The register map
and the rule for a commit and a marker at the same edge are in
:doc:`interface` (Configuration registers).

The stripe
----------

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Unit
     - Place
     - Function
   * - pixel input buffers
     - north band
     - one buffer per pixel bit, directly above its tile pin
   * - time base
     - spine head
     - port registers for ``tb_shot`` and ``tb_frame``, marker filter and
       16-bit coarse counter
   * - time-base pipeline
     - spine
     - four stages of equal depth to each tile, for the time base and the
       ``cfg_`` bus
   * - relay stations
     - spine
     - skid-buffered valid/ready stages on each tile link, sized by distance
   * - pair merges
     - spine head
     - round-robin over tiles 2 *j* and 2 *j* + 1, giving four streams
   * - packer
     - spine head
     - packs the four streams into 128-bit words of four 32-bit slots
   * - output FIFO
     - spine head
     - asynchronous from core to link, Gray-coded pointers, 8 words of 128
       bits in flip-flops
   * - frame tracker
     - spine head
     - counts the statuses of each frame, writes marker words and decides
       blanking
   * - configuration path
     - spine head
     - asynchronous FIFO from link to core, packet decoder, issue onto the
       ``cfg_`` bus
   * - reset logic
     - spine head
     - a synchroniser and an equal-depth register tree for each domain, and
       the FIFO reset handshake

Time base
~~~~~~~~~

``tb_shot`` and ``tb_frame`` are registered at the east pins. A registered
shot clears the coarse counter, which then rises by one per cycle and
saturates at 0xFFFF. Between the edge at which the port register samples a
shot and the edge at which the tiles sample coarse time 0 there are
``TB_DEPTH`` = 6 edges. The counter loads at the first, four distribution
stages follow, and the tiles' pin registers sample at the sixth. Each tile
gets the same four stages, and the tiles act on a shot or a marker at the same
edge. The four stages span the 880 um from the counter in the spine head to
the pins of tile 0, at about 220 um a hop.

Pixel inputs pass the north band buffers to the tile pins without a register.
A hit sampled at the stripe's pixel pins at edge *t* is therefore the tiles'
sample *t*, and its coarse stamp is *t* - *s* - 6 after a shot sampled at edge
*s*. Range calibration takes this fixed offset into account.

The ``cfg_`` bus from the decoder runs through a pipeline of the same depth as
the time base. A commit and a marker reach the tiles in the order that they
had in the spine head.

Event path
~~~~~~~~~~

Each tile link passes through its relay stations to its pair merge in the
spine head. A relay station is a two-entry skid buffer. Its ready output comes
from a register, and a chain of stations still moves one event per cycle. The
first station sits under the tile's south-edge centre and gives the tile its
``ev_ready``. Station *s* of tile *k* sits under tile *k* + 2 *s*, so no more
than two tile pitches (235 um) of wire lie between two registers, and tile
*k* has 1 + (7 - *k*) / 2 stations, rounded down. Buffered M6 wire takes about
55 ps per 100 um at SS, as estimated from the kit's BUFx4f tables and the M6
resistance and capacitance. Each hop then costs about 130 ps, and most of the
cycle is left to the skid logic and to the spread of clock arrival along the
spine. The distances below run from the tile's south-edge centre to the west
edge of the spine head.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Tile
     - Distance (um)
     - Relay stations
   * - 0
     - 880
     - 4
   * - 1
     - 760
     - 4
   * - 2
     - 650
     - 3
   * - 3
     - 530
     - 3
   * - 4
     - 410
     - 2
   * - 5
     - 290
     - 2
   * - 6
     - 180
     - 1
   * - 7
     - 60
     - 1

The stations add latency only, and the order between tiles is free. The pair
merges feed four streams into the packer. It fills slots from slot 0 in the
order in which events arrive, and it writes a word when the four slots are
full, when the first slot has waited ``FLUSH_TIMEOUT`` core cycles (16 by
default), or before a marker word.

The output link is the narrowest point of the event path.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Point
     - Events per ns
   * - output link, 4 events per 1.6 ns
     - 2.5
   * - packer input, four streams at 1 per ns
     - 4
   * - tile outputs, 8 tiles at 1 per ns
     - 8
   * - lanes at the shortest shot period of one cycle
     - 96 (12 per tile)

``tb_shot`` may be high in every cycle, and each lane can then produce one hit
per cycle. The lanes of the stripe exceed the link at any shot period shorter
than 96 / 2.5 = 38.4 ns, and the lanes of one tile exceed its link below 12
ns. Beyond those points the lanes drop and count. The packer is fed at 4
events per ns against the 2.5 that leave, so words are full under load, and
only marker words and timed-out partial words leave slots empty, as long as
no frame is blanked (see Back-pressure and blanking).

The output FIFO must keep the link busy across the round trip of its
Gray-coded pointers. A two-stage synchroniser takes up to three periods of the
receiving clock, counting the wait for its first edge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time (ns)
   * - write pointer register, core side
     - 1.0
   * - synchroniser into the link domain, 3 x 1.6
     - 4.8
   * - read and read pointer register, link side
     - 1.6
   * - synchroniser into the core domain, 3 x 1.0
     - 3.0
   * - round trip
     - 10.4

In 10.4 ns the link reads 6.5 words. Eight words keep it reading whenever the
packer has words to give, with 1.5 words of margin.

Frame markers
~~~~~~~~~~~~~

The frame tracker counts the status events of each frame as they reach the
spine head, with one count for each frame parity. Once all 8 x ``LANES`` = 96
statuses of frame *f* have arrived and the marker word of frame *f* - 1 has
been written, it writes the marker word of frame *f*. The packer first writes
any partial word. A lane sends its status after its hits, so the marker word
follows the events of its frame. It carries the frame number, the count of
discarded configuration packets, a flag for an ignored ``tb_frame`` and a flag
for a blanked frame.

The stripe accepts a ``tb_frame`` only when at least 256 cycles have passed
since the last one that it accepted. That spacing covers the 36 ranking cycles
several times over and leaves a counting pass of at least 220 samples. It also
bounds the share of the link that statuses can take. The 96 statuses of a
frame fill 24 of the 160 words that the link carries in 256 ns, 15% of it.

Configuration path
~~~~~~~~~~~~~~~~~~

Words from the ``dlink_`` port pass an asynchronous FIFO from the link domain
to the core domain. The packet decoder behind it has two stages. The receiving
stage hunts for a valid header, discarding other words, then buffers the data
words (up to 16) and checks the packet against its check word. The issuing
stage sends a packet that passed as *N* writes on consecutive cycles to the
addressed tiles, followed by one write to ``COMMIT``, and the writes reach
those tiles at the same edge. A packet with ``tiles`` = 0 writes the stripe's
own register (``FLUSH_TIMEOUT``), which takes effect at the commit. A packet
that fails its check is discarded and counted, and the count appears in each
marker word. The receiving stage then hunts again from the word after the
failed packet's check word, as in releases 1.0 and 1.0.1, and this is the rule
that the RTL follows. The packet format is in :doc:`interface` (Configuration
packets).

Re-reading after a failed packet (release 1.1, deferred)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section describes release 1.1, which is deferred and not built. Its
receiving stage reads a failed packet's data words and its check word again,
in their order, before it takes new words from the link. These are the held
words. A header found among them starts a packet that takes its words from the
held ones first and then from the link. While hunting, the decoder discards a
held check word even when it forms a valid header. With this rule a packet
sent whole after an abandoned one is committed once the link has delivered
the words up to the abandoned header's check position, unless its own header
falls on that position, and 17 words that cannot be a header push such a
packet through. The held words need no new storage
beyond one word, because they already stand in the 16-word buffer that the
receiving stage fills and the issuing stage empties. The buffer is a shift
register: the receiving stage enters each data word at the top, and the
issuing stage writes from the bottom entry. Release 1.1 makes every other
shift a rotation, so that what leaves the bottom enters again at the top.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Register
     - Bits
     - Function
   * - ``buffer``
     - 16 x 32
     - data words and held words, as in release 1.0
   * - ``buffer_mark``
     - 16
     - one bit with each buffer entry, set on a held check word, which is
       discarded while hunting
   * - ``held_check``
     - 32
     - the check word that failed a packet when it came from the link
   * - ``check_held``
     - 1
     - ``held_check`` is still to be read
   * - ``held_words``
     - 5
     - held words in the buffer still to be read, 0 to 16
   * - ``align``
     - 4
     - rotations still needed before the next held word is at the bottom

The receiving stage reads the bottom buffer entry while ``held_words`` is not
0, then ``held_check`` while ``check_held`` is set, and the link otherwise. It
takes a word only when ``align`` is 0 and the issuing stage is idle, and
``dlink_ready`` follows the FIFO as before. A held word that it reads rotates
the buffer by one, so a data word among the held ones ends up at the top like
a data word from the link, and the next held word comes to the bottom. A word
from the link or ``held_check`` enters the top as in release 1.0, only while a
packet's data words are being received. The one held word that does not
rotate is the check word of a packet that passes, which leaves that packet's
data words as the top *N* entries, where the issuing stage expects them.

When a packet of *N* data words fails, its data words are the top *N* entries
(the top *N* + 1 with its check word, when that came from the buffer). The
failure sets ``align`` to 16 - *N* (15 - *N*), so that the first data word
comes to the bottom, and sets ``held_words`` to *N* plus the held words that
were still to be read (*N* + 1 plus them). A check word from the buffer gets
its mark, and one from the link goes to ``held_check``. A failed check word
that was ``held_check`` stays there. The words still to be read therefore
keep their order: the failed packet's data words, its check word, and then
whatever was held before. The failed packet's header is not held again, so a
packet found among held words that fails holds at least one word fewer than
before, and the re-reading ends.

The issuing stage rotates the buffer 16 times for a packet, 16 - *N* to bring
its first data word to the bottom and *N* as it writes, so held words below
the packet are back in place when the commit is written. When the check word
of the issued packet was a held word in the buffer, the check sets ``align``
to 1, and that rotation is made in the first cycle after the issuing stage's
commit cycle, whether or not held words remain. Rotations for
``align`` never run while the issuing stage is busy, so the buffer moves for
one stage at a time.

A link reset, the hold of the reset handshake or a core reset clears
``held_words``, ``check_held`` and ``align`` with the receiving stage. A
packet that the issuing stage holds is still issued through a link reset, and
its rotations change nothing that the receiving stage reads afterwards.

The cost of a failed packet under release 1.1 follows from this. With no
valid header among its held data words it takes 16 - *N* rotations, *N* reads
of data words and one read of its check word, 17 cycles. A header among them can start a packet that
fails in turn, and its re-reading costs at most 17 cycles for each of its data
words again. Counting the worst choice of headers and lengths over every word
gives at most 17 *N* cycles away from the link for a failed packet of *N* data
words, the issue of any packet that passes among them included, so 272 cycles
at *N* = 16. A stream in which every packet of *N* data words fails and no
data word is a valid header costs *N* + 19 cycles of the decoder a packet,
against *N* + 2 link cycles of 1.6 ns to send it. At the ``dlink`` port such a
stream is slower once *N* + 2 exceeds the configuration FIFO's 8 words,
because the FIFO fills during the 17 cycles of re-reading and ``dlink_ready``
stays low until the decoder takes words again. Whatever the words, each failure
adds at most 17 cycles and takes a header position of its own, each position
is hunted at most once, and each packet that passes adds at most 18 cycles of
issue and rotation and uses at least 3 words. A stream therefore costs at most
18 core cycles for each word taken from the link. Such a stream slows the link
by back-pressure, to one word in 18 ns at worst, and never stops it.

The buffer's entries and marks have no reset, as in release 1.0, because the
receiving stage reads only entries that it has written since the last reset.

Back-pressure, blanking and resets
----------------------------------

Back-pressure and blanking
~~~~~~~~~~~~~~~~~~~~~~~~~~

When ``olink_ready`` is low the output FIFO fills, the packer holds, the relay
stations fill and the tiles' ``ev_ready`` falls. The lane queues then fill,
and the lanes drop and count their hits. Statuses are never dropped. Without a
further rule they would pile up if the link stayed stopped across several
frame ends, and the stripe bounds them by blanking.

When the stripe accepts the frame-end marker of frame *f* while the marker
word of frame *f* - 1 has not yet been written, it blanks frame *f* + 1 by
sending ``tb_blank`` with the marker. In a blanked frame the lanes are bound
as usual, but each candidate is dropped and counted, and the frame owes no
status. Its drops go into the lane's next status, which is flagged as spanning
a blanked frame. The marker word of a blanked frame is written right after the
marker word of the frame before it, with its blanked flag set.

Blanking also happens with ``olink_ready`` high, under sustained overload
with every lane busy. At full load each lane gets 1/96 of the link (1/160 at
``LANES`` = 20), and its status waits behind its four queued hits. When the
markers come closer than about 270 cycles (400 at ``LANES`` = 20), the
statuses of frame *f* - 1 have not all arrived when the marker of frame *f* is
accepted, so frame *f* + 1 is blanked. A blanked frame queues nothing and the
link idles. With markers 256 cycles apart, the least spacing that the stripe
accepts, two frames in every four are blanked and 68% of the output slots
carry an event while ``olink_ready`` is high (88% at ``LANES`` = 20, run 040).
The 98% target therefore holds for the sustained run's marker spacing of
1,000 cycles.

The rule gives two bounds, which the stripe bench checks.

* A lane never holds more than two pending statuses. Frame *f* + 2 owes a
  status only if it is not blanked, that is, if the marker word of frame *f*
  was written before frame *f* + 2 began. That word waits for the statuses of
  frame *f*. When frame *f* + 2 closes, only the statuses of frames *f* + 1
  and *f* + 2 can be pending.
* At most two frames, of different parity, have events between consecutive
  marker words. The events of frame *f* precede its marker word, and an event
  of frame *f* + 2 exists only if the marker word of frame *f* was written
  before frame *f* + 2 began. Between the marker words of frames *f* - 1 and
  *f* there are therefore only events of frames *f* and *f* + 1.

Ignored markers
~~~~~~~~~~~~~~~

A ``tb_frame`` that arrives less than 256 cycles after the last accepted one
is ignored by the stripe and flagged in the marker word of the frame that the
last accepted marker started, also in the 42 cycles in which the tiles still
route the frame before it. A strobe held high for two cycles is therefore one marker and one
ignored marker. The tiles do not see a marker while they rank. If you drive a
tile alone, it ignores a marker that arrives in the 36 edges after the one it
accepted.

Resets
~~~~~~

Each stripe reset passes a synchroniser in its own domain and then a register
tree of equal depth to the registers of the domain, tiles included. The whole
domain leaves reset at the same edge. No port accepts a transfer while the
logic behind it is in reset.

A reset of either domain alone empties both asynchronous FIFOs through a
two-way handshake. A one-way synchroniser could miss a reset pulse shorter
than a period of the other clock, and a pointer cleared on one side first
could be read on the other as a full lap. The domain that enters reset raises
a request and holds it until the other domain acknowledges it through a
synchroniser of that domain. Each half of a FIFO stays in reset while its own
reset, the request or the acknowledge is active. No pointer is cleared until
both halves are held, and neither half leaves reset before both pointers are
back at 0. From the edge at which the handshake reaches the link halves until
the FIFOs leave reset, ``olink_valid`` and ``dlink_ready`` are 0 and the core
side sees the output FIFO as full. Both clocks must run for the handshake to
finish.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - Held in reset
     - Kept
   * - ``core_rst_n`` alone
     - tiles, time base, relay stations, merges, packer, frame tracker, both
       decoder stages and both FIFOs
     - nothing in the core domain. The link halves of the FIFOs discard the
       words they held.
   * - ``link_rst_n`` alone
     - link halves of both FIFOs, and the decoder's receiving stage with the
       configuration FIFO
     - tiles, relay stations, merges, packer and frame tracker, and a packet
       that has passed its check, which is issued in full with its commit

A core reset restarts frame 0 at each tile and returns the staging, shadow and
active registers to their defaults. A packet that was being issued is lost
with them. A link reset empties the output FIFO and loses the words in it.
While it lasts, the packer holds and the lanes drop and count. The edges at
which each port is blocked and released are in :doc:`interface` (Resets of the
stripe).

A pin change reaches the core domain through 6 registers (two synchroniser
stages, root, branch, head feed and head, or the tile's pin register in place
of the head) and the link domain through 4 (two synchroniser stages, root and
leaf). A core reset reaches the link halves of the FIFOs one core edge later
through the request and then a two-stage synchroniser and two registers of the
link domain, which at 1.0 and 1.6 ns blocks ``dlink_ready`` 10.8 to 13.4 ns
after ``core_rst_n`` falls. A pulse shorter than that path acts wholly after
its release and clears what the ports took in the meantime. No synchronous
reset can block a port sooner, so the integration notes give each pin a least
low time that covers the path with a margin.

Ordering model
--------------

Two Murphi models in ``model/`` check the ordering rules above at the
smallest size at which requests collide. ``make model`` generates a verifier
from each with rumur, compiles it and explores every reachable state. A
message that a state does not expect is an error in the model, and so are a
deadlock and an uncovered case that the model names. The figures below come
from run 035, on 3 threads.

.. list-table::
   :header-rows: 1
   :widths: 18 42 14 26

   * - Model
     - Size
     - States
     - Result
   * - ``link_order``
     - three tiles of two lanes, tiles 0 and 1 on one pair merge and tile 2
       on the other, three frame ends, two hits in all
     - 4,058,570
     - no error, 155 s
   * - ``config_packet``
     - release 1.1: a buffer of three entries, packets of three data words
       (which the sender can abandon), one and two on three registers, four
       flush words, an 8-word FIFO, two link resets and one core reset at any
       point
     - 621,242
     - no error, 6 s
   * - ``config_packet`` (``wide``)
     - the same with four entries, a packet of four data words and five flush
       words
     - 1,654,220
     - no error, 18 s

Link order
~~~~~~~~~~

``link_order`` follows hits, statuses and marker words from the lanes through
the pair merges and the packer into the output FIFO, where a receiver checks
each word as it is written. Each unit takes its next step in any order, so a
stalled link, a busy merge or a late marker is any delay of any step. The
stripe accepts the next marker only after the lanes have closed the frame that
the last one ended, because accepted markers are 256 cycles apart and a frame
closes 47 cycles after its marker. The model checks the following.

* A status leaves after every hit of its frame from its lane, and each lane
  sends one status for each frame that is not blanked.
* A lane never closes a frame with two statuses pending, so no status is
  merged.
* The marker word of frame *f* follows every event of frame *f* and the marker
  word of frame *f* - 1.
* No event of a blanked frame reaches the output, and no status of a blanked
  frame is counted.
* Every event lies in one of the two frames after the last marker word, so its
  parity places it. A status reaches the spine head only in one of these two
  frames, and the count of its parity never passes 6 (96 in the stripe).
* Every frame gets its marker word, as a liveness property and by the absence
  of deadlock.

To keep the state space within five minutes, the model leaves out the
following. The tile's output register and the relay stations keep the order of
their link, so they are folded into the pair merge's register. A lane queues
at most two hits and a run holds at most two in all, because more hits only
delay the statuses behind them, which the model already does by letting any
step wait. An output word has two slots and the output FIFO one word. Drop
counts, the ``spans_blank`` and ``overrun`` flags, ignored markers, the limit
of 8 frames without marker words, resets and the flush timeout (a partial word
may be written at any time) are not modelled. With three frame ends the first
status that could carry ``spans_blank`` belongs to the fourth frame, which
does not close. Four frame ends would check it, but even with a lane queue of
one hit the model then explores 7.4 million states in more than six minutes. The stripe bench checks these
flags.

The specification leaves some points open, and the model takes them as the
RTL does.

* A marker word counts as written when the packer writes it towards the output
  FIFO. The RTL's frame tracker counts it one cycle later, so a marker accepted
  in that cycle blanks the next frame although the word has left. This blanks
  one frame more than needed at most and keeps both bounds.
* Statuses are counted as the packer accepts them, and the count of a parity
  is cleared when the marker word of its frame is written. No status of frame
  *f* + 2 reaches the spine head before that word, so one count never holds
  two frames.
* While a marker word is due, the packer takes no event. It writes its
  partial word and then the marker word. A packer that kept taking events
  could keep a partial word open under steady traffic, and the marker word
  would wait.
* The marker word of a blanked frame may be written before the lanes close
  that frame, because the frame owes no status.

With the tiles' single pending status of the first plan, in which a frame
that closes with a status pending merges its drops into it, the model stops
in a deadlock. The marker word waits for a status that no lane will send, as
when ``olink_ready`` is held low for 400 cycles across two frame ends 256
cycles apart. The stripe bench's run ``link_stall`` holds the output link in
that way at three leads before the first frame end.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

``config_packet`` follows the words of a sender through the configuration
FIFO, the decoder's receiving and issuing stages and the staging and shadow
registers. A link reset or a core reset can come at any point, and it empties
the FIFO at once, as the handshake does. After a reset that cut a packet, the
sender either starts the packet again from its header or goes on with its next
word. The sender can also abandon its first packet after the header and any of
its data words, before the check word, and go on with the next packet without
a reset. After its last packet it can send up to ``FLUSH_WORDS`` words that
cannot be a header.

The constant ``RELEASE`` selects the rule after a failed packet. At 10 the
receiving stage hunts again from the word after the check word, as release
1.0 does. At 11 it reads the held words again as release 1.1 does (see
Re-reading after a failed packet). The model then carries the buffer as a
ring of ``MAX_LENGTH`` entries, each with its mark, together with
``held_check``, ``check_held``, ``held_words`` and ``align``. The receiving
stage rotates the ring for every held word that it reads and for every
alignment step, and enters link words and ``held_check`` at the top. The
issuing stage rotates the ring ``MAX_LENGTH`` times for every packet and
writes each data word as it passes the bottom. A check word from the buffer
that passes stays at the bottom through the issue and is rotated away after
the commit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Size
   * - buffer
     - 3 entries (``MAX_LENGTH`` = 3), and 4 in the run labelled ``wide``
   * - packets
     - packet 0 of ``MAX_LENGTH`` data words, which the sender can abandon,
       then packet 1 of one data word and packet 2 of two, each sent with a
       good or a bad check word
   * - FIFO
     - 8 words
   * - resets
     - two link resets and one core reset, each at any point
   * - flush words
     - ``MAX_LENGTH`` + 1 after the last packet, counted again after a reset

The model checks the following with both rules unless stated.

* A write comes only from a packet that passed its check.
* After each commit the shadows equal the registers that the committed
  packets give when each is applied whole, so a marker applies whole packets.
* A packet that passed its check is issued in full with its commit through a
  link reset.
* A header never reaches the receiving stage as a word of a packet that a
  reset cut, because the receiving stage hunts again after each reset.
* A packet sent whole is committed unless a reset cut it or a false header
  took it, and the decoder always comes to rest. With release 1.1 a false
  header takes a packet only when the packet's header is read as a check word.
* Release 1.1: a packet sent whole after an abandoned one, with no reset
  between, is committed once the link has delivered the words up to every
  check position that is open, unless its header was read as a check word.
  With release 1.0 this fails (see below).
* With ``MAX_LENGTH`` + 1 flush words after the last packet the receiving
  stage is never left inside a packet.
* The receiving stage always comes back to the link. From every state the
  decoder can reach one in which it takes a word from the link or the sender
  has sent all its packets. A re-reading never runs for ever.
* Release 1.1: the issuing stage writes exactly its packet's data words, in
  order, from the bottom entry, and no stage reads an entry that holds no live
  word. The model leaves every entry that no stage reads again undefined, so
  a misaligned ring reads an undefined entry and stops the run.
* Release 1.1: no packet opens on a word that was read as a check word. The
  model keeps a flag of its own for this beside the decoder's mark, so a fault
  in the mark is seen.

The model also names the cases where the rule meets the rest of the decoder
as covers, and each is reached: a packet found among the held words that
passes with the held check word or held buffer words still to be read, a
nested failure whose check word is a held data word, the held check word or a
link word, a packet found among the held words that takes the held check word
and then link words, a failure of a packet of the longest length, a link reset
and a core reset while held words are read, and a held check word that forms
a header and is discarded while hunting.

Held buffer words can follow a packet that passes only when the buffer has at
least four entries, because at three the header, one data word and the check
word of the found packet fill it. ``make model`` therefore also runs the model
at ``MAX_LENGTH`` = 4, labelled ``wide``. At three entries the two covers for
this case hold trivially and say so in their names. With the rotation after
the commit left out, the model passes at three entries and fails at four,
where the receiving stage reads an empty entry.

The writer of the model had to decide the following.

* The check word is modelled as matching only when every word of its packet
  arrived in order with a good check. An accidental match of the 32-bit sum is
  left out.
* Any data or check word that the receiving stage reads while hunting may
  form a valid header of any length, because its bits are free, and a flush
  word never does. A word is read while hunting at most once under either
  rule, so this free choice never contradicts itself.
* ``held_check`` that enters the buffer as a data word of a packet found among
  the held words gets its mark there, because it is still a held check word.
* The rotation after the commit follows every packet whose check word came
  from the buffer, whether or not held words remain.
* A packet whose header was read as a data word of a false or abandoned
  packet may still wait, with release 1.1, when the receiving stage rests
  inside such a packet. It must be committed once the receiving stage is
  hunting at rest.
* Order of the held words is checked through its effects: a real packet found
  among them passes only when its words arrive in order, the issuing stage
  checks each word that it writes, and an entry read out of turn is empty.

To keep the model small it leaves out the following. The buffer has three or
four entries against 16, so the 17-cycle and 17 *N*-cycle costs, the 16-word
packet that fails and the width of ``held_words`` and ``align`` are not
checked by the model. Cycles on the link side are not modelled, so
``dlink_ready``, a word offered in the first cycle after a reset ends and a
word offered in the first cycle after the re-reading ends are left to the
stripe bench. The count of discarded packets is not modelled, so a failure
counted once is also left to the bench. The whole model runs in under half a
minute, so nothing else had to be cut.

Counterexamples on release 1.0
""""""""""""""""""""""""""""""

With ``RELEASE`` = 10 the model stops at "a packet sent whole after an
abandoned one is not committed". Its shortest trace sends packet 0 of three
data words, abandons it after the header, sends packet 1 whole and then packet
2. Release 1.0 takes the header, data word and check word of packet 1 as the
data of packet 0 and packet 2's header as its check word. It fails, hunts on
from there, and packet 1 is lost although it was sent whole.

The streams below turn this into stripe bench cases. Each uses tile 0, so
``0xA5010003`` opens three writes to ``MASK0`` to ``MASK2``, and
``0xA5010401, 0x00000005, 0xA5010406`` sets ``BIND_THRESHOLD`` to 5. The
release 1.0.1 figures come from the 1.0.1 decoder simulated alone, one word
offered at every edge from the first edge after reset, edge 1 being the first
edge at which ``reset_n`` is sampled high. They are edges at the decoder's
input and leave out the configuration FIFO. The release 1.1 edges follow from
the detailed design (Re-reading after a failed packet). A simulation of the
patched decoder alone gave the same edges for the first stream, and release
1.1's bench patch checks the outcome of each. The bench of the built RTL runs
a truncated packet followed by good packets and a packet with a bad check
word, but not these streams.

.. list-table::
   :header-rows: 1
   :widths: 16 30 27 27

   * - Case
     - Words
     - Release 1.0.1 and the RTL
     - Release 1.1 (deferred)
   * - abandoned after the header
     - ``0xA5010003``, ``0xA5010401``, ``0x00000005``, ``0xA5010406``, then
       17 words ``0x00000000``
     - word 5 is the check word of the abandoned header and fails at edge 5.
       Nothing is written, and 1 packet is discarded.
     - fails at edge 5, aligns at edges 6 to 18, reads words 2 to 4 again at
       edges 19 to 21, and word 4 passes packet 1. Its write leaves after edge
       37 and ``COMMIT`` after edge 38. The rotation after the commit follows
       at edge 39, word 5 is discarded at edge 40 and word 6 is taken at edge
       41. 1 packet is discarded.
   * - abandoned after one data word
     - ``0xA5010003``, ``0x0000FFFF``, ``0xA5010401``, ``0x00000005``,
       ``0xA5010406``, then 17 words ``0x00000000``
     - word 5 is the check word of the abandoned header and fails at edge 5.
       Nothing is written, and 1 packet is discarded.
     - fails at edge 5, discards word 2 at edge 19, opens on word 3 at edge
       20, and word 5, read from ``held_check``, passes packet 1 at edge 22.
       The write leaves after edge 38 and ``COMMIT`` after edge 39. No flush
       word is needed.
   * - abandoned after two data words
     - ``0xA5010003``, ``0x0000FFFF``, ``0x0000FFFF``, ``0xA5010401``,
       ``0x00000005``, ``0xA5010406``, then 17 words ``0x00000000``
     - word 5 fails the abandoned header at edge 5. Word 6 (``0xA5010406``)
       is hunted as a header of length 6 and fails on word 13 at edge 13.
       Nothing is written, and 2 packets are discarded.
     - opens on word 4 at edge 21, reads word 5 from ``held_check`` as its
       data word and passes on word 6 from the link at edge 23, which is the
       packet that runs across the failed packet's check position. The write
       leaves after edge 39 and ``COMMIT`` after edge 40. 1 packet is
       discarded.
   * - shortest model trace
     - ``0xA5010003``, ``0xA5010401``, ``0x00000005``, ``0xA5010406``,
       ``0xA5010501``, ``0x00001234``, ``0x00000000``
     - word 5 fails the abandoned header at edge 5 and words 6 and 7 are
       discarded. Packets 1 and 2 are lost, and 1 packet is discarded.
     - packet 1 is committed as in the first case. Packet 2's header fell on
       the check position and is lost, as in release 1.0.

The following streams give the same result under both rules and belong with
them in the bench.

* Abandoned after all three data words: ``0xA5010003``, three words
  ``0x0000FFFF``, ``0xA5010401``, ``0x00000005``, ``0xA5010406``, then 17 words
  ``0x00000000``. Packet 1's header falls on the check position and is lost.
  Its check word is hunted as a header of length 6 and fails on the seventh
  flush word, so 2 packets are discarded and nothing is written.
* A corrupted data word and a resend: ``0xA5010401``, ``0x00000007``,
  ``0xA5010406``, ``0xA5010401``, ``0x00000005``, ``0xA5010406``, then 17
  words ``0x00000000``. Both rules commit the resend and discard 1 packet.
  Release 1.0.1 passes it at edge 6, writes after edge 22 and commits after
  edge 23. Release 1.1 discards word 2 at edge 19 and the held check word, a
  valid header of length 6, at edge 20. It passes the resend at edge 23, 17
  cycles later, and commits after edge 40.
* A false header among the abandoned data words: ``0xA5010003``,
  ``0xA5010101``, ``0x00000000``, ``0xA5010401``, ``0x00000005``,
  ``0xA5010406``, then 17 words ``0x00000000``. Word 2 is a valid header of
  length 1 whose check position is word 4, the header of packet 1. Release 1.1
  loses packet 1 as release 1.0 does and discards 3 packets (release 1.0.1: 2).
  This is the case of a false header among the held words. A model property
  that excused only a header at the abandoned header's own check position fails on release 1.1
  with this case.

Test
----

Full scan uses SDFH flip-flops. The project's scripts swap them in before the
floorplan is sized and stitch the chains by location after global placement.
The tile has 8 chains. Stripe chain *k*, for *k* from 0 to 7, threads its
share of the spine's core-domain registers and then chain *k* of tiles 0 to 7
in turn. Chain 8 holds the link-domain registers alone. No chain crosses
clocks, and no chain ends on the first stage of a synchroniser. In ``shift``
mode ``scan_en`` selects the scan path and is also the test enable of the
clock gates, and ``test_mode`` holds the clock gates open.

The units' assertions check functional operation only. They stop while
``scan_en`` or ``test_mode`` is high, because the open clock gates load
arbitrary state, and start again at the first reset of their domain that
comes at least 8 edges after both inputs fall, when the reset tree has shifted
out its own scan bits. A reset that comes sooner leaves them off until the
next one.

Floorplan
---------

Tile
~~~~

The tile outline comes from a starting utilisation of 52%, which is low
because the crossbar is bound by wires. The architecture plan (Floorplan)
started from about 26,000 instances, 6,100 flip-flops and 20,000 other cells,
or about 4,000 um2 with the clock tree and repair. The flip-flop estimate in
the table follows from the formats. The last column gives the flip-flops of
each unit in the synthesized tile after scan insertion.

.. list-table::
   :header-rows: 1
   :widths: 20 50 15 15

   * - Unit
     - Contents
     - Estimate
     - Synthesized
   * - pixel port
     - 128 hit flags and 384 phase bits
     - 512
     - 512
   * - time base and reset
     - pin registers (20), and coarse time, shot, new-binding, blank, parity
       and window flags at four stages (84)
     - 104
     - 126
   * - rate counters
     - 128 counters of 10 bits
     - 1,280
     - 1,280
   * - ranker
     - candidate and selected flag per pixel, select state, next binding
     - 388
     - 779
   * - crossbar
     - active binding (96), group stage (384), reduction from 8 to 4 to 2 to 1
       (336), pixel index and bound flag at four stages (384)
     - 1,200
     - 1,104
   * - converter lanes
     - 12 lanes, each with a queue of 4 x 27 bits, two pending statuses of 27
       bits, a 16-bit drop counter and 8 bits of state
     - 2,232
     - 2,472
   * - event merge
     - round-robin pointer and output register
     - 33
     - 41
   * - configuration
     - 41 input bits and three copies of 154 bits
     - 503
     - 503
   * - total
     -
     - 6,252
     - 6,817

About 294 flip-flops of the estimate scale with each lane, which gives about
7,400 at 16 lanes and 8,600 at 20. The synthesized tile has 565 more than the
estimate, most of them in the ranker and the lanes.

The first synthesis through the flow, at the SS corner with LVT and RVT cells,
gave 47,645 cells and 6,274 um2 at ``LANES`` = 16, 83% over the plan's
estimate. ``LANES`` was then set to 12, the accepted value nearest to the
planned size. At 12 lanes the tile has 40,035 cells and 5,238 um2, of which
6,817 are flip-flops and 61 are clock gates. The tile is still about 54% over
the estimate. The bulk of the excess is the crossbar's one-hot select terms,
the lanes, and the inverters that the flip-flops bring, because the kit's
flip-flops have only an inverted output (QN). The split by module below comes
from a separate synthesis with plain mapping at ``LANES`` = 16. Its parts add
up to 37,787 cells, not to the flow's 47,645, and it shows only where the
cells lie.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Module
     - Cells at ``LANES`` = 16
   * - converter lanes
     - 13,321
   * - crossbar
     - 8,720
   * - rate counters
     - 6,438
   * - ranker
     - 6,284
   * - configuration
     - 1,171
   * - pixel port
     - 1,024
   * - event merge
     - 523
   * - time base
     - 306

The outline is sized from the synthesized cells with the scan flip-flops
swapped in, 5,734.8 um2. A core that they fill to 52% is 11,028 um2, or
105.02 um square. With margins of 1.08 um the die width is rounded to the
nearest multiple of 0.432 um, the least step that is a whole number of
placement sites (0.054 um) and M5 tracks (0.048 um). That gives 248 steps,
107.136 um, and a core 104.976 um wide, which needs 390 rows of 0.27 um. The
outline is therefore 107.136 x 107.460 um (11,512.8 um2), 1.003 times taller
than wide, within the 0.9 to 1.1 that a near-square tile allows and under
the sign-off limit of 11,800 um2. The core is 51.9% full at the floorplan.

Data flows from north to south. The pixel pins stand on M5 along the north
edge, pixel 0 at the west, with the port registers in a band under them. The
counters and the ranker's per-pixel compare slice sit below in pixel columns,
with the crossbar's group stage under the 16 columns of its group. The
reduction and the ranker core take the middle, and the lanes form a row above
the south edge. The merge, the configuration registers and the time-base
receivers sit at the centre of the south edge beside their pins, in the
middle third of a strip along that edge, and the first and last lanes take
the two ends of the strip. Global placement holds each of these groups to a
single rectangle, because a group held to several rectangles is spread over
their bounding box, which piles lanes onto the merge at full density.

The pixel pins share the 2,232 M5 tracks of the north edge evenly, 17 tracks
(0.816 um) to a pixel, and the four pins of a pixel stand three tracks
(0.144 um) apart. That leaves two free tracks between the pins of a pixel and
seven between pixels, and the 128 pixels span *x* = 1.500 to 105.564 um. The
110 south pins stand 8 tracks (0.384 um) apart at the centre of the south
edge, from *x* = 26.316 to 68.172 um. ``core_clk`` takes the middle track
(*x* = 53.580 um). The inputs lie west of it and the event outputs east of
it, and the scan inputs and outputs face the neighbouring tiles on each
chain.

The tile routes on M1 to M6. One third of the M6 tracks is left to the stripe,
clear of tile wires and tile power. The reserved tracks are interleaved with
the tile's M6 strap pairs in each strap period, and no reserved band may be
taller than 10 um (156 tracks at the 0.064 um pitch). A single wide band over
the counter bank would leave its current to the M5 straps alone and break the
tile's IR share. The grid repeats every 84 M6 tracks (5.376 um). Each period
holds a strap pair on tracks 1 to 11 and leaves tracks 34 to 61, a band of 28
tracks (1.76 um), to the stripe. The tile's height holds 1,679 M6 tracks,
just under 20 periods. Of the phases of the periods that leave a third of
the tracks to the stripe, the floorplan takes the one that reserves the
fewest, which gives 560 of the 1,679 tracks (33.4%) in 20 bands. Each band is
an M6 routing blockage across the whole width. The stripe needs about 350 of
those tracks over tile 7, where the links of the other seven tiles (210
wires) cross two copies of the time-base and configuration bus (126 wires)
and the scan and reset wires. The tile's LEF abstract shows those tracks
open.

Stripe
~~~~~~

The eight tiles stand in one row in R0, tile 0 at the west. The tile pitch is
the tile width plus the widest channel of at most 12 um that keeps the pitch a
multiple of 1.728 um, a step of 36 M5 tracks, 27 M7 tracks and 32 sites. The
pitch is 68 steps, 117.504 um, and the channels are 10.368 um wide. Tile 0's
origin is the first step clear of the 1.08 um die edge and a row halo of half
a channel plus 0.5 um, so tile *k* has its west edge at *x* = 6.912 + 117.504
*k* um. The pins and supply landings of every tile then fall on the same
tracks and sites. The halos cover the channels, which hold no rows.

The tile row stands on a multiple of 0.192 um, a whole number of M4 and M6
tracks, so that the tiles' reserved M6 bands meet the stripe's own M6 tracks.
It starts above the die edge, a spine of 20 um and a halo of two rows
(0.54 um), and is raised until the die holds the whole landing of the top
bump row (*y* = 125 um) inside its 1.08 um edge. The row therefore stands
at *y* = 22.080 um, which leaves about 20 um of rows for the spine. Above
the tiles a halo of two rows and a pixel band of at least 3 um are rounded
up to whole rows, 489 in the core, and the die is 134.190 um high.

Each north pin stands directly above the tile pin that it feeds. The pixel
band holds the 4,096 pixel input buffers on its lowest four rows, each under
its pin, and a hold buffer behind each on the rows above. The spine strip
holds the relay stations and the pipeline stages of the time base and the
``cfg_`` bus. Station *s* of tile *k* is packed into a block 16 um wide in the
lowest spine rows under tile *k* + 2 *s* (tile 7 at most), because the placer
would otherwise stretch a station over up to 440 um.

The pair merges, the packer, the FIFOs, the frame tracker, the time base, the
configuration decoder and the east port buffers are fenced into the spine
head, an exclusive region over the whole core height east of tile 7 and its
halo, beside the link pins. The head is given at least 30 um, and the die
must then reach past the landing of the first bump column east of the head's
west edge (*x* = 975 um), so that the head has a bump of each rail over it.
Rounded down to whole sites the die is 984.042 um wide, which makes the head
about 41 um wide and the die 132,048.6 um2, under the sign-off limit of
138,000 um2. Beside the tiles the stripe of release 1.0.1 places 29,657
functional cells, 8,192 of them in the pixel band.

Both link ports, the time-base inputs, the clocks, the resets and the scan
ports are on the east edge, 190 pins on M4 at a pitch of 14 tracks
(0.672 um), the widest whole number of tracks that spreads them over the
edge. The stripe routes on M1 to M7 and runs its long east-west buses on its
M6 tracks over the tiles. M8 and M9 carry power only.

Clocking
--------

``core_clk`` enters at the east edge. A root buffer beside the pin drives a
trunk westward along the upper spine rows. The trunk is a binary tree with
repeaters at most 110 um apart, so that every tile centre lies at the same
depth and wire length from the root. At each tile centre one buffer drives
the tile's clock pin, at the centre of its south edge, and another drives
the spine registers under the tile. The spine head's registers hang on a
branch from the trunk node over tiles 6 and 7.

The stripe's tree is balanced at FF, where hold is decided. Behind each tap
the registers of every clock gate and the ungated registers are first brought
to the latest of those groups. The spine registers of every tap are then
brought to one target, the tiles' registers to 20 ps ahead of it and the spine
head's registers to 10 ps behind it. The tiles lead because a pixel input has
only 50 ps of hold budget against the mean arrival and reaches its port
register through buffers alone, so the tile's margin must cover the derates
that flat timing puts on both clock paths. The head lags because extraction
brings its tree, which has the most wire, about 12 ps earlier against the taps
than the estimate at this stage. A tile's registers are taken to arrive at its
clock pin's arrival plus the mean of the shortest and the longest clock tree
path of the tile's Liberty view. Behind its pin the tile's tree takes 220.1 to
281.0 ps at SS, and the integration notes (Clocks) give the other corners.
Flat timing across the hierarchy judges the balance. ``link_clk`` enters at
the east edge and serves only the link halves of the two FIFOs in the spine
head.

Inside the tile the tree starts at the south clock pin and gives each of the
61 clock gates a subtree for its registers. The tree builder drives all the
gates from one shallow tree of their own and cannot match their subtrees, so
the registers behind a small gate (a configuration mask, the ranker's state)
arrive up to 30 ps before the ungated registers. The clock tree stage
therefore measures the mean arrival behind each gate at SS and puts a buffer
in front of the clock pin of every gate whose registers arrive more than
6 ps before the ungated mean, in up to three rounds.

Port budgets
------------

Every port budget counts from the mean clock arrival at the registers behind
the port, not from the clock at the pin. The sensor die's front end and the
spine are clocked from the same distributed ``core_clk``, so the insertion
delay from the stripe's clock pin to the tiles' pixel port registers cancels
out of the pixel inputs' hold check, and only the skew between port registers
remains against the 50 ps minimum input delay. The pixel port registers of
every tile must therefore lie within sign-off's port-skew limit of the mean
arrival (5% of the period or 30 ps), and any hold padding that the fast
corner needs on ``px_hit`` and ``px_phase`` goes inside the tile, beside the
port registers, where it counts in the tile's area.

The tile's own budgets split each boundary path between the levels. A pixel
input gets the stripe's 350 ps plus about 50 ps for the band buffer and its
wire, so 400 ps late and 60 ps early at the tile pin. The time-base,
configuration and reset inputs and ``ev_ready`` come from a spine register
beside the tile, whose clock-to-output, buffer and about 20 um of wire take
about 90 ps at SS: the tile allows 300 ps, leaving the stripe a threefold
margin and the tile 670 ps. ``ev_valid`` and ``ev_data`` must arrive 400 ps
after the clock, because the first relay station needs about 110 ps for its
wire, skid multiplexer and setup. In ``shift`` the scan ports get 3 ns at
both levels. :doc:`integration` lists every budget in a table.

Power
-----

Supply enters only at the package's bumps, on a 50 um pitch with VDD and VSS
in a checkerboard over the whole stripe and VDD at the bump 25 um in from the
lower-left corner. Each bump lands on a 16 um square on M9. Three rows of 20
bumps land on the stripe (*x* = 25 to 975 um, *y* = 25, 75 and 125 um), 60 in
all, 30 VDD and 30 VSS. Two columns of three bumps, three of each rail, lie
over each tile, and tile 1 also lies under the column at *x* = 125 um on its
west edge. The pattern differs from one tile to the next, because the tile
pitch is not a multiple of the bump pitch. The columns at *x* = 475 and
825 um stand over channels, and the column at *x* = 975 um over the spine
head. Each rail has a bump every 70 um on the diagonal. The architecture
plan (Main risks) puts the power density at about 2 W/mm2, which makes IR
drop the tightest budget of the design.

M8 runs straps across the whole stripe under each bump row and midway between
rows, and M9 runs them north to south between the bump columns, two groups
between each pair of columns, so that no M9 strap passes under a landing.
Each group is four straps 1.6 um wide at a 4 um pitch, VDD, VSS, VDD and VSS.
A landing is drawn as six M9 strips 1.6 um wide, since the kit's rule deck
allows M9 no wider than 2 um, and each strip is cut down onto the two M8
straps of its own rail beneath it. M7 straps come down onto the tiles' M6
straps, and the stripe has rails of its own in the spine, the pixel band and
the spine head. The M7 straps run in VDD and VSS pairs every 9.792 um, the
tile pitch divided by the least whole number that brings it under 10 um.
The first pair over each tile stands 2.432 um from its west edge, so every
tile sees the same 440 landings, 220 of each rail. Each tile M6 strap then
meets a strap of its rail in every pair, within the 20 um that the tile's IR
share assumes.

The tile grid is M1 and M2 rails with M5 straps (0.12 um wide at a 5.376 um
pitch) and one VDD and VSS pair of M6 straps (0.288 um each) in every
84-track period, 20 pairs over the tile. Its M6 straps are its supply pins.
The tile's IR analysis is fed at the 440 M7 landing points. The stripe's is
fed at the 12 cuts under each landing, where its six strips meet the two M8
straps of the bump's rail.

The drops of the two levels add, and the 3% limit is shared out between them.
Static drop is linear in the load current. A limit at 1.25 times the peak-load
power is therefore a limit 1.25 times smaller at the power that sign-off
computes.

.. list-table::
   :header-rows: 1
   :widths: 16 30 26 28

   * - Level
     - Share at 1.25 times peak load
     - Limit at peak load
     - At 0.70 V (TT)
   * - tile
     - 0.75%
     - 0.6%
     - 4.2 mV
   * - stripe
     - 2.25%
     - 1.8%
     - 12.6 mV
   * - total
     - 3%
     - 2.4%
     - 16.8 mV

The stripe takes the larger share because its current crosses the thin upper
metals from bumps 70 um apart, while the tile is fed at landings less than
10 um apart.

Peak load is each pixel hitting in each cycle with toggling phases, all
counters counting, all lanes stamping at the shortest shot period and the
output link full. The bench run named ``test=workload`` produces it at both
levels, with the peak-load frames 1,000 cycles apart, which is the condition
of the 98% target for the output slot fill. At the stripe the run first sends
two markers 299 cycles apart to measure the rebinding. It applies the peak
load 61 cycles after the second and sends five more markers, each 1,000 cycles
after the one before, with ``olink_ready`` held high throughout. The slot fill
and the power are taken from 142 cycles after the first of the five to the
last, over four frames. A last marker follows at least 300 cycles later, with
the load off, to drain the link. The tile's run sends five markers 1,000
cycles apart from 990 cycles into the peak load and takes the power from 100
cycles after the first to the last. Each counting pass then stays under 1,000
samples, so the counters never saturate, which would leave the counter bank
idle and read the power low.

Bench figures
-------------

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 48

   * - Figure line
     - Level
     - Bound
     - Measured from
   * - ``FIGURE rebind_cycles``
     - tile
     - at most 40
     - marker at the tile's port to the first sample under the new binding
       (36 by design)
   * - ``FIGURE rebind_cycles``
     - stripe
     - at most 48
     - marker at the stripe's port to the first sample under the new binding
       (42 by design)
   * - ``FIGURE link_slot_fill_pct``
     - stripe
     - at least 98
     - share of output slots that carry an event while ``olink_ready`` is high
       in the sustained run, whose peak-load frames are 1,000 cycles apart,
       counting four slots at every link edge with ``olink_ready`` high
   * - ``FIGURE power_from_ns``
     - both
     -
     - start of the power window, once the peak load is reached
   * - ``FIGURE power_to_ns``
     - both
     -
     - end of the power window
