Ericeira-TCE release 1.2
========================

Release 1.2 adds ECO 1 (``doc/eco1.rst``) on both signed-off layouts of
release 1.1. ECO 1 removes a gap in the point output after a consumer
that drops ``m_pt_tready`` while ``m_pt_tvalid`` is low, which AXI4-Stream
allows. It is a layout stage on each release's final layout, with its RTL
and test changes as patches in ``eco/eco1/``, so releases 1.0 and 1.1
still build from the committed files to their signed-off netlists and
final DEFs.

Which layouts ship
------------------

The ECO layouts ship: ``tce_eco1`` in the place of release 1.0 (943 ps)
and ``tce_1200_eco1`` in the place of the 1.2 GHz grade (833 ps). Each
keeps its release's die, pins, macros, supply straps, feed points,
placement and clock tree, so the chip takes its LEF and GDS in the same
place. Releases 1.0 and 1.1 stay buildable and signed off, but their
layouts keep the gap (Known weaknesses in ``doc/plan.rst``, first row).

.. list-table::
   :header-rows: 1

   * - Item
     - ECO 1 on release 1.0 (``tce_eco1``)
     - ECO 1 on the grade (``tce_1200_eco1``)
   * - Start layout
     - release 1.0's final DEF, SHA-256 beginning 6b658cf8874d
     - the grade's final DEF, SHA-256 beginning 4ca0c7570077
   * - Sign-off configuration
     - ``signoff/tce_eco1.toml``
     - ``signoff/tce_1200_eco1.toml``
   * - Build
     - ``make signoff``, into ``build/tce_eco1/``
     - ``make GRADE=1200 signoff``, into ``build/tce_1200_eco1/``
   * - Final DEF
     - SHA-256 beginning e5faea87de49
     - SHA-256 beginning ca5d006f25cd
   * - Sign-off
     - SIGNOFF PASS with ``--record``, every project check passing, then
       SIGNOFF PASS with ``--release``
     - the same
   * - Commit of the layouts and their scripts
     - d6bd720
     - d6bd720
   * - Open items
     - none (``tb/pending`` is empty)
     - none

Both grades ran from fresh clones of d6bd720, one per grade, each placed
beside the locked limits and bench with an empty build folder and an empty
``HOME`` (run release-1.2, ``runs/release-1.2.rst``). Commit 4a952ca and
later add the ECO layouts' integration figures, their generator and its
test, and documents; they change no netlist or layout.

Releases 1.0 and 1.1 signed again
---------------------------------

The commits of releases 1.0 (60b7a73) and 1.1 (e31ca65) are older than the
ECO's locked limits, so a clone of either beside the current lock fails
``lock`` for a missing file. Both releases are therefore signed again from
this release's commit: ``make signoff`` and ``make GRADE=1200 signoff``
sign off release 1.0 and the grade first, with every project check, and
``make check-release-hashes`` holds their synthesized netlists and final
DEFs to release 1.1's SHA-256 (``eco/release-1.1.sha256``). Both passed
in run release-1.2, and a chip that keeps a release 1.0 or 1.1 layout
should take it from that run.

Signed-off figures
------------------

All from run release-1.2. The releases' figures are those of release 1.1.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce`` (1.0)
     - ``tce_eco1``
     - ``tce_1200``
     - ``tce_1200_eco1``
   * - Setup slack at SS, hold slack at FF
     - +39.8 ps, +7.0 ps
     - +39.8 ps, +7.0 ps
     - +43.7 ps, +5.9 ps
     - +40.6 ps, +5.9 ps
   * - Coupling bound with the chip wires, setup SS / hold FF
     - +30.1 ps, +3.2 ps
     - +10.9 ps, +3.2 ps
     - +3.8 ps, +1.0 ps
     - +3.8 ps, +0.6 ps
   * - Coupling bound with the tracks empty, setup SS / hold FF
     - +30.5 ps, +2.2 ps
     - +12.6 ps, +2.2 ps
     - +2.5 ps, +2.2 ps
     - +2.5 ps, +1.8 ps
   * - Clock slew at TT at the register pins, by sign-off (limit 60 ps)
     - 27.8 ps
     - 45.3 ps, at a new register
     - 23.9 ps
     - 55.2 ps, at a new register
   * - Clock slew at TT at any clock pin, by ``make check-clocks``
     - 38.1 ps
     - 45.8 ps, at a new register
     - 34.1 ps
     - 54.8 ps, at a new register
   * - Power on the workload at SS
     - 113.3 mW
     - 113.3 mW
     - 128.4 mW
     - 128.4 mW
   * - Cells synthesized
     - 55,077
     - 54,898
     - 56,768
     - 57,760
   * - Cells added, removed, moved by the ECO
     -
     - 47, 14, 0
     -
     - 49, 16, 0
   * - Nets routed again by the ECO
     -
     - 135
     -
     - 123
   * - Scan
     - 16 chains, 14,172 flops
     - 16 chains, 14,177 flops
     - 16 chains, 14,172 flops
     - 16 chains, 14,177 flops
   * - Point timing check (four patterns)
     - fails on the released RTL
     - passes
     - fails on the released RTL
     - passes
   * - Throughput
     - 4.0 pixels and 1.0 points a cycle
     - the same
     - the same
     - the same

The ECO's own integration figures, where they differ from the releases',
are in ``doc/eco1_integration.rst``: ``clk`` sinks and insertion, the
reference register of the hand-off SDC, port and bus slack by a few ps,
and one scan chain in each ECO layout, five flops longer.

Targets and results at release 1.2
----------------------------------

This table opened the README while release 1.2 shipped. Every figure
comes from run release-1.2 on commit d6bd720 (``runs/release-1.2.rst``)
unless another run is named. For releases 1.0 and 1.1 that run gave every
figure of run release-1.1 on e31ca65 again, from the same netlists and
final DEFs. The two ECO columns gave the figures of run eco1-signoff on
commit 43d72b4 (``runs/eco1-signoff.rst``) again from the same final
DEFs. Figures that pass through the SRAMs rest on the kit's typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0 (``tce``)
     - 1.2 GHz grade (``tce_1200``)
     - Run
     - ECO 1 on 1.0 (``tce_eco1``)
     - ECO 1 on the grade (``tce_1200_eco1``)
   * - Core clock
     - 943 ps (1.0) or 833 ps (grade) at SS, 0.63 V, 100 C, 5% OCV
     - setup +39.8 ps at SS, hold +7.0 ps at FF, both modes
     - setup +43.7 ps at SS, hold +5.9 ps at FF, both modes
     - release-1.2, d6bd720
     - setup +39.8 ps at SS, hold +7.0 ps at FF
     - setup +40.6 ps at SS, hold +5.9 ps at FF
   * - AXI4-Lite clock
     - ``clk`` divided by two, 1,886 or 1,666 ps
     - met
     - met
     - release-1.2, d6bd720
     - met
     - met
   * - Pixels in
     - at least 4.0 per cycle
     - 4.0
     - 4.0
     - bench ``workload``, release-1.2
     - 4.0
     - 4.0
   * - Points out
     - at least 1.0 per cycle
     - 1.0
     - 1.0
     - bench ``workload``, release-1.2
     - 1.0, and no point later than a stall accounts for (``check-point-timing``)
     - the same
   * - Cells
     - about 50,000, at most 100,000
     - 55,077 synthesized, 66,898 placed
     - 56,768 synthesized, 69,791 placed
     - release-1.2, d6bd720
     - 54,898 synthesized; 47 added, 14 removed, 0 moved
     - 57,760 synthesized; 49 added, 16 removed, 0 moved
   * - Outline
     - 4:3 at 53% starting utilization, die at most 76,300 um2, the grade on 1.0's
     - 318.22 x 239.76 um, 76,297 um2; 56.0% final
     - the same die, pins, macros and feed points (``check-dropin``); 56.3% final
     - release-1.2, d6bd720
     - the release's die, pins and macros (``frozen``, ``check-dropin``)
     - the same
   * - SLVT share
     - at most 32% of cells
     - 14.7% of the final cells
     - 16.7% of the final cells
     - ``check-slvt`` in release-1.2
     - 14.7%
     - 16.7%
   * - Static IR drop
     - at most 3% per rail, with the chip's feed points
     - 0.69% VDD, 0.90% VSS
     - 0.78% VDD, 1.02% VSS, at the grade's macro powers
     - release-1.2, d6bd720
     - 0.90% worst rail
     - 1.02% worst rail
   * - Write-back
     - each bank word within 8 cycles of its read
     - 5 cycles, proved for every bank; 25,600 write-backs at full rate, at most 5 cycles
     - the same, proved and measured on the grade's design file
     - ``make formal`` for both grades in CI on f176ee3; ``check-writeback`` in release-1.2
     - 5 cycles, proved and measured on the patched RTL
     - the same
   * - Clock slew
     - at most 60 ps at TT
     - 27.8 ps at the register pins, 20.6 ps at any SRAM clock pin
     - 23.9 ps at the register pins, 20.9 ps at any SRAM clock pin
     - release-1.2, d6bd720; ``check-clocks`` in it
     - 45.3 ps at a new register's pin (45.8 ps by ``check-clocks``), 20.6 ps at any SRAM clock pin
     - 55.2 ps at a new register's pin (54.8 ps by ``check-clocks``), 20.9 ps at any SRAM clock pin
   * - Reserved M7 tracks
     - no block shape on a reserved track
     - none on the DEF, GDS or LEF; coupling bound +30.1 ps setup, +2.2 ps hold
     - none on the DEF, GDS or LEF; coupling bound +2.5 ps setup, +1.0 ps hold
     - ``check-tracks``, ``check-coupling``, ``check-abstract`` in release-1.2
     - none; coupling bound +10.9 ps setup, +2.2 ps hold
     - none; coupling bound +2.5 ps setup, +0.6 ps hold
   * - Routing layers
     - signals up to M7, power M8 and M9
     - signals on M2 to M6, 0 router violations, DRC and LVS pass
     - the same
     - release-1.2, d6bd720
     - 0 router violations, DRC and LVS pass, 135 nets routed again
     - 0 router violations, DRC and LVS pass, 123 nets routed again
   * - Scan
     - 16 chains, full scan
     - 16 chains, 14,172 flops, every chain shifts
     - the same
     - ``check-scan`` in release-1.2
     - 16 chains, 14,177 flops, every chain shifts
     - the same
   * - Power
     - (reported)
     - 113.3 mW at SS, 102.7 mW in the macros (estimate)
     - 128.4 mW at SS, 116.1 mW in the macros (estimate)
     - release-1.2, d6bd720
     - 113.3 mW at SS (estimate)
     - 128.4 mW at SS (estimate)
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, every project check passed
     - SIGNOFF PASS and the release bars, every project check passed
     - release-1.2, d6bd720
     - SIGNOFF PASS, every project check passed
     - SIGNOFF PASS, every project check passed

Changes since release 1.1
-------------------------

- ``doc/interface.rst`` states what a consumer's ``m_pt_tready`` may cost
  the point output (Point stream timing), and the point timing check
  (``make check-point-timing``) checks it. It fails on the released RTL.
- ECO 1: the flush of the triangulation pipeline now owes its 31
  advances until they are made, and new input no longer ends it
  (``eco/eco1/rtl-1-flush-until-out.patch``).
- The netlist patch, the ECO layout stage and their tests (``eco/``), the
  ECO configurations with their ``[frozen]`` tables, and ``make
  eco-signoff``, which ``make signoff`` runs after the release's own.
- A grade's ``make signoff`` builds release 1.0's abstract itself, so its
  drop-in check no longer stops on a missing ``build/handoff/tce.lef``
  from a clean checkout.
- ``rtl/``, ``tools/`` (one new hook file aside), the constraints and the
  released flow scripts are as at release 1.1.
- CI adds the ECO's patched sources, both ECO configurations' lock and
  design, the locked bench on the patched RTL, the point timing check and
  the test of the integration figures' generator.

What the chip must provide
--------------------------

As for releases 1.0 and 1.1 (``doc/integration.rst``). The ECO layouts'
scan chains differ from the releases' and from each other, so the chip's
scan patterns must be made for the layout it holds
(``doc/eco1_integration.rst``).

Known weaknesses
----------------

The plan lists each with the case that shows it. Those new in this release
are the five new registers on one clock leaf (55.2 ps of slew at TT on
the grade by sign-off, against 60), the margin the ECO spends under the coupling bound
(19 ps of release 1.0's setup margin, 0.4 ps of the grade's hold margin),
the changed scan chains, and a stall rule that counts every stall since
reset.
