Revision 3 sign-off in the working build
========================================

Run rev3-signoff-first signed off two pairs of layouts in the working
build: those of commit d1600a5, with each SRAM clock gate at its macros'
channel, and those of commit d98933f, with the gates at the head of their
branches. Each pair ran with ``signoff run signoff/tce_rev3.toml -j 7`` and the
same for ``tce_1200_rev3``, side by side (2,982 and 3,010 s), and then
the project checks one by one with ``make [GRADE=1200] REVISION=rev3``.
Releases 1.0 to 2.0 were rebuilt in the same build with the shared
scripts of this commit (``make REVISION=rev3 check-release-hashes-all``,
exit 0 in 338 s after an earlier full rebuild of 1,751 s): every netlist
and final DEF in ``eco/release-1.1.sha256`` compared OK.

Sign-off, gates at the channel (d1600a5)
---------------------------------------

Both runs ended in ``SIGNOFF FAIL``, with 27 checks passed and two failed
on each::

    FAIL  goals        5 of 6 items passed
            fail power_mw: 64.909 (at most 64.64)
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tce_rev3: run once with --record, and commit it

    FAIL  goals        5 of 6 items passed
            fail power_mw: 74.27 (at most 73.53)

``record`` needs the rows that release 2.1's ``--record`` runs will write.
The power goal is missed: the SRAM clock branches switch in every cycle
ahead of their gates and add 0.66 and 0.84 mW of clock power
(``doc/rev3.rst``). Every other check passed, among them slack
(setup +24.3 and +54.3 ps at SS, hold +9.3 and +3.6 ps at FF), clocks,
electrical, parasitics, equiv, rtl, bench, coverage, mutants, gatesim,
drc, lvs, ir (0.70 and 0.90%) and the other goals (cells 64,148 and
69,547, cell area 10,613 and 11,176 um2).

A first pair of runs on commit 79101f9 was stopped after 20 minutes: the
branch nets had the names of their buffers, sign-off's netlist reader
refused a cell and a wire of one name (power and ir ended in errors), and
97 branch nets had no parasitics, which put the SRAM clocks early in its
timing and a read 0.7 ps short of hold at SS.

Sign-off, gates at the head of their branches (d98933f)
-------------------------------------------------------

``tce_rev3`` passed 28 checks and failed only ``record``: the power goal
holds at 64.629 mW (at most 64.64). ``tce_1200_rev3`` passed 27 and failed
``record`` and the power goal::

    FAIL  goals        5 of 6 items passed
            fail power_mw: 73.9 (at most 73.53)

Setup +32.2 and +42.1 ps at SS, hold +9.6 and +5.0 ps at FF, cells 64,439
and 69,676, cell area 10,679 and 11,253 um2, IR drop 0.46 and 0.63%
(3,051 and 3,060 s, side by side).

Project checks
--------------

The table gives the checks on the first pair. On the second pair
``check-spares``, ``check-sram-gates``, ``check-scan``, ``check-tracks``,
``check-slvt`` (15.8% and 24.6%), ``check-clocks`` (38.0 and 40.9 ps at
TT), ``check-coupling`` (+20.1 / +3.9 ps and +19.6 / +4.2 ps on
``tce_rev3``, +20.3 / +3.1 ps and +22.4 / +4.3 ps on the grade),
``check-feed-points`` and ``check-dropin`` passed, and
``check-hold-targets`` failed on both: 2,491 hold buffers against 2,347
and 4,274 against 3,851, with 66 and 184 at SRAM inputs. The RTL checks
were not run again; the RTL and netlists did not change.

.. list-table::
   :header-rows: 1

   * - Check
     - ``tce_rev3``
     - ``tce_1200_rev3``
   * - ``check-rev3-netlist``
     - pass (8653420cc05e)
     - pass (2e16a9d9bc98)
   * - ``check-spares``
     - pass, 8 of 8 properties
     - pass, 8 of 8 properties
   * - ``check-hold-targets``
     - pass: 2,310 of at most 2,347; 44 of at most 357 at SRAM inputs
     - FAIL: 4,326 of at most 3,851; 125 of at most 465 at SRAM inputs
   * - ``check-scan``
     - pass, 16 chains, 14,177 flops
     - pass
   * - ``check-xprop``, ``check-writeback``, ``check-reset-start``
     - pass
     - pass
   * - ``check-sram-clock``, ``check-sram-gates``, ``rev2-point-timing``
     - pass
     - pass
   * - ``check-tracks``, ``check-clocks``, ``check-slvt``
     - pass (37.9 ps at TT, 10.3% SLVT)
     - pass (44.1 ps, 22.2%)
   * - ``check-coupling``
     - pass: +4.9 / +3.2 ps tracks empty, +5.6 / +4.0 ps chip wires
     - pass: +35.7 / +3.1 ps, +36.2 / +4.2 ps
   * - ``check-feed-points``, ``check-dropin``
     - pass
     - pass
   * - ``sram-window-test``
     - pass: stops on a delayed bank clock and on a moved window
     - not run
   * - ``rev2-bus-report``
     - not run
     - not run

``check-hold-targets`` first passed on the grade as well: its recipe piped
the classifier into ``tee``, which hid the exit status. Fixed in 2641fcc,
it fails as it should.

Not run: ``rev2-bus-report`` for revision 3, ``check-spares-test``,
``check-scan-test`` and ``check-hold-targets-test`` on the final layouts
of this commit (they ran on earlier layouts of the same scripts), and
``make signoff`` as one target.
