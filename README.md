# Ericeira-TCE

Ericeira-TCE is the coded-line correspondence and triangulation engine of a
blue-light metrology scanner ASIC. It takes the fifteen pattern frames of a
camera stripe on a 64-bit AXI4-Stream, four pixels per cycle, decodes the
Gray code of every pixel, finds the projected lines in the four line frames
and turns each line crossing into an x, y, z point on a 128-bit AXI4-Stream,
one point per cycle. Software loads the ray grid, the plane table and the
stripe geometry over AXI4-Lite. The block is built in ASAP7,
flat, with about 55,000 cells and 18 SRAM macros, in two speed grades from
the same RTL: release 1.0 (`tce`) at 1.06 GHz and the 1.2 GHz grade
(`tce_1200`), which drops into the place of a 1.0 instance. The chip
carries two copies, one per camera.

![Placed and routed layout](doc/layout.png)

The picture is drawn by `make doc/layout.png` from the final layout of
release 1.0 (run signoff-fifth, the same placement and routing as in run
release-1.1): state banks on the west, the peak queue and
plane table upright on the south edge, the ray grid on the east edge, with
the M4 and M5 wires shown. The 1.2 GHz grade has the same outline, macros
and pins.

**Release 1.2 is signed off: the ECO 1 layouts `tce_eco1` (in the place
of release 1.0) and `tce_1200_eco1` (in the place of the 1.2 GHz grade)
ship.** ECO 1 removes a gap in the point output after a consumer that
drops `m_pt_tready` while `m_pt_tvalid` is low (`doc/eco1.rst`). Its RTL
and test changes are patches in `eco/eco1/`, applied by make to a copy of
the sources, and the ECO is a layout stage on each release's final layout
that keeps its die, pins, placement and clock tree. From fresh clones of
commit d6bd720 placed beside the locked limits and bench, one per grade,
with an empty build folder and `HOME`, `make signoff
SIGNOFF_FLAGS=--record` and `make GRADE=1200 signoff
SIGNOFF_FLAGS=--record` each signed off the release (SIGNOFF PASS, every
project check passing), held its netlist and final DEF to release 1.1's
SHA-256, and then built and signed off its ECO layout (SIGNOFF PASS with
the `frozen` check, every project check passing). `signoff run
signoff/tce_eco1.toml --release` and `signoff run
signoff/tce_1200_eco1.toml --release` then ended in SIGNOFF PASS (run
release-1.2, `runs/release-1.2.rst`). Later commits add the ECO layouts'
integration figures and documents and change no netlist or layout.

Revision 2 (`tce_rev2` and `tce_1200_rev2`) is in progress: ECO 1's
function with a clock gate in front of every SRAM, laid out anew from
synthesis on release 1.0's floorplan (`doc/rev2.rst`). Its first layouts
pass every sign-off check but `record`, which waits for the release run,
at 64.4 and 73.3 mW against the ECO layouts' 113.3 and 128.4 mW (run
rev2-layout-first, `runs/rev2-layout-first.rst`). `make REVISION=rev2
check-coupling` still misses hold by 0.2 ps on one path of `tce_rev2`, so
no revision layout ships yet.

Releases 1.0 and 1.1 stay buildable and are signed again from the 1.2
commit in the same run, since their own commits (60b7a73 and e31ca65)
are older than the ECO's locked limits; their layouts keep the gap. The
RTL under `rtl/` is frozen as of commit 764fe50. `tb/pending`, the one
list of open items, is empty. The release notes are
`doc/release-1.0.rst`, `doc/release-1.1.rst` and `doc/release-1.2.rst`.

## Targets and results

Every figure comes from run release-1.2 on commit d6bd720
(`runs/release-1.2.rst`) unless another run is named. For releases 1.0
and 1.1 that run gave every figure of run release-1.1 on e31ca65 again,
from the same netlists and final DEFs. `runs/signoff.csv`
holds the figures that the `record` check compares later runs with, under
`tce` and `tce_1200`, and `runs/runs.csv` lists every run.

| Target | Specification | Release 1.0 (`tce`) | 1.2 GHz grade (`tce_1200`) | Run | ECO 1 on 1.0 (`tce_eco1`) | ECO 1 on the grade (`tce_1200_eco1`) |
|---|---|---|---|---|---|---|
| Core clock | 943 ps (1.0) or 833 ps (grade) at SS, 0.63 V, 100 C, 5% OCV | setup +39.8 ps at SS, hold +7.0 ps at FF, both modes | setup +43.7 ps at SS, hold +5.9 ps at FF, both modes | release-1.2, d6bd720 | setup +39.8 ps at SS, hold +7.0 ps at FF | setup +40.6 ps at SS, hold +5.9 ps at FF |
| AXI4-Lite clock | `clk` divided by two, 1,886 or 1,666 ps | met | met | release-1.2, d6bd720 | met | met |
| Pixels in | at least 4.0 per cycle | 4.0 | 4.0 | bench `workload`, release-1.2 | 4.0 | 4.0 |
| Points out | at least 1.0 per cycle | 1.0 | 1.0 | bench `workload`, release-1.2 | 1.0, and no point later than a stall accounts for (`check-point-timing`) | the same |
| Cells | about 50,000, at most 100,000 | 55,077 synthesized, 66,898 placed | 56,768 synthesized, 69,791 placed | release-1.2, d6bd720 | 54,898 synthesized; 47 added, 14 removed, 0 moved | 57,760 synthesized; 49 added, 16 removed, 0 moved |
| Outline | 4:3 at 53% starting utilization, die at most 76,300 um2, the grade on 1.0's | 318.22 x 239.76 um, 76,297 um2; 56.0% final | the same die, pins, macros and feed points (`check-dropin`); 56.3% final | release-1.2, d6bd720 | the release's die, pins and macros (`frozen`, `check-dropin`) | the same |
| SLVT share | at most 32% of cells | 14.7% of the final cells | 16.7% of the final cells | `check-slvt` in release-1.2 | 14.7% | 16.7% |
| Static IR drop | at most 3% per rail, with the chip's feed points | 0.69% VDD, 0.90% VSS | 0.78% VDD, 1.02% VSS, at the grade's macro powers | release-1.2, d6bd720 | 0.90% worst rail | 1.02% worst rail |
| Write-back | each bank word within 8 cycles of its read | 5 cycles, proved for every bank; 25,600 write-backs at full rate, at most 5 cycles | the same, proved and measured on the grade's design file | `make formal` for both grades in CI on f176ee3; `check-writeback` in release-1.2 | 5 cycles, proved and measured on the patched RTL | the same |
| Clock slew | at most 60 ps at TT | 27.8 ps at the register pins, 20.6 ps at any SRAM clock pin | 23.9 ps at the register pins, 20.9 ps at any SRAM clock pin | release-1.2, d6bd720; `check-clocks` in it | 45.3 ps at a new register's pin (45.8 ps by `check-clocks`), 20.6 ps at any SRAM clock pin | 55.2 ps at a new register's pin (54.8 ps by `check-clocks`), 20.9 ps at any SRAM clock pin |
| Reserved M7 tracks | no block shape on a reserved track | none on the DEF, GDS or LEF; coupling bound +30.1 ps setup, +2.2 ps hold | none on the DEF, GDS or LEF; coupling bound +2.5 ps setup, +1.0 ps hold | `check-tracks`, `check-coupling`, `check-abstract` in release-1.2 | none; coupling bound +10.9 ps setup, +2.2 ps hold | none; coupling bound +2.5 ps setup, +0.6 ps hold |
| Routing layers | signals up to M7, power M8 and M9 | signals on M2 to M6, 0 router violations, DRC and LVS pass | the same | release-1.2, d6bd720 | 0 router violations, DRC and LVS pass, 135 nets routed again | 0 router violations, DRC and LVS pass, 123 nets routed again |
| Scan | 16 chains, full scan | 16 chains, 14,172 flops, every chain shifts | the same | `check-scan` in release-1.2 | 16 chains, 14,177 flops, every chain shifts | the same |
| Power | (reported) | 113.3 mW at SS, 102.7 mW in the macros (estimate) | 128.4 mW at SS, 116.1 mW in the macros (estimate) | release-1.2, d6bd720 | 113.3 mW at SS (estimate) | 128.4 mW at SS (estimate) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, every project check passed | SIGNOFF PASS and the release bars, every project check passed | release-1.2, d6bd720 | SIGNOFF PASS, every project check passed | SIGNOFF PASS, every project check passed |

The two ECO columns come from run release-1.2 on commit d6bd720,
`check-point-timing` and the other project checks in it, which gave the
figures of run eco1-signoff on commit 43d72b4 (`runs/eco1-signoff.rst`)
again from the same final DEFs. The ECO layouts' integration figures
that differ from the releases' are in `doc/eco1_integration.rst`. Figures that pass through the SRAMs rest on the kit's
typical-only views and are estimates. The known weaknesses, each with the case that shows it,
are listed in `doc/plan.rst` (Known weaknesses).

## Hand-off views

`make handoff` writes the views of release 1.0's final layout into
`build/handoff/`, and `make GRADE=1200 handoff` those of the 1.2 GHz grade
into `build/tce_1200/handoff/`, under the same file names, so that the chip
can swap one set for the other. `make check-abstract trial-route
check-handoff-sdc check-liberty` checks them, with `GRADE=1200` for the
grade (`runs/handoff.rst`, `runs/release-1.1.rst`), and `make check-dropin`
holds the grade's abstract and feed points to release 1.0's. The
integration notes (`doc/integration.rst`) give the pins, orientations,
clocks, resets, port timing, scan, feed points and reserved tracks, with
the grade's own tables where its figures differ.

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
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table, the integration notes with the pin list, the bus plan, the release notes, the ECO note and the ECO layouts' integration figures (`eco1_integration.rst`) |
| `rtl/` | the SystemVerilog RTL, one module per file, and the SRAM simulation models in `rtl/sram/` |
| `model/` | the bit-exact reference model, the synthetic scene and the generator of `tests/cases/` |
| `tb/` | the locked self-checking top-level bench (twelve runs), the write-back monitor, the benches of the scan and four-state checks, and `tb/pending`, the one list of open items |
| `formal/` | the proof of the accumulate's write-back properties |
| `constraints/` | the SDC for the `func` and `shift` modes, and the hand-off SDC |
| `flow/` | one layout script per stage, the frozen pin plan (`pins.csv`), the grade settings (`grade.mk`), the project's own checks and the hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: see `tools/README.rst` |
| `signoff/` | the sign-off configuration of each grade (`tce.toml`, `tce_1200.toml`), of each ECO layout (`tce_eco1.toml`, `tce_1200_eco1.toml`) and the locked limits |
| `eco/` | ECO 1: its RTL and test patches and patch reports (`eco/eco1/`), the netlist patch script (`patch.py`), the layout stage (`layout.tcl`), the point timing check and the make rules (`eco.mk`) |
| `rev2/` | revision 2: its RTL patch, the make rules of its sources, checks and power prediction, and the power breakdown script |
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
| `bash .ci/run` | the test command: model self-checks, the bench, coverage and mutants, the proof, the four-state check, the write-back distance and the resets from random starts for release 1.0 and the grade (its lock and design file in place of the bench, which its RTL shares); the synthesized netlists of both releases and both ECO layouts against their signed-off hashes; the ECO's patched sources with its lock and design file for both ECO configurations, the locked bench on them once and the point timing check; then revision 2's sources, its lock for both configurations, the locked bench and the SRAM clock check once, and for each revision configuration synthesis and the flow through global placement with its checks, the scan shift, equivalence of the placed netlist with the RTL, the SRAM gate check and the early sign-off |
| `GRADE=1200` | on any `make` command below, builds or checks the 1.2 GHz grade in `build/tce_1200/` |
| `REVISION=rev2` | on any `make` command below but the ECO's, builds or checks revision 2 from synthesis in `build/tce_rev2/`, or with `GRADE=1200` in `build/tce_1200_rev2/` |
| `make place` | synthesis through detailed placement and the slow-corner timing report |
| `make final gds` | clock trees, routing, fill and the GDS |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC in `build/handoff/` |
| `make check-abstract trial-route check-handoff-sdc check-liberty` | the checks of the hand-off views |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/tce.toml` (or `tce_1200.toml`) and the project's own checks (scan, four-state, write-back, resets from random starts, tracks, clocks, SLVT, coupling, feed points, and for the grade the drop-in check); each timing check prints the `clk` period it timed and fails unless it is the configuration's |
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
| `make REVISION=rev2 rev2-function` | the revision's RTL checks before layout: lock, design, bench, coverage and mutants, the proof, the four-state, write-back and reset runs, and the point timing check |
| `make REVISION=rev2 check-sram-clock` | the locked bench with every macro's clock edges held to its accesses, and each macro's duty; `check-sram-clock-test` shows it failing on a gate with its enable tied high |
| `make REVISION=rev2 check-sram-gates` | every macro clock in the final netlist comes from a gate on the macro's own enable; `check-sram-gates-test` shows it failing on broken netlists and on a release's |
| `make REVISION=rev2 rev2-power-prediction` | the power of the grade's ECO layout by group and by macro, and the revision's predicted power |
| `make check-release-netlists` | synthesizes both releases and both ECO layouts and compares their netlists with `eco/release-1.1.sha256`; a revision's `make signoff` runs it first |
| `make feed-points` | writes the chip's feed points from the final DEF into the grade's sign-off configuration after a change of the grid |
| `make ir-strap-ends` | the IR check with the block fed at the ends of its M9 straps alone |
| `make bus-report` | rewrites the generated tables of `doc/bus_plan.rst` from the final layout; with `GRADE=1200` only the 1.2 GHz grade's own parts |
| `make integration-tables` | rewrites the generated tables of `doc/integration.rst` and `doc/integration_pins.csv`; with `GRADE=1200` only the 1.2 GHz grade's own parts of `doc/integration.rst` |

`build/` holds every result. Nothing in it is committed, and `make`
rebuilds it from the committed files.
