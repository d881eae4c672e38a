Revision 2, first layouts and sign-off
======================================

Both revision configurations were built from synthesis with ``make
REVISION=rev2 gds`` and ``make GRADE=1200 REVISION=rev2 gds`` at 4
threads, then signed off with ``signoff run signoff/tce_rev2.toml`` and
``signoff run signoff/tce_1200_rev2.toml`` into the folders that ``make
signoff`` uses. The layout scripts are those of commit d8d73a1 but for the
stop past 25 ps at the end of the gated-SRAM hook-up, which came after the
layouts and changes nothing in them (see Repeat below).

Clock tree stage
----------------

Three versions of the hook-up ran before this one. Each gate fed from the
leaf's input net beside its macros' buffers clocked the SRAMs 17 to 29 ps
late. Fed one level up beside the macros, the stubs to the gates reached
66 ps of slew at SS, and the pair gates (ICGx1, some 46 um of wire to their
two buffers) clocked their macros 87 ps late on ``tce_rev2`` and 150 ps on
the grade. The stage now tries three sizes and three places for each feed
(``doc/rev2.rst``). From ``build/CONFIG/flow/reports/5_1_cts_sram_gates.rpt``:

.. code-block:: text

   tce_rev2       16 SRAM clock gates on the tree, largest change of an SRAM clock arrival 11.2 ps
   tce_1200_rev2  16 SRAM clock gates on the tree, largest change of an SRAM clock arrival 21.7 ps

.. list-table::
   :header-rows: 1

   * - At the tree stage
     - ``tce``
     - ``tce_rev2``
     - ``tce_1200``
     - ``tce_1200_rev2``
   * - tree buffers (clk and axil_clk)
     - 578
     - 584
     - 752
     - 647
   * - mean clk insertion at SS (ps)
     - 336.7
     - 335.9
     - 439.0
     - 378.6
   * - SRAM clocks against the mean at SS (ps)
     - -23.8 to +27.8
     - -30.4 to +28.8
     - -21.3 to +40.1
     - -58.7 to +60.0
   * - hold buffers of the tree stage
     - 4,487
     - 3,796
     - 4,439
     - 5,117

On release 1.0's clock the SRAM clocks keep their release's window within
7 ps. On the grade the window is wider, because the tree built on the
kit's RC has more register skew (53.2 against 32.0 ps at SS at this stage)
and banks 5 to 9 sit 21 ps late, and the tree stage puts in 678 more hold
buffers than the release.

Routed layouts
--------------

.. code-block:: text

   tce_rev2       round 3: setup 45.7 ps, hold 8.3 ps, 0 slew or load violations; bound setup 34.1 ps, hold 2.3 ps
   tce_1200_rev2  round 3: setup 38.6 ps, hold 7.1 ps, 0 slew or load violations; bound setup 24.4 ps, hold 2.1 ps

The router ended with no violation on both. The bus trace finds no bank
bus net over 150 um on either revision; the grade's release had two (173.4
and 169.8 um). It first stopped on two register groups over 200 um that no
bus declared: the bank enables into the idle status (248.6 um on
``tce_rev2``, 218.4 um on the grade) and the contrast threshold into the
write data (207.5 um on ``tce_rev2``). Both are now declared long-only
buses, which the releases keep under 200 um.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL tce_rev2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tce_1200_rev2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for tce_rev2: run once with --record, and commit it

Every check but ``record`` passed, ``goals`` with ``power_mw`` included:
64.39 mW against the goal of 71.10 mW, and 73.25 mW against 80.64 mW. The
rows for ``record`` are to come from the release run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - setup at SS, hold at FF (ps)
     - +55.5, +7.7
     - +42.0, +5.7
   * - power at SS (mW), of it in the macros
     - 64.39, 53.96
     - 73.25, 60.95
   * - IR drop, worst rail
     - 0.46%
     - 0.53%
   * - clk arrival at SS, skew (ps)
     - 310.0, 42.9
     - 309.8, 52.2
   * - worst clock slew (ps)
     - 25.8
     - 26.2
   * - placed cells, utilization, wire length
     - 66,088, 56.0%, 604,744 um
     - 71,829, 56.7%, 624,800 um
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0

Project checks
--------------

Run with ``make`` on each revision, one after another:

.. list-table::
   :header-rows: 1

   * - Check
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - ``check-scan``, ``check-tracks``, ``check-slvt``, ``check-clocks``, ``check-feed-points``
     - pass
     - pass
   * - ``check-coupling``
     - fails: hold -0.2 ps at FF with the tracks empty, in both modes
     - pass
   * - ``check-sram-clock``, ``rev2-point-timing``
     - pass
     - pass
   * - ``check-sram-gates``
     - pass, 18 of 18
     - failed 3 of 18 on a copied inverter, then pass, 18 of 18 with the
       check that follows inverters (``runs/rev2-sram-clock-checks.rst``)
   * - ``check-xprop``, ``check-writeback``, ``check-reset-start``, formal
     - pass on the revision's RTL (``runs/rev2-rtl.rst``)
     - the same RTL

The coupling miss on ``tce_rev2`` is one path, ``scan_in[10]`` through its
input buffer and two hold cells into the SI pin of the first flop of its
chain, at -0.15 ps with the couplings dropped on the early side. The
routed layout's repair reported +2.3 ps of bound hold. Timed as the check
times it, the routed database before fill (``5_5_eco.odb`` with the
repair's own ``5_5_eco.spef``) gives the same -0.15 ps, so the difference
lies in the constraints, whose port budgets follow the trees' arrival,
and not in the fill. ``flow/eco.tcl`` loads them once, from the detailed
route's database, before its rounds change the trees, and the check loads
them from the final one. It is left for the repair stage and
an ECO on the routed layout.

``make REVISION=rev2 check-dropin`` and ``make GRADE=1200 REVISION=rev2
check-dropin`` then passed against release 1.0's abstract ("drop-in:
pass", 359 pins, the same feed points), after two faults of the make rules
were mended. The sub-make of release 1.0's abstract recursed, because the
revision given on the command line reached it through the environment.
The grade's bus report then ran a slack-only sign-off of its own into the
revision's sign-off folder, which emptied it, with the release grade's
configuration, before it was stopped. ``rev2-bus-report`` now requires
the sign-off run's slack and never makes it, and ``make REVISION=rev2
rev2-bus-report`` wrote the revision's bus plan into its copy. The
grade's figures above were read from that run's report before it was
lost. The grade's sign-off then ran again on the same layout and ended as
before, 28 passed and ``record`` failed, with the same figures
(``power_mw=73.252``, ``setup_slack_ns=0.041976``,
``hold_slack_ns=0.005676``), and ``make GRADE=1200 REVISION=rev2
rev2-bus-report`` wrote the grade's bus plan into its copy (56 hops, no
bank bus net over 150 um). Run release-2.0 found that both bus plans of
this run read a layout that the rule built under the release's name, not
the revision's, so they do not stand; the rule was mended and the bus
plans written again there.

``make REVISION=rev2 handoff check-abstract trial-route check-handoff-sdc
check-liberty``, and the same with ``GRADE=1200``, wrote both revisions'
hand-off views and passed every check of them ("abstract M7: pass", "trial
route: pass", "func SDC: pass", "shift SDC: pass", "liberty check: pass").

Not run yet: the integration tables of the revisions, and ``make
REVISION=rev2 signoff`` as one command.

Repeat
------

With the stop added, ``make REVISION=rev2 gds`` and ``make GRADE=1200
REVISION=rev2 gds`` ran the tree stage again, which wrote the same
databases, so no later stage ran, and the final DEFs kept the SHA-256 that
was signed off: 2592bb775ebf... (``tce_rev2``) and 06a466a381c5...
(``tce_1200_rev2``).

Releases
--------

After the layout script changes, ``make check-release-hashes`` and ``make
GRADE=1200 check-release-hashes`` rebuilt both releases and both ECO 1
layouts from synthesis, and every netlist and final DEF equalled the
signed-off SHA-256 of ``eco/release-1.1.sha256``. Release 1.0 was rebuilt
again after the stop past 25 ps was added, and only its tree stage ran
again, to the same database.
