Release 2.2: the idle flush counted from the queue's input
==========================================================

Cause
-----

The triangulation flushes its pipeline after a count of cycles without
input. In release 2.1 the count was cleared in every cycle in which the
entry stage held an entry (``feed_next``), including the cycles in which
that entry waited behind a held output. Take peaks in row 0 of line frame
0 every 48 pixels from column 21 to 3,045, then 3,133 and every 48 pixels
on. With ``m_pt_tready`` high the pairs reach the triangulation every 24
cycles and the one after the gap 34 cycles after the one before, so the
flush starts in the gap and the entries inside leave one per cycle. With
``m_pt_tready`` low in the 80 cycles that end 20 cycles after the beat
with column 3,045 is accepted, the last pair before the gap waits about
11 cycles in the entry stage, the count starts only when it is taken, the
next pair comes first, and no flush starts. The entries inside then leave
only as new pairs push them.

Fix
---

The count is cleared when a pair comes into the peak queue
(``pair_arrived``, the queue's write), which the output does not move,
and the flush starts when it reaches 29. A pair that finds the queue
empty reaches the entry stage 5 cycles after its write, so the flush
comes in the same cycle as before on such input (commit 1d3dbc8, in
``rev2/rtl-2-point-stream.patch``). Clearing the count when a pair enters
the entry stage's pair buffer is not enough: with a stall of 200 cycles,
pairs back up into the queue behind the full pair buffer and reach it
late.

Point timing check
------------------

``rev2/check-3-gap-stall.patch`` adds the pattern ``gap_stall`` (the input
above) and ``sparse_random`` (a peak every 50 pixels, ECO 1's random
consumer). ``make REVISION=rev2 rev2-point-timing`` runs the eleven
patterns and the gap sweep, ``gap_stall`` with stalls of 80 and 200 cycles
whose end runs over every second cycle from 9 cycles before the beat with
column 3,045 to 55 after it. In the working build at commit 6ddabef::

    gap sweep on build/rev2/src: 66 passed, 0 failed and 0 without a verdict in 153 s
    point timing gap_stall passed: 94 beats, 79 stall cycles; stall rule: 0 beats late; ...
    point timing sparse_random passed: 415 beats, 1046 stall cycles from seed 1; stall rule: 0 beats late; ...
    check-point-timing passed: 11 patterns on build/rev2/src

``make REVISION=rev2 rev2-point-timing-test`` plants two counts in copies
of the sources. Each must fail the stall rule, and each did::

    count cleared on feed_next, 80 cycles ending 20 after the beat:
    point timing gap_stall failed: 94 beats, 79 stall cycles; stall rule: 25 beats late, first beat 39 by 17 cycles, worst beat 59 by 239; ...
    the same, 200 cycles ending 20 after the beat:
    point timing gap_stall failed: 94 beats, 199 stall cycles; stall rule: 15 beats late, first beat 49 by 7 cycles, worst beat 59 by 119; ...
    count cleared at the pair buffer, 200 cycles ending 9 after the beat:
    point timing gap_stall failed: 94 beats, 188 stall cycles; stall rule: 2 beats late, first beat 62 by 21 cycles, worst beat 62 by 21; ...

Outside the committed sweep, with the count cleared on ``feed_next``,
80-cycle stalls failed at ends 16 to 46 and 200-cycle stalls at every even
end from 6 to 120. With the count cleared at the pair buffer, 200-cycle
stalls failed at ends 8 to 10, 120-cycle stalls at 16 to 26 and 160-cycle
stalls at 12 to 18. The nine earlier patterns all passed with either
planted count, and on the mended sources each of them printed the same
summary line as on release 2.1's sources but the random consumer, whose
engine under test counted 7,424 stall cycles against 7,598.

What the check does not show: ``sparse_random`` passes with the count
cleared on ``feed_next`` for seeds 1 to 24. Its pairs come every 25
cycles, under the 29 after which the flush starts, so neither engine
flushes inside the frame. About 400 further runs of random consumers on
sparse scenes, made outside the committed patterns, failed on that count
only for some seeds of scenes with a gap every 20 to 40 peaks (late by
30 to 97 cycles). Some of those runs, with ``m_pt_tready`` high only 30%
of the time, failed the bench's drain rule on the mended sources too (5 of
168 cycles), as on release 2.1's. Both are listed in the plan's known
weaknesses.

The signed-off function checks (lock, design, bench, coverage, mutants)
passed on the mended sources in the working build (``signoff run
signoff/tce_rev2.toml --only lock,design,bench,coverage,mutants``), with
the same three surviving mutants as before.

Layouts
-------

Both grades were laid out from synthesis in fresh clones placed beside the
locked limits and bench, with empty build folders and an empty ``HOME``, by
``make REVISION=rev2 signoff SIGNOFF_FLAGS="--record -j 6"``, and the same
with ``GRADE=1200``: ``tce_rev2`` at commit 1d3dbc8 and the grade at
e9890fe.

The grade's first clone, at 1d3dbc8, stopped in the clock tree stage:
``an SRAM clock arrives 36.0 ps from where the ungated hook-up puts it``.
The macro of the first grid bank sits on the south edge about 62 um from
its nearest leaf buffer. The stage tries every gate's choices with all
gates moved at once, and with the others' choices in place every choice
for this gate read more than 50 ps of slew, so it kept the one with the
least slew, 36.0 ps early. The stage now tries such a gate again alone
and ranks the choices inside the 25 ps bound first (commit e9890fe). The
gate went to its leaf's input net as an ICGx2, 14.5 ps from its target,
and the largest change of an SRAM clock arrival became 18.7 ps. On
``tce_rev2`` no gate was past the bound (20.8 ps), and the working build at
6ddabef, which has the change, gave its clone's final DEF.

The routed repair:

.. code-block:: text

   tce_rev2
   round 1: setup 41.9 ps, hold 9.0 ps, 0 slew or load violations; bound setup 0.1 ps, hold -22.3 ps
            795 nets touched by the repair
   round 2: setup 41.9 ps, hold 9.3 ps, 0 slew or load violations; bound setup 21.9 ps, hold 2.2 ps
            every figure met

   tce_1200_rev2
   round 1: setup 25.9 ps, hold -3.8 ps, 0 slew or load violations; bound setup 10.3 ps, hold -24.9 ps
            578 nets touched by the repair
   round 2: setup 26.2 ps, hold 6.8 ps; bound setup 10.3 ps, hold -1.1 ps (90 nets)
   round 3: setup 26.3 ps, hold 7.1 ps; bound setup 10.3 ps, hold -0.4 ps (104 nets)
   round 4: setup 26.3 ps, hold 7.1 ps; bound setup 10.4 ps, hold 0.4 ps
            every figure met

The hold fix stage found no end under zero on either layout.

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesized netlist (SHA-256)
     - Final DEF (SHA-256)
   * - ``tce_rev2``
     - b049b3ceb162...
     - 274a6f63f825...
   * - ``tce_1200_rev2``
     - 3097b0b25871...
     - b99ce2aba6f2...

``make REVISION=rev2 final`` and ``make GRADE=1200 REVISION=rev2 final``
in the working build at commit 6ddabef gave the same final DEFs.

Sign-off
--------

``signoff run`` with ``--record -j 6``, from the make in each clone::

    SIGNOFF PASS tce_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_1200_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their rows replace those of run release-2.1b in ``runs/signoff.csv``
(commits c6789c4 and 21c2393).

Project checks
--------------

Every check that ``make REVISION=rev2 signoff`` runs passed on both
layouts but the last, ``rev2-bus-report``, which stopped on both because
the layouts run hops over 200 um that the bus plan did not declare: the
grid banks' address from the table address and from the stage 2 cell
(202.2 to 222.8 um) on both, and the output buffer's count into the idle
status (221.8 um) on the grade. Both makes therefore ended with exit 2
(5,461 s for ``tce_rev2`` and 5,385 s for the grade, sign-off included).
The plan declares them as long-only buses since commits bd23630 and
f3f07c3, and ``rev2-bus-report`` and ``rev2-bus-report-test`` then ran
again in each clone with that ``flow/bus_report.py`` and ended with exit
0, without a new layout or sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - ``check-release-netlists``
     - releases 1.0 to 1.2: 4 of 4 OK
     - the same
   * - ``check-scan``
     - 16 chains, 16,364 flops, every chain shifts
     - the same
   * - ``check-xprop``, ``check-writeback``, ``check-reset-start``
     - pass; write-back at most 5 cycles (bound 8)
     - the same
   * - ``check-tracks``
     - pass on the DEF and GDS
     - pass
   * - ``check-clocks``
     - pass in both modes; 42.8 ps worst clock pin slew at TT (an SRAM
       clock gate)
     - pass; 39.4 ps (the first grid bank's gate)
   * - ``check-slvt``
     - 13.3%
     - 18.8%
   * - ``check-coupling``
     - pass: setup +22.4 and +21.9 ps, hold +2.2 and +3.3 ps
     - pass: setup +10.4 and +12.9 ps, hold +0.4 and +2.6 ps
   * - ``check-feed-points``, ``check-dropin``
     - pass
     - pass
   * - ``check-sram-clock``, ``check-sram-gates``
     - pass, 18 of 18 macros
     - pass
   * - ``rev2-point-timing``
     - 9 of 9 patterns (the clone's commit has no gap patterns)
     - the same
   * - ``rev2-bus-report``, run again
     - exit 0, 61 hops on 34 declared buses, 7 over 200 um
     - exit 0, 61 hops, 6 over 200 um

The point timing check with the gap sweep ran in the working build at
commit 6ddabef (above), on the same RTL.

.. list-table:: Reset pin to gated port at SS, arrival against the bound (ps), final stage's report
   :header-rows: 1

   * - Path
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - ``rst_n`` to ``s_pix_tready``
     - 275.2 of 473
     - 255.5 of 363
   * - ``rst_n`` to ``m_pt_tvalid``
     - 360.9 of 518
     - 272.8 of 408
   * - ``axil_rst_n`` to the AXI4-Lite outputs, worst
     - 332.3 of 1,131
     - 367.9 of 911

Hand-off views and integration figures
--------------------------------------

``make REVISION=rev2 handoff check-abstract trial-route check-handoff-sdc
check-liberty``, and the same with ``GRADE=1200``, ran in the clones after
the make: abstract M7, trial route with 0 router violations, both modes'
SDC and the Liberty views passed on both. ``check-liberty`` lists the
reset group's setup slack through the SS view as 462.6 ps against 157.1 ps
flat on ``tce_rev2`` and 397.1 against 107.5 ps on the grade, so the views
still read the reset paths to the gated ports 290 to 306 ps short.

``make GRADE=1200 REVISION=rev2 rev2-tables`` and then ``make
REVISION=rev2 rev2-tables`` on the first's ``doc/rev2_integration.rst``
wrote both parts: 11 of 16 parts differ from their release's on each
layout, with the same pin list. ``make REVISION=rev2 doc/layout.png`` drew
the picture from the working build's final layout, whose DEF is the
clone's.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 6`` ran on each layout at the
commit that holds its record rows (c6789c4 for ``tce_rev2``, 21c2393 for
the grade), in a fresh clone of that commit beside the locked limits and
bench, on a copy of the ``--record`` clone's build folder (not a rebuild)::

    SIGNOFF PASS tce_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_1200_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed 17 of 17 items and ``goals`` 4 of 4 on both (4,119 and
4,066 s).

CI
--

``.ci/run`` on a fresh clone of commit f3f07c3 with an empty ``HOME``: 26
passed, 0 failed, 1,312 s, with both release runs beside it.
