Ericeira-TCE release 2.1
========================

Release 2.1 ships revision 2 (``doc/rev2.rst``) with the point stream
mend, laid out anew from synthesis on release 1.0's die, pins, macro
places, power grid and feed points. Three faults of the point stream and
the untimed reset gating of the ports (PS-1 to PS-4 in
``doc/design_review.rst``) are mended. The released RTL stays as it is.
The revision's sources are a copy of it with ECO 1's RTL patch and the
revision's two patches, ``rev2/rtl-1-sram-clock-gate.patch`` and
``rev2/rtl-2-point-stream.patch``.

Which layouts ship
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - In the place of
     - release 1.0 and release 2.0's ``tce_rev2`` (943 ps)
     - the 1.2 GHz grade and release 2.0's ``tce_1200_rev2`` (833 ps)
   * - Sign-off configuration
     - ``signoff/tce_rev2.toml``
     - ``signoff/tce_1200_rev2.toml``
   * - Build
     - ``make REVISION=rev2 signoff``, into ``build/tce_rev2/``
     - ``make GRADE=1200 REVISION=rev2 signoff``, into
       ``build/tce_1200_rev2/``
   * - Synthesized netlist, final DEF (SHA-256)
     - c9d4741a7562..., c39f6ecfe467...
     - c31fc3bd6c57..., 27dd9394255a...
   * - Sign-off
     - SIGNOFF PASS with ``--record`` and with ``--release``, every
       project check passed
     - the same
   * - Commit of the sign-off clone
     - 4ba7458
     - 4ba7458

Each layout drops into its release's place: ``make check-dropin`` holds
its LEF abstract and feed points to release 1.0's. It has a new netlist,
clock tree and scan chains, so the chip's scan patterns and its timing of
the block's ports must be made for release 2.1's views
(``doc/rev2_integration.rst``).

Earlier releases
----------------

No earlier release is offered for use. Releases 1.0 and 1.1 end a flush
at the next frame's first entry (PS-3), and every release up to 2.0 has
PS-1, PS-2 and PS-4. Releases 1.0 to 1.2 still synthesize to their
signed-off netlists, which CI checks. At commit a261259 ``make
REVISION=rev3 check-release-hashes-all`` rebuilt releases 1.0 to 2.0 from
an empty build folder, and all twelve netlists and final DEFs equal their
signed-off hashes (run release-2.1, ``runs/release-2.1.rst``). Release
2.0, ECO 1's netlist patch and layout stage, and revision 3 build at that
commit.

Signed-off figures
------------------

All from run release-2.1b (``runs/release-2.1b.rst``), against release
2.0's layouts of the same configurations (run release-2.0).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce_rev2`` 2.0
     - ``tce_rev2`` 2.1
     - ``tce_1200_rev2`` 2.0
     - ``tce_1200_rev2`` 2.1
   * - Setup slack at SS, hold slack at FF
     - +55.5 ps, +7.7 ps
     - +63.0 ps, +8.3 ps
     - +41.4 ps, +5.7 ps
     - +41.3 ps, +7.4 ps
   * - Coupling bound with the tracks empty, setup SS / hold FF
     - +39.2 ps, +1.4 ps
     - +45.5 ps, +0.9 ps
     - +23.1 ps, +0.5 ps
     - +19.0 ps, +1.3 ps
   * - Coupling bound with the chip wires, setup SS / hold FF
     - +38.3 ps, +2.1 ps
     - +45.4 ps, +1.8 ps
     - +23.5 ps, +1.9 ps
     - +20.6 ps, +2.5 ps
   * - Power on the workload at SS, in the macros
     - 64.4 mW, 54.0 mW
     - 65.5 mW, 54.0 mW
     - 73.3 mW, 60.9 mW
     - 74.2 mW, 60.9 mW
   * - Static IR drop, worst rail
     - 0.46%
     - 0.46%
     - 0.53%
     - 0.52%
   * - Clock slew at TT at the register pins, by sign-off
     - 25.2 ps
     - 29.3 ps
     - 26.2 ps
     - 27.1 ps
   * - ``clk`` arrival at SS, register skew
     - 310.0 ps, 42.6 ps
     - 317.4 ps, 52.0 ps
     - 309.8 ps, 52.2 ps
     - 316.6 ps, 39.4 ps
   * - Cells synthesized, placed
     - 54,927, 66,096
     - 59,428, 72,382
     - 57,508, 71,828
     - 60,454, 75,325
   * - Cell area
     - 10,755 um2
     - 12,053 um2
     - 11,310 um2
     - 12,237 um2
   * - SLVT share
     - 15.8%
     - 18.0%
     - 21.8%
     - 16.3%
   * - Scan
     - 16 chains, 14,177 flops
     - 16 chains, 16,364 flops
     - 16 chains, 14,177 flops
     - 16 chains, 16,364 flops
   * - Excepted endpoints, exceptions
     - 16, 8
     - 1,611, 10
     - 16, 8
     - 1,611, 10
   * - Throughput
     - 4.0 pixels and 1.0 points a cycle
     - the same
     - the same
     - the same

The staging buffer's 2,187 registers and their multiplexers add 4,501
and 2,946 synthesized cells and 6,286 and 3,497 placed cells, and the
power rose by 1.1 and 1.0 mW, within the configurations' goals (71.10 and
80.64 mW). The grade's setup slack is that of release 2.0, and both
layouts meet the coupling bound, with +0.9 ps (``tce_rev2``) and +1.3 ps
of hold at FF with the tracks empty.

Changes since release 2.0
-------------------------

- ``rev2/rtl-2-point-stream.patch``: the peak queue's macro serves reads
  first, a staging buffer of 32 pairs holds the pairs that wait for a
  write slot, and the ingest admits a line word only while the staging
  has room for every pair still on its way. Only advances without a new
  entry pay a flush's debt.
- ``rev2/check-2-point-stream.patch``: five new patterns of the point
  timing check and its drain rule, with ``make REVISION=rev2
  rev2-point-stream-unmended`` and ``rev2-point-stream-released``, which
  show the faults on the unmended and released sources
  (``runs/release-2.1-rtl.rst``).
- The constraints of the revisions enable the timer's preset and clear
  arcs, so each reset pin is timed through its synchronizer to the
  registers that it clears and to its gated valid and ready ports, against
  one period of the port's clock less its output budget. The final stage
  reports those paths at each corner. The releases keep their constraints.
- The routed layout's repair: where the retries of its reroute still
  leave violations, the detailed router routes the whole layout again on
  its guides, and then on a new global route. It takes up to ten rounds,
  keeps the best of them where the last one misses, and a round in which
  timing is met repairs only slew and load.
- A stage after the routed repair (``flow/hold_fix.tcl``) buffers the
  ends that still miss hold at FF under the coupling bound, and takes the
  buffers back unless the router leaves no violation and no figure gets
  worse. On both layouts of this release it found no such end.
- CI runs release 2.1's checks and no longer those of ECO 1, release 2.0
  or revision 3 (``runs/ci-release-2.1.rst``).

What the chip must provide
--------------------------

As for the earlier releases (``doc/integration.rst``), with the revision's
own figures where they differ (``doc/rev2_integration.rst``). The chip's
timer must enable preset and clear arcs to see the reset paths to the
gated ports (``doc/integration.rst``, Resets).

Known weaknesses
----------------

The plan lists each with the case that shows it. Those new in
this release are the flush debt left behind when the pipeline empties,
and the staging buffer's size and the congestion that it brought over the
south banks, where some rounds of the routed repair must route the whole
layout again.
