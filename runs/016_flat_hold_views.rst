Flat hold on the pixel inputs: tile views without parasitics, and delay chains
==============================================================================

Run 015's flat timing of the stripe with its eight routed tiles missed hold
in mode ``func`` on the pixel inputs alone. This record gives the diagnosis,
the two fixes of commit 410cc75, and the stripe rebuilt with them.

Diagnosis
---------

All 2,334 failing endpoints at SS were pixel port registers: 512 each in
tiles 2 and 3, 506 in tile 4, 401 in tile 5, 402 in tile 6 and one in tile
0. The worst path, read from run 015's flat session at SS:

.. code-block:: text

   Startpoint: px_hit[261] (input port clocked by core_clk)
   Endpoint: g_tile[2].u_tile/u_pixel_port/hit[5]$_DFF_P_
                 814.4  814.4   clock network delay (propagated)
                  50.0  864.4 v input external delay
      1.3   14.0   27.7  894.3 v input240/Y (BUFx2_ASAP7_75t_R)
      0.6   10.7   27.0  921.3 v g_tile[2].u_tile/input127/Y (BUFx2_ASAP7_75t_R)
                 941.4  941.4   clock network delay (propagated)
                   8.0  949.4   clock uncertainty
                   0.0  949.4   clock reconvergence pessimism
                   6.7  956.1   library hold time
                       -34.8   slack (VIOLATED)

The same endpoint in the stripe's own sign-off timing (run 015, ``slack``
group, func SS) passed by +23.8 ps, against a hold arc of 195.4 ps in the
tile's slow view. Two causes make up the gap.

1. The tile's views had no wire parasitics. ``tile_views.tcl`` ran
   ``extract_parasitics`` and then ``write_timing_model``, but OpenROAD's
   timer reads extracted parasitics only from a SPEF; a session that
   repeated the view script's steps reported ``Found 42767 unannotated
   drivers`` and a clock arrival of 213.2 ps at ``hit[5]``'s register,
   where the tile's sign-off SPEF gives 273.9 ps. The view's hold arc at
   ``px_hit[5]`` was 194.7 ps (fall) and is 257.0 ps with the SPEF read
   back. The stripe's tree balanced the tiles against the shorter view
   insertion (229.2 ps at SS, 135.9 ps at FF), so in flat timing the tile
   registers came about 36 ps after the spine's at SS (mean 870.0 ps
   against 833.9 ps), where the tree had meant them to come before.

2. Flat timing derates the whole clock path, about 870 ps at SS, 5% early
   at the budget's reference register and 5% late at the capturing
   register, and the two paths share no common point that OpenSTA credits
   (reconvergence pessimism 0.0 above). The stripe's own timing derates
   only the trunk up to the tile's clock pin, because a view's check arcs
   hold the tile's tree at nominal delay. A pixel input reaches its
   register through two buffers only, about 55 ps at SS, so the 50 ps
   budget leaves nothing for that spread.

The other 4,576 drivers that flat timing left without parasitics are the
572 ``clkload*`` cells of each tile copy, whose outputs drive nothing (a
tile-only session listed all 572 as ``clkload<n>/Y``).

Fixes (commit 410cc75)
----------------------

- ``flow/stripe/tile_views.tcl`` writes the extracted parasitics to a SPEF
  and reads it back before ``write_timing_model``, and stops when more
  than 1% of the tile's drivers stay unannotated. With the old steps the
  check stopped the view script (``42767 drivers without parasitics ...,
  more than 2146``); with the SPEF read back it counts the 572 clock-load
  cells.
- ``flow/stripe/pixel_buffers.tcl`` puts three BUFx2 behind each pixel
  port buffer, in the band's next seven rows under each pin, so that every
  pixel input reaches its tile through four buffers. At FF, where the miss
  was 21.3 ps, three buffers add about 38 ps.
- ``scripts/check_stripe_floorplan.tcl`` traces a tile pin back through
  the chain to its port and admits the chain's buffers in the band. It
  was run on a placed database with a foreign buffer added in the band and
  failed there (``1 others intruder_test``).

Stripe build
------------

The stripe is rebuilt with these fixes from a clean clone of commit
410cc75, on run 015's tile build, whose stamps match (the tile's inputs
did not change). That run had not ended when this part was written.
