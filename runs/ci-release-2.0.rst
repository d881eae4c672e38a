CI on the release 2.0 commit
============================

``.ci/run`` ran on a fresh clone of commit 2e3b1b1 with an empty ``HOME``
and the machine otherwise idle. It ended with ``ci: 33 passed, 0 failed``
in 915 s (15.3 minutes), under the 20 minutes that CI must keep, against
1,054 s on 62d245d (``runs/ci-rev2.rst``). Its steps are those of that
run. The lock check read the one open row of ``tb/pending`` and passed.

.. code-block:: text

   model passed in 4 s
   function passed in 181 s
   formal passed in 29 s
   xprop passed in 2 s
   writeback passed in 3 s
   reset-start passed in 7 s
   release-netlists passed in 49 s
   grade-function passed in 2 s
   grade-formal passed in 28 s
   grade-xprop passed in 2 s
   grade-writeback passed in 2 s
   grade-reset-start passed in 9 s
   eco-sources passed in 2 s
   eco-function passed in 17 s
   eco-grade-lock passed in 2 s
   eco-point-timing passed in 11 s
   eco-tables-test passed in 3 s
   rev2-sources passed in 1 s
   rev2-function passed in 26 s
   rev2-grade-lock passed in 6 s
   rev2-sram-clock passed in 23 s
   tce_rev2-flow passed in 52 s
   tce_rev2-scan passed in 8 s
   tce_rev2-slvt passed in 8 s
   tce_rev2-equivalence passed in 27 s
   tce_rev2-sram-gates passed in 8 s
   tce_rev2-early passed in 141 s
   tce_1200_rev2-flow passed in 53 s
   tce_1200_rev2-scan passed in 15 s
   tce_1200_rev2-slvt passed in 9 s
   tce_1200_rev2-equivalence passed in 27 s
   tce_1200_rev2-sram-gates passed in 8 s
   tce_1200_rev2-early passed in 147 s

A first try of the same run cleared the whole environment rather than
``HOME`` alone, lost the platform's path and failed 14 steps. It does not
count.
