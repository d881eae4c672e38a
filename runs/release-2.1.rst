Release 2.1, both revision 2 layouts with the point stream mend
=================================================================

Layouts
-------

Both grades were laid out from synthesis of the mended sources, each in a
fresh clone placed beside the locked limits and bench, with an empty build
folder and an empty ``HOME``: ``tce_1200_rev2`` at commit 935e49d and
``tce_rev2`` at commit 923c1e8. The two commits differ only in the routed
repair's keeping of its best round, which only acts when a layout reaches
the last round with a miss.

The routed repair did not converge as on release 2.0. On the mended
layouts global routing overflowed in 418 (``tce_rev2``) and 381 places
against 199 on release 2.0's ``tce_rev2``, most of them over and between
the south banks, where the placer had moved ridge and accumulate logic to
make room for the staging buffer beside the queue. In every round the
repair routed the whole layout again, first on the old guides (which left
up to 228 violations) and then on a new global route, and each such route
moves the coupling of many nets by some ps, so the bound drifted from
round to round. (Correction, run release-2.1b: this record first said
that every round's incremental route of the repaired nets had left
shorts. The logs show that it ended clean in every round but round 2 of
``tce_rev2``, which left 42 violations and 37 and 43 after the retries.
The router writes its report after every run, empty where it leaves
none, and the repair took the empty report for violations.)

.. code-block:: text

   tce_1200_rev2
   round 1: setup 30.1 ps, hold -2.4 ps, 0 slew or load violations; bound setup 20.5 ps, hold -16.8 ps
   round 2: setup 38.2 ps, hold 8.2 ps, 0 slew or load violations; bound setup -45.9 ps, hold -20.9 ps
   round 3: setup 38.5 ps, hold 8.1 ps, 0 slew or load violations; bound setup -31.5 ps, hold -0.5 ps
   round 4: setup 38.7 ps, hold 7.9 ps, 0 slew or load violations; bound setup 28.4 ps, hold -3.1 ps
   round 5: setup 38.7 ps, hold 8.1 ps, 0 slew or load violations; bound setup 26.8 ps, hold -0.5 ps
   round 6: setup 38.7 ps, hold 6.8 ps, 0 slew or load violations; bound setup 13.4 ps, hold -2.7 ps
   round 7: setup 38.9 ps, hold 8.1 ps, 0 slew or load violations; bound setup 17.8 ps, hold -1.5 ps
   round 8: setup 38.7 ps, hold 8.1 ps, 0 slew or load violations; bound setup 13.4 ps, hold 0.4 ps

   tce_rev2
   round 1: setup 54.3 ps, hold 8.3 ps, 2 slew or load violations; bound setup -67.3 ps, hold -30.5 ps
   round 2: setup 56.0 ps, hold 6.8 ps, 3 slew or load violations; bound setup 4.3 ps, hold -14.6 ps
   round 3: setup 55.4 ps, hold 6.7 ps, 3 slew or load violations; bound setup 37.3 ps, hold -3.2 ps
   round 4: setup 55.8 ps, hold 8.4 ps, 2 slew or load violations; bound setup 41.9 ps, hold 1.2 ps
   round 5: setup 55.0 ps, hold 8.1 ps, 0 slew or load violations; bound setup 1.0 ps, hold -2.3 ps
   round 6: setup -73.8 ps, hold 9.2 ps, 2 slew or load violations; bound setup -222.8 ps, hold 0.8 ps
   round 7: setup 54.6 ps, hold 8.0 ps, 6 slew or load violations; bound setup 31.2 ps, hold -1.5 ps
   round 8: setup 47.5 ps, hold 8.6 ps, 1 slew or load violations; bound setup -3.2 ps, hold -0.3 ps
   round 9: setup 48.1 ps, hold 8.7 ps, 1 slew or load violations; bound setup -78.7 ps, hold -1.6 ps
   round 10: setup 42.6 ps, hold 7.7 ps, 1 slew or load violations; bound setup 15.3 ps, hold -0.5 ps
   round 5 kept

The grade met every figure in round 8 and stopped there. ``tce_rev2``
never did: round 4 met them all but left two slew or load violations, and
the round that repaired those routed the layout anew and lost the bound's
hold. The repair kept round 5, the best round without slew or load
violations, which misses hold at FF under the coupling bound by 2.3 ps.
The hold fix stage (``flow/hold_fix.tcl``, added after these runs) put
one buffer at each of the 8 ends that miss and routed the 18 touched nets
again, and took its fix back. (Correction, run release-2.1b: this record
first said that the router had left violations. It had left none, and
the stage read its empty report as violations; with the fix the bound's
setup fell to -2.4 ps and its hold stayed at -0.1 ps, so the stage would
have taken it back all the same.) Both grades' filled layouts with that stage in the flow are
byte for byte those of the clones (``6_1_fill.odb``, checked in the
working build at commit e604795), and the grade's routed repair with the
round keeping of 923c1e8 ended in the same round 8 as at 935e49d.

Sign-off
--------

``make REVISION=rev2 signoff`` in each clone was first given
``SIGNOFF_FLAGS="--record --release -j 6"``. The command refused the pair
(``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``), and the make went on through every project
check. ``signoff run signoff/NAME.toml --record -j 6`` then ran by itself
in each clone, into the folder that the make names::

    SIGNOFF PASS tce_1200_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both wrote their 15 rows into the clone's ``runs/signoff.csv``, which are
committed. The ``--release`` runs have not been made for release 2.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce_rev2`` 2.0
     - ``tce_rev2`` 2.1
     - ``tce_1200_rev2`` 2.0
     - ``tce_1200_rev2`` 2.1
   * - Setup slack at SS, hold slack at FF
     - +55.5 ps, +7.7 ps
     - +63.8 ps, +7.6 ps
     - +41.4 ps, +5.7 ps
     - +41.4 ps, +7.3 ps
   * - Coupling bound with the tracks empty, setup SS / hold FF
     - +39.2 ps, +1.4 ps
     - +1.6 ps, -2.3 ps (missed)
     - +23.1 ps, +0.5 ps
     - +13.4 ps, +0.4 ps
   * - Coupling bound with the chip wires, setup SS / hold FF
     - +38.3 ps, +2.1 ps
     - +1.0 ps, -1.5 ps (missed)
     - +23.5 ps, +1.9 ps
     - +15.5 ps, +1.6 ps
   * - Power on the workload at SS, in the macros
     - 64.4 mW, 54.0 mW
     - 65.5 mW, 54.0 mW
     - 73.3 mW, 60.9 mW
     - 74.2 mW, 60.9 mW
   * - Static IR drop, worst rail
     - 0.46%
     - 0.46%
     - 0.53%
     - 0.52%
   * - Clock slew at TT at the register pins, by sign-off
     - 25.2 ps
     - 28.8 ps
     - 26.2 ps
     - 25.0 ps
   * - ``clk`` arrival at SS, register skew
     - 310.0 ps, 42.6 ps
     - 317.8 ps, 46.3 ps
     - 309.8 ps, 52.2 ps
     - 316.3 ps, 37.4 ps
   * - Cells synthesized, placed
     - 54,927, 66,096
     - 59,428, 72,048
     - 57,508, 71,828
     - 60,454, 75,544
   * - Cell area
     - 10,755 um2
     - 12,026 um2
     - 11,310 um2
     - 12,252 um2
   * - SLVT share
     - 15.8%
     - 18.0%
     - 21.8%
     - 16.3%
   * - Scan
     - 16 chains, 14,177 flops
     - 16 chains, 16,364 flops
     - 16 chains, 14,177 flops
     - 16 chains, 16,364 flops
   * - Excepted endpoints, exceptions
     - 16, 8
     - 1,611, 10
     - 16, 8
     - 1,611, 10
   * - Throughput
     - 4.0 pixels and 1.0 points a cycle
     - the same
     - the same
     - the same

Project checks
--------------

Every check that ``make REVISION=rev2 signoff`` runs passed on the grade,
and every one but the coupling bound on ``tce_rev2``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - ``check-release-netlists``
     - releases 1.0 to 1.2: 4 of 4 OK
     - the same
   * - ``check-scan``
     - 16 chains, 16,364 flops, every chain shifts
     - the same
   * - ``check-xprop``, ``check-writeback``, ``check-reset-start``
     - pass; write-back at most 5 cycles (bound 8); resets from four starts
     - the same
   * - ``check-tracks``
     - pass on the DEF and GDS
     - pass
   * - ``check-clocks``
     - pass in both modes; 42.0 ps worst clock pin slew at TT
     - pass; 45.5 ps
   * - ``check-slvt``
     - 18.0%
     - 16.3%
   * - ``check-coupling``
     - **fails**: hold at FF -2.3 ps with the tracks empty, -1.5 ps with
       the chip wires (setup +1.6 and +1.0 ps)
     - pass: setup +13.4 and +15.5 ps, hold +0.4 and +1.6 ps
   * - ``check-feed-points``, ``check-dropin``
     - pass
     - pass
   * - ``check-sram-clock``, ``check-sram-gates``
     - pass, 18 of 18 macros
     - pass
   * - ``rev2-point-timing``
     - 9 of 9 patterns
     - the same
   * - ``rev2-bus-report``
     - ran after the sign-off: first stopped (below), then exit 0 with 58
       hops on 31 declared buses
     - ran after the sign-off, exit 0

The bus report of ``tce_rev2`` first stopped on three register hops just
over 200 um that no bus declared: ``u_cfg.min_contrast`` to
``u_accum.min_contrast_q`` (203.8 um) and ``u_tri.u_entry.position`` to
``u_tri.u_cell.px1`` and to the tag delay line (201.9 and 201.5 um).
``flow/bus_report.py`` now declares both, as buses that a layout lists
where they run over 200 um.

The reset pins
--------------

The final stage timed each reset pin through its synchronizer to the gated
ports at SS and FF, and sign-off's ``slack`` check timed the same paths:

.. list-table:: Reset pin to gated port at SS, arrival against the bound (ps)
   :header-rows: 1

   * - Path
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - ``rst_n`` to ``s_pix_tready``
     - 290.7 of 473
     - 254.2 of 363
   * - ``rst_n`` to ``m_pt_tvalid``
     - 332.6 of 518
     - 313.4 of 408
   * - ``axil_rst_n`` to the AXI4-Lite outputs, worst
     - 363.6 of 1,131
     - 325.9 of 911

Before the layouts, sign-off's ``sdc``, ``constrained``, ``exceptions``
and ``slack`` checks ran on release 2.0's ``tce_rev2`` layout with the new
constraints, and passed. The timer's setting reached sign-off through the
SDC (``set sta_preset_clear_arcs_enabled 1`` in its effective SDC), and
its timing tables held the paths, for example ``rst_n`` to
``s_pix_tready`` with 162 ps of slack there.

Releases 1.0 to 2.0
-------------------

A fresh clone of commit a261259 ran ``make REVISION=rev3
check-release-hashes-all`` from an empty build folder (1,372 s). It
rebuilt both releases, both ECO 1 layouts and both release 2.0 layouts,
and all twelve synthesized netlists and final DEFs compared ``OK`` with
``eco/release-1.1.sha256``. At the current commit, CI synthesizes releases
1.0 to 1.2 and compares their netlists.

Not run
-------

- ``signoff run ... --release`` on both layouts.

Hand-off views
--------------

``make REVISION=rev2 handoff check-abstract trial-route check-handoff-sdc
check-liberty``, and the same with ``GRADE=1200``, ran in the clones after
the sign-off. On the grade ``check-handoff-sdc`` first failed: the
functional SDC did not read (``invalid command name "-from"``), because
the writer's copy dropped repeated lines and the three reset bounds begin
with the same line. ``flow/write_sdc.tcl`` now drops only repeated
one-line commands (commit bc46b73), and with it copied into both clones
every check passed on both layouts: abstract M7, trial route with 0
violations, both modes' SDC and the Liberty views. ``check-liberty``
lists the reset group's setup slack through the SS view as 389.4 ps on
the grade against 94.6 ps flat, and 478.6 against 182.3 ps on
``tce_rev2``, so the views read the reset paths to the gated ports about
295 ps short. The check fails only on a negative slack or a missing
figure, so it passes, and the integration notes tell the chip.

Integration figures
-------------------

``make GRADE=1200 REVISION=rev2 rev2-tables`` and then ``make
REVISION=rev2 rev2-tables`` ran in the clones, the second on the first's
``doc/rev2_integration.rst``. The first stopped at first on the hand-off
SDC's ``set sta_preset_clear_arcs_enabled 1``, which the writer keeps and
the table script did not read. The script now reads that line, and both
parts were written: 10 of 16 parts differ from their release's on each
layout, among them the budgets and port slack with the reset bounds.
