Release 2.3: the peak queue's input set by the input alone
==========================================================

Cause
-----

Release 2.2 clears the idle flush's count when a pair comes into the peak
queue, but when a pair came in still depended on ``m_pt_tready``. The
ingest admitted a line word by the staging buffer's real free places, and
the staging drained only in the store slots that reads left. Take row 0 of
line frame 0 with a peak on every odd column from 1 to 1,599 and then
every 48 pixels from 1,679. With ``m_pt_tready`` high, the reads take
every second slot while the points leave, the staging drains one pair
every two cycles, the words after the stretch are admitted as places free
up, and the pair after the gap comes into the queue 30 cycles after the
stretch's last one. The count reaches 29 and the flush starts. With
``m_pt_tready`` low in the 40 cycles from 10 before the beat with column
1,599 is accepted, the stall stops the reads, the staging drains one pair
a cycle, the words after the stretch are admitted at full rate, and the
pair after the gap comes in 22 cycles after the stretch's last one. No
flush starts, and the entries inside leave only as new pairs push them.

Fix
---

Writes own every second slot of the store, a write turn, while a count of
the staging's places says it holds a pair, and reads take the other slots
(``rev2/rtl-3-queue-write-turns.patch``, commit 8ab8ec9). The count, which
the ingest admits words by, frees a place in each write turn alone. The
real staging never holds more than the count says, because a waiting pair
takes every write turn, and an assertion in ``tce_peak_queue`` checks it.
What the ingest admits, and so when each pair reaches the queue, then
depends on the input alone while the store has room. A stall that fills
the store, about 4,096 cycles, still holds the input back.
``rev2/rtl-4-read-order-comment.patch`` (commit 42ad604) only corrects the
comment above ``read_first`` in ``tce_axil.sv``.

Probe
-----

Before the pattern was committed, a copy of the point timing bench
compared both engines' queue writes cycle by cycle, outside the committed
patterns. On the mended sources the two engines wrote the queue in the
same cycles in every committed pattern. They differed only once the store
held 2,047 or 2,048 pairs, in ``dense_second`` with the random consumer at
seeds 1 to 3 and in ``dense_second`` and ``dense_third`` with the waiting
consumer. On release 2.2's sources they differed from a store count of
about 12 to 25 on. With the input above, release 2.2's sources left 29
beats late, the worst, beat 799, by 289 cycles. The mended sources left
none late, and the engine under test accepted the beat with column 1,599
in the same cycle as the reference.

The same probe ran the random consumer at seeds 2 and 3. The drain rule
failed on both sources alike, in 1 of 286 and 4 of 15 cycles, as it
fails for the heavy-stall cases of run release-2.2. ``tb/pending`` and
the plan's known weaknesses list it.

Point timing check
------------------

``rev2/check-4-dense-gap.patch`` adds the pattern ``dense_gap_stall``, the
input above. The stall is placed by bench cycle, because the input runs
at two pixels a cycle in the stretch and no beat count can place a stall
that starts before its beat. The pattern fails unless the reference
accepts the anchor beat in the planned cycle and ``m_pt_tready`` is low in
exactly the planned cycles. The dense gap sweep runs it for stretch ends
1,255, 1,331, 1,407, 1,491, 1,599, 1,645 and 1,727, gaps of 80, 83, 88
and 92 pixels, and stall starts 40, 39, 30, 20, 10 and 4 cycles before and
1 and 6 cycles after the reference accepts the stretch's last beat. Each
stretch end first runs without a stall to find that cycle.

On the mended sources at commit 0932a35 (the same tree as the commit that
ran), ``make REVISION=rev2 rev2-point-timing``::

    gap sweep on build/rev2/src: 66 passed, 0 failed and 0 without a verdict in 274 s
    dense gap sweep on build/rev2/src: 231 passed, 0 failed and 0 without a verdict in 388 s
    point timing dense_gap_stall passed: 860 beats, 40 stall cycles; stall rule: 0 beats late; ...
      tready low in cycles 124459 to 124498, 40 cycles; stretch to column 1599, gap 80;
      anchor pixel beat 56719 accepted by the reference in cycle 124469, planned 124469, stall start at -10 from it
    check-point-timing passed: 12 patterns on build/rev2/src

The eleven earlier patterns printed the same summary lines as on release
2.2's sources. The sweep on the copy without
``rev2/rtl-3-queue-write-turns.patch``, which is release 2.2's RTL, given
by hand (``POINT_STREAM_DENSE_COPY=build/rev2/no_write_turns``)::

    dense gap sweep on build/rev2/no_write_turns: 47 passed, 184 failed and 0 without a verdict in 520 s

Every failing case left 27 to 29 beats late, the worst by 274 to 298
cycles. The stretch to column 1,645, which ends on a beat's second pixel,
passed every case, as did a start 6 cycles after the beat with gaps of 88
and 92 on four of the other ends. ``make REVISION=rev2
rev2-point-timing-test`` (at commit ef49277) requires the copy to fail the
stall rule with the pattern as committed and with the sweep's case
1,407:88:-39, requires a moved scene and a stall one cycle too long to
fail the placement check, and plants the new survivor 92 (below)::

    rev2-point-stream-dense-gap-unmended passed: dense_gap_stall and its case 1407:88:-39 fail the stall rule on build/rev2/no_write_turns
    rev2-point-stream-dense-gap-placement passed: a moved scene and a long stall fail the placement check
    rev2-point-stream-writes-first passed: dense_second fails the drain rule with writes ahead of reads in the peak queue

The sweep was seen to report a run without a summary line, and a run
whose stall-free pass printed no acceptance cycle, as cases without a
verdict, and the unmended target failed when given the 1,645 stretch,
which does not fail.

What the check does not show: the sweep never failed on the mended
sources, so its strength rests on release 2.2's failures. The default
anchor cycle, 124,469, is a constant of the bench, so a change of the
table load or the input timing fails the plain pattern's placement check
until it is measured again.

Layouts
-------

Both grades were laid out from synthesis in fresh clones of commit
42ad604 placed beside the locked limits and bench, with empty build
folders and an empty ``HOME``, by ``make REVISION=rev2 signoff
SIGNOFF_FLAGS="--record -j 6"``, and the same with ``GRADE=1200``. The
clones' commit has neither the dense gap pattern nor the planted faults,
which change only the bench.

The routed repair:

.. code-block:: text

   tce_rev2
   round 1: setup 18.2 ps, hold 6.7 ps, 2 slew or load violations; bound setup -40.0 ps, hold -19.7 ps
            1888 nets touched by the repair
   round 2: setup 17.9 ps, hold 8.8 ps, 3 slew or load violations; bound setup 4.3 ps, hold -0.6 ps
            209 nets touched by the repair
   round 3: setup 17.9 ps, hold 9.0 ps, 0 slew or load violations; bound setup 4.3 ps, hold 1.1 ps

   tce_1200_rev2
   round 1: setup 33.7 ps, hold -12.2 ps, 0 slew or load violations; bound setup 11.1 ps, hold -32.9 ps
            416 nets touched by the repair
   round 2: setup 33.9 ps, hold 8.6 ps; bound setup 8.0 ps, hold 2.0 ps (25 nets)
   round 3: setup 33.9 ps, hold 8.7 ps; bound setup 8.0 ps, hold 2.0 ps (6 nets)
   round 4: setup 33.9 ps, hold 8.7 ps; bound setup 8.0 ps, hold 2.0 ps

The clock tree stage put 16 SRAM clock gates on each tree, with the
largest change of an SRAM clock arrival 20.1 ps on ``tce_rev2`` and
19.6 ps on the grade.

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesized netlist (SHA-256)
     - Final DEF (SHA-256)
   * - ``tce_rev2``
     - ffec00a3a973...
     - 73f27181d623...
   * - ``tce_1200_rev2``
     - e3164b2e6864...
     - 0fd72033d22b...

Sign-off
--------

``signoff run`` with ``--record -j 6``, from the make in each clone::

    SIGNOFF PASS tce_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_1200_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their rows replace those of run release-2.2 in ``runs/signoff.csv``
(commits 32d1ff0 and 8b15b26). Timed and excepted endpoints each rose by
4 and scan flops by 1 (16,365). The write turn adds one flop, and where
the other endpoints come from was not looked into. The mutation run passed its bars on both with survivors 19,
28, 91 and a new 92, every waiting write ahead of reads in the queue
(``runs/mutants.rst``).

Project checks
--------------

Every check that ``make REVISION=rev2 signoff`` runs passed on the grade
(exit 0 after 9,030 s, sign-off included). On ``tce_rev2`` every check
passed but the last, ``rev2-bus-report``, which stopped because the
layout runs the accumulate unit's write selects into the idle status over
200 um (200.4 um), a hop that the bus plan did not declare, so the make
ended with exit 2 after 9,414 s. The plan declares it as a long-only bus
since commit c390faa, and ``rev2-bus-report`` and
``rev2-bus-report-test`` then ran again in both clones with that
``flow/bus_report.py`` and ended with exit 0, without a new layout or
sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - ``check-release-netlists``
     - releases 1.0 to 1.2: 4 of 4 OK
     - the same
   * - ``check-scan``
     - 16 chains, 16,365 flops, every chain shifts
     - the same
   * - ``check-xprop``, ``check-writeback``, ``check-reset-start``
     - pass; write-back at most 5 cycles (bound 8)
     - the same
   * - ``check-tracks``
     - pass on the DEF and GDS
     - pass
   * - ``check-clocks``
     - pass in both modes; 45.7 ps worst clock pin slew at TT (an SRAM
       clock gate)
     - pass; 34.8 ps (an SRAM clock buffer)
   * - ``check-slvt``
     - 11.0%
     - 17.2%
   * - ``check-coupling``
     - pass: setup +4.6 and +4.3 ps, hold +1.1 and +1.9 ps
     - pass: setup +8.0 and +8.2 ps, hold +2.0 and +2.8 ps
   * - ``check-feed-points``, ``check-dropin``
     - pass
     - pass
   * - ``check-sram-clock``, ``check-sram-gates``
     - pass, 18 of 18 macros
     - pass
   * - ``rev2-point-timing``
     - 11 of 11 patterns and the gap sweep (the clone's commit has no
       dense gap pattern)
     - the same
   * - ``rev2-bus-report``
     - run again: exit 0, 62 hops on 35 declared buses, 4 over 200 um
     - exit 0; run again: 62 hops, 3 over 200 um

The point timing check with both sweeps ran in the working build on the
same RTL (above).

.. list-table:: Reset pin to gated port at SS, arrival against the bound (ps), final stage's report
   :header-rows: 1

   * - Path
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - ``rst_n`` to ``s_pix_tready``
     - 317.0 of 473
     - 241.7 of 363
   * - ``rst_n`` to ``m_pt_tvalid``
     - 351.9 of 518
     - 268.3 of 408
   * - ``axil_rst_n`` to the AXI4-Lite outputs, worst
     - 313.4 of 1,131
     - 339.2 of 911

Hand-off views and integration figures
--------------------------------------

``make REVISION=rev2 handoff check-abstract trial-route check-handoff-sdc
check-liberty``, and the same with ``GRADE=1200``, ran in the clones after
the make: abstract M7, trial route with 0 router violations, both modes'
SDC and the Liberty views passed on both. ``check-liberty`` lists the
reset group's setup slack through the SS view as 426.8 ps against 156.0 ps
flat on ``tce_rev2`` and 404.6 against 121.3 ps on the grade, so the views
still read the reset paths to the gated ports 271 to 283 ps short.

``make GRADE=1200 REVISION=rev2 rev2-tables`` and then ``make
REVISION=rev2 rev2-tables`` on the first's ``doc/rev2_integration.rst``
wrote both parts, and ``make REVISION=rev2 doc/layout.png`` drew the
picture, in the clones.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 6`` ran on each layout at the
commit that holds its record rows (32d1ff0 for ``tce_rev2``, 8b15b26 for
the grade), in a fresh clone of that commit beside the locked limits and
bench, on a copy of the ``--record`` clone's build folder (not a rebuild)::

    SIGNOFF PASS tce_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_1200_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed 17 of 17 items and ``goals`` 4 of 4 on both (6,452 and
6,314 s).

CI
--

``.ci/run`` on a fresh clone of commit c390faa with an empty ``HOME``: 26
passed, 0 failed, 2,757 s, with both release runs beside it. The later
commits of the release change only documents, run records and
``tb/pending``.
