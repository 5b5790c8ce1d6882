Tile clock balance and routing
==============================

This run took the tile from its placed database to the first routed and
finished database. It changed two things against the clock tree and routing
attempt of `006 <006_tile_clock_tree.rst>`__: the clock tree stage balances
the gated branches, and the routing keeps a flat global-route adjustment after
a trial with larger ones on M2 and M3.

Gated branches
--------------

The tree builder drives the 61 clock gates from one tree of their own and
balances that tree as a whole, so the mean arrival behind each gate depended
on its subtree. Measured at SS on the tree of run 006, the ungated registers
sat at 335.8 ps and the groups behind gates between 307.1 ps
(``u_config/g_mask[1]``) and 357.7 ps (``g_lane[9]``, entry 0). The clock
tree stage now measures each group and puts a BUFx2 in front of the clock pin
of every gate whose registers arrive more than 6 ps before the ungated ones:

.. code-block:: text

   Gated branches, round 1: ungated mean 335.2 ps, 24 gates padded
   Gated branches, round 2: ungated mean 335.2 ps, 2 gates padded
   Gated branches, round 3: ungated mean 335.2 ps, 0 gates padded

The group means then lay between 330.3 and 359.0 ps. The late lane entries
(up to +24 ps) are left as they are, since a buffer can only delay a group.
The stage also reads the constraints again after hold repair and repairs
hold once more, because the repair moves the mean arrival that the port
delays refer to.

======================== ============= =============
Figure (4_cts report)    run 006       this run
======================== ============= =============
insertion at SS (mean)   330.0 ps      338.6 ps
insertion at FF (mean)   187.1 ps      191.7 ps
setup WNS at SS          +9.8 ps       +9.9 ps
hold WNS at SS           -3.3 ps       +14.5 ps
hold WNS at FF           +0.2 ps       +5.1 ps
hold buffers             1,173         1,173
======================== ============= =============

The hold buffers stayed at 1,173: nearly all of them sit on scan paths from
one flip-flop's output to the next one's SI, which the flow times at the
functional clock.

Global-route adjustment
-----------------------

Detailed routing in run 006 spent over 20 minutes an iteration on M2
end-of-line and short markers. A trial kept half of M2 and a third of M3
out of global routing (0.5, 0.35, 0.2, 0.15, 0.15 on M2 to M6). It had no
overflow and moved M2 demand from 145k to 110k, but setup on the global
routes fell to -158.0 ps before repair, against -85.5 ps with the flat 0.25.
The worst paths were lane logic near the south edge (``g_lane[11]``, nets of
21 fF), where the trial's routes detoured. Repair on those routes had not
ended after 45 minutes and the run was stopped. The flat 0.25 was kept:

.. code-block:: text

   worst slack max -85.47     (global routes, before repair)
   [INFO RSZ-0038] Inserted 73 buffers in 36 nets.
   [INFO RSZ-0040] Inserted 22 buffers.
   [INFO RSZ-0051] Resized 65 instances: 29 up, 0 up match, 0 down, 36 VT
   [INFO RSZ-0032] Inserted 120 hold buffers.
   worst slack max 7.31       (global routes, after repair)
   worst slack min 5.49

Detailed routing
----------------

Detailed routing then ran on eight threads, where run 006 had four. Its
markers fell quickly for four iterations and then slowly:

========= ========= ========= =================
Iteration Markers   Elapsed   CPU
========= ========= ========= =================
0         27,530    15:05     1:54:06
1          9,623    19:16     2:25:08
2          9,136    12:46     1:35:22
3          4,061    13:15     1:16:51
4          3,276    10:38     0:37:18
5          2,764    10:08     0:28:36
6          2,557    12:00     0:31:19
7          2,440    10:42     0:24:03
========= ========= ========= =================

After iteration 7 the markers were spread over every layer from M2 to M5
(M4 end-of-line keep-outs 390, M2 shorts 260, M2 keep-outs 333), and the run
was stopped, since at about 5% fewer markers an iteration it would have
needed hours. The crossbar's dense centre and the pin access of a 56%
utilised core of ASAP7 flip-flops are the likely causes.

A trial with one site of padding on each side of every cell, in global and
detailed placement, passed the clock tree (setup -1.1 ps, hold +5.0 ps at
SS) but its global routing still had overflow after 47 of 50 extra
iterations and 25 minutes, so it was stopped too.

The routing stage now ends detailed routing after iteration 4, its fifth
pass (``-droute_end_iter 4``), and writes that database, so that the first pass reaches GDS and a whole sign-off run.
The markers left are listed as open routing items of the tile.
