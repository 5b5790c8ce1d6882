Budgie-TDCR integration notes
=============================

The stripe (``tdcr_stripe``) is handed to chip integration as one hardened
block that contains eight instances of the hardened tile (``tdcr_tile``). The
logic die carries eight stripes under the 128 x 64 macropixel array. You
connect the pixel inputs on the north edge of each stripe and the link, time
base, clock, reset and scan ports on its east edge, and you feed its supply
through the package bumps. The :doc:`specification` describes the design, and
the :doc:`interface` gives the behaviour at each port.

Hand-off views
--------------

``make tile`` builds the tile to GDS and writes its views, ``make stripe``
builds the stripe on those views, and ``make`` builds both. ``make signoff``
rebuilds both levels from a clean checkout and runs the sign-off, which also
writes the IR maps at peak load. The constraints for each mode are committed
files and are not generated.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - Tile
     - Stripe
   * - GDS
     - ``build/tile/6_final.gds``
     - ``build/stripe/6_final.gds``
   * - LEF abstract
     - ``build/tile/views/tdcr_tile.lef``
     - ``build/stripe/views/tdcr_stripe.lef``
   * - Liberty (SS, TT, FF)
     - ``build/tile/views/tdcr_tile_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
     - ``build/stripe/views/tdcr_stripe_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
   * - synthesized netlist
     - ``build/tile/1_synth.v``
     - ``build/stripe/1_synth.v``
   * - final netlist
     - ``build/tile/views/tdcr_tile.v``
     - ``build/stripe/views/tdcr_stripe.v``
   * - SPEF
     - ``build/tile/views/tdcr_tile.spef``
     - ``build/stripe/views/tdcr_stripe.spef``
   * - SDC, ``func`` mode
     - ``constraints/tile_func.sdc``
     - ``constraints/stripe_func.sdc``
   * - SDC, ``shift`` mode
     - ``constraints/tile_shift.sdc``
     - ``constraints/stripe_shift.sdc``
   * - IR maps at peak load
     - ``build/signoff/tile/ir/``
     - ``build/signoff/stripe/ir/``

The kit has one set of extraction rules, and there is one SPEF for each level.
Each Liberty view is written in a session with only its own corner loaded,
because a view written with several corners loaded takes the slow
clock-to-output and hides hold misses at the next level.

Tile abstract
-------------

The tile is 89.424 x 128.790 um (placed database of the tile flow at commit
a7f62f4). Its pins and obstructions are as follows.

* The 512 pixel pins stand on M5 along the north edge, pixel 0 at the west.
  The four pins of a pixel (``px_hit[p]`` and ``px_phase[3p+2:3p]``) are three
  tracks (0.144 um) apart, and each pixel takes 14 tracks (0.672 um).
* The other 110 signal pins stand on M5 at the centre of the south edge, eight
  tracks (0.384 um) apart. ``core_clk`` takes the middle track. The scan
  inputs and the reset, configuration and time-base pins lie west of it, and
  the event link and scan outputs east of it.
* The supply pins are the M6 straps, a ``VDD`` and ``VSS`` pair of 0.288 um
  straps in every period of 84 tracks (5.376 um), on tracks 1 to 11.
* M1 to M5 are obstructed over the whole tile except at the signal pins,
  which are reached from outside the tile. M6 is obstructed except for the
  supply straps and the reserved bands. Each 84-track period has a reserved
  band of 28 tracks (1.76 um) on tracks 34 to 61. The 24 bands hold 671 of
  the tile's 2,012 M6 tracks (33.3%), which are left to the stripe.

The stripe routes its east-west buses in the reserved bands and drops its M7
power straps onto the tile's M6 straps at most 20 um apart. Do not route
anything else over the tile on M6.

Clock entry and latency
-----------------------

``core_clk`` and ``link_clk`` enter at the east edge of the stripe.
``core_clk`` runs as a trunk westward along the spine and reaches each tile's
clock pin at the centre of its south edge. The tile's insertion delay behind
that pin is budgeted at 300 ps at SS, and the tile's Liberty includes it in
each arc. The measured delay is still open and is set by the first clock tree
of the tile. The stripe clocks its spine registers with the same delay behind
the trunk, so registers on both sides of the tile boundary see the clock
together. Only flat timing across both levels shows that balance, so read both
final netlists and each SPEF when you time the stripe. ``link_clk`` serves
only the link halves of the FIFOs in the spine head.

Port budgets
------------

Budgets count from the mean clock arrival at the registers behind the port. At
the stripe they are the specification's limits, with a ``BUFx2_ASAP7_75t_R``
driver and a 10 fF load on each port.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 14 26

   * - Stripe ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Mode
   * - ``px_hit``, ``px_phase``
     - core
     - 0.35
     -
     - ``func``
   * - ``tb_shot``, ``tb_frame``
     - core
     - 0.50
     -
     - ``func``
   * - ``olink_ready``
     - link
     - 0.72
     -
     - ``func``
   * - ``olink_valid``, ``olink_data``
     - link
     -
     - 0.72
     - ``func``
   * - ``dlink_valid``, ``dlink_data``
     - link
     - 0.80
     -
     - ``func``
   * - ``dlink_ready``
     - link
     -
     - 0.80
     - ``func``
   * - ``scan_en``, ``scan_in``
     - both
     - 3.0
     -
     - ``shift``
   * - ``scan_out``
     - both
     -
     - 3.0
     - ``shift``

Input hold is checked with 0.05 ns of input delay and outputs with 0 ns.

The tile budgets split each boundary path between the stripe and the tile. The
pixel inputs see the stripe's 0.35 ns and about 0.05 ns of band buffer at SS.
The south-edge inputs come from the last register of the stripe's time-base
and configuration pipeline beside the tile, which needs about 90 ps at SS to
reach the pin, and ``ev_ready`` comes from the register of the first relay
station. That relay station needs about 110 ps of the output budget for its
wire, skid multiplexer and setup. The last column is what is left inside the
tile after the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Tile ports
     - Input (ns)
     - Output (ns)
     - Hold (ns)
     - Inside (ns)
   * - ``px_hit``, ``px_phase``
     - 0.40
     -
     - 0.06
     - 0.57
   * - ``tb_coarse``, ``tb_shot``, ``tb_frame``, ``tb_blank``, ``cfg_we``,
       ``cfg_addr``, ``cfg_wdata``, ``core_rst_n``
     - 0.30
     -
     - 0.025
     - 0.67
   * - ``ev_ready``
     - 0.30
     -
     - 0.025
     - 0.67
   * - ``ev_valid``, ``ev_data``
     -
     - 0.40
     - 0
     - 0.57
   * - ``scan_in``, ``scan_out`` (``shift``)
     - 3.0
     - 3.0
     - 0.025 in, 0 out
     - 6.95

``scan_en`` and ``test_mode`` are constant in each mode. The hold column gives
the earliest input change and the output hold requirement. The scan
connections from one tile's ``scan_out`` to the next tile's ``scan_in`` carry
no logic, and the stripe repairs hold on them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 45

   * - Level
     - Edge
     - Pins
     - Contents
   * - tile
     - north
     - 512
     - ``px_hit`` (128) and ``px_phase`` (384)
   * - tile
     - south
     - 110
     - time base (19), configuration (41), event link (30), scan (18),
       clock and reset (2)
   * - stripe
     - north
     - 4,096
     - ``px_hit`` (1,024) and ``px_phase`` (3,072), above the tile pins
   * - stripe
     - east
     - 190
     - output link (130), downstream link (34), time base (2), clocks and
       resets (4), scan (20)

Bumps and supply pins
---------------------

The package sets a bump array on a 50 um pitch with VDD and VSS in a
checkerboard. Column *i* stands at *x* = 25 + 50 *i* um (*i* from 0 to 16) and
row *j* at *y* = 25 + 50 *j* um (*j* from 0 to 2), measured from the stripe's
lower-left corner. A bump is VDD where *i* + *j* is even and VSS otherwise,
which gives 51 bumps on the die, 26 VDD and 25 VSS. Each bump lands on a 16 um
square on M9, and these landings are the stripe's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Under
     - VDD at (x, y) um
     - VSS at (x, y) um
   * - tile *k*
     - (100 *k* + 25, 25), (100 *k* + 75, 75) and (100 *k* + 25, 125)
     - (100 *k* + 75, 25), (100 *k* + 25, 75) and (100 *k* + 75, 125)
   * - spine head
     - (825, 25) and (825, 125)
     - (825, 75)

The east landings reach *x* = 833 um and the north ones *y* = 133 um. The
stripe is 834.030 x 155.250 um (placed database of the stripe flow at commit
a7f62f4), so it holds them all. A fourth row at *y* = 175 um would lie off
the die.

Reset sequencing
----------------

Both domains reset synchronously behind their synchronisers, and the FIFOs
leave reset through a handshake between the two clocks. To start the stripe:

#. Run ``core_clk`` and ``link_clk``.
#. Hold ``core_rst_n`` and ``link_rst_n`` low for at least two periods of their
   own clocks, so that each synchroniser sees the reset.
#. Release them in either order.
#. Wait for ``dlink_ready`` to rise. It stays low until both domains are out
   of reset and the configuration FIFO has left its handshake.
#. Send the configuration packets. They reach the shadow registers at their
   commits.
#. Start ``tb_shot`` and send the first ``tb_frame``. It applies the
   configuration and ranks the counts gathered since reset, and the lanes are
   bound 42 cycles later.

Frame 0 runs with all lanes unbound, and its output is the marker word of
frame 0 behind 8 x ``LANES`` = 96 statuses flagged unbound. Frame 1 is the
first to carry hits.

If ``core_rst_n`` is asserted alone, the tiles restart at frame 0 with their
registers at defaults, and you must send the configuration again. If
``link_rst_n`` is asserted alone, the words in the output FIFO and a packet
still being received are lost, and the sender must restart that packet from
its header. The next marker word gives you the frame number to resume from.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Chain
     - Clock
     - Order from ``scan_in`` to ``scan_out``
   * - *k* = 0 to 7
     - ``core_clk``
     - the spine's core-domain registers of share *k*, then chain *k* of
       tiles 0, 1, 2 and on to 7
   * - 8
     - ``link_clk``
     - the link-domain registers of the spine head

The tile flow stitches its 6,817 flip-flops by location (commit a7f62f4).
Tile chains 0 to 6 hold 852 flip-flops and chain 7 holds 853. Stripe chains 0
to 6 therefore hold 6,816 tile flip-flops and chain 7 holds 6,824, each plus
its share of the spine's core-domain registers. That share, and with it the
stripe's chain lengths, is set when the stripe's chains are stitched. To
shift:

#. Set ``test_mode`` and ``scan_en`` to 1. This selects the scan path and holds
   the clock gates open.
#. Run both clocks at 10 ns.
#. Shift for as many cycles as the longest chain, applying a bit to each
   ``scan_in`` and reading each ``scan_out`` at every edge.
#. Set ``scan_en`` and ``test_mode`` to 0 and reset both domains before you
   return to functional operation, because the shifted state is arbitrary.

The SDFHx1 flip-flop has only an inverted output, so each flip-flop inverts
the bit that it passes on. A bit leaves a chain inverted when the chain has an
odd number of flip-flops. In a tile, a bit passes chains 0 to 6 with its
value and leaves chain 7 inverted.

Configuration packets
---------------------

A packet is a header, 1 to 16 data words and a check word, sent on the
``dlink_`` port under valid/ready. Its fields are given in :doc:`interface`
(Configuration packets). To build the check word, add the header and the data
words and keep the low 32 bits of the sum. The decoder checks the whole packet
before it writes anything, then writes the data to the addressed tiles and
commits. The values take effect at the next accepted ``tb_frame``. A packet
with a wrong check word is discarded and counted in the marker words.

The example below masks pixel 37 of each tile, binds only pixels with at least
8 hits in a frame and stamps hits in the first 2,048 cycles after each shot.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Word
     - Value
     - Meaning
   * - header
     - ``0xA5FF0006``
     - sync 0xA5, tiles 0 to 7, address 0x00, 6 data words
   * - data 0
     - ``0x00000000``
     - ``MASK0``
   * - data 1
     - ``0x00000020``
     - ``MASK1``, masks pixel 37 (bit 5)
   * - data 2
     - ``0x00000000``
     - ``MASK2``
   * - data 3
     - ``0x00000000``
     - ``MASK3``
   * - data 4
     - ``0x00000008``
     - ``BIND_THRESHOLD`` = 8
   * - data 5
     - ``0x00000800``
     - ``WINDOW`` = 2,048
   * - check
     - ``0xA5FF082E``
     - 0xA5FF0006 + 0x20 + 0x8 + 0x800

A packet for the stripe's ``FLUSH_TIMEOUT`` of 64 cycles is ``0xA5000001``,
``0x00000040`` and ``0xA5000041``. It takes effect at its commit, without a
frame-end marker.

Reading the output
------------------

Each ``olink_data`` word is an event word or a marker word. Bit 31 is 1 in an
event word, because its slot 0 is never empty. A marker word has bit 31 clear
and bit 30 set. In an event word, read the four 32-bit slots in order from
slot 0 and stop at the first empty one. For example, the slot ``0xB528091D``
is a hit of tile 3, pixel 37, frame parity 1, coarse time 0x0123 and fine
phase 5.

A marker word closes a frame, and its fields are given in :doc:`interface`
(Output words). For example, the word
``0x00000000_00000002_00000002_40000005`` marks the end of frame 5, with two
packets discarded since reset, and says that frame 5 was blanked. Compare the
discard count with that of the previous marker word to see whether a packet
was lost in between, and look for the ignored-marker flag if you send
``tb_frame`` less than 256 cycles after the previous one.

To place an event, keep the number *F* of the last marker word. An event
that follows it belongs to frame *F* + 1 when its parity equals the low bit
of *F* + 1, and to frame *F* + 2 otherwise. After reset, take *F* as -1. The marker
word of frame *F* + 1 follows the last event of that frame. A blanked frame
has no events. Its lanes report the drops of the blanked frame in their next
status, flagged as spanning a blanked frame.
