Ericeira-TCE release 2.3
========================

Release 2.3 ships revision 2 (``doc/rev2.rst``) with a fourth mend of the
point stream, laid out anew from synthesis on release 1.0's die, pins,
macro places, power grid and feed points. In release 2.2 a stall after a
dense stretch of peaks let the staging buffer in front of the peak queue
drain sooner, so the words after the stretch were admitted sooner, a gap
in the peaks looked shorter, and the idle flush was cancelled. Points then
left up to 289 cycles later than the stalls account for (PS-6 in
``doc/design_review.rst``). Writes to the queue's macro now own every
second slot while a pair waits, and the ingest admits input by a count of
those write turns, so a pair reaches the queue in a cycle that the input
alone sets while the macro has room. The released RTL stays as it is, and
the change is ``rev2/rtl-3-queue-write-turns.patch``.

Which layouts ship
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - In the place of
     - release 1.0 and release 2.2's ``tce_rev2`` (943 ps)
     - the 1.2 GHz grade and release 2.2's ``tce_1200_rev2`` (833 ps)
   * - Sign-off configuration
     - ``signoff/tce_rev2.toml``
     - ``signoff/tce_1200_rev2.toml``
   * - Build
     - ``make REVISION=rev2 signoff``, into ``build/tce_rev2/``
     - ``make GRADE=1200 REVISION=rev2 signoff``, into
       ``build/tce_1200_rev2/``
   * - Synthesized netlist, final DEF (SHA-256)
     - ffec00a3a973..., 73f27181d623...
     - e3164b2e6864..., 0fd72033d22b...
   * - Sign-off
     - SIGNOFF PASS with ``--record`` and with ``--release``, every
       project check passed
     - the same
   * - Commit of the sign-off clone
     - 42ad604
     - 42ad604

Each layout drops into its release's place (``make check-dropin``). It
has a new netlist, clock tree and scan chains, so the chip's scan patterns
and its timing of the block's ports must be made for release 2.3's views
(``doc/rev2_integration.rst``).

Earlier releases
----------------

No earlier release is offered for use. Release 2.2 has PS-6, release 2.1
also PS-5, releases 1.0 to 2.0 also PS-1, PS-2 and PS-4, and releases 1.0
and 1.1 PS-3. Release 2.2's layouts build at commit 6ddabef, which gave
the same final DEFs as its sign-off clones (run release-2.2), and release
2.1's were built from synthesis at commit 4ba7458 (run release-2.1b).
Releases 1.0 to 1.2 still synthesize to their signed-off netlists, which
CI checks, and release 2.0, ECO 1 and revision 3 build at commit a261259.

Signed-off figures
------------------

All from run release-2.3 (``runs/release-2.3.rst``), against release
2.2's layouts of the same configurations (run release-2.2).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce_rev2`` 2.2
     - ``tce_rev2`` 2.3
     - ``tce_1200_rev2`` 2.2
     - ``tce_1200_rev2`` 2.3
   * - Setup slack at SS, hold slack at FF
     - +47.7 ps, +8.9 ps
     - +30.0 ps, +8.6 ps
     - +29.1 ps, +7.1 ps
     - +30.7 ps, +8.1 ps
   * - Coupling bound with the tracks empty, setup SS / hold FF
     - +22.4 ps, +2.2 ps
     - +4.6 ps, +1.1 ps
     - +10.4 ps, +0.4 ps
     - +8.0 ps, +2.0 ps
   * - Coupling bound with the chip wires, setup SS / hold FF
     - +21.9 ps, +3.3 ps
     - +4.3 ps, +1.9 ps
     - +12.9 ps, +2.6 ps
     - +8.2 ps, +2.8 ps
   * - Power on the workload at SS, in the macros
     - 65.4 mW, 54.0 mW
     - 65.0 mW, 54.0 mW
     - 74.1 mW, 60.9 mW
     - 73.8 mW, 60.9 mW
   * - Static IR drop, worst rail
     - 0.46%
     - 0.46%
     - 0.58%
     - 0.57%
   * - Clock slew at TT at the register pins, by sign-off
     - 27.5 ps
     - 28.5 ps
     - 26.3 ps
     - 27.8 ps
   * - ``clk`` arrival at SS, register skew
     - 330.2 ps, 52.3 ps
     - 293.7 ps, 51.1 ps
     - 310.5 ps, 56.6 ps
     - 305.6 ps, 38.3 ps
   * - Cells synthesized, placed
     - 59,219, 72,495
     - 59,305, 73,063
     - 60,969, 74,952
     - 60,266, 74,398
   * - Cell area
     - 12,019 um2
     - 12,072 um2
     - 12,283 um2
     - 12,190 um2
   * - SLVT share
     - 13.3%
     - 11.0%
     - 18.8%
     - 17.2%
   * - Scan
     - 16 chains, 16,364 flops
     - 16 chains, 16,365 flops
     - 16 chains, 16,364 flops
     - 16 chains, 16,365 flops
   * - Excepted endpoints, exceptions
     - 1,611, 10
     - 1,615, 10
     - 1,611, 10
     - 1,615, 10
   * - Throughput
     - 4.0 pixels and 1.0 points a cycle
     - the same
     - the same
     - the same

The RTL change is a few gates and a flop, and the figures moved as a new
layout from synthesis moves them. On ``tce_rev2`` setup slack fell by
17.7 ps and the coupling bound's setup margin to +4.3 ps, which still
meets it.

Changes since release 2.2
-------------------------

- ``rev2/rtl-3-queue-write-turns.patch``: writes own every second slot of
  the peak queue's macro while a count of the staging's places says it
  holds a pair, and the ingest admits line words by that count.
- ``rev2/rtl-4-read-order-comment.patch``: the comment on the AXI4-Lite
  slave's read order says what the RTL does.
- ``rev2/check-4-dense-gap.patch``: the point timing pattern
  ``dense_gap_stall`` (a stall after a dense stretch, placed by bench
  cycle) and its sweep over 224 stalls, and tests that must fail it on
  release 2.2's RTL and on broken placements (``make REVISION=rev2
  rev2-point-timing-test``).
- ``make REVISION=rev2 rev2-point-stream-writes-first``: the new mutant
  survivor, every waiting write ahead of reads, planted in a copy, must
  fail ``dense_second``.
- The bus plan declares the accumulate unit's write selects into the idle
  status as a long-only bus, which the new ``tce_rev2`` layout runs over
  200 um.

What the chip must provide
--------------------------

As for release 2.2 (``doc/integration.rst``), with the revision's own
figures where they differ (``doc/rev2_integration.rst``).

Known weaknesses
----------------

The plan lists each with the case that shows it. New in this release are
a stall long enough to fill the peak queue's macro (about 4,096 cycles),
after which the queue's input follows ``m_pt_tready`` again, the mutant
survivor 92, which the point timing check catches by one cycle of its
drain rule, and the drain rule's failures with the random consumer at
seeds 2 and 3 on both release 2.2's sources and these.
