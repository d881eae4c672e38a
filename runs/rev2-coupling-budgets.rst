Revision 2, port budgets in the routed repair
=============================================

The first revision layouts (run rev2-layout-first) passed sign-off, but
``make REVISION=rev2 check-coupling`` missed hold by 0.15 ps with the
reserved tracks empty and the couplings dropped on the early side. The
routed layout's repair had reported +2.3 ps for the same bound.

Cause
-----

The port budgets count from the register that the SDC picks nearest the
mean clock arrival (``at_mean_arrival``), and the pick depends on the
parasitics that are loaded when the SDC is read. Every project check reads
the SDC right after the database, with no parasitics. The routed repair
(``flow/eco.tcl``) read it the same way at its start, but then read it
again in each round after the extraction, through the repair of the scan
enable and test mode nets. From round 2 on it repaired hold against the
budgets of another register. The grounded hold row of the check shows the
two picks apart on the same layout: 8.0 ps with the checks' pick, 7.7 ps
with the repair's.

Fix
---

In the revisions the repair keeps the budgets that it loads at its start.
The repair of the constant nets lifts their case analysis and puts it
back with the values that the SDC sets, without reading the SDC again
(``eco_start_budgets`` in ``flow/settings.tcl``, commit 4f5e713). The
procedure stops if the SDC sets no case analysis on either port. The
releases keep the old path, so their layouts are unchanged (``make
signoff`` of each release compares them with ``eco/release-1.1.sha256``
in run release-2.0).

Both revisions were rebuilt from synthesis with ``make REVISION=rev2 gds``
and ``make GRADE=1200 REVISION=rev2 gds`` on 4f5e713. Only the routed
repair and what follows it changed. From ``5_5_eco.log``:

.. code-block:: text

   tce_rev2       round 3: setup 45.7 ps, hold 8.0 ps, ... bound setup 38.3 ps, hold 1.4 ps
   tce_1200_rev2  round 3: setup 40.5 ps, hold 6.9 ps, ... bound setup 23.1 ps, hold 0.5 ps

.. list-table:: ``make check-coupling``, tracks empty, couplings x2.0 late and x0 early (ps)
   :header-rows: 1

   * - Layout
     - setup WNS
     - hold WNS
     - result
   * - ``tce_rev2``, d8d73a1
     - 39.2
     - -0.2
     - fail
   * - ``tce_rev2``, 4f5e713
     - 39.2
     - 1.4
     - pass
   * - ``tce_1200_rev2``, d8d73a1
     - 23.1
     - 2.1
     - pass
   * - ``tce_1200_rev2``, 4f5e713
     - 23.1
     - 0.5
     - pass

The rows with the chip wires on the tracks read 2.1 and 1.9 ps of hold on
4f5e713, and the shift mode the same figures. ``signoff run ... --only
slack,electrical,clocks`` on both new layouts passed slack (42 of 42),
electrical (13 of 13) and clocks (16 of 16), with setup +55.5 ps and hold
+7.7 ps on ``tce_rev2`` and +41.4 ps and +5.7 ps on ``tce_1200_rev2``
(+55.5, +7.7, +42.0 and +5.7 ps on d8d73a1). The whole sign-off ran in
run release-2.0.

The grade's hold margin under the bound fell from 2.1 to 0.5 ps. The
repair now works against the budgets that the check times, and stops at
just under zero, so the bound's margin is what the last round leaves.

The other pick
--------------

The hand-off SDC (``flow/write_sdc.tcl``) and the sign-off read the
parasitics before the SDC, so they pick with them. We tried the coupling
check once that way, on the layouts of the working build, with the SDC
loaded after the empty-track parasitics were read. The revisions passed
(d8d73a1 layouts: ``tce_rev2`` +2.3 ps hold, ``tce_1200_rev2`` +2.1 ps),
and so did ``tce`` and ``tce_eco1``. The grade and its ECO layout missed
the bound's setup at SS with the tracks empty, ``tce_1200`` by 1.5 ps and
``tce_1200_eco1`` by 1.2 ps, where the check as it stands gives them +2.5
and +2.5 ps in run release-1.2. The check was left as it is, since it is
the one that every release was signed off with. The difference is listed
in Known weaknesses of ``doc/plan.rst``.

The layouts of 4f5e713 were timed the same way in the functional mode
(the shift mode of that trial read the check as committed, so it is not
counted). ``tce_rev2`` gave setup +37.9 ps and hold +1.4 ps under the
bound with the tracks empty, ``tce_1200_rev2`` +24.6 ps and +0.5 ps, so
both revisions pass the bound with either pick. The trial's change to
``flow/coupling.tcl`` moved ``load_tree_constraints`` and the period check
from after ``read_db`` to after the empty-track parasitics are read.
