# Ericeira-TCE

Ericeira-TCE is the coded-line correspondence and triangulation engine of a
blue-light metrology scanner ASIC. It takes the fifteen pattern frames of a
camera stripe on a 64-bit AXI4-Stream, four pixels per cycle, decodes the
Gray code of every pixel, finds the projected lines in the four line frames
and turns each line crossing into an x, y, z point on a 128-bit AXI4-Stream,
one point per cycle. Software loads the ray grid, the plane table and the
stripe geometry over AXI4-Lite. The block is built in ASAP7 at 1.06 GHz,
flat, with about 55,000 cells and 18 SRAM macros. The chip carries two
copies, one per camera.

![Placed and routed layout](doc/layout.png)

The picture is drawn by `make doc/layout.png` from the final layout of run
signoff-fifth (commit 14152f5): state banks on the west, the peak queue and
plane table upright on the south edge, the ray grid on the east edge, with
the M4 and M5 wires shown.

**Release 1.0 is signed off.** The whole `make signoff`, from a clean
checkout of 14152f5 placed beside the locked limits, ended in
**SIGNOFF PASS** with `lock` judged (run signoff-fifth), every project check
passed, and `signoff/pending` is empty. `signoff run signoff/tce.toml
--release` on that build ended in SIGNOFF PASS with every release bar met:
29 checks passed, and `record` compared 17 figures with `runs/signoff.csv`
(run signoff-release, `runs/signoff-release.rst`). The RTL
is frozen as of commit 764fe50 and has not changed since. The release note
is `doc/release-1.0.rst`.

## Targets and results

Every figure comes from run signoff-fifth on commit 14152f5
(`runs/signoff-fifth.rst`) unless another run is named. That run wrote
`runs/signoff.csv`, the figures that the `record` check compares later runs
with, and `runs/runs.csv` lists every run.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 943 ps at SS, 0.63 V, 100 C, 5% OCV | setup slack +39.8 ps at SS, hold +7.0 ps at FF, both modes | signoff-fifth, 14152f5 |
| AXI4-Lite clock | 1,886 ps, `clk` divided by two | met in the same run | signoff-fifth, 14152f5 |
| Pixels in | at least 4.0 per cycle | 4.0 | bench `workload`, signoff-fifth |
| Points out | at least 1.0 per cycle | 1.0 | bench `workload`, signoff-fifth |
| Cells | about 50,000, at most 100,000 | 55,077 synthesized, 66,898 placed | signoff-fifth, 14152f5 |
| Outline | 4:3 at 53% starting utilization, die at most 76,300 um2 | 318.22 x 239.76 um, 76,297 um2; 53.1% at the start, 56.0% final | signoff-fifth, 14152f5 |
| SLVT share | at most 32% of cells | 14.7% of the final cells (9,820 of 66,898) | `check-slvt` in signoff-fifth |
| Static IR drop | at most 3% per rail | 0.69% VDD and 0.90% VSS, fed where the chip's straps cross the M9 straps every 21.6 um; 4.56% and 4.61% if fed at the strap ends alone | signoff-fifth; `make ir-strap-ends` on 14152f5 |
| Write-back | each bank word within 8 cycles of its read | 5 cycles, proved for every bank; 25,600 write-backs of the full-rate workload, at most 5 cycles in every bank | `make formal`, 5260312; `check-writeback` in signoff-fifth |
| Clock slew | at most 60 ps at TT | 27.8 ps at the register pins, 38.1 ps at any pin of the trees, 20.6 ps at any SRAM clock pin | signoff-fifth; `check-clocks` in it |
| Reserved M7 tracks | no block shape on a reserved track | none on the DEF, the GDS or the LEF abstract; with a wire on every reserved track and coupling doubled late and dropped early, +30.1 ps setup and +2.2 ps hold | `check-tracks`, `check-coupling` in signoff-fifth; `check-abstract` on its layout |
| Routing layers | signals up to M7, power M8 and M9 | signals on M2 to M6, 0 router violations, DRC and LVS pass | signoff-fifth, 14152f5 |
| Scan | 16 chains, full scan | 16 chains, 14,172 flops, every chain shifts | `check-scan` in signoff-fifth |
| Power | (reported) | 113.3 mW at SS on the workload, of it 102.7 mW in the macros (estimate) | signoff-fifth, 14152f5 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, every project check passed, nothing pending | signoff-fifth, 14152f5 |

Figures that pass through the SRAMs rest on the kit's typical-only views
and are estimates. The known weaknesses, each with the case that shows it,
are listed in `doc/plan.rst` (Known weaknesses).

## Hand-off views

`make handoff` writes the views of the final layout into `build/handoff/`,
and `make check-abstract trial-route check-handoff-sdc check-liberty`
checks them (`runs/handoff.rst`). The integration notes
(`doc/integration.rst`) give the pins, orientations, clocks, resets, port
timing, scan, feed points and reserved tracks.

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
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table, the integration notes with the pin list, the bus plan and the release note |
| `rtl/` | the SystemVerilog RTL, one module per file, and the SRAM simulation models in `rtl/sram/` |
| `model/` | the bit-exact reference model, the synthetic scene and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level bench (twelve runs), the write-back monitor, and the benches of the scan and four-state checks |
| `formal/` | the proof of the accumulate's write-back properties |
| `constraints/` | the SDC for the `func` and `shift` modes, and the hand-off SDC |
| `flow/` | one layout script per stage, the project's own checks and the hand-off views |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: see `tools/README.rst` |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |

## Use

The tools are those of the chip machine: the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, OpenROAD,
KLayout, Verilator, SymbiYosys, and the sign-off command `signoff`, which is
required: only its `SIGNOFF PASS` counts as signed off.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: model self-checks, the bench, coverage and mutants, the proof, the four-state check, the write-back distance, the resets from random starts, synthesis and the flow through global placement with its checks, the scan shift, equivalence of the placed netlist with the RTL, and the early sign-off |
| `make place` | synthesis through detailed placement and the slow-corner timing report |
| `make final gds` | clock trees, routing, fill and the GDS |
| `make handoff` | GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC in `build/handoff/` |
| `make check-abstract trial-route check-handoff-sdc check-liberty` | the checks of the hand-off views |
| `make signoff` | everything from a clean checkout, then `signoff run signoff/tce.toml` and the project's own checks (scan, four-state, write-back, resets from random starts, tracks, clocks, SLVT, coupling, feed points) |
| `make check-coupling` | timing of the final layout with a wire on every reserved M7 track, under the bound for switching buses |
| `make feed-points` | writes the chip's feed points from the final DEF into `signoff/tce.toml` after a change of the grid |
| `make ir-strap-ends` | the IR check with the block fed at the ends of its M9 straps alone |
| `make bus-report` | rewrites the generated tables of `doc/bus_plan.rst` from the final layout; with `GRADE=1200` only the 1.2 GHz grade's own parts |
| `make integration-tables` | rewrites the generated tables of `doc/integration.rst` and `doc/integration_pins.csv`; with `GRADE=1200` only the 1.2 GHz grade's own parts of `doc/integration.rst` |

`build/` holds every result. Nothing in it is committed, and `make`
rebuilds it from the committed files.
