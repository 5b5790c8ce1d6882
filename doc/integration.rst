Budgie-TDCR integration notes
=============================

The stripe (``tdcr_stripe``) is handed to chip integration as one hardened
block that contains eight instances of the hardened tile (``tdcr_tile``). The
logic die carries eight stripes under the 128 x 64 macropixel array, and each
stripe serves the 1,024 macropixels above it. You connect its pixel inputs on
the north edge, its link, time-base, clock, reset and scan ports on the east
edge, and its supply through the package bumps that land on its top metal.
The :doc:`specification` describes the design, and the :doc:`interface` gives
the behaviour at each port.

Every figure below comes from ``make signoff`` of commit 6948a22 from a
clean checkout (run 041), which ended ``SIGNOFF PASS`` at the tile and at the
stripe, unless it names another run.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Level
     - Outline
     - Pins
   * - stripe
     - 984.042 x 134.190 um
     - 4,096 pixel pins on M5 along the north edge, 190 pins on M4 along the
       east edge, supply pins on M9 at the bump landings
   * - tile
     - 107.136 x 107.460 um
     - 512 pixel pins on M5 along the north edge, 110 pins on M5 at the centre
       of the south edge, supply pins on its M6 straps

The tiles stand in one row in R0, tile 0 at the west, with tile *k*'s west
edge at *x* = 6.912 + 117.504 *k* um. The pitch is 68 times 1.728 um, so
every tile's pins and supply landings fall on the same M5 and M7 tracks and
on the site grid, and the channels between tiles are 10.368 um wide. The row
stands at *y* = 22.080 um, above the spine, and a band of pixel input
buffers lies between the tiles and the north edge.

Each pixel pin is 0.024 x 0.2 um and stands directly above the tile pin that
it feeds. Stripe pixel *q* = 128 *k* + *p* is pixel *p* of tile *k*. Its four
pins (``px_hit[q]`` and ``px_phase[3q+2:3q]``) are three M5 tracks (0.144 um)
apart, and the pixels of a tile repeat every 17 tracks (0.816 um), so each
tile's 128 pixels form a group about 104 um wide and the groups repeat at the
tile pitch. The pins span *x* = 8.412 to 935.004 um.

The east pins are 0.2 x 0.024 um and repeat every 0.672 um, from south to
north in this order:

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Ports
     - Pins
     - *y* (um)
   * - ``core_clk``, ``core_rst_n``, ``tb_shot``, ``tb_frame``, ``scan_en``,
       ``test_mode``
     - 6
     - 2.028 to 5.388
   * - ``scan_in[8:0]``, then ``scan_out[8:0]``, index 0 first
     - 18
     - 6.060 to 17.484
   * - ``link_clk``, ``link_rst_n``, ``olink_ready``, ``olink_valid``
     - 4
     - 18.156 to 20.172
   * - ``olink_data[127:0]``, index 0 first
     - 128
     - 20.844 to 106.188
   * - ``dlink_ready``, ``dlink_valid``, then ``dlink_data[31:0]``
     - 34
     - 106.860 to 129.036

The pins are on the 0.048 um track grid of M4 and M5 counted from the
stripe's origin. Place the stripe at a multiple of 0.048 um in both
directions, so that its pins meet the die's tracks.

Place under the pixel array
---------------------------

The stripe lies under the 1,024 macropixels that it serves, with its north
edge against the bond field through which the sensor die's front end sends
each pixel's hit flag and fine phase down to the logic die. Route each bond
to the pixel pin below it on M5, from the north. The 128 pixels of a tile
share one group of pins, so the bond field's pitch must be brought to the
0.816 um pixel pitch within each group. The pixel inputs are registered in the
tiles in the cycle that they arrive, and the stripe allows 350 ps after its
mean register clock arrival for the front end's output and the bond field
wiring together (see Port budgets).

The front end must be clocked from the stripe's distributed ``core_clk``,
with its launch aligned to the mean register clock arrival of the stripe.
Only then does the 350 ps budget hold and the hold check of the pixel
inputs see the skew between port registers alone, as the
:doc:`specification` (Port budgets) assumes.

Nothing at chip level routes over the stripe. The stripe uses M1 to M7 for
signals and M8 and M9 for its grid, and its abstract obstructs every one of
those layers over the whole die.

Bumps and supply pins
---------------------

The grid is drawn for the package's bump array: a 50 um pitch in both
directions, VDD and VSS in a checkerboard, and the origin at the VDD bump 25
um in from the stripe's lower-left corner. Bump (*i*, *j*) stands at *x* = 25
+ 50 *i* um and *y* = 25 + 50 *j* um and carries VDD where *i* + *j* is even.
Each bump lands on a 16 um square on M9, drawn as six strips 1.6 um wide
at a 2.88 um pitch, because the kit's rule deck allows M9 no wider than 2 um.
On the stripe's outline 3 rows of
20 bumps land, 30 VDD and 30 VSS. The width of 984.042 um keeps the landing
of the easternmost column (*x* = 975 um) inside the die, and the spine head
east of tile 7 lies under bumps of both rails.

Under each bump row, and midway between rows, M8 runs a group of four
straps across the whole stripe, 1.6 um wide at a 4 um pitch, VDD, VSS, VDD
and VSS from the south, centred 6 and 2 um either side of the group's
middle. A landing covers the four straps of its row's group, and each of
its strips is joined by cuts to the two of its own rail only. M9 runs the same groups north to
south, two between each pair of bump columns (17.5 and 32.5 um east of a
column), so that no M9 strap passes under a landing. The abstract gives each
rail's supply pin as the M9 landings of its bumps, one port of six strips
for each bump, 30 for each rail on this outline (the grid stage counts the
landings).

A different bump origin moves every landing against the straps. A shift of
up to 1.2 um north or south, or up to 1.7 um east or west, keeps each
landing over the four straps of its M8 group and 1 um or more from the M9
groups, the spacing that wide M9 needs. Any
larger shift needs the grid drawn again from the new origin
(``flow/stripe/pdn.tcl``) and the stripe rebuilt from its grid stage, with
the IR feed points and the abstract, which repeat that origin. The grid
stage stops with an error when a landing meets fewer than two M8 straps of
its rail. A checkerboard of the other phase needs the same rebuild, because
the landings' cuts follow the rail.

IR drop
-------

The requirement limits static IR drop to 3% per rail at 1.25 times the
peak-load power, on the tile and the stripe together. The limit is shared
out as follows, and the sign-off checks each level at 1.0 times its peak
load.

.. list-table::
   :header-rows: 1
   :widths: 16 22 20 42

   * - Level
     - Share at 1.25 times
     - Limit at 1.0 times
     - Measured at 1.0 times, VDD and VSS
   * - tile
     - 0.75%
     - 0.6%
     - 0.448% and 0.431%
   * - stripe
     - 2.25%
     - 1.8%
     - 1.719% and 1.709%
   * - sum at 1.25 times
     - 3%
     -
     - 2.71% and 2.68% (``make own-ir``)

The stripe's analysis carries all eight tiles' currents, 162.2 mW at TT on
the ``test=workload`` run, 150.3 mW of it in the tiles. It is fed at ideal
sources at the 12 cuts under each landing, where its strips meet the M8
straps of its rail, so the bumps, the package and anything of the die above
the landings are outside it. The whole 3% is given to the two levels, so no
share is reserved for the die above. At the measured drops 0.29% of VDD and
0.32% of VSS remain below the limit at 1.25 times, and that is the most
that the chip may add on the same rail if it counts its own drop against the
same 3%. The IR maps of both levels at peak load are handed off with the
views.

Clocks
------

``core_clk`` (1.0 ns) and ``link_clk`` (1.6 ns, asynchronous to it) enter at
the east edge. In ``shift`` both run at 10 ns. ``core_clk`` runs as a trunk
westward along the spine and reaches each tile's clock pin at the centre of
its south edge, and the trunk is balanced against the tiles' own insertion, so
that the registers on both sides of a tile edge see the clock together.
``link_clk`` serves only the link halves of the FIFOs in the spine head.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Insertion delay from the clock pin (ps)
     - SS
     - TT
     - FF
   * - ``core_clk``, mean at the stripe's registers
     - 930.8
     - 723.9
     - 601.6
   * - ``core_clk``, stripe Liberty, least to greatest
     - 622 to 954
     - 494 to 744
     - 418 to 618
   * - ``link_clk``, mean at the stripe's registers
     - 152.0
     - 110.8
     - 87.9
   * - ``link_clk``, stripe Liberty, least to greatest
     - 99 to 122
     - 76 to 97
     - 63 to 82
   * - ``core_clk`` inside a tile, tile Liberty
     - 220.1 to 281.0
     - 167.7 to 210.1
     - 138.3 to 169.6

The means are the sign-off's clock arrival figures in mode ``func``. The
ranges are the clock tree path arcs (rising edge) of the Liberty views that
``make handoff`` wrote. Time the stripe at chip level with its Liberty view,
whose arcs count from the clock pin, and use the means only to align the
clocks of the blocks that drive its ports.

Port budgets
------------

Each budget counts from the mean clock arrival at the registers behind the
port, and it is the same at every corner. The committed constraints of each
mode compute that arrival with the procedure ``at_mean_arrival`` of the
sign-off installation (``/opt/signoff/sdc.tcl``), which they source. The
hand-off SDCs carry it as a number for each corner instead, so you need no
file of that installation (see `Hand-off views`_). Each port is timed
with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load. Input hold is checked
with 0.05 ns of input delay and outputs with 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 38 12 16 16 18

   * - Stripe ports
     - Clock
     - Input (ns)
     - Output (ns)
     - Mode
   * - ``px_hit``, ``px_phase``
     - core
     - 0.35
     -
     - both
   * - ``tb_shot``, ``tb_frame``
     - core
     - 0.50
     -
     - both
   * - ``olink_ready``
     - link
     - 0.72
     -
     - both
   * - ``olink_valid``, ``olink_data``
     - link
     -
     - 0.72
     - both
   * - ``dlink_valid``, ``dlink_data``
     - link
     - 0.80
     -
     - both
   * - ``dlink_ready``
     - link
     -
     - 0.80
     - both
   * - ``scan_in``, ``scan_out`` (chains 0 to 7 on core, 8 on link)
     - both
     - 3.0
     - 3.0
     - ``shift``

In ``func`` the scan ports are static and bounded to 1.0 ns, and the reset
ports are asynchronous and bounded to 1.0 ns without a hold check. The
Liberty views give what these budgets mean at the clock pin at each corner.
A setup or hold figure is the constraint against the clock edge at the
stripe's clock pin, and a negative setup means that the data may arrive after
that edge. Clock-to-output is given at an 11.5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stripe Liberty (ps)
     - SS
     - TT
     - FF
   * - ``px_hit``, ``px_phase``: setup, hold
     - -757 to -673, 713 to 791
     - -613 to -554, 585 to 638
     - -524 to -480, 503 to 546
   * - ``tb_shot``, ``tb_frame``: setup, hold
     - -765 to -742, 785 to 807
     - -615 to -600, 626 to 645
     - -522 to -509, 530 to 548
   * - ``dlink_valid``, ``dlink_data``: setup, hold
     - -28 to 302, 1 to 63
     - -32 to 205, 10 to 57
     - -32 to 155, 16 to 54
   * - ``olink_ready``: setup, hold
     - 307 to 312, -18 to -2
     - 196 to 219, 0 to 10
     - 137 to 170, 10 to 19
   * - ``olink_valid``, ``olink_data``: clock to output
     - 247 to 339
     - 178 to 239
     - 138 to 179
   * - ``dlink_ready``: clock to output
     - 272 to 280
     - 196 to 199
     - 152 to 153
   * - ``scan_en``: setup
     - 1,315 to 5,483
     - 897 to 3,719
     - 665 to 2,868

``scan_en`` and ``test_mode`` are constant in each mode, and ``scan_en``,
which reaches every scan flip-flop and clock gate, needs up to 5.5 ns of
setup at SS. Change them only while the clocks are stopped, or at least 6 ns
before the next clock edge.

The tile's own budgets split each boundary path between the levels. They
matter only if you place a tile outside the stripe.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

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
       ``cfg_addr``, ``cfg_wdata``, ``core_rst_n``, ``ev_ready``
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

The hold column gives the earliest input change and the output hold
requirement, and the last column is what is left inside the tile after the
setup uncertainty.

Resets
------

``core_rst_n`` and ``link_rst_n`` are asynchronous and active low. Each passes
a synchroniser in its own domain and a register tree of equal depth, so its
whole domain, tiles included, leaves reset at the same edge. Both clocks must
run while either reset is asserted, because the FIFOs between the domains
empty through a handshake between the clocks.

A pin blocks the link ports only some edges after it falls (see
:doc:`interface`, Resets of the stripe): ``core_rst_n`` after 7 core edges and
then 4 link edges, ``link_rst_n`` after 5 link edges, each edge count one
higher when a synchroniser misses the change. A shorter pulse acts wholly
after its release and clears the words that the ports took in the meantime.
Hold the pins low for at least these times, which add two core edges and one
link edge of margin:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Pin
     - Least low time
     - At 1.0 and 1.6 ns
   * - ``core_rst_n``
     - 10 periods of ``core_clk`` and then 6 of ``link_clk``
     - 19.6 ns
   * - ``link_rst_n``
     - 8 periods of ``link_clk``
     - 12.8 ns

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset alone
     - Held in reset
     - Kept
   * - ``core_rst_n``
     - tiles, time base, relay stations, merges, packer, frame tracker, both
       decoder stages and both FIFOs
     - nothing of the core domain. The link halves of the FIFOs discard the
       words they held.
   * - ``link_rst_n``
     - link halves of both FIFOs, and the decoder's receiving stage with the
       configuration FIFO
     - tiles, relay stations, merges, packer and frame tracker, and a packet
       that has passed its check, which is issued in full with its commit

While either side of a FIFO is held, ``olink_valid`` and ``dlink_ready`` are
0, and the lanes drop and count their hits. After a core reset the tiles
restart at frame 0 with every register at its default, so you must send the
configuration again. After a link reset alone the words of the output FIFO
and a packet still being received are lost, the sender must restart that
packet from its header, and the next marker word gives the frame number to
resume from. The edges at which each port is blocked and released are in
:doc:`interface` (Resets of the stripe).

To start the stripe:

#. Run ``core_clk`` and ``link_clk``.
#. Hold ``core_rst_n`` and ``link_rst_n`` low for at least their least low
   times, then release them in either order. ``olink_valid`` and
   ``dlink_ready`` are defined from the 5th link edge after both are low.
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

Scan access
-----------

Full scan uses the kit's SDFH flip-flops, and every chain stays in one clock
domain. The tiles' chains 0 to 6 hold 852 flip-flops and chain 7 holds 853.
``make own-scan`` shifted every chain of both levels and measured these
lengths.

.. list-table::
   :header-rows: 1
   :widths: 12 14 52 22

   * - Chain
     - Clock
     - Order from ``scan_in`` to ``scan_out``
     - Flip-flops
   * - 0 to 6
     - ``core_clk``
     - the chain's share of the spine's core registers (526 to 529), then
       chain *k* of tiles 0, 1 and on to 7
     - 7,342 to 7,345
   * - 7
     - ``core_clk``
     - 527 spine core registers, then chain 7 of tiles 0 to 7
     - 7,351
   * - 8
     - ``link_clk``
     - the link-domain registers of the spine head
     - 445

To shift:

#. Set ``test_mode`` and ``scan_en`` to 1 with the clocks stopped. This
   selects the scan path and holds every clock gate open, and the reset
   synchronisers pass their ports straight through.
#. Hold ``core_rst_n`` and ``link_rst_n`` high.
#. Run both clocks at 10 ns and shift for as many cycles as the longest
   chain, 7,351, applying a bit to each ``scan_in`` and reading each
   ``scan_out`` at every edge.
#. Stop the clocks, set ``scan_en`` and ``test_mode`` to 0, and reset both
   domains for at least their least low times before you return to functional
   operation, because the shifted state is arbitrary. The ports carry shifted
   state until the resets have blocked them, so ignore ``olink`` until then.

The SDFHx1 flip-flop has only an inverted output, so each flip-flop inverts
the bit that it passes on, and a bit leaves a chain inverted when the chain
holds an odd number of flip-flops. ``scan_out`` is defined only in scan
shift.

Configuration packets
---------------------

A packet is a header, 1 to 16 data words and a check word, sent on the
``dlink_`` port under valid/ready. The header holds the sync pattern 0xA5 in
bits [31:24], one bit per tile in [23:16] (0 addresses the stripe's own
registers), the address of the first data word in [15:8] and the count of
data words in [7:0]. The check word is the sum of the header and the data
words, modulo 2^32. The decoder checks the whole packet before it writes
anything, then writes the data to every addressed tile and commits, and the
values take effect at the next accepted ``tb_frame``. A packet with a wrong
check word is discarded and counted in the marker words. The fields, the
register map and the word formats of the output are in :doc:`interface`
(Configuration packets, Configuration registers and Output words).

The packet below masks pixel 37 of each tile, binds only pixels with at least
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
   * - data 0 to 3
     - ``0x00000000``, ``0x00000020``, ``0x00000000``, ``0x00000000``
     - ``MASK0`` to ``MASK3``, pixel 37 masked (bit 5 of ``MASK1``)
   * - data 4
     - ``0x00000008``
     - ``BIND_THRESHOLD`` = 8
   * - data 5
     - ``0x00000800``
     - ``WINDOW`` = 2,048
   * - check
     - ``0xA5FF082E``
     - 0xA5FF0006 + 0x20 + 0x8 + 0x800

Hand-off views
--------------

``make handoff`` writes the stripe's abstract, Liberty views and LVS netlist
and the SDCs of both levels from the final databases of one build, collects
the views of both levels in ``build/handoff``, and reads every abstract,
Liberty view and SDC back with its level's netlist in a fresh session. A
view that does not load, or lacks a pin for a port of the netlist, fails the
target. The abstract is read with the kit's technology and cell LEFs, and
each Liberty view with the kit's libraries of its own corner.

The read-back also checks the arcs of each Liberty view. Every input must
have setup and hold arcs, and every output a clock-to-output arc, to the
clock of its port budget in either mode (``link_clk`` for the link ports and
scan chain 8, ``core_clk`` for the others). Each setup and hold arc must
have tables for both data edges, and every clock-to-output delay must be
positive. The clock ports are exempt, and so are the stripe's reset ports,
which are asynchronous, and its ``scan_en`` and ``test_mode``, which are
held constant in both modes. The views are written without case analysis,
so these four stripe ports carry setup and hold arcs all the same. The
read-back lists them without failing, and you should not time them with
those arcs. A line of a view that the check cannot parse fails the target.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - File in ``build/handoff``
     - Size
     - Content
   * - ``tile/tdcr_tile.gds``
     - 77 MB
     - tile layout with the kit's cells
   * - ``stripe/tdcr_stripe.gds``
     - 176 MB
     - stripe layout, with the eight tiles and the kit's cells
   * - ``tile/tdcr_tile.lef``
     - 117 kB
     - tile abstract: M1 to M4 obstructed over the tile, M5 except the pin
       access at the north and south edges, M6 except the supply straps and
       the 20 bands reserved for the stripe (560 of 1,679 M6 tracks, 33.4%)
   * - ``stripe/tdcr_stripe.lef``
     - 694 kB
     - stripe abstract: every occupied layer (M1 to M9 and the threshold
       implants) obstructed over the die, signal pins on the north and east
       edges, supply pins at the bump landings
   * - ``*/tdcr_*_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 0.4 MB (tile), 2.5 MB (stripe)
     - timing models at SS (0.63 V, 100 C), TT and FF, one corner per
       session, from the extracted routes
   * - ``*/tdcr_*.v``
     - 15 MB (tile), 4.7 MB (stripe)
     - final netlist without taps and fill
   * - ``*/tdcr_*_lvs.v``
     - 20 MB (tile), 56 MB (stripe)
     - netlist with taps and fill and the supply pins, for LVS at chip level.
       The kit has no end cap cells.
   * - ``*/tdcr_*_rc_typical.spef``
     - 84 MB (tile), 61 MB (stripe)
     - parasitics of the routes
   * - ``*/tdcr_*_func_slow.sdc`` to ``tdcr_*_shift_fast.sdc``
     - 0.2 MB (tile), 1.7 MB (stripe)
     - constraints of each mode (``func``, ``shift``) and corner (``slow``,
       ``typical``, ``fast``), with the port delays as numbers
   * - ``tile_VDD.png``, ``tile_VSS.png``, ``stripe_VDD.png``,
       ``stripe_VSS.png``
     - 26 to 59 kB
     - IR maps at peak load

The kit has one set of extraction rules, so there is one RC corner, called
``rc_typical`` here. Its SPEF serves every mode and every PVT corner, and the
sign-off reads the same parasitics at SS and at FF. Each Liberty view is
written in a session with only its own corner's libraries loaded, because a
view written with several corners loaded takes the slow clock-to-output and
hides hold misses at the next level. The views leave out driving cells and
loads: the constraints that write them set the clocks alone, because a
driving cell on a clock port would be counted into every arc. A Liberty
view's ``area`` is the sum of its cells' areas (54,212 um2 for the stripe),
not the die area, which the abstract gives.

Each hand-off SDC is written in an OpenROAD session of its own with the
level's final netlist, its SPEF and the kit's libraries of one corner, the
tile's Liberty view included at the stripe. The session reads the committed
SDC of the mode, which picks a register clock pin near the mean arrival as
``-reference_pin`` of every port delay, and writes the constraints out with
OpenSTA's ``write_sdc``. Each port delay then holds that pin's clock arrival
at the corner as a number (the late arrival in a ``-max`` delay and the early
one in a ``-min`` delay), because the pin does not exist when you time the
stripe by its Liberty view. Clocks, uncertainty, derates, case analysis,
driving cells, loads and exceptions are kept as the timer holds them, with
the exceptions' cells listed by name. ``write_sdc`` keeps no comments, so the
head of each file repeats the committed file's reasons for its case analysis
and exceptions. A file that still sources a file or names the sign-off
installation fails the target.

Each hand-off SDC is then read in a fresh OpenSTA session that may source no
file outside ``build/handoff``, with the netlist, the SPEF and the kit's
libraries of its corner. The read must give no warning or error, and
``check_setup`` must find no unconstrained endpoint. The pins that it lists
only because ``set_max_delay`` alone bounds them (the reset ports, and the
scan ports in ``func``) pass when that bound gives them a setup slack. The
worst setup and hold slack and the setup and hold slack at every port must
match those of the committed SDC on the same netlist and corner within 1 ps.
The largest difference found was 0.002 ps.

OpenSTA passes no rising edge through an ASAP7 clock gate (``ICGx1``) whose
``ENA`` or ``SE`` is held at 1 while the gate's falling ``CLK`` to ``GCLK``
arc keeps its ``when`` condition. In ``shift``, where ``test_mode`` holds
``SE`` at 1, the registers behind the 61 clock gates of a tile would then go
untimed (4,517 unconstrained endpoints in the tile at SS). The hand-off
sessions therefore read the kit's sequential libraries with that one
condition removed from each clock gate, which ``make handoff`` writes to
``build/stripe/kit-seq``, and you must do the same, or use a timer without
this behaviour, to time ``shift``. ``func`` is not affected.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 31 31

   * - Level
     - Mode
     - Corner
     - Worst setup slack (ps), hand-off and committed SDC
     - Worst hold slack (ps), hand-off and committed SDC
   * - tile
     - ``func``
     - SS
     - 5.641, 5.641
     - 18.994, 18.994
   * - tile
     - ``func``
     - TT
     - 239.715, 239.715
     - 9.372, 9.372
   * - tile
     - ``func``
     - FF
     - 346.621, 346.621
     - 4.824, 4.824
   * - tile
     - ``shift``
     - SS
     - 6,720.455, 6,720.454
     - 18.994, 18.994
   * - tile
     - ``shift``
     - TT
     - 6,795.629, 6,795.629
     - 9.372, 9.372
   * - tile
     - ``shift``
     - FF
     - 6,837.383, 6,837.383
     - 4.824, 4.824
   * - stripe
     - ``func``
     - SS
     - 76.145, 76.145
     - 36.981, 36.981
   * - stripe
     - ``func``
     - TT
     - 261.616, 261.615
     - 21.486, 21.486
   * - stripe
     - ``func``
     - FF
     - 309.433, 309.434
     - 4.072, 4.072
   * - stripe
     - ``shift``
     - SS
     - 768.435, 768.435
     - 36.981, 36.981
   * - stripe
     - ``shift``
     - TT
     - 843.188, 843.188
     - 21.486, 21.486
   * - stripe
     - ``shift``
     - FF
     - 883.420, 883.420
     - 4.072, 4.072

``make handoff`` of run 041 wrote the hand-off SDCs and read them back,
and the figures above come from that read-back. The committed SDC's figures
equal the sign-off's timing figures of that run at every level, mode and
corner.

The views were written by OpenROAD 26Q2 (its ``write_abstract_lef`` and
OpenSTA's ``write_timing_model``), read back by OpenROAD 26Q2 and OpenSTA
3.1.0, and streamed by KLayout 0.30.8, from the ASAP7 kit as installed with
OpenROAD-flow-scripts: technology LEF release 201209, cell LEFs and GDS
release 220121a, and NLDM libraries of releases 211120 to 220123.

Limits of the sign-off
----------------------

Both levels are signed off. These parts of the design lie outside the
sign-off or rest on a sample:

* The sign-off's DRC deck ran on 278 of the stripe's 1,386 windows, drawn by
  the command. The M8, M9, V8 and V9 rules of the kit's deck were also run
  on the whole GDS of run 024's stripe with the landings of run 026 drawn in,
  with no marker (60 markers of M9.W.5 with the earlier square landings).
* The chip-level use of the views has not been exercised beyond run 021. There
  the stripe's abstract was placed in an empty die and 32 of its edge pins
  routed without violations, and the LVS netlists were written but not
  compared against the GDS.
* The TT views and the clock figures at TT are not covered by the timing
  sign-off, which times SS and FF.
* The drop in the bumps, the package and the die above the landings is not
  analysed.
* Hold at FF keeps 4.1 ps at the stripe, on a path from
  ``u_fanout/g_pair[1].g_stage[0].source_select[1]`` to
  ``u_fanout/g_pair[1].local_select[1]``, and 4.8 ps in the tile,
  on a scan hop from ``u_crossbar/word_p1[32]`` to ``u_crossbar/word_p2[35]``.
