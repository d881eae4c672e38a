Ericeira-TCE release 1.1
========================

Release 1.1 adds a 1.2 GHz speed grade of the ``tce`` block for the chip's
high-rate camera option and keeps release 1.0 as it was. Both grades carry
the same function, RTL, die, pins, macros, reserved tracks, supply straps
and feed points, so the chip can swap one grade's LEF and GDS for the
other's. Only the core clock differs.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (``tce``)
     - 1.2 GHz grade (``tce_1200``)
   * - Core clock ``clk``
     - 943 ps
     - 833 ps
   * - ``axil_clk``, ``clk`` divided by two
     - 1,886 ps
     - 1,666 ps
   * - Sign-off configuration
     - ``signoff/tce.toml``
     - ``signoff/tce_1200.toml``
   * - Build
     - ``make signoff``, into ``build/``
     - ``make GRADE=1200 signoff``, into ``build/tce_1200/``
   * - Sign-off
     - SIGNOFF PASS, every project check passing, then SIGNOFF PASS with
       ``--release``
     - SIGNOFF PASS with ``--record``, every project check passing, then
       SIGNOFF PASS with ``--release``
   * - Commit of the layouts and their scripts
     - e31ca65
     - e31ca65
   * - RTL
     - frozen at 764fe50, unchanged
     - the same
   * - Open items
     - none (``tb/pending`` is empty)
     - none

Both sign-offs ran from one clean checkout of e31ca65 placed beside the
locked limits and bench, with an empty build folder and an empty ``HOME``
(run release-1.1, ``runs/release-1.1.rst``). Commit f176ee3 and later
change reports, documents and the key of one flow setting, and rebuild both
grades to the same netlists and final DEFs.

Signed-off figures
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - 1.2 GHz grade
   * - Setup slack at SS, hold slack at FF
     - +39.8 ps, +7.0 ps
     - +43.7 ps, +5.9 ps
   * - Coupling bound, setup at SS and hold at FF
     - +30.1 ps, +2.2 ps
     - +2.5 ps, +1.0 ps
   * - Static IR drop, VDD and VSS
     - 0.69%, 0.90%
     - 0.78%, 1.02%
   * - Power on the workload at SS
     - 113.3 mW
     - 128.4 mW
   * - Cells synthesized and placed
     - 55,077 and 66,898
     - 56,768 and 69,791
   * - SLVT share of the final cells
     - 14.7%
     - 16.7%
   * - Throughput
     - 4.0 pixels and 1.0 points a cycle
     - the same
   * - Write-back distance
     - 5 cycles, bound 8
     - the same

Release 1.0 gives the same layout as before. Its final DEF differs from that
of run signoff-fifth only in the pins' FIXED status, and its ``record``
check compares its figures with the rows of ``tce`` in
``runs/signoff.csv``.

Changes since release 1.0
-------------------------

No RTL changed. The changes are in the constraints, the flow and the
checks, and all but the wire estimate apply to both grades.

- The SDC reads the core period from ``TCE_CLK_PERIOD_PS``. The AXI4-Lite
  period and the reset pins' bound are twice it, 1,886 ps in 1.0 and
  1,666 ps in the grade.
- Every pin is placed from ``flow/pins.csv``, the pins of 1.0's floorplan.
  The pin placer had put 228 of the grade's 357 signal pins on other
  tracks.
- The grade's repairs before routing estimate signal wires at 1.5 times
  the kit's capacitance, which closes the coupling bound on its bank buses.
- Every project timing check prints the ``clk`` period it timed and fails
  unless it equals the configuration's. The proof and the checks inside the
  design build the grade's design file.
- ``make check-dropin`` compares the grade's abstract and feed points with
  1.0's. The integration notes and the bus plan gain the grade's generated
  tables.
- CI adds the grade's lock, checks inside the design, flow through
  placement with its checks, equivalence and early sign-off.
- The open items move from ``signoff/pending`` to ``tb/pending``, the one
  list that the sign-off reads beside the locked bench.

Release 1.0's commit
--------------------

Release 1.0 is commit 60b7a73, which is older than the grade's
locked limits. A clone of 60b7a73 placed beside the current lock therefore
fails ``lock`` for a missing file, ``signoff/tce_1200.limits.toml``. Release
1.0 is signed off again from this release's commit with no grade selected,
and that run is the one the chip should take release 1.0 from.

What the chip must provide
--------------------------

As for release 1.0 (``doc/integration.rst``): R0 or MX only, with the west
edge on the reserved-track grid; ``axil_clk`` as ``clk`` divided by two,
the two pins at most 20 ps apart; supply straps above M9 crossing the block
every 21.6 um for each net, VDD on its middle line; and DRAM buses on the
reserved M7 tracks that switch no harder than the bound the block was
closed with. The grade's port budgets are the same absolute delays as
1.0's.

Known weaknesses
----------------

The plan lists each with the case that shows it. Those new in this release
are the grade's thin margin under the coupling bound (+2.5 ps setup,
+1.0 ps hold), two of its bank write-data nets over 150 um, its larger
clock trees (752 buffers against 578, 60 ps more insertion at SS), the
layout stages that don't compare the period they build with, synthesis and
equivalence that don't read a design file's defines, and a drop-in check
that reads the abstract and the feed points only.
