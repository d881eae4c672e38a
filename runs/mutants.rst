Mutant survivors
================

The first mutation run of the sign-off command drew 50 mutants and the
bench caught 27 of the 30 drawn over all modules and 19 of the 20 in
control logic, which passes its bars. Four survived:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 11
     - ``tce_tri_dot.sv:73``, bit 0 of the leading-one index stuck at 1
     - caught after the ``random`` run moved to the new ``geometry`` case
   * - 19
     - ``u_tri.u_recip.u_m_delay.q[23]`` stuck at 1
     - survives: ``m`` is normalized, so its bit 23 is 1 for every entry
       that reaches the output, and the mutant changes nothing
   * - 27
     - ``tce_mult.sv:103``, bit 8 of a partial sum in ``u_s2`` stuck at 1
     - survives: the other addend's low 12 bits are zero, so only bit 8
       of the sum can change, and the multiply drops its low 25 bits
   * - 91
     - ``tce_cfg.sv:240``, ``state == WAIT_REQUEST`` stuck at 1
     - survives: it shows only if the request line drops and rises again
       within one table access, at most 3 clk edges, while the shortest
       drop that an AXI4-Lite reset can cause is 6 edges

Survivor 11 needed a dot product below 1,024 or between 2,048 and 4,096,
which the camera of the other cases never gives. The ``geometry`` case has
its own ray grid over the full 21-bit range and plane normals chosen so
that the dot product hits every leading-one index from 9 to 39 on both
signs, zero, values below the clamp of 512, and both ends of every seed
interval. With it the score rose to 28 of 30. Survivors 19, 27 and 91 are
argued above, not proved: the command's own proofs of them did not finish
in their time limit, so they stay listed as survivors in its reports.

Release 2.3 (run release-2.3)
-----------------------------

On release 2.3's sources the sign-off command's mutation run, in the
``--record`` runs of both grades, passed its bars with survivors 19, 28
and 91, which are the survivors 19, 27 and 91 above under the numbers of
the revision's draw, and a new one:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Outcome
   * - 92
     - ``tce_peak_queue.sv:69``, ``write_turn || !read_wanted`` stuck at
       1, so every waiting write takes the store's slot ahead of reads
     - survives the locked bench. ``make REVISION=rev2
       rev2-point-stream-writes-first`` plants it in a copy of the sources,
       where ``dense_second`` fails the drain rule: ``m_pt_tvalid`` is low
       in cycle 133,933 while the oldest queued pair was written 88 cycles
       before, against a limit of 78. The other seven point stream
       patterns pass on the copy.

The planted fault is caught in one cycle of 20,407, 10 cycles past the
limit. The write turns come at most every second cycle, so a pair seldom
waits in the staging while a read wants the slot, and the dense patterns
barely reach the case. A stronger input, a dense burst right after a
stall with pairs queued in the store, was not tried. Both engines of the
point timing bench carry the planted fault, so the stall rule, which
compares them, can't see it.
