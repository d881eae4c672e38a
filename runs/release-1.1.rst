Release 1.1, both grades from one clean checkout
================================================

A fresh clone of commit e31ca65 was placed beside the locked limits and
bench, with an empty build folder (a link to its own folder under
``/var/cache``) and an empty ``HOME``. In it ``make gds handoff`` built
release 1.0's layout and views, and then ``make signoff`` (release 1.0, no
grade) and ``make GRADE=1200 signoff SIGNOFF_FLAGS=--record`` ran side by
side, each from synthesis to GDS, then the sign-off and every project
check. Both ended with exit status 0. Release 1.0's views took 8 minutes
and its sign-off 68, and the grade's whole run 73, with the two sharing the
machine::

    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` was judged in both and passed, with ``tb/pending`` empty. The
``record`` check of release 1.0 compared its figures with the rows of
``tce`` in ``runs/signoff.csv`` and passed. The grade's ``--record`` wrote
rows of ``tce_1200`` equal to those of run grade-1200-signoff, so the
committed file did not change. Release 1.0's final DEF differs from that of
run signoff-fifth only in the pins' FIXED status, and every figure of its
sign-off is the same. The grade's final DEF is that of run
grade-1200-signoff (SHA-256 beginning 4ca0c7570077).

Then ``make check-abstract trial-route check-handoff-sdc check-liberty``
ran for release 1.0, and ``make GRADE=1200 handoff check-abstract
trial-route check-handoff-sdc check-liberty check-dropin`` for the grade.
All passed, and ``drop-in: pass`` held the grade's abstract (die, 359 pins
and 531 rectangles, obstructions by layer) and its 319 VDD and 348 VSS
feed points to release 1.0's.

On that build ``signoff run signoff/tce_1200.toml --release`` and
``signoff run signoff/tce.toml --release`` ran side by side, and each ended
in SIGNOFF PASS with the release flag set and every release bar met, in
about 70 minutes::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tce_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared 17 figures of each with ``runs/signoff.csv``, under
``tce_1200`` and ``tce``, and every one was within its bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 1.2 GHz grade
   * - ``clk`` period timed by every project check
     - 943 ps
     - 833 ps
   * - setup slack SS / TT / FF (ps)
     - 39.8 / 182.4 / 228.4
     - 43.7 / 140.0 / 174.2
   * - hold slack SS / TT / FF (ps)
     - 22.9 / 12.9 / 7.0
     - 24.5 / 14.5 / 5.9
   * - coupling bound, setup SS / hold FF, tracks empty (ps)
     - 30.5 / 2.2
     - 2.5 / 2.2
   * - coupling bound, setup SS / hold FF, chip wires (ps)
     - 30.1 / 3.2
     - 3.8 / 1.0
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - clock skew, port skew (ps)
     - 43.1, 19.8
     - 39.5, 23.7
   * - ``axil_clk`` against ``clk`` at the crossing registers, SS
     - 38.6 ps after
     - 1.1 ps before
   * - IR drop VDD, VSS
     - 0.69%, 0.90%
     - 0.78%, 1.02%
   * - power (mW), of it macros
     - 113.3, 102.7
     - 128.4, 116.1
   * - cells synthesized, placed
     - 55,077, 66,898
     - 56,768, 69,791
   * - SLVT share
     - 14.7%
     - 16.7%
   * - scan chains
     - 16, 14,172 flops, every chain shifts
     - the same
   * - write-back distance, full-rate workload
     - 5 cycles in every bank, bound 8
     - the same

The integration tables and the bus plan were regenerated from this build
of both grades (``make integration-tables`` and ``make bus-report``, each
also with ``GRADE=1200``).

CI ran on fresh clones of e31ca65 and of f176ee3 with an empty ``HOME``
and passed both times, ``ci: 22 passed, 0 failed``, in 21 minutes on
f176ee3 with the two release runs beside it.

Commit f176ee3 keys the grade's wire estimate on the configuration's name
in place of the clock period, because ``check-coupling-test`` times the
grade at 600 ps and the setting knew only 943 and 833 ps. Both grades
rebuilt from f176ee3 give the synthesized netlists and final DEFs of this
run byte for byte. The later commits change only reports and documents.

The project's ``-test`` targets, which show each check failing on a broken
input, were not run in the clone. They ran in the working tree on the same
layouts. For the grade, ``make GRADE=1200 checks-test check-period-test
check-dropin-test formal-test`` passed every case but
``check-coupling-test``, which stopped on the unknown 600 ps key above, and
passed once it was fixed. For release 1.0, ``check-coupling-test`` and
``check-period-test`` passed on f176ee3. The other -test targets of
release 1.0 were not run again in this release.
