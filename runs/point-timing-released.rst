Point stream timing on the released RTL
=======================================

The point timing check runs an engine under test beside a reference engine
whose ``m_pt_tready`` is held high from reset, both fed the same pixels and
register writes in the same cycles, and holds the engine under test to the
stall and presentation rules of the interface in every cycle. We ran it at
commit c7563b3 with the simulator on both source copies of the ECO:
``build/eco1/check_only`` (release 1.0's RTL with the check patch alone) and
``build/eco1/src`` with the flush fix ``eco/eco1/rtl-1-flush-until-out.patch``
(sha256 45b34537824a) added, which was committed after this run as the
reason for it showed here.

Released RTL
------------

``make check-point-timing-released`` passed in 5.4 s, which means the
workload pattern passed and the drop pattern failed the stall rule:

.. code-block:: text

   point timing workload passed: 8056 beats, 5119 stall cycles; stall rule: 0 beats late;
     presentation rule: tvalid low in at most 65 cycles of 96 (reference 65); 0 mismatches (1 s)
   point timing drop failed: 41483 beats, 997 stall cycles; stall rule: 29 beats late,
     first beat 4005 by 4 cycles, worst beat 4013 by 14; ...
   stall rule: beat 4005 came in cycle 134003, 4 cycles after t(k) + s(k) = 133988 + 11

All 29 late beats follow the first drop across a line frame's end, at the end
of line frame 1 of the first stripe. The drop held ``m_pt_tready`` low from
18 cycles after the frame's last pixel beat, and the stall it turned into
covered the frame end flush, which starts 26 cycles after that beat. The
released flush runs only while the output moves, and stops for good once
the next frame's first entry comes in, 7 cycles later. The stall cost 11
cycles, and the entries left inside then moved only with the next frame's
entries, two every six cycles or so, so the frame's last points came up to
14 cycles later than the rule allows. The 32 drops inside line frames and
the 48 drops across idle flushes left no late beat: no entry comes into the
pipeline for about 1,200 cycles after an idle flush of the ``stripes`` case,
so a paused idle flush simply goes on after the release.

Note that ``s(k)`` counts every stall since reset. The drop pattern runs
its frame end drops first for that reason. The later frame end drops still
lose flush cycles on the released RTL, but by then the stalls before them
cover the loss, and only beats 6021 and 6027 were late again, by 1 cycle.

The released RTL also fails the presentation rule with ``m_pt_tready``
held high. In the ``empty`` case, line frame 2 of the first stripe has no
peak, and its one ``no_point`` beat came 105 cycles after the frame's last
pixel beat, with ``m_pt_tvalid`` low in 104 of them, because the next
frame's entries stopped its flush after 9 cycles. The waiting pattern
streams that case, so it fails on the released RTL for both engines.

With the flush fix
------------------

``make check-point-timing`` passed in 12.2 s on ``build/eco1/src`` with the
flush fix, and ``make GRADE=1200 check-point-timing`` passed in 12.3 s on the
same copy.

.. list-table::
   :header-rows: 1

   * - Pattern
     - Released RTL
     - With the flush fix
   * - workload
     - passed, tvalid low at most 65 cycles
     - passed, tvalid low at most 14 cycles
   * - drop
     - failed, 29 beats late, worst by 14 cycles
     - passed, 0 beats late, tvalid low at most 57 cycles
   * - waiting
     - failed, tvalid low 104 cycles in the empty line frame
     - passed, tvalid low at most 57 cycles
   * - random, seed 1
     - passed, tvalid low at most 60 cycles
     - passed, tvalid low at most 57 cycles

``make check-point-timing-test`` passed in 5.1 s. A copy of the fixed
sources whose flush runs only while ``m_pt_tready`` is high failed the
waiting pattern first on the presentation rule, at line frame 4, the first
of the ``stripes`` case, where nothing was left to raise ``m_pt_tvalid``
and the consumer never raised ``m_pt_tready``.

Not checked
-----------

The drops are placed from the reference's flushes, so their lengths are
only a lower bound. Inside the workload's line frames a beat comes every
few cycles, and no drop there stays idle for more than 5 cycles before it
turns into a stall. The bench runs at the 1.06 GHz period for both grades,
which changes nothing in a zero-delay RTL run.
