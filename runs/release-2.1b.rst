Release 2.1 laid out again with the routed repair's report mended
==================================================================

Cause
-----

Run release-2.1 left ``tce_rev2`` 2.3 ps short of hold at FF under the
coupling bound. Its logs showed that the routed repair (``flow/eco.tcl``)
routed the whole layout again in every round of both grades, after
incremental routes that had ended clean. The router writes its report
after every run, empty where it leaves no violation, and the repair took
the presence of the file for violations, so each round went on to the
detailed route on the old guides and then to a new global route of the
whole layout. The hold fix stage (``flow/hold_fix.tcl``) read its
report the same way. Both now count the report's entries (commit
4ba7458). Nothing else in the flow, the sources or the constraints
changed.

Layouts
-------

Both grades were laid out from synthesis at commit 4ba7458, each in a
fresh clone placed beside the locked limits and bench, with an empty build
folder and an empty ``HOME``, by ``make REVISION=rev2 signoff
SIGNOFF_FLAGS="--record -j 6"`` and the same with ``GRADE=1200``. The
working build of the same commit gave the same final DEFs. The stages up
to the detailed route are those of run release-2.1; the routed repair now
routes the whole layout again only where the retries of the repaired nets
still leave violations:

.. code-block:: text

   tce_rev2
   round 1: setup 54.3 ps, hold 8.3 ps, 2 slew or load violations; bound setup -67.3 ps, hold -30.5 ps
            1,078 nets repaired, routed clean
   round 2: setup 54.3 ps, hold 8.4 ps, 1 slew or load violations; bound setup -8.0 ps, hold -13.4 ps
            556 nets repaired: 1,130 violations, 96 and 62 after the retries, clean on the old guides
   round 3: setup 53.9 ps, hold 8.4 ps, 1 slew or load violations; bound setup 6.9 ps, hold -7.0 ps
            319 nets repaired: 132 violations, clean after the first retry
   round 4: setup 53.9 ps, hold 8.4 ps, 1 slew or load violations; bound setup 40.2 ps, hold -4.5 ps
            196 nets repaired, routed clean
   round 5: setup 53.9 ps, hold 8.4 ps, 1 slew or load violations; bound setup 31.3 ps, hold -1.0 ps
            80 nets repaired: 7 violations, 7 and 4 after the retries, clean on the old guides
   round 6: setup 54.2 ps, hold 8.3 ps, 0 slew or load violations; bound setup -36.5 ps, hold 1.9 ps
            151 nets repaired: 2 violations, clean after the first retry
   round 7: setup 54.2 ps, hold 8.3 ps, 0 slew or load violations; bound setup 45.4 ps, hold 0.9 ps
            every figure met (2,867 s in the clone)

   tce_1200_rev2
   round 1: setup 30.1 ps, hold -2.4 ps, 0 slew or load violations; bound setup 20.5 ps, hold -16.8 ps
            388 nets repaired, routed clean
   round 2: setup 37.3 ps, hold 8.5 ps, 0 slew or load violations; bound setup -7.1 ps, hold -2.8 ps
            81 nets repaired: 44 violations, 72 and 99 after the retries, 177 on the old guides,
            clean on a new global route
   round 3: setup 34.7 ps, hold 8.4 ps, 0 slew or load violations; bound setup -34.5 ps, hold -15.8 ps
            192 nets repaired, routed clean
   round 4: setup 34.7 ps, hold 8.4 ps, 0 slew or load violations; bound setup -38.2 ps, hold -6.5 ps
            160 nets repaired: 51 violations, 54 and 49 after the retries, 203 on the old guides,
            clean on a new global route
   round 5: setup 38.6 ps, hold 8.3 ps, 0 slew or load violations; bound setup 19.6 ps, hold -3.3 ps
            110 nets repaired, routed clean
   round 6: setup 38.6 ps, hold 8.3 ps, 0 slew or load violations; bound setup 19.0 ps, hold 1.3 ps
            every figure met (1,090 s in the clone)

The violations that the retries leave are shorts on M6 over the south
banks. The whole-layout routes of rounds 2 and 5 on ``tce_rev2`` and 2
and 4 on the grade moved the bound by tens of ps, as in run release-2.1,
and the rounds after them repaired it. The hold fix stage found no end
under zero on either layout and changed nothing.

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesized netlist (SHA-256)
     - Final DEF (SHA-256)
   * - ``tce_rev2``
     - c9d4741a7562..., as in run release-2.1
     - c39f6ecfe467...
   * - ``tce_1200_rev2``
     - c31fc3bd6c57..., as in run release-2.1
     - 27dd9394255a...

Sign-off
--------

``signoff run`` with ``--record -j 6``, from the make in each clone::

    SIGNOFF PASS tce_1200_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Their rows replace those of run release-2.1 in ``runs/signoff.csv``
(commits 0c4b1af and 443d3fd).

Figures
-------

Against the first layouts of release 2.1 (run release-2.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce_rev2``, release-2.1
     - ``tce_rev2``, release-2.1b
     - ``tce_1200_rev2``, release-2.1
     - ``tce_1200_rev2``, release-2.1b
   * - Setup slack at SS, hold slack at FF
     - +63.8 ps, +7.6 ps
     - +63.0 ps, +8.3 ps
     - +41.4 ps, +7.3 ps
     - +41.3 ps, +7.4 ps
   * - Coupling bound with the tracks empty, setup SS / hold FF
     - +1.6 ps, -2.3 ps (missed)
     - +45.5 ps, +0.9 ps
     - +13.4 ps, +0.4 ps
     - +19.0 ps, +1.3 ps
   * - Coupling bound with the chip wires, setup SS / hold FF
     - +1.0 ps, -1.5 ps (missed)
     - +45.4 ps, +1.8 ps
     - +15.5 ps, +1.6 ps
     - +20.6 ps, +2.5 ps
   * - Power on the workload at SS, in the macros
     - 65.5 mW, 54.0 mW
     - 65.5 mW, 54.0 mW
     - 74.2 mW, 60.9 mW
     - 74.2 mW, 60.9 mW
   * - Static IR drop, worst rail
     - 0.46%
     - 0.46%
     - 0.52%
     - 0.52%
   * - Clock slew at TT at the register pins, by sign-off
     - 28.8 ps
     - 29.3 ps
     - 25.0 ps
     - 27.1 ps
   * - Clock slew at TT at any clock pin, by ``check-clocks``
     - 42.0 ps
     - 45.1 ps (an SRAM gate's buffer)
     - 45.5 ps
     - 44.2 ps (a leaf buffer)
   * - ``clk`` arrival at SS, register skew
     - 317.8 ps, 46.3 ps
     - 317.4 ps, 52.0 ps
     - 316.3 ps, 37.4 ps
     - 316.6 ps, 39.4 ps
   * - Cells synthesized, placed
     - 59,428, 72,048
     - 59,428, 72,382
     - 60,454, 75,544
     - 60,454, 75,325
   * - Cell area, final utilization
     - 12,026 um2, 57.7%
     - 12,053 um2, 57.7%
     - 12,252 um2, 58.0%
     - 12,237 um2, 58.0%
   * - SLVT share
     - 18.0%
     - 18.0%
     - 16.3%
     - 16.3%
   * - Scan
     - 16 chains, 16,364 flops
     - the same
     - 16 chains, 16,364 flops
     - the same
   * - Excepted endpoints, exceptions
     - 1,611, 10
     - the same
     - 1,611, 10
     - the same

.. list-table:: Reset pin to gated port at SS, arrival against the bound (ps), final stage's report
   :header-rows: 1

   * - Path
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - ``rst_n`` to ``s_pix_tready``
     - 284.8 of 473
     - 244.3 of 363
   * - ``rst_n`` to ``m_pt_tvalid``
     - 332.9 of 518
     - 312.3 of 408
   * - ``axil_rst_n`` to the AXI4-Lite outputs, worst
     - 361.7 of 1,131
     - 324.9 of 911

Project checks
--------------

Every check that ``make REVISION=rev2 signoff`` runs passed on both
layouts, and each make ended with exit 0 (9,170 s for ``tce_rev2`` and
7,263 s for the grade, sign-off included):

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
     - pass; write-back at most 5 cycles (bound 8)
     - the same
   * - ``check-tracks``
     - pass on the DEF and GDS
     - pass
   * - ``check-clocks``
     - pass in both modes; 45.1 ps worst clock pin slew at TT
     - pass; 44.2 ps
   * - ``check-slvt``
     - 18.0%
     - 16.3%
   * - ``check-coupling``
     - pass: setup +45.5 and +45.4 ps, hold +0.9 and +1.8 ps
     - pass: setup +19.0 and +20.6 ps, hold +1.3 and +2.5 ps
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
     - exit 0, 58 hops on 31 declared buses
     - exit 0, 58 hops

Hand-off views and integration figures
--------------------------------------

``make REVISION=rev2 handoff check-abstract trial-route check-handoff-sdc
check-liberty``, and the same with ``GRADE=1200``, ran in the clones after
the make: abstract M7, trial route with 0 router violations, both modes'
SDC and the Liberty views passed on both. ``check-liberty`` lists the
reset group's setup slack through the SS view as 391.7 ps against 95.7 ps
flat on the grade and 482.0 against 185.1 ps on ``tce_rev2``, so the views
still read the reset paths to the gated ports about 296 ps short.

``make GRADE=1200 REVISION=rev2 rev2-tables`` and then ``make
REVISION=rev2 rev2-tables`` on the first's ``doc/rev2_integration.rst``
wrote both parts: 10 of 16 parts differ from their release's on each
layout, with the same pin list. ``make REVISION=rev2 doc/layout.png`` drew
the picture from the working build's final layout, whose DEF is the
clone's.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 6`` ran on each layout at the
commit that holds its record rows (0c4b1af for the grade, 443d3fd for
``tce_rev2``), in a fresh clone of that commit beside the locked limits and
bench, with an empty ``HOME`` and a copy of the ``--record`` clone's build
folder (its final DEF hashes as above; the commits after 4ba7458 change
only records and docs)::

    SIGNOFF PASS tce_1200_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tce_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Record 17 of 17 and goals 4 of 4 on each, in 4,927 and 4,689 s, the two
side by side. ``tb/pending`` no longer lists release 2.1.

CI
--

``.ci/run`` on a fresh clone of c2d6f7c with an empty ``HOME``: 26
passed, 0 failed, 1,202 s, beside the ``tce_rev2`` release run.
