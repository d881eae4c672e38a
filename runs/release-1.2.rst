Release 1.2, both grades and their ECO layouts from clean checkouts
===================================================================

Two fresh clones of commit d6bd720, one per grade, were placed beside the
locked limits and bench, each with an empty build folder (a link to its
own folder under ``/var/cache``) and an empty ``HOME``. In the first
``make signoff SIGNOFF_FLAGS=--record`` ran, and in the second ``make
GRADE=1200 signoff SIGNOFF_FLAGS=--record``, side by side. Each ran from
synthesis to the release's GDS, the release's sign-off and every project
check, ``check-release-hashes``, then the ECO: synthesis of the patched
RTL, the netlist patch, the ECO layout stage, its sign-off and every
project check on it with the point timing check, and its bus report. The
grade's run built release 1.0's layout and abstract first, in a make of
its own, for its drop-in checks. Both ended with exit status 0, after
9,248 s (2.6 h) and 9,577 s (2.7 h)::

    SIGNOFF PASS tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tce_1200_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` was judged in all four and passed, with ``tb/pending`` holding
the two rows of ECO 1 that this release closes. With ``--record`` the
``record`` check writes rows and compares none. All four wrote rows equal
to the committed ``runs/signoff.csv``, so neither clone's file changed:
the releases' rows are those of run release-1.1, and the ECO layouts'
rows those of run eco1-signoff.

``make check-release-hashes`` printed ``OK`` for ``build/synth/tce.v``,
``build/flow/6_final.def``, ``build/tce_1200/synth/tce.v`` and
``build/tce_1200/flow/6_final.def`` against ``eco/release-1.1.sha256``.
The ECO layouts' final DEFs hash as the signed-off ones of run
eco1-signoff: e5faea87de49... (``tce_eco1``) and ca5d006f25cd...
(``tce_1200_eco1``).

``frozen`` passed 13 of 13 items on both ECO layouts, with ``except``
allowing 14 and 16 placement changes (the removed cells) and 5 clock tree
changes (the new registers), and ``goals`` 6 of 6 (``cells_moved`` 0,
``cells_added`` and ``nets_rerouted`` within their bounds).

Every project check passed on all four layouts: scan shift (16 chains;
14,172 flops on the releases, 14,177 on the ECO layouts), four-state,
write-back (25,600 write-backs, at most 5 cycles, bound 8), reset starts,
reserved tracks on the DEF and GDS, clock trees in both modes, SLVT share,
the coupling bound in both modes, feed points, abstract M7 and drop-in
against release 1.0's abstract. On both ECO layouts the point timing check
passed its four patterns on the patched sources.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce``
     - ``tce_eco1``
     - ``tce_1200``
     - ``tce_1200_eco1``
   * - setup at SS, hold at FF (ps)
     - +39.8, +7.0
     - +39.8, +7.0
     - +43.7, +5.9
     - +40.6, +5.9
   * - coupling bound with the chip wires, setup / hold (ps)
     - +30.1 / +3.2
     - +10.9 / +3.2
     - +3.8 / +1.0
     - +3.8 / +0.6
   * - coupling bound with the tracks empty, setup / hold (ps)
     - +30.5 / +2.2
     - +12.6 / +2.2
     - +2.5 / +2.2
     - +2.5 / +1.8
   * - clock slew at TT: register pins by sign-off, any pin by
       ``check-clocks`` (ps)
     - 27.8, 38.1
     - 45.3, 45.8
     - 23.9, 34.1
     - 55.2, 54.8
   * - ``clk`` sinks; ``axil_clk`` after ``clk`` at the crossing
       registers, SS (ps)
     - 14,077; 38.6
     - 14,082; 37.6
     - 14,077; -1.1
     - 14,082; -1.5
   * - IR drop VDD, VSS
     - 0.69%, 0.90%
     - 0.69%, 0.90%
     - 0.78%, 1.02%
     - 0.78%, 1.02%
   * - power at SS (mW)
     - 113.31
     - 113.33
     - 128.39
     - 128.41
   * - cells synthesized, final
     - 55,077, 66,898
     - 54,898, 66,931
     - 56,768, 69,791
     - 57,760, 69,824
   * - SLVT share
     - 14.7%
     - 14.7%
     - 16.7%
     - 16.7%

On the same builds ``signoff run signoff/tce_eco1.toml --release`` and
``signoff run signoff/tce_1200_eco1.toml --release`` then ran side by
side, in 67 and 69 minutes, and each ended in SIGNOFF PASS with the
release flag set and every release bar met::

    PASS  frozen       13 of 13 items passed, 605 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tce_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       13 of 13 items passed, 767 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS tce_1200_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``record`` compared 17 figures of each ECO layout with its rows in
``runs/signoff.csv``, and every one was within its bound. ``--release``
was not run on ``tce`` and ``tce_1200`` in this release; their
``make signoff`` runs above are their sign-off from the 1.2 commit.

Then ``make handoff check-abstract trial-route check-handoff-sdc
check-liberty`` (with ``GRADE=1200`` in the grade's clone) passed on both
releases, and ``make eco-handoff`` wrote the views of both ECO layouts,
whose ``check-abstract``, ``trial-route`` (15 chip wires, 0 router
violations), ``check-handoff-sdc`` and ``check-liberty`` passed. At
d6bd720, ``make eco-handoff`` then wrote release 1.0's ECO layout's
integration tables into a copy, and on the grade it stopped there with
exit status 2::

    integration_tables: cannot run: build/tce_1200_eco1/integration_doc/integration.rst: the part 'pins' and part 'scan' of tce_1200 differ from release 1.0's, so it is no drop-in

The scan part differs because the ECO lengthens another chain on each
layout; the pins part only by the path of the pin list that the copy
names. This is the fault that ``make eco-tables`` (commit 4a952ca) mends:
it regenerates all parts of the ECO layout first and compares them with
the release's, with the layout's own paths read as the release's.

Both clones were then moved to commit 4a952ca, which changes no input of
any layout, and ``make eco-tables`` ran in the first and ``make GRADE=1200
eco-tables`` in the second, on the signed-off builds above. Each needed no
rebuild. They wrote the two parts of ``doc/eco1_integration.rst``::

    eco_tables: tce_eco1: 9 of 15 parts as the release 1.0's, 6 changed (Integration notes ``scan``, Integration notes ``insertion``, Integration notes ``port-slack``, Integration notes ``references``, Bus plan ``hops``, Bus plan ``layers``); the same pin list
    eco_tables: tce_1200_eco1: 9 of 15 parts as the 1.2 GHz grade's, 6 changed (Integration notes ``scan``, Integration notes ``insertion tce_1200``, Integration notes ``port-slack tce_1200``, Integration notes ``references tce_1200``, Bus plan ``hops tce_1200``, Bus plan ``layers tce_1200``); the same pin list

Their figures equal those written from the working build of run
eco1-signoff; only the commit in the source paragraph differs.

CI ran on a fresh clone of 4a952ca while the two ``--release`` runs
shared the machine, and gave ``ci: 26 passed, 1 failed``: the ``formal``
step failed because its ``tce_accum_sva`` task reached the proof's
100 s timeout (101 s of clock time for 25 s of process time), which is a
failure by design. The same task passes in about 22 s on an idle machine.
CI on the release commit with the machine idle is recorded in
``runs/ci-release-1.2.rst``.

The project's ``-test`` targets, which show each check failing on a broken
input, were not run in the clones. ``eco-tables-test`` ran in CI.
