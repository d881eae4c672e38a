Ericeira-TCE release 1.0
========================

Release 1.0 hands the ``tce`` block to chip integration. The block decodes
coded-light frames at four pixels a cycle and delivers one triangulated
point a cycle, in ASAP7 at 943 ps, on a die of 318.22 x 239.76 um with 18
SRAM macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Version
     - 1.0
   * - Commit of the layout and its scripts
     - 14152f5
   * - RTL
     - frozen at 764fe50, unchanged since
   * - Sign-off
     - SIGNOFF PASS in run signoff-fifth, ``make signoff`` from a clean
       checkout beside the locked limits, every project check passing
   * - Release bars
     - SIGNOFF PASS from ``signoff run signoff/tce.toml --release`` on the
       build of run signoff-fifth, every release bar met (run
       signoff-release)
   * - Open items
     - none in ``signoff/pending``

Signed-off figures
------------------

Setup slack is +39.8 ps at SS and hold +7.0 ps at FF, in both modes. The
router left no violation, and DRC and LVS pass. Static IR drop is 0.69% on
VDD and 0.90% on VSS with the chip's feed points, and power is 113.3 mW on
the workload at SS. The block has 55,077 synthesized and 66,898 placed
cells at 56.0% utilization, 14.7% of them SLVT. The bench shows 4.0 pixels
and 1.0 points a cycle, and every write-back within 5 cycles against the
8 allowed. The README's targets table names the run behind each figure.

Changes since RTL freeze
------------------------

No RTL changed. The changes are in the floorplan, the power grid, the
clock tree, the flow settings, the ECO stage, the bench and the checks.

- Each bank channel has a short row at its outer end with a clock buffer
  for each of the two far SRAM clock pins, which now read 20.6 ps at TT at
  the worst, against up to 102.3 ps before.
- Signals and clocks stop at M6, so no wire of ours runs beside a reserved
  M7 track, and the ECO stage repairs on a bound for switching chip buses.
- Every net over 120 um of wire gets repeaters.
- The M8 and M9 pitches are halved, and the IR run is fed where the chip's
  straps cross the block's M9 straps every 21.6 um.
- The outline goal comes from the specification's limits file.
- The bench tests each reset at its minimum length from random start
  states, an access in the first cycle after each reset, and counts every
  write-back of the full-rate workload.
- The hand-off adds an SDC of each mode that stands alone, a check of the
  Liberty views against flat timing, generated integration tables and a
  generated bus plan.

What the chip must provide
--------------------------

The integration notes state it in full. In short: R0 or MX only, with the
west edge on the reserved-track grid; ``axil_clk`` as ``clk`` divided by
two, the two pins at most 20 ps apart; supply straps above M9 crossing the
block every 21.6 um for each net, VDD on its middle line; and DRAM buses on
the reserved M7 tracks that switch no harder than the bound the block was
closed with.

Known weaknesses
----------------

The plan lists each with the case that shows it: the held-frame flush
that can still freeze a few empty slots, the mutant survivors 19, 27 and
91, every figure that rests on the SRAMs' typical-only views, the 38.6 ps
between the two clock trees at the crossing registers, the thin hold margin
under the coupling bound, the capacitance to the chip's wires taken as
grounded, the pessimism of the Liberty views on outputs, and the write-back
monitor standing outside the sign-off bench.
