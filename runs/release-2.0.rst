Release 2.0, both revision layouts from clean checkouts
=======================================================

Four fresh clones of commit 4f5e713 were placed beside the locked limits
and bench, each with an empty build folder and an empty ``HOME``: one for
each release grade (``make signoff`` and ``make GRADE=1200 signoff``) and
one for each revision (``make REVISION=rev2 signoff
SIGNOFF_FLAGS=--record`` and ``make GRADE=1200 REVISION=rev2 signoff
SIGNOFF_FLAGS=--record``), all four side by side.

Four sign-offs at once outgrew the machine's 47 GB. About an hour in, each
had stalled with the memory full, and the shell that had started them was
restarted, which ended every run. The two release clones were deleted and
not run again in this release (see Not run). The two revision clones were
resumed in their own folders at 04:15 with two sign-offs at a time and
``-j 7`` each (``SIGNOFF_FLAGS="--record -j 7"``). Synthesis, the layout
and release 1.0's abstract for the drop-in check were up to date, since
their stages had finished before the stall, and the sign-off ran anew in
its emptied folder.

Sign-off with --record
----------------------

Both ended in SIGNOFF PASS::

    SIGNOFF PASS tce_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_1200_rev2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed on the copies of ``tce_rev2.limits.toml`` and
``tce_1200_rev2.limits.toml``. With ``--record`` the ``record`` check
wrote 15 rows for each configuration into the clone's
``runs/signoff.csv``. Those rows are committed.

Before any revision stage, ``check-release-netlists`` synthesized the two
releases and both ECO 1 layouts and compared their netlists with
``eco/release-1.1.sha256``: ``OK`` for all four in both clones. The final
DEFs hash as those of the working build on the same scripts:
44e6e806476b... (``tce_rev2``) and 2d6884426c67... (``tce_1200_rev2``).

Every project check that ``make signoff`` runs passed on both layouts but
the last, the bus report:

.. list-table::
   :header-rows: 1

   * - Check
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - ``check-scan``
     - 16 chains, 14,177 flops, every chain shifts
     - the same
   * - ``check-xprop``, ``check-writeback``, ``check-reset-start``
     - pass; write-back at most 5 cycles (bound 8)
     - pass; the same
   * - ``check-tracks`` (DEF, GDS)
     - pass
     - pass
   * - ``check-clocks``, both modes
     - pass; worst clock slew 37.6 ps at TT, at an SRAM gate's clock pin
     - pass; 41.6 ps at TT, at an SRAM gate's clock pin
   * - ``check-slvt``
     - 15.8%
     - 21.8%
   * - ``check-coupling``, tracks empty, setup / hold
     - +39.2 / +1.4 ps
     - +23.1 / +0.5 ps
   * - ``check-coupling``, chip wires, setup / hold
     - +38.3 / +2.1 ps
     - +23.5 / +1.9 ps
   * - ``check-feed-points``, ``check-dropin``
     - pass, pass
     - pass, pass
   * - ``check-sram-clock``
     - every edge an access, in all four runs
     - the same
   * - ``check-sram-gates``
     - 18 of 18 macros, 16 gates
     - the same
   * - ``rev2-point-timing``
     - four patterns pass
     - the same

The bus report's sub-make took the release's configuration name, so that
the bus plan's parts are named as the release's, and with it the release's
build and layout folders. In the clones those held only the releases'
netlists, so it began to lay the revision's sources out there (in
``build/tce/flow`` and ``build/tce_1200/flow``), and was stopped. ``make
signoff`` ended with exit status 2 on both, after 4,637 s. The rule now
passes the revision's build and layout folders (commit fe61050). The two
bus plans that the rule wrote in run rev2-layout-first came from the same
rule in the working build, so they read such a layout and not the
revision's, and their figures (56 hops on the grade) do not stand.

Both clones were then moved to fe61050, which changes no input of the
layout, and ``make REVISION=rev2 rev2-bus-report`` and ``make GRADE=1200
REVISION=rev2 rev2-bus-report`` wrote each revision's bus plan into its
copy from its own final DEF and the sign-off run's slack. Both traced 56
hops on 30 declared buses, with no net over 150 um without a repeater
(the trace names each such net, and named none), and ``tce_rev2`` has
five hops longer than 200 um, the grade two.

Sign-off with --release
-----------------------

``signoff run signoff/tce_rev2.toml --release -j 7`` and ``signoff run
signoff/tce_1200_rev2.toml --release -j 7`` then ran side by side in the
same clones, each into a folder of its own, in about 67 minutes, and both
ended in SIGNOFF PASS with the release bars::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tce_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tce_1200_rev2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` compared 17 figures of each with the rows written above, and
``goals`` held power to the configurations' goals (71.10 and 80.64 mW).
``tb/pending`` was empty at 4f5e713. Its figures equal those of the
``--record`` runs:

.. code-block:: text

   tce_rev2       synth_cells=54927 cell_area_um2=10755 wire_length_um=6.047e+05 power_mw=64.389 period_ns=0.943 setup_slack_ns=0.055495 hold_slack_ns=0.007722
   tce_1200_rev2  synth_cells=57508 cell_area_um2=11310 wire_length_um=6.2495e+05 power_mw=73.252 period_ns=0.833 setup_slack_ns=0.041393 hold_slack_ns=0.005676

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - setup at SS, hold at FF (ps)
     - +55.5, +7.7
     - +41.4, +5.7
   * - power at SS, in the macros (mW)
     - 64.39, 53.96
     - 73.25, 60.95
   * - IR drop VDD, VSS
     - 0.35%, 0.46%
     - 0.40%, 0.53%
   * - ``clk`` arrival at SS, register skew, port skew (ps)
     - 310.0, 42.6, 25.0
     - 309.8, 52.2, 33.2
   * - clock slew at TT at the register pins (ps)
     - 25.2
     - 26.2
   * - cells synthesized, placed; utilization
     - 54,927, 66,096; 56.0%
     - 57,508, 71,828; 56.7%
   * - router violations, DRC
     - 0, 0
     - 0, 0

Hand-off views and integration figures
--------------------------------------

In the same clones at fe61050, beside the ``--release`` runs, ``make
REVISION=rev2 handoff check-abstract trial-route check-handoff-sdc
check-liberty`` (and the same with ``GRADE=1200``) wrote both revisions'
views and passed every check of them: "abstract M7: pass", "trial route:
15 chip wires on reserved tracks, 0 off their track, 0 router
violations", "func SDC: pass", "shift SDC: pass", "liberty check: pass".
The Liberty views were written one corner a session, from the hand-off
SDC without its driving cell.

``make REVISION=rev2 rev2-tables`` and ``make GRADE=1200 REVISION=rev2
rev2-tables`` then wrote the two parts of ``doc/rev2_integration.rst``
from those builds::

    eco_tables: tce_rev2: 7 of 16 parts as the release 1.0's, 9 changed (Integration notes ``scan``, Integration notes ``insertion``, Integration notes ``port-slack``, Integration notes ``references``, Integration notes ``ir``, Bus plan ``stations``, Bus plan ``hops``, Bus plan ``layers``, Bus plan ``control``); the same pin list
    eco_tables: tce_1200_rev2: 6 of 16 parts as the 1.2 GHz grade's, 10 changed (Integration notes ``scan``, Integration notes ``insertion tce_1200``, Integration notes ``port-slack tce_1200``, Integration notes ``references tce_1200``, Integration notes ``ir tce_1200``, Bus plan ``stations tce_1200``, Bus plan ``hops tce_1200``, Bus plan ``layers tce_1200``, Bus plan ``segments tce_1200``, Bus plan ``control tce_1200``); the same pin list

The parts say "with local changes": the clones' ``runs/signoff.csv``
held the rows that ``--record`` had written, which are now committed.

Releases 1.0 to 1.2
-------------------

``make check-release-hashes`` and ``make GRADE=1200 check-release-hashes``
ran in the working build at commit 6cb6d63, whose layout scripts are
those of 4f5e713. They rebuilt both releases and both ECO 1 layouts from
synthesis and printed ``OK`` for all eight files: the synthesized netlists
and final DEFs of ``tce``, ``tce_eco1``, ``tce_1200`` and
``tce_1200_eco1``. Their layouts are therefore byte for byte those that
release 1.2 signed off.

Not run
-------

- ``make signoff`` and ``make GRADE=1200 signoff`` from clean clones of
  the release commit. They were started and ended with the others, and
  were not started again, since with two sign-offs at a time the
  revisions took the rest of the session. The releases were last signed
  off from clean clones in run release-1.2, on the same netlists and
  final DEFs.
- The project's ``-test`` targets, which show each check failing on a
  broken input, were not run in the clones.

Both were run later: the releases' ``make signoff`` from clean clones of
72f9cc6, and the ``-test`` targets on the revision layouts in the working
build, where four of them first failed to reach the revision's inputs
and were mended (run release-2.0-releases,
``runs/release-2.0-releases.rst``).
