Revision 2 on its RTL, before layout
====================================

``make REVISION=rev2 rev2-function`` ran on the copy that ``make
rev2-src`` builds under ``build/rev2/src`` (release 1.0's RTL with ECO 1's
check and RTL patches and ``rev2/rtl-1-sram-clock-gate.patch``), with the
design file ``designs/tce_rev2.json``. Both revision configurations share
this copy, and the grade's design file differs only in its clock periods.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 16 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 38 s
   PASS  mutants      2 of 2 items passed, 202 s
   formal: designs/tce_rev2.json, 11 of 11 tasks PASS, rc 0, 23 s
   xprop passed: 11 control outputs known in every cycle after reset, 400 clk cycles
   writeback passed: 25600 checked, largest 5 cycles, bound 8, 0 errors
   reset_min from random:1: 18195 point beats compared, 0 mismatches, 0 errors
   reset_min from random:2: 18195 point beats compared, 0 mismatches, 0 errors
   reset_min from random:3: 18195 point beats compared, 0 mismatches, 0 errors
   reset_min from 1: 18195 point beats compared, 0 mismatches, 0 errors
   check-point-timing passed: 4 patterns on build/rev2/src

The locked bench passes unchanged on the revision, with ``FIGURE
pixels_per_cycle 4.0000`` and ``FIGURE points_per_cycle 1.0000``. Sign-off
accepts the kit's clock gate cell in the RTL and simulates it itself. The
project's own simulations take the cell's model from the platform's
Verilog (``SIM_CELL_MODELS``), and the write-back proof reads a free box
of it (``formal/clock_gate_box.sv``), because the macro boxes there ignore
their clock.

The 50 mutants drew four in the changed modules, all caught: a bank gate's
enable stuck at 0 (16), a pair write data bit (18), the gate wrapper's
clock inverted (20) and a grid address bit (23). The survivors were 19,
28, 91 and 107, the four survivors of release 1.2 (``runs/eco1-rtl.rst``):
28 is the same stuck bit of a reciprocal's partial sum that was 27 there,
one place later in a draw that now holds one more mutant ahead of it, and
107 is caught by ``make check-point-timing-test``. None of them is in a module that
revision 2 changes, so the SRAM clock check has no survivor to answer
here. A gate enable tied high, which the bench can't see, is the fault
that ``make check-sram-clock-test`` plants.

The first run of the proof stopped in elaboration, since the RTL now
names the kit's cell. The box was added, and the proof's limit was raised
from 100 to 400 s, because it had run out once on a loaded machine.

Not run here: the mutants with the grade's design file, which would repeat
the same RTL.
