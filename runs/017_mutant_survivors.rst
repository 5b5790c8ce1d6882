Mutant survivors of runs 015 and 016
====================================

The mutant checks of run 015 (tile) and run 016 (stripe) passed their bars
and left seven survivors, one in the tile and six in the stripe. Each was
followed from the fault to the ports. None of them changes an output that the
specification defines under legal inputs, so no run was added and no bench was
changed. This record gives the argument for each survivor and what was run to
support it.

.. list-table::
   :header-rows: 1
   :widths: 8 8 40 44

   * - Mutant
     - Level
     - Fault
     - Why no output changes
   * - 107
     - tile
     - ``u_ranker.lanes_used`` loaded at every ranking edge except the load
       step (``quota_step`` inverted)
     - the register is read only at the tie step, and its input one edge
       before that equals its input at the load step (proved on the ranker)
   * - 105
     - stripe
     - ``g_tile[3].u_tile.u_ranker.star`` loaded at every ranking edge
       (``quota_step`` stuck at 1)
     - as for 107
   * - 8
     - stripe
     - clock of queue entry 2's gate in tile 7, lane 4 inverted
     - the entry takes the same word half a cycle early, and no edge reads an
       entry in the cycle in which it is written
   * - 14
     - stripe
     - ``u_timebase.blank`` follows ``blank_next`` in every cycle
       (``accept`` stuck at 1)
     - every reader of the blank strobe takes it only together with an
       accepted marker, where the two are equal
   * - 91
     - stripe
     - merge into the second status slot lost in tile 4, lane 2
     - a merge needs a frame to close with two statuses pending, which the
       stripe's blanking rule excludes
   * - 98
     - stripe
     - ``both_pending`` reads ``!older_valid`` in tile 5, lane 4
     - as for 91
   * - 100
     - stripe
     - test enable of pair merge 0's output gate stuck at 0
     - the gate's test enable is 1 only with ``test_mode`` or ``scan_en``
       high, and both stay at 0 in functional operation

What was run
------------

Each fault was written into a copy of the RTL outside the repository, at
the drawn instance alone, and every run of the level's bench was run on the
copy. The copy was built with the Verilator options of the sign-off's bench
check. All seven faults pass every run of their level, as in the sign-off's
own mutant runs. A second copy of the unchanged RTL counted, for each
instance, the cycles in which the fault would change its own signal and the
cycles in which that change could reach a register that feeds an output. For
fault 14 the second count follows from the structure alone.

.. list-table::
   :header-rows: 1
   :widths: 10 50 20 20

   * - Mutant
     - Count over all runs of the bench
     - Fault active
     - Change read
   * - 107
     - ranking edges off the load step at which ``lanes_next`` differs from
       ``lanes_used``; then edges at step 23 at which it differs
     - 2,334
     - 0
   * - 105
     - the same for ``star`` in tile 3 (202 rankings)
     - 1,110
     - 0
   * - 8
     - writes of entry 2 in tile 7, lane 4; then edges at which an entry of
       any lane is written and popped together
     - 158
     - 0
   * - 14
     - cycles with ``blank_next`` high and no accepted marker (202 markers
       accepted, 20 frames blanked)
     - 28,293
     - not counted
   * - 91, 98
     - cycles with two statuses pending in tile 4, lane 2 (1,690) and tile 5,
       lane 4 (1,521); then frame closes with two pending in any lane
     - 3,211
     - 0
   * - 100
     - cycles in which pair merge 0's output gate is open without a load;
       then such cycles in which the open gate would change a held word
     - 140
     - 0

The same faults as 91 and 98, written into lane 2 and lane 4 of the tile, fail
the tile bench's run ``test=hold``:

.. code-block:: text

   ERROR edge 2261: status of frame 5 lane 2: overrun 0, expected 1
   ERROR edge 2263: status 9b00096 (pixel 54 unbound 0 parity 0) is owed by no lane

Ranker registers (107, 105)
---------------------------

The tie registers (``whole``, ``split``, ``group_limit``, ``star`` and
``lanes_used``) are loaded at the load step, edge 22 of the ranker's schedule.
``lanes_used`` is read only at the tie step (edge 24), to place the last lane.
``star`` feeds ``part_limit``, which is loaded at every ranking edge, and the
tie pick, and both reach ``selected`` only at the tie step. What the two
registers hold matters only at edges 23 and 24. Under either fault the
register holds at edge 24 the input that it had at edge 23, instead of the one
that it had at edge 22. The active set, the key and the quota do not change
after edge 19, so ``covered`` and the inputs ``lanes_next`` and ``star_next``
are the same at edges 22 and 23.

That last step was proved on the ranker alone. Its four clock gates were
modelled as register enables with the test enable at 0, every input was left
free in every cycle, counts, mask, threshold, marker and reset included, and
the property was that at step 23 ``lanes_next`` equals ``lanes_used`` and
``star_next`` equals ``star``. ABC proved it by 4-step induction (``ind -F 6``,
58 s), and a bounded check from the zero state (``bmc3``) found no failure in
the 37 frames that it reached in 1,200 s, where the first step 23 lies at frame
23. The same property placed at the load step fails at frame 22 and is not
proved by induction, as it must. A miter of the whole ranker against mutant
107 stayed undecided in ``pdr`` after 1,100 s. The same miter against a
control fault (``lanes_used`` loaded at the tie step) fails at frame 27.

Entry clock (8)
---------------

The inverted clock opens the entry's gate during the high phase and clocks
the entry on the falling edge. The data and the enable come from registers
of the rising edge, so the entry stores the same word half a cycle earlier.
An entry is read (popped into ``ev_data``) only while the queue holds it. Read
and write pointers are equal only when the queue is empty, where the lane does
not request and nothing is popped, or full, where nothing is pushed. No edge
therefore reads an entry in the cycle in which it is written. The fault is a
half-cycle timing path, which zero-delay simulation cannot see and the
functional outputs do not show. On the mutated copy the entry was clocked on
the falling edge 310 times over the 11 stripe runs: 158 writes, and 152
cycles of the open gate in the test-mode segment of ``test=link_reset``.
Every run passed.

Blank strobe (14)
-----------------

``blank`` leaves the time base in the same register stage as ``frame``, and
the spine pipeline carries the two in one register with one reset. The frame
tracker loads ``current_blanked`` only when ``frame`` is high, and the tile
loads its pending blank flag only at an accepted marker, which needs the
registered ``tb_frame``. The strobe read in those cycles was written when
``accept`` was 1, where the fault changes nothing, so the fault is
equivalent.

Status merge (91, 98)
---------------------

A merge into a pending status happens only when a frame closes while two
statuses of the lane are pending. The Budgie-TDCR interface (Frame markers and
blanking) and the Budgie-TDCR specification (Back-pressure and blanking) show
that in the stripe no frame closes while two statuses of its lane are
pending. Frame *f* + 2 owes a status only if the marker word of frame *f* was
written before it began, and that word follows every status of frame *f*, so
when frame *f* + 2 closes only the status of frame *f* + 1 can be pending. Under fault 98
``both_pending`` is always 0, because ``newer_valid`` is never set without
``older_valid``, so such a close overwrites the newer slot instead of merging
into it. Both faults act only at that close. The stripe
bench fails on any status whose overrun bit is set, so a merge at the stripe
would fail on the unchanged RTL. The tile bench reaches both merges and
catches both faults there.

Test enable (100)
-----------------

The stripe drives every clock gate's test enable from ``scan_en`` or
``test_mode``, which the sign-off holds at 0 ([[inserted]]). Only the bench's
test-mode segment raises them, with no traffic, and the station then holds no
word. To show, the fault needs a stalled word in the station with
``test_mode`` high. There the unchanged RTL would overwrite the held word,
because the open gate loads it in every cycle. Functional operation is mode
``func``, in which ``scan_en`` and ``test_mode`` stay at 0 (Budgie-TDCR
integration notes, Port budgets), and the same notes (Scan chains) return to
it from test only through a reset of both domains.

Sign-off
--------

``signoff run signoff/tile.toml --only design,bench,coverage,mutants -j 2``
and the same for the stripe with ``-j 4``, at commit 3a828fb, whose RTL and
benches this record leaves as they are:

.. code-block:: text

   tile:   PASS  coverage     3 of 3 items passed, 145 s
   tile:           lines: 100 % (at least 90), 427 of 427 covered
   tile:           branches: 98.496 % (at least 90), 131 of 133 covered
   tile:   PASS  mutants      2 of 2 items passed, 308 s
   tile:           all: 100 % (at least 85), 30 of 30 caught
   tile:           control: 95 % (at least 70), 19 of 20 caught
   stripe: PASS  coverage     3 of 3 items passed, 267 s
   stripe:         lines: 98.434 % (at least 90), 817 of 830 covered
   stripe:         branches: 98.065 % (at least 90), 304 of 310 covered
   stripe: PASS  mutants      2 of 2 items passed, 1088 s
   stripe:         all: 93.333 % (at least 85), 28 of 30 caught
   stripe:         control: 80 % (at least 70), 16 of 20 caught

Among the stripe's uncovered branches is the lane's merge into slot 0, which
the blanking rule leaves unreached at that level, as above.

The draw comes from the RTL's text, so it is the same as in runs 015 and 016,
and so are the survivors.

========================================= ========= =========
Figure                                    before    after
========================================= ========= =========
tile bench, 9 runs together               1.1 s     1.1 s
stripe bench, 11 runs together            12.5 s    12.5 s
========================================= ========= =========

The run times are wall time of one run after another on a loaded machine.
Gate-level simulation was not run, because it needs the built netlists. No
formal proof covers faults 8, 14, 91, 98 and 100, which rest on the arguments
above and on the counts. The sign-off's own proofs of the stripe survivors
stopped at their 20 s CPU limit without a verdict, except fault 8, whose
inverted clock pin differs in the proof's combinational view. Its proof of
fault 107 stopped at 8 frames, short of the 24 that the ranker's schedule
needs.
