Design review
=============

The architecture plan was reviewed before any design work by engineers who had
no part in it and were given only the requirements and the plan. Each finding
below was worked through with numbers, and the plan was changed to remove it.
A second review of the plan added the cases R2-1 to R2-4, which were settled
in the specification and the interface before the RTL was written. The last
column names the bench run or flow run that covers each case. Tile runs are
``tile:NAME`` and stripe runs ``stripe:NAME``, after the ``+test=NAME``
argument of the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A one-cycle ``core_rst_n`` pulse is missed by the link-side
       synchroniser in about a third of the cases, so the configuration FIFO
       reads a stale write pointer and decodes old words as packets. When it is
       caught, the pointer jumps from 11 to 0 and three Gray bits change at
       once. A short ``link_rst_n`` breaks the output FIFO the same way.
     - Each asynchronous FIFO has a two-way reset handshake. The domain that
       enters reset holds its request until the other domain acknowledges, no
       pointer clears until both halves are held, and neither half leaves
       reset before both pointers are 0. The packet decoder's receiving stage
       is held with its FIFO.
     - ``stripe:core_reset`` and ``stripe:link_reset``: one-cycle pulses of each pin with the FIFOs idle and in traffic at pointer 11; pulses of exactly the least low time (``core_rst_n`` 19.6 ns, ``link_rst_n`` 12.8 ns) with the FIFOs idle and in traffic, with a packet offered at every link edge from the release, taken at the first edge with ``dlink_ready`` high and in force in the next frame; at every reset, the edges at which the link ports are blocked and opened judged against the interface
   * - DR-2
     - high
     - With the link stopped across two frame ends, each tile has 16 status
       events per frame with nowhere to keep them. Under peak backpressure a
       status sent ahead of queued hits lets a receiver place those hits in
       the next frame, and drops just before a rebinding were charged to the
       new pixel.
     - A lane closes its frame when the first sample under the new binding
       reaches its capture stage and takes its drop count there. Its status
       follows its own hits and is never dropped. Every event carries the
       frame parity, and the stripe's marker word follows the last status of
       its frame. Markers are at least 256 cycles apart, and one during
       ranking is ignored and flagged.
     - ``tile:hold``, ``tile:markers``, ``stripe:backpressure`` (ready low across two frame ends), ``stripe:config`` (markers 256 cycles apart and one closer)
   * - DR-3
     - medium
     - With every pixel masked except 64 to 67, the 16th largest count
       belongs to a masked pixel, so lanes 4 to 15 are bound to masked pixels
       and stamp their hits.
     - Only unmasked pixels at or above the bind threshold are candidates.
       Lanes left over stay unbound, capture nothing and report unbound.
     - ``tile:ranker`` (4 unmasked pixels, all masked, 7 pixels over the
       threshold), ``stripe:config`` (only pixels 64 to 67 unmasked, then all masked, by packets), ``stripe:ranker``
   * - DR-4
     - medium
     - A mask update split by a frame-end marker runs a frame with a mask
       nobody wrote, a broadcast reaches tiles on different cycles, and a
       reset in mid-packet makes the decoder take a data word as a header.
     - Self-framing packets with a sync pattern, a length and a check word.
       The decoder checks a whole packet before any write and hunts for a
       header. Writes go to staging registers, a one-cycle commit reaches
       every addressed tile at the same edge, and a frame end applies only
       committed values.
     - ``tile:config``, ``stripe:config`` (a packet across a frame end, a packet issued across a marker taken whole or not at all, a broadcast, malformed and truncated packets), ``stripe:core_reset`` and ``stripe:link_reset`` (reset in mid-packet)
   * - DR-5
     - medium
     - A tile output registered on ``ev_ready`` at both sides of the boundary
       decides two cycles late and loses half its rate.
     - ``ev_ready`` comes from a register in the stripe's first relay station
       and drives the enable of the tile's output register directly.
     - ``tile:ready``, ``tile:workload`` (one event per cycle), ``stripe:backpressure`` (ready toggling and in bursts), ``stripe:workload``
   * - DR-6
     - medium
     - Eight 88 um tiles at a 100 um pitch are wider than the planned stripe,
       and the spine head logic did not fit under tile 7.
     - The tile width is held at 88 to 90 um, with the height taken from 52%
       utilisation, and the stripe has a spine head east of tile 7.
     - the floorplan checks of both levels in CI
   * - DR-7
     - medium
     - One reserved M6 band 29 um tall over the counter bank leaves its
       current to the M5 straps and breaks the tile's IR share.
     - The reserved tracks are interleaved with the tile's M6 strap pairs,
       with no band taller than 10 um. The stripe's M7 straps land on every
       tile M6 strap at most 20 um apart, and the tile's IR is fed there.
     - the tile floorplan check in CI; the tile's IR check at the landing
       points (first full pass)
   * - DR-8
     - medium
     - A tile that rebinds in 45 cycles passes alone but gives 51 cycles at
       the stripe.
     - The tile's bound is 40 cycles and the stripe's 48. The design rebinds
       in exactly 36 cycles at the tile and 42 at the stripe.
     - ``tile:workload`` and ``stripe:workload`` print ``rebind_cycles``,
       held by the sign-off goals
   * - DR-9
     - low
     - With every pixel hitting every cycle, a counter saturates 1,023 cycles
       into its pass, so a long frame reads the peak power low.
     - The workload's counting passes are at most 1,000 cycles, and power is
       taken over a window that starts at the peak.
     - ``tile:workload`` (longest pass 990 cycles), ``stripe:workload``
   * - R2-1
     - high
     - With the output stalled, a lane merges its statuses of two frames, so
       the stripe waits for a status of the older frame that never comes and
       every later marker word waits with it.
     - Each lane keeps two pending statuses. When the stripe accepts the
       marker that ends frame *f* while the marker word of frame *f* - 1 is
       still unwritten, it blanks frame *f* + 1: lanes drop and count its
       hits and owe no status. The stripe never causes a merge, and a tile
       alone merges only after three frame ends with its output held.
     - ``tile:hold``, ``tile:markers``, ``stripe:backpressure`` (blanked flag checked, no merged status allowed)
   * - R2-2
     - high
     - A link reset between the writes of a checked packet leaves half of it
       in the staging registers, and the next packet's commit applies it.
     - A link reset holds only the decoder's receiving stage. A packet that
       has passed its check is issued in full, with its commit, unless the
       core domain is reset, which also resets the staging registers.
     - ``stripe:link_reset`` (a link reset just after the check word of a 16-write packet, which must be issued whole with its commit)
   * - R2-3
     - medium
     - After a long stall, hits of frame *n* + 2 carry the same parity as
       unsent hits of frame *n*, so a receiver places them in the wrong frame.
     - Blanking (R2-1) admits no event of frame *n* + 2 before the marker word
       of frame *n*, so at most two frames of different parity have events
       between marker words.
     - every stripe run (no event of frame *f* + 2 before the marker word of *f*), ``stripe:backpressure``
   * - R2-4
     - medium
     - If the pixel inputs were timed from the clock at the stripe's port,
       the clock's insertion delay to the tile's port registers would need
       hold padding on all 4,096 pixel bits.
     - Port budgets are taken from the mean clock arrival at the port
       registers, as the sensor die's front end is clocked from the same
       distributed clock, so only the skew between port registers remains.
       The tile's pixel port registers are held within the port-skew limit of
       the mean, and any hold padding goes inside the tile beside them.
     - the stripe's hold slack on the ``px_`` paths at the fast corner, and
       the port-skew check of sign-off (first full pass)

Outline change at RTL freeze
----------------------------

The first full pass gave a tile of 89.424 x 128.790 um, 1.44 times taller
than wide, because DR-6 held its width for a 100 um pitch. The floorplan was
changed to a near-square tile with the pitch following it, and that change
was reviewed in the same way against the requirements. Its cases are DR-10
to DR-14.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-10
     - high
     - A tile 88 to 90 um wide at the measured 11,517 um2 is 1.44 times
       taller than wide, which a near-square tile excludes.
     - The tile's outline comes from 52% utilisation of the frozen cells with
       height over width between 0.9 and 1.1, and its width is a whole number
       of sites and M5 tracks (0.432 um). The tile pitch follows the tile.
       The sign-off limits hold the die at 11,800 um2 (tile) and 138,000 um2
       (stripe).
     - the tile floorplan check in CI (outline item, which failed on the
       89.424 x 128.790 um outline of run 018), the ``die_area_um2`` goals
   * - DR-11
     - high
     - A lane with one pending status merged with an overrun flag leaves the
       stripe's marker word waiting when frame ends come 256 cycles apart
       with ``olink_ready`` low for 400 cycles. A model of two tiles never
       makes a merge pair and the packer contend at once.
     - Two pending statuses per lane and the blanking rule (R2-1). The
       ordering model has three tiles of two lanes, two of them in one merge
       pair and one in another, and three frames.
     - the ordering model (``make model``), ``stripe:link_stall`` (frame
       ends 256 cycles apart, ``olink_ready`` low for 400 cycles three
       times), ``tile:hold`` and ``stripe:backpressure``
   * - DR-12
     - medium
     - A pitch of 118 um is 1,843.75 M7 tracks and 2,458.33 M5 tracks, so six
       of eight tiles have their pins and supply landings off the stripe's
       track grid.
     - The tile pitch is a multiple of 1.728 um, which is a whole number of
       M5 tracks, M7 tracks and sites, and tile 0's origin is on that grid.
       The stripe's M7 straps divide the tile pitch and keep one phase to
       every tile's origin.
     - the stripe floorplan check in CI (every tile origin on the 1.728 um
       grid, every signal pin on an M5 track, the same M6 to M7 landings in
       every tile)
   * - DR-13
     - medium
     - At a stripe width of 980 um the bump column at x = 975 um overhangs the
       east edge by 3 um, and the spine head's nearest VDD bumps are 74 um
       away.
     - The stripe's width is set so that the spine head has a bump column
       over it, and the die holds that column's whole landing.
     - the stripe floorplan check in CI (every landing inside the die, a bump
       column over the spine head), the stripe's IR map at peak load
       (run 026)
   * - DR-14
     - low
     - M9 and M8 straps of both rails under every bump would join a VDD and a
       VSS landing of one column in the checkerboard.
     - M9 straps run only between the bump columns. M8 straps of both rails
       run under each bump row, and each landing, drawn as six 1.6 um M9
       strips within M9's 2 um maximum width, is cut down onto those of its
       own rail alone.
     - the stripe floorplan check in CI (no M9 strap under a landing, each
       landing's strips cut down to its rail), the stripe's grid, lvs and
       drc checks (run 026)

Review of the decoder change of release 1.1
-------------------------------------------

Release 1.1 changes what the configuration decoder does after a packet fails
its check, as an ECO on release 1.0.1's routed stripe. The plan of the change
was given with the requirements, the decoder's RTL and the interface
specification to a reviewer with no part in it, who worked word streams
through the 1.0 rule and the proposed one (DR-15 to DR-18). The detailed
design that followed (the held words in the shared buffer, their order across
an issue, nested failures and resets, in the specification under Re-reading
after a failed packet) was then reviewed the same way, before the RTL patch,
by another reviewer with no part in it, who ran concrete streams through a
cycle model written from the text (DR-19 to DR-23). The release 1.1 bench
(the bench patch in ``eco/``) holds the new cases at the end of its
``stripe:config`` run, and ``+test=resync`` runs them alone.

Release 1.1 is deferred and not built, and the interface describes the rule
that the RTL follows. The fixes below that name the interface were made to
release 1.1's text, which now stands only in the specification under
Re-reading after a failed packet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-15
     - high
     - The plan read the failed packet's check word again with its data
       words. The check word is the sum of header and data, so with small
       data it keeps the header's sync, tiles and address: the one-word
       packet ``0xA5300501, 0x00000008`` has the check word ``0xA5300509``,
       a valid header of length 9. A corrupted data word followed by a resend
       then swallows the resend and counts the error twice.
     - The held data words are read again in order. The held check word is
       read again only as a word of a packet found among them, and is
       discarded while hunting. It carries a mark in the buffer for that.
     - ``stripe:config`` of release 1.1 (the example above as a corrupted word and a resend, committed at once and counted once; a header in a check position, lost)
   * - DR-16
     - high
     - The bench's packet reference follows the 1.0 rule, so a correct 1.1
       decoder that commits a packet that 1.0 lost fails the bench, and
       "every 1.0 run passes unchanged" cannot hold for a stream with a
       failed packet.
     - The bench patch moves its packet reference to the 1.1 rule. Streams
       with no failed packet must give the same outputs on the same cycles,
       and the workload's figures must not change. Each 1.0 run whose
       expected outcome changes is listed with its reason.
     - every stripe run of release 1.1 on the patched RTL: eleven runs give the 1.0 logs line for line and the same digest of the link ports; the changed expectations of ``stripe:config`` and ``stripe:random`` (seed 5) are listed in the ECO's run record
   * - DR-17
     - high
     - A 16-word packet abandoned after 2 data words and a 1-word packet
       after it leave the decoder 12 words short of the abandoned header's
       check position, so no check fails and the sender waits for ever. A
       model with at most 2 data words cannot show this.
     - A packet sent after an abandoned one is committed once the link has
       delivered the words up to the open check position. The interface
       gives the sender 17 words that cannot be a header to push it through.
       The model runs at 3 and 4 data words.
     - the configuration packet model (run 035: the commit property fails on
       the 1.0 rule and holds on 1.1, the flush property fails with one word
       too few), ``stripe:config`` of release 1.1 (packets of 1, 2, 3 and 16 data words abandoned after 0 to *N* words, a packet waiting behind a 16-word packet abandoned after 2 words, then the 17 flush words)
   * - DR-18
     - medium
     - New registers and spare flip-flops mapped to plain flip-flops are on
       no scan chain, so the scan shift check fails on the ECO's database.
     - The ECO stage swaps new registers to scan flip-flops, stitches them
       into the decoder's chain and writes the chain report again. Spare
       flip-flops are stitched too, with the data input tied, or none are
       added.
     - the scan shift simulation and the four-state simulation on the ECO's
       database, which have not run yet
   * - DR-19
     - medium
     - The specification gave N + 19 cycles a packet for a stream of failed
       packets. That holds only when no data word is a valid header. A
       stream of headers of mixed lengths reaches 14.95 core cycles a link
       word, about 9 times slower than the link.
     - The specification and the interface state the bound whatever the
       words: each failure adds at most 17 cycles and takes a header position
       of its own, so a stream costs at most 18 core cycles a link word.
     - the derivation in the specification; ``stripe:config`` of release 1.1 (the re-reading cost of four streams against 17 and 17 *N*, and every stream against 18 cycles a link word)
   * - DR-20
     - low
     - The interface's row for a word offered while held words are read gave
       the edge after the last held word. When that word passes a packet, the
       packet's issue comes first and the word is taken 17 cycles later.
     - The row gives both edges.
     - ``stripe:config`` of release 1.1 (two whole packets among held words with more held words after them, then a packet from the link)
   * - DR-21
     - low
     - The interface said that each data word of an abandoned packet that
       forms a valid header can ask for 17 more flush words. Every check
       position lies at most 17 words after its header and the held words
       keep their order, so 17 always suffice.
     - The sentence is replaced by that argument.
     - the configuration packet model's flush property (run 035)
   * - DR-22
     - low
     - The extra rotation after a packet that passes on a check word from
       the buffer had no stated cycle. If it is kept in ``align`` and runs
       while the issuing stage rotates, the buffer moves twice in one cycle
       and the packet writes its check word as data.
     - ``align`` is set to 1 and its rotations never run while the issuing
       stage is busy, so the rotation comes in the first cycle after the
       commit cycle, whether or not held words remain.
     - the configuration packet model at four entries (run 035); the RTL
       asserts that the buffer moves for one stage at a time; ``stripe:config`` of release 1.1 (whole packets among held words with held words after them)
   * - DR-23
     - low
     - The design did not say that a word from the link enters with its mark
       clear or that marks move with every rotation. With marks only ever
       set, ``0xA5000001, 0xA5000002`` and four more ``0xA5000001`` give 2
       discarded packets instead of 3, and an unwritten mark is unknown in
       the four-state simulation.
     - Every word that enters the top writes its mark (clear from the link,
       set from ``held_check`` and for a failed check word from the buffer),
       and marks move with the buffer.
     - the configuration packet model's mark checks (run 035); ``stripe:config`` of release 1.1 (nested failures on a held data word, the held check word and a link word, with the discarded count in every marker word)
