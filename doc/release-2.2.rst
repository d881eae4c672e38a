Ericeira-TCE release 2.2
========================

Release 2.2 ships revision 2 (``doc/rev2.rst``) with a third mend of the
point stream, laid out anew from synthesis on release 1.0's die, pins,
macro places, power grid and feed points. In release 2.1 a stall that
held the last entry before a gap in the entry stage could cancel the
triangulation's idle flush, so that points left later than the stalls
account for (PS-5 in ``doc/design_review.rst``). The count of cycles
without input now runs from each pair's arrival in the peak queue, which
a stall does not move, and the flush starts 29 cycles after it, 24 after
such a pair reaches the pipeline through an empty queue. On the nine
patterns of the point timing check that release 2.1 ran, every summary
line is the same as on release 2.1's sources but the random consumer's
count of stall cycles. The released RTL
stays as it is, and the change is part of
``rev2/rtl-2-point-stream.patch``.

Which layouts ship
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - In the place of
     - release 1.0 and release 2.1's ``tce_rev2`` (943 ps)
     - the 1.2 GHz grade and release 2.1's ``tce_1200_rev2`` (833 ps)
   * - Sign-off configuration
     - ``signoff/tce_rev2.toml``
     - ``signoff/tce_1200_rev2.toml``
   * - Build
     - ``make REVISION=rev2 signoff``, into ``build/tce_rev2/``
     - ``make GRADE=1200 REVISION=rev2 signoff``, into
       ``build/tce_1200_rev2/``
   * - Synthesized netlist, final DEF (SHA-256)
     - b049b3ceb162..., 274a6f63f825...
     - 3097b0b25871..., b99ce2aba6f2...
   * - Sign-off
     - SIGNOFF PASS with ``--record`` and with ``--release``, every
       project check passed
     - the same
   * - Commit of the sign-off clone
     - 1d3dbc8
     - e9890fe

The working build at commit 6ddabef gave the same final DEFs for both
grades. Each layout drops into its release's place (``make
check-dropin``). It has a new netlist, clock tree and scan chains, so the
chip's scan patterns and its timing of the block's ports must be made for
release 2.2's views (``doc/rev2_integration.rst``).

Earlier releases
----------------

No earlier release is offered for use. Release 2.1 has PS-5, releases 1.0
to 2.0 also PS-1, PS-2 and PS-4, and releases 1.0 and 1.1 PS-3. Release
2.1's layouts were built from synthesis at commit 4ba7458 (run
release-2.1b). Releases 1.0 to 1.2 still synthesize to their signed-off
netlists, which CI checks, and release 2.0, ECO 1 and revision 3 build at
commit a261259.

Signed-off figures
------------------

All from run release-2.2 (``runs/release-2.2.rst``), against release
2.1's layouts of the same configurations (run release-2.1b).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce_rev2`` 2.1
     - ``tce_rev2`` 2.2
     - ``tce_1200_rev2`` 2.1
     - ``tce_1200_rev2`` 2.2
   * - Setup slack at SS, hold slack at FF
     - +63.0 ps, +8.3 ps
     - +47.7 ps, +8.9 ps
     - +41.3 ps, +7.4 ps
     - +29.1 ps, +7.1 ps
   * - Coupling bound with the tracks empty, setup SS / hold FF
     - +45.5 ps, +0.9 ps
     - +22.4 ps, +2.2 ps
     - +19.0 ps, +1.3 ps
     - +10.4 ps, +0.4 ps
   * - Coupling bound with the chip wires, setup SS / hold FF
     - +45.4 ps, +1.8 ps
     - +21.9 ps, +3.3 ps
     - +20.6 ps, +2.5 ps
     - +12.9 ps, +2.6 ps
   * - Power on the workload at SS, in the macros
     - 65.5 mW, 54.0 mW
     - 65.4 mW, 54.0 mW
     - 74.2 mW, 60.9 mW
     - 74.1 mW, 60.9 mW
   * - Static IR drop, worst rail
     - 0.46%
     - 0.46%
     - 0.52%
     - 0.58%
   * - Clock slew at TT at the register pins, by sign-off
     - 29.3 ps
     - 27.5 ps
     - 27.1 ps
     - 26.3 ps
   * - ``clk`` arrival at SS, register skew
     - 317.4 ps, 52.0 ps
     - 330.2 ps, 52.3 ps
     - 316.6 ps, 39.4 ps
     - 310.5 ps, 56.6 ps
   * - Cells synthesized, placed
     - 59,428, 72,382
     - 59,219, 72,495
     - 60,454, 75,325
     - 60,969, 74,952
   * - Cell area
     - 12,053 um2
     - 12,019 um2
     - 12,237 um2
     - 12,283 um2
   * - SLVT share
     - 18.0%
     - 13.3%
     - 16.3%
     - 18.8%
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
   * - Throughput
     - 4.0 pixels and 1.0 points a cycle
     - the same
     - the same
     - the same

The RTL change is a few gates, and the figures moved as a new layout from
synthesis moves them. Setup slack fell by 15.3 and 12.2 ps, and both
layouts meet the coupling bound.

Changes since release 2.1
-------------------------

- ``rev2/rtl-2-point-stream.patch``: the triangulation's count of cycles
  without input is cleared when a pair comes into the peak queue, and the
  idle flush starts when it reaches 29.
- ``rev2/check-3-gap-stall.patch``: the point timing patterns
  ``gap_stall`` (a stall across a gap in the peaks, swept over 66 ends and
  lengths) and ``sparse_random``, and planted counts that must fail the
  sweep (``make REVISION=rev2 rev2-point-timing-test``).
- The clock tree stage tries again, alone, an SRAM clock gate that lands
  more than 25 ps from its target once every gate takes its best choice,
  and there ranks choices inside the bound first. On the grade it moved
  one gate. A layout on which the stage passed before is unchanged.
- The bus plan declares the grid banks' address hops from the table
  address and from the stage 2 cell as long-only buses, which the new
  ``tce_rev2`` layout runs over 200 um.

What the chip must provide
--------------------------

As for release 2.1 (``doc/integration.rst``), with the revision's own
figures where they differ (``doc/rev2_integration.rst``).

Known weaknesses
----------------

The plan lists each with the case that shows it. New in this release
are the drain rule of the point timing bench, which a consumer that holds
``m_pt_tready`` low most of the time breaks with and without the mend,
and the sparse random pattern, which does not show the fault that this
release mends.
