Release 2.0, the earlier releases from clean checkouts
======================================================

Run release-2.0 signed off the revision layouts but not the layouts of
releases 1.0 and 1.1 and their ECO 1 layouts (release 1.2) from clean
clones of the release commit (its section Not run). This run does that.

Two fresh clones of commit 72f9cc6, one per grade, were placed beside the
locked limits and bench, each with an empty build folder and an empty
``HOME``. In the first ``make signoff SIGNOFF_FLAGS="-j 7"`` ran, and in
the second ``make GRADE=1200 signoff SIGNOFF_FLAGS="-j 7"``, side by side
(memory in use read between 20 and 29 GB of 47 GB at seven looks). Beside
them ran only the check tests of the next section, at low priority, and
its two slack-only sign-offs, which started once the first clone had
ended and the second was in its last project checks. Each clone's make
ran from synthesis to the release's GDS, the release's sign-off and every project check,
``check-release-hashes``, then the ECO: synthesis of the patched RTL, the
netlist patch, the ECO layout stage, its sign-off and every project check
on it with the point timing check, and its bus report. The grade's run
built release 1.0's layout and abstract first, in a make of its own, for
its drop-in checks. Both ended with exit status 0, after 8,577 s (2.4 h)
and 8,921 s (2.5 h)::

    SIGNOFF PASS tce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock`` passed in all four, with ``tb/pending`` holding the one row that
this run closes. Without ``--record`` the ``record`` check compared 17
figures of each layout with its committed row in ``runs/signoff.csv``
and passed 17 of 17 on all four: the releases' rows are those of run
release-1.1, the ECO layouts' those of run eco1-signoff. ``goals`` passed
3 of 3 on the releases and 6 of 6 on the ECO layouts, and ``frozen`` 13
of 13 on both ECO layouts. Neither clone's working tree changed.

``make check-release-hashes`` printed ``OK`` for the synthesized netlist
and the final DEF of all four layouts against ``eco/release-1.1.sha256``.
The final DEFs hash as the signed-off ones: 6b658cf8874d... (``tce``),
e5faea87de49... (``tce_eco1``), 4ca0c7570077... (``tce_1200``) and
ca5d006f25cd... (``tce_1200_eco1``).

Every project check passed on all four layouts: scan shift (16 chains;
14,172 flops on the releases, 14,177 on the ECO layouts), four-state,
write-back (25,600 write-backs, at most 5 cycles, bound 8), resets from
four starts, reserved tracks on the DEF and GDS, clock trees in both
modes, SLVT share (14.7% and 16.7%), the coupling bound in both modes,
feed points, abstract M7, and drop-in against release 1.0's abstract
(grade and ECO layouts). On both ECO layouts the point timing check
passed its four patterns on the patched sources, and the bus report
traced 56 hops.

.. list-table::
   :header-rows: 1

   * - Figure (report.json)
     - ``tce``
     - ``tce_eco1``
     - ``tce_1200``
     - ``tce_1200_eco1``
   * - setup at SS, hold at FF (ps)
     - +39.8, +7.0
     - +39.8, +7.0
     - +43.7, +5.9
     - +40.6, +5.9
   * - power (mW)
     - 113.31
     - 113.33
     - 128.39
     - 128.41
   * - clock slew at register pins, TT (ps)
     - 27.8
     - 45.3
     - 23.9
     - 55.2
   * - cells, synthesized / placed
     - 55,077 / 66,898
     - 54,898 / 66,931
     - 56,768 / 69,791
     - 57,760 / 69,824

These equal the figures of run release-1.2 (``doc/release-1.2.rst``).

The commits after 72f9cc6 change the check tests of the next section
(``flow/checks.mk``, ``eco/point_timing.mk``, ``rev2/rev2.mk``), this
record, ``tb/pending`` and the docs; no recipe that ``make signoff`` runs
and no input of a layout.

Check tests on the revisions
----------------------------

The project's ``-test`` targets, which show each check failing on a
broken input, had not been run on the revision layouts in run
release-2.0. They ran here in the working build, on the same layouts
(final DEFs 44e6e806476b... and 2d6884426c67...), one at a time, for both
revisions. Passed on both: ``check-slvt-test``, ``check-scan-test``,
``check-writeback-test``, ``check-tracks-test``, ``check-clocks-test``,
``check-coupling-test``, ``check-feed-points-test``, ``check-dropin-test``,
``check-sram-clock-test``, ``check-sram-gates-test``,
``check-abstract-test``, ``check-handoff-sdc-test``,
``check-liberty-test``, ``trial-route-test`` and ``rev2-tables-test``.

Four failed on both revisions at 72f9cc6, each because the test did not
reach the revision's inputs, not because its check passed a broken one:

- ``check-xprop-test`` and ``check-reset-start-test`` planted their fault
  in a copy of ``rtl/tce_axil.sv`` or ``rtl/tce_accum.sv`` and put it in
  place of that path in the source list; a revision's list names its
  patched copies under ``build/rev2/src/rtl/``, so the simulation ran the
  unbroken sources, passed, and the test failed. Commit 0544ace takes the
  file from the list that the check reads.
- ``check-point-timing-test`` copied ECO 1's sources and read ECO 1's
  design file, which under a revision does not exist. Commit 0544ace
  copies the checked sources, and ``make REVISION=rev2
  rev2-point-timing-test`` runs both planted faults on the revision's.
- ``bus-report-test`` looked in the release's folders. Commit 59c2f2e adds
  ``make REVISION=rev2 rev2-bus-report-test``, with the variables of
  ``rev2-bus-report``.

After the mend all four pass on both revisions: the four-state test ends
with ``s_axil_bvalid unknown in 202 of 397 cycles``, the reset-start test
with ``BENCH FAIL``, the point timing tests with a presentation-rule error
(waiting pattern) and a stall-rule error (drop pattern, the flush count
never loaded), and the bus report test stops on the unknown routing
token, the short slack report and the foreign clk period, and on the
grade also on release 1.0's stations. The bus report test needs a bus
report run: it ran in the working build on a ``signoff run --only slack``
of each revision layout into a folder of its own (530 s and 523 s), and
traced 56 hops on each. ``check-xprop-test``, ``check-reset-start-test``
and ``check-point-timing-test`` were run again on release 1.0 and
``tce_eco1`` after the mend and pass there too; on the grade's ECO layout
the mended point timing test was not run.

Sign-off with --release at the closing commit
---------------------------------------------

With ``tb/pending`` empty (commit 090aa28), two more fresh clones of that
commit beside the locked limits and bench, with empty build folders and
``HOME``, built each revision layout (``make REVISION=rev2 gds`` and
``make GRADE=1200 REVISION=rev2 gds``, 473 s and 405 s) to the final DEFs
that run release-2.0 signed off (44e6e806476b... and 2d6884426c67...).
``signoff run signoff/tce_rev2.toml --release -j 7`` and ``signoff run
signoff/tce_1200_rev2.toml --release -j 7`` then ran side by side, each
into a folder of its own, and both ended in SIGNOFF PASS after about 66
minutes::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tce_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tce_1200_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup, hold and power equal run release-2.0's: +55.5 / +7.7 ps and
64.39 mW on ``tce_rev2``, +41.4 / +5.7 ps and 73.25 mW on
``tce_1200_rev2``. ``.ci/run`` on a third fresh clone of 090aa28, with an
empty ``HOME``, passed 33 steps with 0 failed; its steps took 1,042 s in
all, with these two runs beside it, so that time is not an idle-machine
figure (run ci-release-2.0 is).
