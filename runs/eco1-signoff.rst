ECO 1 sign-off on the working build
===================================

``make eco-signoff SIGNOFF_FLAGS=--record`` and ``make GRADE=1200
eco-signoff SIGNOFF_FLAGS=--record`` ran side by side on commit 43d72b4, on
the build in which both releases had been rebuilt to release 1.1's
netlists and final DEFs (``make check-release-hashes`` passes for both).
Each ran the ECO's synthesis, patch, layout stage, final stage and GDS
where their inputs had changed, then ``signoff run`` on the ECO
configuration, then every project check on the ECO's folders. Both
sign-off runs took about 60 minutes::

    SIGNOFF PASS tce_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_1200_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` was not applicable because ``--record`` wrote the first rows of
``tce_eco1`` and ``tce_1200_eco1`` in ``runs/signoff.csv``. ``lock``
compared the copies of both ECO limits. The ``frozen`` check passed 13 of
13 items on each, with ``except`` allowing the removed cells (14 and 16)
and the five new registers on the clock tree, and the goals held
``cells_moved`` at 0, ``cells_added`` at 47 and 49 and ``nets_rerouted``
at 135 and 123. ``equiv`` and ``rtl`` proved each layout equal to the
patched RTL's netlist and RTL.

.. code-block:: text

   tce_eco1       figures: setup_slack_ns=0.039805 hold_slack_ns=0.006987 power_mw=113.33 ir_drop_pct=0.90
                  cells_added=47 cells_removed=14 cells_resized=0 cells_moved=0 nets_rerouted=135
   tce_1200_eco1  figures: setup_slack_ns=0.040584 hold_slack_ns=0.00591 power_mw=128.41 ir_drop_pct=1.02
                  cells_added=49 cells_removed=16 cells_resized=0 cells_moved=0 nets_rerouted=123

Project checks on the ECO layouts, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - ``tce_eco1``
     - ``tce_1200_eco1``
   * - ``check-scan``
     - 16 chains, 14,177 flops
     - 16 chains, 14,177 flops
   * - ``check-xprop``, ``check-writeback``, ``check-reset-start``
     - pass, write-back at most 5 cycles
     - pass, write-back at most 5 cycles
   * - ``check-tracks``
     - DEF and GDS pass
     - DEF and GDS pass
   * - ``check-clocks``
     - pass, worst slew 45.8 ps at TT
     - pass, worst slew 54.8 ps at TT
   * - ``check-slvt``
     - 14.7%
     - 16.7%
   * - ``check-coupling``, setup / hold under the bound
     - +10.9 / +2.2 ps
     - +2.5 / +0.6 ps
   * - ``check-feed-points``
     - match
     - match
   * - ``check-dropin`` against release 1.0's abstract
     - pass
     - pass
   * - ``check-point-timing``
     - 4 patterns pass
     - 4 patterns pass

In the grade's run the bus report stopped with ``has no single generated
part 'source tce_1200_eco1'``: the target wrote under the ECO's own name,
for which the bus plan has no part. It now writes under the release's
parts of a copy, and ``make GRADE=1200 eco-bus-report`` then ran and
changed only slack figures. The hand-off views of both layouts were
written and passed their checks in ``make eco-handoff``. Its integration
tables stopped on the grade, whose scan table no longer matches release
1.0's, and on release 1.0 they ran and differ from the committed notes in
the ``clk`` sink counts and insertion delays, port timing and one scan
chain. Neither document is rewritten yet (``tb/pending``).

The ECO's own tests ran on the same build afterwards and passed:
``make eco-layout-test`` stopped the stage on a start cell shifted by one
site ("moved or changed: u_tri.advance$_DFF_P_", "1 start cells moved or
changed"), ``make check-eco-patch-test`` refused the broken netlist on
both releases (hold buffers ``hold13303`` and ``hold16063``, and
``hold15863``, ``hold20883`` and ``hold19962``, would have gone), and
``make check-eco-patch-empty`` gave 0 changed endpoints, cells and nets
on both.

Then ``signoff run signoff/tce_eco1.toml --release`` and ``signoff run
signoff/tce_1200_eco1.toml --release`` ran side by side on the same build
(commit 1f57fc8), each in about 62 minutes, with ``record`` comparing 17
figures with the rows that the first runs wrote::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tce_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tce_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run: the whole of ``make signoff`` for both grades from a clean
checkout, which release 1.2 needs.
