Release 2.1, the point stream mend before layout
=================================================

Three faults of the point stream were shown by new patterns of the point
timing check (PS-1 to PS-3 in ``doc/design_review.rst``). Revision 2's
sources gained ``rev2/check-2-point-stream.patch`` (the patterns, a drain
rule and their make rules in ``rev2/point_stream.mk``) and then
``rev2/rtl-2-point-stream.patch`` (the mend). This record holds the runs
on the sources of commit 1756589, in a working build.

Cause and fix
-------------

The peak queue's single-port macro gave the slot to a write whenever the
staging was more than half full. A line frame with more than one pair
every two cycles kept it so, the reads that one point per cycle needs got
one slot in three, and the ingest went on admitting words until the whole
queue was nearly full. The mend serves reads first, holds the waiting
pairs in a staging buffer of 32 pairs and admits a line word only while the
staging alone has room for every pair still on its way. Nine line words
are in flight at most at full rate in the locked bench's workload run,
which needs 21 free places.

ECO 1's flush counted its 31 owed advances down on every advance, so an
advance that a new entry made anyway could pay one while a stall held the
flush. The mend counts only advances without a new entry.

Releases 1.0 and 1.1 still end a flush at the next frame's first entry.
They are not mended and no longer offered for use.

Point timing check
------------------

Each pattern runs one stripe on the engine under test beside a reference
engine with ``m_pt_tready`` high. The new drain rule requires
``m_pt_tvalid`` high in every cycle with ``m_pt_tready`` high once the
oldest queued pair has waited more than 78 cycles (twice the 39 cycles
from the packer's write to the port).

``make REVISION=rev2 rev2-point-timing`` on the mended sources passed all
nine patterns::

    point timing dense_third passed: 13650 beats, 0 stall cycles; stall rule: 0 beats late; presentation rule: tvalid low in at most 57 cycles of 96 (reference 57); drain rule: tvalid low in 0 of 0 cycles (reference 0 of 0); 0 mismatches
    point timing dense_second passed: 20474 beats, 0 stall cycles; stall rule: 0 beats late; presentation rule: tvalid low in at most 57 cycles of 96 (reference 57); drain rule: tvalid low in 0 of 0 cycles (reference 0 of 0); 0 mismatches
    point timing stall_flush passed: 1283 beats, 1283 stall cycles; stall rule: 0 beats late; presentation rule: tvalid low in at most 57 cycles of 96 (reference 57); drain rule: tvalid low in 0 of 0 cycles (reference 0 of 0); 0 mismatches
    check-point-timing passed: 9 patterns on build/rev2/src

``make REVISION=rev2 rev2-point-stream-unmended`` ran the same patterns on
a copy without the mend, and ``rev2-point-stream-released`` on the
released RTL with the check patches alone. Both passed, which means that
each pattern failed its rule there::

    point timing dense_third failed: ... presentation rule: tvalid low in at most 343 cycles of 96 (reference 343); drain rule: tvalid low in 1989 of 15528 cycles ...
    point timing dense_second failed: ... drain rule: tvalid low in 2009 of 22441 cycles ...
    point timing stall_flush failed: ... stall rule: 2 beats late, first beat 4 by 3 cycles, worst beat 4 by 3 ...
    point timing frame_end_drop failed: ... stall rule: 26 beats late, first beat 923 by 20 cycles, worst beat 925 by 40; presentation rule: tvalid low in at most 164 cycles of 96 (reference 124) ...
    point timing register_traffic failed: ... presentation rule: tvalid low in at most 155 cycles of 96 (reference 155) ...

.. list-table:: Dense line frames, ``m_pt_tready`` high
   :header-rows: 1

   * - Figure
     - ``dense_third`` unmended
     - ``dense_third`` mended
     - ``dense_second`` unmended
     - ``dense_second`` mended
   * - points a cycle with a pair queued
     - 0.867
     - 0.996
     - 0.907
     - 0.998
   * - points a cycle while line frame 0 comes in
     - 0.661
     - 0.994
     - 0.745
     - 0.996
   * - points in the 1,000 cycles after line frame 0
     - 668
     - 1,000
     - 1,000
     - 1,000
   * - ``m_pt_tvalid`` low before the ``m_pt_tlast`` beats (cycles)
     - 343, 0, 57, 57
     - 0, 0, 57, 57
     - 0, 0, 57, 57
     - 0, 0, 57, 57
   * - longest run of ``m_pt_tvalid`` low with a pair queued (cycles)
     - 48
     - 38
     - 1,250
     - 38
   * - pixels a cycle over the two dense frames
     - 3.528
     - 3.008
     - 2.222
     - 2.005

The 38 cycles are the pipeline's fill before the first point. The four
old patterns pass on the mended sources with the drain rule too, the
workload with ``m_pt_tvalid`` never low in the 2,021 cycles where it
applied. ``make REVISION=rev2 rev2-point-timing-test`` passed: the flush
count never loaded fails ``drop`` on the stall rule (29 beats late), and
a flush that runs only while ``m_pt_tready`` is high fails ``waiting`` on
the presentation rule. ``make check-point-timing`` passed its four
patterns on ECO 1's unchanged bench.

Two changes of the bench came with the mend. The drop pattern aimed its
idle-flush drops at the last flush that it saw after a row start, which
on the mended RTL is sometimes a later run of three beats, so only 30 of
48 drops crossed a flush. It now aims at the first flush after a row
start that is not a frame end's (48 of 48 on both copies). In
``stall_flush`` the engine under test sends beats 10, 12 and 13 before the
reference, which the stall rule allows, and the bench had compared them
with entries not yet filled. The first engine to send a beat now sets its
expected value, and a flipped bit in either engine's beat, first or
second, was seen to fail the compare.

RTL checks
----------

On the mended sources of commit f1695cc, before the two bench changes,
``make REVISION=rev2 rev2-function`` passed lock, design, the locked bench
(16 runs, ``FIGURE pixels_per_cycle 4.0000`` and ``FIGURE
points_per_cycle 1.0000``), coverage, and mutants at 28 of 30 and 19 of
20 (survivors 19, 28 and 91, none in a changed module), the write-back
proof (11 of 11 tasks), the four-state run, 25,600 write-backs at most 5
cycles apart and the resets from four starts. Its point timing step
failed on the drop pattern's own count, which the first bench change
mends. ``make REVISION=rev2 check-sram-clock`` passed its four runs. Synthesis gave
59,408 cells with 16,368 registers at 1.06 GHz (54,945 and 14,181
before) and 60,823 cells on the grade.

Noticed and left alone
----------------------

- A flush that ends when the pipeline empties leaves its count at 31, so
  the first entries after an idle flush are moved by owed advances with
  holes between them. Both engines do it, no rule is broken, and the
  patterns pass.
- The drain rule looks into the engine's queue by its instance name.
- ``dense_second`` can't fail the presentation rule on the unmended RTL:
  its queue fills in the first 1,250 cycles and the throttled input then
  keeps the output going through the frame's end.
- The figures of the released RTL stay below those first reported (beats
  47 and 66 cycles late, 216 low cycles), since with a steady input a
  flush after 24 idle cycles caps them.
