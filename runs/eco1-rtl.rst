ECO 1 on the patched RTL, before layout
=======================================

``make eco-function`` ran on the copy that ``make eco-src`` builds under
``build/eco1/src`` (release 1.0's RTL with ``check-1-point-timing.patch``
and ``rtl-1-flush-until-out.patch``), with the ECO design file
``designs/tce_eco1.json``. Both ECO configurations share this copy, and
the grade's design file differs only in its clock periods, which an RTL
simulation does not use.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 21 s
   PASS  coverage     3 of 3 items passed, 25 s
   PASS  mutants      2 of 2 items passed, 184 s
   formal: designs/tce_eco1.json, 11 of 11 tasks PASS, rc 0, 26 s
   xprop passed: 11 control outputs known in every cycle after reset, 400 clk cycles
   writeback passed: 25600 checked, largest 5 cycles, bound 8, 0 errors
   reset_min from random:1: 18195 point beats compared, 0 mismatches, 0 errors
   reset_min from random:2: 18195 point beats compared, 0 mismatches, 0 errors
   reset_min from random:3: 18195 point beats compared, 0 mismatches, 0 errors
   reset_min from 1: 18195 point beats compared, 0 mismatches, 0 errors
   check-point-timing passed: 4 patterns on build/eco1/src

The locked bench passes unchanged on the patched copy, with ``FIGURE
pixels_per_cycle 4.0000`` and ``FIGURE points_per_cycle 1.0000``. The
mutants passed their bars. The survivors were 19, 27 and 91, as on the
release (``runs/mutants.rst``), and 107, a mutant of the new register: the
load of the flush count stuck off, which the locked bench does not catch.
``make check-point-timing-test`` plants the same fault and the point
timing check fails it on the stall rule (beat 4005, 4 cycles late), so the
point timing check is the better test for it. The sign-off's mutants run
only the configured bench, which does not hold the point timing check, so
107 stays a survivor there.

Not run here: the mutants with the grade's design file, which would repeat
the same RTL.
