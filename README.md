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

The picture is drawn by `make doc/layout.png` from the final layout of
run signoff-third: state banks on the west, the peak queue and plane table
upright on the south edge, the ray grid on the east edge, with M4 and M5
wires shown.

The last whole run of `make signoff`, from a clean checkout, ended in
**SIGNOFF PASS** (run signoff-third), and every project check passed.
Three items that the sign-off command does not measure stay open, below and
in `signoff/pending`. The RTL is
frozen as of commit 764fe50 (see `doc/plan.rst`).

## Targets and results

Figures come from the runs named. The whole sign-off runs are recorded in
`runs/signoff-first.rst` to `runs/signoff-fourth.rst`, and every run in
`runs/runs.csv`. The current layout is that of signoff-third, which wrote
`runs/signoff.csv`, the figures that the `record` check compares later runs
with. Signoff-fourth tried a denser supply grid that was then taken back.

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 943 ps at SS, 0.63 V, 100 C, 5% OCV | setup slack +45.1 ps at SS, hold +5.8 ps at FF, both modes | signoff-third, e057e5d |
| AXI4-Lite clock | 1,886 ps, `clk` divided by two | met in the same run | signoff-third, e057e5d |
| Pixels in | at least 4.0 per cycle | 4.0 | bench `workload`, signoff-third, e057e5d |
| Points out | at least 1.0 per cycle | 1.0 | bench `workload`, signoff-third, e057e5d |
| Cells | about 50,000, at most 100,000 | 55,077 synthesized, 66,946 placed | signoff-third, e057e5d |
| Outline | 4:3 at 53% starting utilization | 318.22 x 239.76 um die, 53.1% at the start, 56.1% final | signoff-third, e057e5d |
| SLVT share | at most 32% of cells | 14.8% of the final cells (9,937 of 66,946) | `check-slvt` in signoff-third |
| Static IR drop | at most 3% per rail | 2.95% VDD and 1.21% VSS, fed at every M9 pin (best case) | signoff-third, e057e5d |
| Write-back | each bank word within 8 cycles of its read | 5 cycles, proved for every bank, and 5 cycles in every bank for all 25,600 write-backs of the workload stripe at full rate | `make formal`, 5260312; `make check-writeback` |
| Reserved M7 tracks | no block shape on a reserved track | none on the DEF, the GDS or the LEF abstract | `check-tracks` in signoff-third, `check-abstract` on its layout |
| Routing layers | signals M1 to M7, power M8 and M9 | 0 nets above M7, 0 router violations | signoff-third, e057e5d |
| Scan | 16 chains, full scan | 16 chains, 14,172 flops, every chain shifts | `check-scan` in signoff-third |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, every project check passed | signoff-third, e057e5d |

Open items, each also in `signoff/pending`:

- The IR drop is fed at every M9 pin, since the chip's feed points are not
  known. With real feed points it will read higher, and the best case is
  already 0.05 points under the limit, at the supply bars of ray grid
  bank 0. Halving the M8 and M9 pitches gave 0.87% (`runs/grid-dense.rst`),
  but its layout failed the clock check below, so it is not in use.
- The clock wires to the far SRAM clock pins of banks 0, 1, 5 and 6 meet the
  60 ps slew limit only where the router keeps them on wide M6 outside the
  banks. On the routes of run signoff-fourth, bank 6's pin reached 102.3 ps
  at TT (`runs/signoff-fourth.rst`). The current layout meets it at 40.4 ps,
  and `make signoff` runs the check on every build.
- Sign-off extracts with the reserved M7 tracks empty. `make check-coupling`
  times the block with a wire on every reserved track and passes with the
  coupling taken as grounded (setup +36.8 ps, hold +6.0 ps). A bound for
  switching buses, which doubles every coupling on late paths and drops it
  on early ones, misses setup by 5.6 ps and hold by 23.2 ps
  (`runs/coupling-first.rst`).
- Figures that pass through the SRAMs rest on the kit's typical-only views
  and are estimates.

## Repository

| Path | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table, the integration notes and the bus plan |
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
| `make signoff` | everything from a clean checkout, then `signoff run signoff/tce.toml` and the project's own checks |
| `make check-coupling` | timing of the final layout with a wire on every reserved M7 track (also run by `make signoff`) |

`build/` holds every result. Nothing in it is committed, and `make`
rebuilds it from the committed files.
