# Ericeira-TCE

Ericeira-TCE is the coded-line correspondence and triangulation engine of a
blue-light metrology scanner ASIC. It takes the fifteen pattern frames of a
camera stripe on a 64-bit AXI4-Stream, four pixels per cycle, decodes the
Gray code of every pixel, finds the projected lines in the four line frames
and turns each line crossing into an x, y, z point on a 128-bit AXI4-Stream,
one point per cycle. Software loads the ray grid, the plane table and the
stripe geometry over AXI4-Lite. The block is built in ASAP7, flat, with
about 60,000 cells and 18 SRAM macros, in two speed grades: 1.06 GHz
(`tce_rev2`, in the place of release 1.0) and 1.2 GHz (`tce_1200_rev2`,
in the place of the 1.2 GHz grade). Both grades have the same outline,
pins, macros and feed points, so one drops into the place of the other. The
chip carries two copies, one per camera.

![Placed and routed layout](doc/layout.png)

The picture is drawn by `make REVISION=rev2 doc/layout.png` from the final
layout of `tce_rev2` (run release-2.3): state banks on the west, the peak
queue and plane table upright on the south edge, the ray grid on the east
edge, with the M4 and M5 wires shown.

**Release 2.3 ships revision 2 with the point stream mends, `tce_rev2` and
`tce_1200_rev2`.** Revision 2 is ECO 1's function (`doc/eco1.rst`) with a
clock gate in front of every SRAM, laid out from synthesis on release
1.0's floorplan (`doc/rev2.rst`). It mends four faults of the point
stream. Reads of the peak queue's macro take every slot but the write
turns, so dense line frames slow the input while the points leave at one
per cycle. A flush that a stall pauses owes its advances until they are
paid without new input. The count of cycles without input that starts the
idle flush runs from each pair's arrival in the peak queue. The ingest
admits input by the queue's write turns, not by what the reads leave, so
that arrival follows the input alone while the queue's macro has room,
and a stall shorter than the about 4,096 cycles that fill the macro
neither moves it nor cancels a flush. After a stall that fills the macro
the arrival follows `m_pt_tready`, and no bound has been proved for that
case (`doc/plan.rst`, Known weaknesses). The reset pins are timed through
their synchronizers to the gated valid and ready ports, in the flow and in
sign-off, against one period of the port's clock less its budget. The
sources are the released RTL with ECO 1's patches and the revision's own
(`rev2/`), applied by make to a copy. In fresh clones placed beside the
locked limits and bench, with empty build folders, `make REVISION=rev2
signoff` laid each grade out from synthesis and ran every project check,
and `signoff run ... --record` signed both off (SIGNOFF PASS). Every
project check passed on both, the bus report of `tce_rev2` once the bus
plan declared a hop that its layout runs over 200 um (run release-2.3,
`runs/release-2.3.rst`).
`signoff run ... --release` then passed on both layouts with the
committed record (SIGNOFF PASS, 29 passed).

Earlier releases are not offered for use. Releases 1.0 and 1.1 end a
flush at the next frame's first entry, every release up to 2.0 starves
the point output in dense line frames, lets a stall shorten a flush, and
bounds the reset gating of the ports by nothing that is timed, release
2.1 lets a stall cancel the idle flush, and release 2.2 still lets a stall
after a dense stretch cancel it (PS-1 to PS-6 in
`doc/design_review.rst`). Release 2.2's layouts build at commit 6ddabef,
which gave the same final DEFs as its sign-off clones (run release-2.2),
and release 2.1's were built from synthesis at commit 4ba7458. Releases
1.0 to 1.2 still synthesize to their signed-off netlists (`make check-release-netlists`,
in CI). At commit a261259, `make REVISION=rev3 check-release-hashes-all`
rebuilt releases 1.0 to 2.0 to their signed-off netlists and final DEFs
(run release-2.1); release 2.0, ECO 1's netlist patch and layout stage
(`eco/`), and revision 3 (`rev3/`) build at that commit and are outside
CI.

Revision 3 (`tce_rev3`, `tce_1200_rev3`) laid out revision 2's netlist of
release 2.0 again with the SRAMs clocked ahead of the registers and with
spare cells for metal-only changes (`doc/rev3.rst`). It is deferred and
not released, and `tb/pending` lists what it still needs.

The RTL under `rtl/` is frozen as of commit 764fe50. `tb/pending` is the
one list of open items. The release notes are `doc/release-1.0.rst`
to `doc/release-2.3.rst`. The figures of the earlier layouts are in
`doc/release-1.2.rst` (releases 1.0 to 1.2), `doc/release-2.0.rst`,
`doc/release-2.1.rst` and `doc/release-2.2.rst`.

## Targets and results

Every figure comes from run release-2.3 (`runs/release-2.3.rst`) on the
commit that it names unless another run is named. `runs/signoff.csv`
holds the figures that the `record` check compares later runs with, and
`runs/runs.csv` lists every run.

| Target | Specification | 1.06 GHz (`tce_rev2`) | 1.2 GHz (`tce_1200_rev2`) | Run |
|---|---|---|---|---|
| Core clock | 943 ps (1.06 GHz) or 833 ps (1.2 GHz) at SS, 0.63 V, 100 C, 5% OCV | setup +30.0 ps at SS, hold +8.6 ps at FF, both modes | setup +30.7 ps at SS, hold +8.1 ps at FF, both modes | release-2.3 |
| AXI4-Lite clock | `clk` divided by two, 1,886 or 1,666 ps | met | met | release-2.3 |
| Pixels in | at least 4.0 per cycle | 4.0; a line frame with a peak on every third pixel slows to 3.0 and one with a peak on every second to 2.0 | 4.0, the same | bench `workload`; `dense_third`, `dense_second` (`runs/release-2.1-rtl.rst`, the same summary lines in release-2.3) |
| Points out | at least 1.0 per cycle | 1.0; 0.996 and 0.998 a cycle with a pair queued in the dense frames; no point later than a stall accounts for in any pattern or sweep case, for stalls shorter than the about 4,096 cycles that fill the peak queue | the same | bench `workload`; `rev2-point-timing` with the gap and dense gap sweeps (`runs/release-2.3.rst`) |
| Reset gating | (interface: no handshake at or after the asserting edge) | `rst_n` to `s_pix_tready` 317.0 of 473 ps, to `m_pt_tvalid` 351.9 of 518 ps, `axil_rst_n` to the AXI4-Lite ports 313.4 of 1,131 ps, at SS | 241.7 of 363, 268.3 of 408, 339.2 of 911 ps | final stage's reset report, release-2.3; sign-off `slack` |
| Cells | about 50,000, at most 100,000 | 59,305 synthesized, 73,063 placed | 60,266 synthesized, 74,398 placed | release-2.3 |
| Outline | 4:3 at 53% starting utilization, die at most 76,300 um2, in release 1.0's place | 318.22 x 239.76 um, 76,297 um2, release 1.0's pins, macros and feed points (`check-dropin`); 57.7% final | the same die, pins, macros and feed points; 57.9% final | release-2.3 |
| SLVT share | at most 32% of cells | 11.0% of the final cells | 17.2% of the final cells | `check-slvt` in release-2.3 |
| Static IR drop | at most 3% per rail, with the chip's feed points | 0.46% worst rail | 0.57% worst rail | release-2.3 |
| Write-back | each bank word within 8 cycles of its read | 5 cycles, proved for every bank on the revision's RTL; 25,600 write-backs at full rate, at most 5 cycles | the same | `make formal` (`runs/release-2.1-rtl.rst`); `check-writeback` in release-2.3 |
| Clock slew | at most 60 ps at TT | 28.5 ps at the register pins by sign-off, 45.7 ps at any clock pin (an SRAM clock gate) by `check-clocks` | 27.8 ps and 34.8 ps (an SRAM clock buffer) | release-2.3 |
| SRAM clocks | clock gating throughout | 18 of 18 macros clocked by a gate on their own enable (16 gates); every edge an access in the workload | the same | `check-sram-gates`, `check-sram-clock` in release-2.3 |
| Reserved M7 tracks | no block shape on a reserved track | none on the DEF and GDS; coupling bound +4.6 ps setup, +1.1 ps hold with the tracks empty, +4.3 and +1.9 ps with the chip wires | none; coupling bound +8.0 ps setup, +2.0 ps hold, and +8.2 and +2.8 ps with the chip wires | `check-tracks`, `check-coupling` in release-2.3 |
| Routing layers | signals up to M7, power M8 and M9 | signals on M2 to M6, 0 router violations, DRC and LVS pass | the same | release-2.3 |
| Scan | 16 chains, full scan | 16 chains, 16,365 flops, every chain shifts | the same | `check-scan` in release-2.3 |
| Power | (reported) | 65.0 mW at SS, 54.0 mW in the macros (estimate); goal at most 71.10 mW | 73.8 mW at SS, 60.9 mW in the macros (estimate); goal at most 80.64 mW | release-2.3 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with `--record` and with `--release`, every project check passed | the same | release-2.3 |

Figures that pass through the SRAMs rest on the kit's typical-only views
and are estimates. Those views charge the same energy on every clock edge,
so the power with gated SRAM clocks follows each macro's duty in the
workload; a memory whose view charges a deselected edge less would show a
smaller saving. The revision's integration figures that differ from the
releases' are in `doc/rev2_integration.rst`. The known weaknesses, each
with the case that shows it, are listed in `doc/plan.rst` (Known
weaknesses).

## Hand-off views

`make REVISION=rev2 handoff` writes the views of the shipping 1.06 GHz
layout into `build/tce_rev2/handoff/`, and `make GRADE=1200 REVISION=rev2
handoff` those of the 1.2 GHz layout into `build/tce_1200_rev2/handoff/`,
under the same file names, so that the chip can swap one set for the
other. `make check-abstract trial-route check-handoff-sdc check-liberty`
with the same variables checks them (run release-2.3), and `make
check-dropin` holds each abstract and its feed points to release 1.0's.
Without `REVISION`, the same targets write and check the views of the
releases. The integration notes (`doc/integration.rst`) give the pins,
orientations, clocks, resets, port timing, scan, feed points and reserved
tracks, with the grade's own tables where its figures differ, and
`doc/rev2_integration.rst` gives every figure of them that the revision
changes.

| View | Files |
|---|---|
| GDS, with the reserved M7 tracks empty | `tce.gds` |
| LEF abstract, M7 as 32 nm strips on our own tracks, supply pins on M9 | `tce.lef` |
| Liberty, one session a corner | `tce_SS.lib`, `tce_TT.lib`, `tce_FF.lib` |
| Final netlist | `tce.v` |
| SPEF | `tce_SS.spef`, `tce_TT.spef`, `tce_FF.spef` |
| SDC of each mode, standing alone | `tce_func.sdc`, `tce_shift.sdc` |

## Repository

| Path | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table, the integration notes with the pin list, the bus plan, the release notes, the ECO note and the ECO layouts' integration figures (`eco1_integration.rst`), the revision note (`rev2.rst`) and the revision layouts' integration figures (`rev2_integration.rst`) |
| `rtl/` | the SystemVerilog RTL, one module per file, and the SRAM simulation models in `rtl/sram/` |
| `model/` | the bit-exact reference model, the synthetic scene and the generator of `tests/cases/` |
| `tb/` | the locked self-checking top-level bench (twelve runs), the write-back monitor, the benches of the scan and four-state checks, and `tb/pending`, the one list of open items |
| `formal/` | the proof of the accumulate's write-back properties |
| `constraints/` | the SDC for the `func` and `shift` modes, and the hand-off SDC |
| `flow/` | one layout script per stage, the frozen pin plan (`pins.csv`), the grade settings (`grade.mk`), the project's own checks and the hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: see `tools/README.rst` |
| `signoff/` | the sign-off configuration of each grade (`tce.toml`, `tce_1200.toml`), of each ECO layout (`tce_eco1.toml`, `tce_1200_eco1.toml`) and the locked limits |
| `eco/` | ECO 1: its RTL and test patches and patch reports (`eco/eco1/`), the netlist patch script (`patch.py`), the layout stage (`layout.tcl`), the point timing check and the make rules (`eco.mk`) |
| `rev2/` | revision 2: its RTL patches (the SRAM clock gates, the point stream mends and a comment) and the point stream tests' patches, the make rules of its sources, checks, power prediction and integration figures, and the power breakdown script |
| `rev3/` | revision 3, deferred: its make rules, analysis scripts and SRAM clock windows, which build at commit a261259 |
| `tests/` | the bench cases, the scan chain tracer, the reserved-track test shapes and the monitor of the SRAM clock check (`tests/sram_clock/`) |
| `designs/` | the design files of the 1.2 GHz grade, of both ECO layouts and of both revision configurations, beside `design.json` of release 1.0 |
| `runs/` | the runs table and a record of each run that decided something |

## Use

The tools are those of the chip machine: the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator, SymbiYosys, and the sign-off command `signoff`, which is
required: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-checks; release 2.3's sources (revision 2 with ECO 1's and its own patches), its lock for both configurations, the locked bench with coverage and mutants, the proof, the four-state, write-back and reset runs, the point timing check with the gap and dense gap sweeps, its planted faults and the point stream mend's tests on the unmended and released sources, and the SRAM clock check; for each grade synthesis and the flow through scan stitching with its checks, the scan shift, SLVT share, equivalence of the stitched netlist with the RTL, the SRAM gate check and the early sign-off; then the synthesized netlists of releases 1.0 to 1.2 against their signed-off hashes |
| `GRADE=1200` | on any `make` command below, builds or checks the 1.2 GHz grade in `build/tce_1200/` |
| `REVISION=rev2` | on any `make` command below but the ECO's, builds or checks revision 2 from synthesis in `build/tce_rev2/`, or with `GRADE=1200` in `build/tce_1200_rev2/` |
| `make place` | synthesis through detailed placement and the slow-corner timing report |
| `make final gds` | clock trees, routing, fill and the GDS |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC in `build/handoff/` |
| `make check-abstract trial-route check-handoff-sdc check-liberty` | the checks of the hand-off views |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/tce.toml` (or `tce_1200.toml`) and the project's own checks (scan, four-state, write-back, resets from random starts, tracks, clocks, SLVT, coupling, feed points, for a grade or revision the drop-in check, for a revision the SRAM clock checks, the point timing check and its bus report, and for revision 3 its netlist, spare cells and hold targets); each timing check prints the `clk` period it timed and fails unless it is the configuration's |
| `make check-dropin` | compares the grade's LEF abstract and feed points with release 1.0's; needs both `make handoff` runs |
| `make check-coupling` | timing of the final layout with a wire on every reserved M7 track, under the bound for switching buses |
| `make eco-src` | applies the patches of `eco/eco1/` to copies of the sources in `build/eco1/` |
| `make check-point-timing` | the point timing check on the patched sources; `check-point-timing-released` shows it failing on the released RTL, and `check-point-timing-test` on two broken copies |
| `make eco-function` | the patched RTL's checks before layout: lock, design, bench, coverage and mutants, the proof, the four-state, write-back and reset runs, and the point timing check |
| `make eco` | the ECO's synthesis, netlist patch, layout stage, final stage and GDS on the release's final layout, in `build/tce_eco1` (or `build/tce_1200_eco1` with `GRADE=1200`) |
| `make eco-signoff` | sign-off of the ECO layout, every project check on it and its bus report; `make signoff` runs it after the release's own, and after `check-release-hashes`, which holds the release to release 1.1's netlist and final DEF |
| `make eco-handoff` | the ECO layout's hand-off views and their checks, then `make eco-tables` |
| `make eco-tables` | regenerates the integration notes and bus plan from the ECO layout into copies, and writes every figure that differs from the release's into `doc/eco1_integration.rst` (needs `make eco-signoff` first); `make eco-tables-test` shows it stopping on bad input |
| `make rev2-src` | applies ECO 1's patches and those of `rev2/` to a copy of the sources in `build/rev2/src/` |
| `make REVISION=rev2 rev2-function` | the revision's RTL checks before layout: lock, design, bench, coverage and mutants, the proof, the four-state, write-back and reset runs, and the point timing check with the gap and dense gap sweeps; `make REVISION=rev2 rev2-point-timing-test` runs the point timing check's broken copies of the revision's sources, two of them with the starve count cleared by the entry stage, one without the queue's write turns (release 2.2's RTL), one with every waiting write ahead of reads in the peak queue, and two broken placements of the dense gap stall |
| `make REVISION=rev2 rev2-point-stream-unmended` | the point stream patterns on a copy of the revision's sources without `rev2/rtl-2-point-stream.patch` and `rev2/rtl-3-queue-write-turns.patch`, where the dense and stall patterns must fail their rules; `rev2-point-stream-released` runs the flush patterns on the released RTL, where they must fail |
| `make REVISION=rev2 check-sram-clock` | the locked bench with every macro's clock edges held to its accesses, and each macro's duty; `check-sram-clock-test` shows it failing on a gate with its enable tied high |
| `make REVISION=rev2 check-sram-gates` | every macro clock in the final netlist comes from a gate on the macro's own enable; `check-sram-gates-test` shows it failing on broken netlists and on a release's |
| `make REVISION=rev2 rev2-bus-report` | the bus plan's tables from the revision's layout, written into a copy under its build folder; needs its sign-off run; `make REVISION=rev2 rev2-bus-report-test` shows the report stopping on broken inputs |
| `make REVISION=rev2 rev2-tables` | regenerates the integration notes and bus plan from the revision's layout into copies, and writes every figure that differs from its release's into `doc/rev2_integration.rst` (needs `make REVISION=rev2 signoff` first); `make REVISION=rev2 rev2-tables-test` shows it stopping on stale inputs |
| `make REVISION=rev2 rev2-power-prediction` | the power of the grade's ECO layout by group and by macro, and the revision's predicted power |
| `make check-release-netlists` | synthesizes both releases and both ECO layouts and compares their netlists with `eco/release-1.1.sha256`; revision 2's `make signoff` runs it first |
| `make REVISION=rev3 check-release-hashes-all` | rebuilds releases 1.0 to 2.0 and compares every netlist and final DEF with `eco/release-1.1.sha256`; revision 3's `make signoff` runs it first |
| `make REVISION=rev3 rev3-sram-paths rev3-sram-bound rev3-window` | the SRAM paths of revision 2's tree stage before hold repair, its SRAM clocks under the coupling bound, and the SRAM clock windows in `rev3/sram_window.tsv` (for each grade) |
| `make REVISION=rev3 sram-window-test` | the SRAM clock window check stopping at the tree stage on a delayed bank clock and on the extracted layout on a moved window |
| `make REVISION=rev3 check-spares` | every spare cell of the spare stage in the final layout, unmoved, unresized, tied, its flops on `clk` leaves, outputs open, on its grid; `check-spares-test` shows it failing on a removed spare, an open input and a spare put to use; `spare-list` writes the hand-off list |
| `make REVISION=rev3 check-hold-targets` | the hold buffers serving SRAM inputs and in all against revision 3's targets, with `layout-cells` tables; `check-hold-targets-test` shows it failing; `make REVISION=rev2 layout-cells` classes revision 2's cells |
| `make REVISION=rev3 check-rev3-netlist` | revision 3's synthesized netlist against revision 2's hash; `check-rev3-netlist-test` shows it failing on a changed hash |
| `make feed-points` | writes the chip's feed points from the final DEF into the grade's sign-off configuration after a change of the grid |
| `make ir-strap-ends` | the IR check with the block fed at the ends of its M9 straps alone |
| `make bus-report` | rewrites the generated tables of `doc/bus_plan.rst` from the final layout; with `GRADE=1200` only the 1.2 GHz grade's own parts |
| `make integration-tables` | rewrites the generated tables of `doc/integration.rst` and `doc/integration_pins.csv`; with `GRADE=1200` only the 1.2 GHz grade's own parts of `doc/integration.rst` |

`build/` holds every result. Nothing in it is committed, and `make`
rebuilds it from the committed files.
