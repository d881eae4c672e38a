Ericeira-TCE release 2.0
========================

Release 2.0 ships revision 2 (``doc/rev2.rst``): ECO 1's function with a
clock gate in front of every SRAM, laid out anew from synthesis on release
1.0's die, pins, macro places, power grid and feed points. The SRAMs'
clock pins see an edge only in the cycles that access them, which was
most of the block's power. The released RTL stays as it is. The
revision's sources are a copy of it with ECO 1's RTL patch and the
revision's own patch, ``rev2/rtl-1-sram-clock-gate.patch``.

Which layouts ship
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - In the place of
     - release 1.0 and ``tce_eco1`` (943 ps)
     - the 1.2 GHz grade and ``tce_1200_eco1`` (833 ps)
   * - Sign-off configuration
     - ``signoff/tce_rev2.toml``
     - ``signoff/tce_1200_rev2.toml``
   * - Build
     - ``make REVISION=rev2 signoff``, into ``build/tce_rev2/``
     - ``make GRADE=1200 REVISION=rev2 signoff``, into
       ``build/tce_1200_rev2/``
   * - Synthesized netlist, final DEF (SHA-256)
     - 8653420cc05e..., 44e6e806476b...
     - 2e16a9d9bc98..., 2d6884426c67...
   * - Sign-off
     - SIGNOFF PASS with ``--record``, every project check passing, then
       SIGNOFF PASS with ``--release``
     - the same
   * - Commit of the layouts and their scripts
     - 4f5e713
     - 4f5e713

Each revision drops into its release's place: ``make check-dropin`` holds
its LEF abstract and feed points to release 1.0's. It has a new clock tree
and new scan chains, so the chip's scan patterns and its timing of the
block's ports must be made for the revision's views
(``doc/rev2_integration.rst``).

Earlier releases
----------------

Releases 1.0, 1.1 and 1.2 stay buildable and signed off. In run
release-2.0-releases (``runs/release-2.0-releases.rst``), fresh clones of
commit 72f9cc6 beside the locked limits and bench ran ``make signoff``
and ``make GRADE=1200 signoff`` from empty build folders: each rebuilt
its release and ECO 1 layout to their signed-off netlists and final DEFs
(``make check-release-hashes``), and signed both off with SIGNOFF PASS,
``record`` passing 17 of 17 against their committed rows, and every
project check passing. The first try, in run release-2.0, had ended
early when four sign-offs at once outgrew the machine's memory. The
earlier layouts' figures are in ``doc/release-1.2.rst``.

``tb/pending`` is now empty, and with it empty both revision layouts
passed ``signoff run ... --release`` again from fresh clones of commit
090aa28 (SIGNOFF PASS, record 17 of 17, goals 4 of 4; the same run
record).

Signed-off figures
------------------

All from run release-2.0 (``runs/release-2.0.rst``), against the ECO 1
layouts of release 1.2 that they replace.

The ECO layouts' figures are those of run release-1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce_eco1``
     - ``tce_rev2``
     - ``tce_1200_eco1``
     - ``tce_1200_rev2``
   * - Setup slack at SS, hold slack at FF
     - +39.8 ps, +7.0 ps
     - +55.5 ps, +7.7 ps
     - +40.6 ps, +5.9 ps
     - +41.4 ps, +5.7 ps
   * - Coupling bound with the tracks empty, setup SS / hold FF
     - +12.6 ps, +2.2 ps
     - +39.2 ps, +1.4 ps
     - +2.5 ps, +1.8 ps
     - +23.1 ps, +0.5 ps
   * - Coupling bound with the chip wires, setup SS / hold FF
     - +10.9 ps, +3.2 ps
     - +38.3 ps, +2.1 ps
     - +3.8 ps, +0.6 ps
     - +23.5 ps, +1.9 ps
   * - Power on the workload at SS, in the macros
     - 113.3 mW, 102.7 mW
     - 64.4 mW, 54.0 mW
     - 128.4 mW, 116.1 mW
     - 73.3 mW, 60.9 mW
   * - Static IR drop, worst rail
     - 0.90%
     - 0.46%
     - 1.02%
     - 0.53%
   * - Clock slew at TT at the register pins, by sign-off
     - 45.3 ps, at a new register
     - 25.2 ps
     - 55.2 ps, at a new register
     - 26.2 ps
   * - ``clk`` arrival at SS, register skew
     - 302.8 ps, 43.0 ps
     - 310.0 ps, 42.6 ps
     - 364.3 ps, 39.7 ps
     - 309.8 ps, 52.2 ps
   * - Cells synthesized, placed
     - 54,898, 66,931
     - 54,927, 66,096
     - 57,760, 69,824
     - 57,508, 71,828
   * - SLVT share
     - 14.7%
     - 15.8%
     - 16.7%
     - 21.8%
   * - Scan
     - 16 chains, 14,177 flops
     - 16 chains, 14,177 flops
     - 16 chains, 14,177 flops
     - 16 chains, 14,177 flops
   * - Throughput
     - 4.0 pixels and 1.0 points a cycle
     - the same
     - the same
     - the same

The power goals of the revision configurations are the predictions of
``runs/rev2-power-prediction.rst`` plus 10%, 71.10 and 80.64 mW, and both
are met. The macro power came out as predicted to the reported digit.
It rests on the kit's typical SRAM views, which charge every clock edge
the same, so a memory whose view charges a deselected edge less would show
a smaller saving. The grade's revision gives up 0.2 ps of hold at FF and
1.3 ps of hold under the coupling bound against its ECO layout, and its
register skew is 12.5 ps larger (``doc/rev2.rst``).

Changes since release 1.2
-------------------------

- Revision 2's patch: a clock gate wrapper (``tce_clock_gate``) and one
  gate in each SRAM wrapper, enabled by the registered signal on the
  macro's ``ce_in``.
- The clock tree stage hooks each gate onto the tree, fed as far up as
  keeps its SRAMs' arrival within a few ps of the ungated hook-up, and the
  gate drives the macros' channel buffers. The revisions build their trees
  on the kit's layer RC, bound wire length in the routed layout's last
  repair, and keep the port budgets that the routed repair loads at its
  start. Each of these is keyed to the revision configurations, so the
  releases' layouts are unchanged.
- Two checks of the gates: ``make REVISION=rev2 check-sram-clock`` (every
  macro's clock edges against its accesses in the locked workload) and
  ``make REVISION=rev2 check-sram-gates`` (the final netlist).
- ``eco/release-1.1.sha256`` holds the ECO 1 layouts' netlists and final
  DEFs as well, and a revision's ``make signoff`` first synthesizes all
  four released netlists and compares them with it.
- CI runs synthesis, the flow through global placement, the scan shift,
  equivalence and the early sign-off on the two revision configurations in
  place of the releases' (``runs/ci-rev2.rst``).

What the chip must provide
--------------------------

As for the earlier releases (``doc/integration.rst``), with the revision's
own figures where they differ (``doc/rev2_integration.rst``).

Known weaknesses
----------------

The plan lists each with the case that shows it. Those new in this release
are the grade's five bank gates at the leaf net (their clocks about 21 ps
late at SS, and 5,117 hold buffers at the tree stage against 4,439), the
grade's larger register skew with the tree on the kit's RC (52.2 against
39.7 ps), the grade's thin hold margin under the coupling bound (+0.5 ps),
and the coupling check's register pick, which differs from the sign-off's.
