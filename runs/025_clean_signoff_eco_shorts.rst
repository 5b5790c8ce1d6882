make signoff of commit b7fa710, stopped in the stripe's routed ECO
=================================================================

``make signoff`` ran from a fresh clone of commit b7fa710 (the fix of run
`024 <024_clean_signoff_eco_stop.rst>`__'s stop) with an empty build
folder and home folder, from 20:01. Its checkout was advanced twice while
the stripe's detailed routing ran, to commits 42edaa8 and 1c39a99, which
change only the stripe's ECO script and the run records, so every stage
before the ECO is that of b7fa710. The stripe's ECO did not finish, and
the run was stopped by hand at 23:00. Nothing of the stripe was signed
off by ``make signoff``.

Reproducibility
---------------

The tile's final DEF and netlist and the stripe's routed database
(5_route.odb) have the same SHA-256 hashes as run 024's, so the two runs
built the same design up to the ECO, and the ECO was tried on run 024's
copy of that database beside this run.

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Result
   * - tile build (routing on 14 threads, 1,508 s)
     - 2,140
     - same as run 024
   * - tile sign-off (4 threads)
     - 873
     - ``SIGNOFF PASS tile: 27 passed`` (recorded in runs/signoff.csv)
   * - tile scan shift and four-state simulation
     - 56
     - pass
   * - stripe to its clock trees (views, synthesis, floorplan, placement)
     - 667
     -
   * - stripe global routing and its repair
     - 1,288
     - setup -4.2 ps, hold +17.5 ps on the global routes
   * - stripe detailed routing (12 threads)
     - 2,482
     - 8,827 markers at the first iteration, 0 at the end
   * - stripe routed ECO
     - stopped after 2,100
     - see below

Routed ECO
----------

On the extracted routes the stripe misses hold at FF on one endpoint
(``u_fanout/g_pair[1].local_select[1]``, -16.1 ps), and the ECO adds one
hold buffer and two cells of its legalisation. Three faults of the ECO's
routing then followed one another:

#. The router stopped with DRT-1231 on the scan-enable pin of a flip-flop
   beside the new cells. Commit b7fa710 reads the pin from the router's
   output and routes that net again. That now works:

   .. code-block:: text

      [ERROR DRT-1231] Pin g_pair\[3\].u_merge/u_output/skid_data\[26\]$_DFF_P_/SE does not have access point
      stripe: no access point on g_pair\[3\].u_merge/u_output/skid_data\[26\]$_DFF_P_/SE, so net13294 is routed again

#. The second attempt routed, but its repair of markers ripped up two
   untouched nets, which had no guides, and left them open
   (``[WARNING ODB-0232] Net u_fanout/_0476_ is not routed``, and
   ``_0486_``). Commit 42edaa8 routes every open net again from its own
   guides.
#. The same repair left seven M4 shorts between two other untouched nets
   of the fan-out stage, at *y* = 19.83 um and about every 4 um from *x* =
   458.8 to 482.7 um:

   .. code-block:: text

      violation type: Short
        srcs: net:u_fanout/_0462_ net:u_fanout/_0487_
        bbox = (458.7660, 19.8240) - (458.8670, 19.8480) on Layer M4

   Commit 1c39a99 also routes again every net that a marker names. In
   this run the third attempt unrouted both nets and routed them from
   their guides (7, 64, 7, 7, 7 markers over its iterations), and the same
   seven shorts came back at the same places, so a fourth attempt was
   stopped. The cause, not yet found, is at that place and not in the
   ECO's bookkeeping: both nets start from their global routes and still
   meet at the same points.

Final database with the shorts
------------------------------

To read the rest of the stripe before the next run, run 024's copy was
taken through the same ECO (commit 42edaa8's script, three attempts, "9
nets routed again in 3 attempts, 7 router markers left"), finished, streamed
to GDS and given to the sign-off command outside ``make signoff``. Its
timing on the extracted routes:

.. code-block:: text

   stripe: func Setup at SS:  WNS     59.0 ps  TNS        0.0 ps
   stripe: func Setup at FF:  WNS    318.2 ps  TNS        0.0 ps
   stripe: func Hold at SS:   WNS     32.4 ps  TNS        0.0 ps
   stripe: func Hold at FF:   WNS      0.3 ps  TNS        0.0 ps
   stripe: shift Hold at FF:  WNS      0.3 ps  TNS        0.0 ps
   stripe: func Mean register clock arrival, core_clk at SS: 914.8 ps
   stripe: func Mean register clock arrival, core_clk at FF: 591.6 ps

Hold at FF keeps 0.3 ps after the ECO, where the ECO asks for 5 ps of
margin: its estimate on the changed nets read +6.8 ps. The picture of
this database is `stripe_routed_024.png <stripe_routed_024.png>`__ and its
global routing congestion `stripe_congestion_024.png
<stripe_congestion_024.png>`__.

Sign-off of that database
-------------------------

``signoff run -j 13 signoff/stripe.toml`` on this database, outside ``make
signoff`` and without ``--record``, started at 23:04. It ended at 23:33 with
``SIGNOFF FAIL stripe (not signed off): 26 passed; failed: grid, ir, drc,
record``:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 142 s
   PASS  gatesim      24 of 24 items passed, 172 s
   FAIL  grid         6 of 7 items passed, 298 s
           fail pins: 8192 supply pins are on no net of their kind (global_connect ties cells that were added late): px_delay1_0_4283/VDD, ...
   PASS  slack        30 of 30 items passed, 335 s
   ERROR ir           0 of 1 items passed, 340 s
           error run: the current of px_delay1_0_4283, px_delay1_1_4284, px_delay1_2_4285 and 4093 more cannot be counted, since their supply pins are on no supply net
   PASS  routing      6 of 6 items passed, 478 s
   PASS  lvs          7 of 7 items passed, 616 s
           note: nothing fails under the pending row stripe:lvs:wells in signoff 1.6d: remove the row if its fault is mended
   PASS  mutants      2 of 2 items passed, 900 s

* The routing and lvs checks pass with the ECO's seven router markers in
  place: the sign-off's own routing check and the trace of the GDS's metal
  find no short between ``u_fanout/_0462_`` and ``_0487_``. Had run 025 not
  been stopped, its ECO would have left those markers after five attempts
  and gone on.
* The lvs item of the n-wells passes now that the stripe places the tile's
  tap master, so its ``tool:`` row is taken out of signoff/pending.
* The grid and IR checks fail on one cause: the 4,096 delay buffers of the
  pixel band are marked do-not-touch before ``global_connect`` runs, and
  ``global_connect`` leaves such cells unconnected, so their supply pins
  have no net. Commit d472b98 connects them before marking them. Its stage
  was run alone on run 024's grid database: 8,192 unconnected supply pins
  before, 0 after. The IR drop of the stripe on this floorplan is therefore
  still not measured.
* The drc check fails on one rule that stock blocks do not break: the 16
  um M9 landings are wider than M9's maximum width of 2 um.

  .. code-block:: text

     FAIL  drc          3 of 4 items passed, 1632 s
             fail rule/M9.W.5: 35 of 'Max. width of M9 : 2000nm' at (975.00, 125.00) in tdcr_stripe, (975.00, 75.00) in tdcr_stripe, (975.00, 25.00) in tdcr_stripe and 32 more; stock blocks have none

  The deck ran on 278 of 1,386 windows, so the 35 are the landings in
  those windows, and every one of the 60 landings breaks the rule. A
  landing must be drawn as M9 strips of at most 2 um, joined below through
  M8, and the abstract's supply pins follow it. That change was not made
  in this session.
* The record check fails because the clone's runs/signoff.csv had lost its
  stripe rows to run 024's ``--record`` of a stripe run on a missing
  database; the committed file keeps run 016's rows.
* The figures of this run: setup +59.0 ps, hold +0.3 ps, 161.73 mW at TT on
  ``test=workload`` (the eight tiles at 18.75 mW each), die 132,050 um2
  against the 138,000 um2 goal (goals passed), 371,540 um of wire.

Next
----

* Find why the router shorts ``u_fanout/_0462_`` and ``_0487_`` on M4 at
  those seven points when it repairs near the new hold buffer (a track
  that both nets' guides hold, a pin or an obstruction at a 4 um period),
  and fix it there, or place the hold buffer where its routes do not
  disturb the fan-out stage.
* Find why the global-route estimate passed that endpoint by 17 ps more
  than extraction, so that the routed database needs no ECO.
* Draw each bump landing as M9 strips within the 2 um maximum width.
* Then one ``make signoff`` from a clean checkout.
