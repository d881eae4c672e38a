Revision 3: early SRAM clocks and spare cells
=============================================

Revision 3 is revision 2's netlist laid out again on release 1.0's die,
pins, macro places, power grid and feed points, in both grades:
``tce_rev3`` at 943 ps and ``tce_1200_rev3`` at 833 ps. Its sources are
revision 2's (``build/rev2/src``), synthesis gives revision 2's netlists
byte for byte (``make check-rev3-netlist``), and the function does not
change. Two things change in the layout. The SRAMs are clocked ahead of
the registers by design, so that their inputs need no hold buffers, and
spare cells stand on a grid over the standard-cell rows for metal-only
changes. ``make REVISION=rev3`` and ``make GRADE=1200 REVISION=rev3`` build
it at commit a261259. Revision 3 is deferred and not released. Release 2.1
mends the point stream in revision 2's sources, which revision 3 shares,
so at later commits its synthesis no longer equals revision 2's old
netlist and it would need a new layout.

The finding
-----------

The kit's SRAM views ask for 50 ps of hold at every corner on each of the
1,884 SRAM input pins, while revision 2's tree delivers the SRAM clocks at
about the registers' mean arrival. The shortest paths into a bank's write
data are a data register and one inverter, about 70 ps from clock to pin
at FF, so every such pin needed buffers. Of the hold buffers in revision
2's final layouts, 3,570 of 5,624 on ``tce_rev2`` and 4,648 of 8,069 on
``tce_1200_rev2`` serve SRAM inputs, nearly all of them bank write data
(``runs/rev3-analysis.rst``). Setup into the macros has over 230 ps to
spare, and every read starts with the macros' 218 ps of clock-to-output.
So the SRAM clocks can come early instead.

Revision 2 also carries no spare cells, so a fault found once the base
layers are made could only be mended with every mask.

The SRAM clock window
---------------------

Each SRAM's clock must arrive inside a window that counts from the
registers' mean clock arrival at the same corner. The paths that bound it
are read on a scratch run of revision 2's tree stage stopped ahead of its
setup repair, which on this router also repairs hold, so they carry no
hold buffer (``make REVISION=rev3 rev3-sram-paths``). The late edge is
where hold into the macro keeps the tree stage's 10 ps repair margin, a
final 3 ps, 5% derate on the branch beyond its common point with the
launch, and the coupling bound's shift of the SRAM clock measured on
revision 2's routed layout. The early edge is where the reads still meet
hold with the same margins; setup into the macros and into the gate
enables leaves more room than that. ``rev3/sram_window.py`` writes one
row for each configuration, SRAM and corner into ``rev3/sram_window.tsv``.

For bank 0 of ``tce_rev3`` at FF, the clock arrived 15.5 ps after the
registers' mean with hold into its write data at -25.6 ps, so the late
edge is 15.5 - 25.6 - 10 - 3 - 5.1 - 3.2 = -31.4 ps. Its read hold of
191.2 ps puts the early edge at 15.5 - (191.2 - 13 - 5.1) = -157.6 ps.
Every window is 110 to 210 ps wide. The late edge at FF binds every bank
and 2048x39 macro, at 21 to 40 ps ahead of the registers; the ray grids'
inputs had 14 to 62 ps of hold to spare and their windows reach past the
registers' mean.

The SRAM clock branch
---------------------

The tree stage builds the register trees as before, with the SRAM clock
gates and, in this revision, the spare flops off the clock. Then:

1. An SRAM clock root, a BUFx12, goes on the ``clk`` port net beside the
   register tree's root, so that the branches add one load there.
2. Each of the 16 gates stands at the head of a branch of its own,
   beside the SRAM clock root, and drives a chain of one to eight buffers
   spread evenly on the line from the root to the mouth of its macros'
   pin channel, where the chain feeds their channel buffers as the gate
   did in revision 2. The stage tries every
   length with BUFx4 L, BUFx12 L and BUFx12 SL, and the gate as ICGx2 L or
   ICGx4 SL, and keeps for each gate the choice whose macros come nearest
   30 ps ahead of their windows' late edge at FF while staying 15 ps inside
   both edges at both corners, with slew past 50 ps on the branch counted
   ten times. The late edge keeps the inputs' hold, and every ps earlier
   comes off the reads' hold; the routed trees put the north banks 10 to
   15 ps later at FF than the tree stage estimates.
3. Where no choice keeps every macro 15 ps inside its window, the farthest
   banks can't be early enough, and the register tree's root is delayed by
   one more BUFx4 between the port and the root, up to four, before the
   branches are chosen again. If none of the four gets there, the count
   that came nearest is kept.
4. The stage reports every macro's arrival against its window
   (``reports/5_1_cts_sram_window.rpt``) and stops if one falls outside.
   The routed layout's repair reads them again on extracted wires
   (``reports/5_5_eco_sram_window.rpt``) and stops the same way. ``make
   REVISION=rev3 sram-window-test`` shows both stopping, on a bank clock
   delayed by four buffers at the tree stage and on a window moved 200 ps
   on the extracted layout.

The branches are chosen on the kit's layer RC, on which the trees were
built. On the grade's layers, which its repairs scale by 1.5, the tree
stage put the register trees 74 ps later at SS than extraction did.

A gate at the mouth, fed by the chain, was built first: the chain and its
wire then switched in every cycle and added 0.66 and 0.84 mW of clock
power against revision 2 (run rev3-signoff-first). At the head of the
branch the chain switches only in the cycles that its macros are enabled,
and the enable, which comes from a register beside the bank, runs up to
300 um to the gate, with over 250 ps of setup to spare.

The gates keep their enables on the registered ``ce_in`` signal, and the
stage reports the gates' enable paths, the reads and the paths between the
SRAMs and the crossing registers before any hold repair
(``reports/5_1_cts_sram_paths.rpt``). No path joins an SRAM and a crossing
register.

The routed repair now leaves every end at least +3 ps of hold at FF under
the coupling bound, with the tracks empty and with the chip's wires. The
repair rounds run as before, to just under zero, and a last pass puts one
BUFx2 at each end still under +3 ps whose setup can take it. On the grade
the extracted trees moved the crossing registers by about 80 ps, and the
repair now takes out as many of the ``axil_clk`` delay buffers as the gap
asks for in one round; one a round took four rounds of rerouting and the
router left shorts in the fourth.

Spare cells
-----------

A spare group stands on every point of a 20 um grid, counted from the
core's south-west corner, that falls on an ordinary row clear of the
macros, their halos, the channel rows and the placement blockages: 98
groups on 16 x 12 points. The stage after global placement
(``flow/spares.tcl``) puts each group's cells at legal sites within 5 um
of its point, with every other cell held, and locks them.

.. list-table:: A spare group
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - inverter
     - INVx2_ASAP7_75t_R
     - 2
   * - buffer
     - BUFx4_ASAP7_75t_R
     - 1
   * - NAND2, NOR2
     - NAND2xp33_ASAP7_75t_R, NOR2xp33_ASAP7_75t_R
     - 2 each
   * - AND2, OR2
     - AND2x2_ASAP7_75t_R, OR2x2_ASAP7_75t_R
     - 1 each
   * - AO21, OA21
     - AO21x1_ASAP7_75t_R, OA21x2_ASAP7_75t_R
     - 1 each
   * - XOR2
     - XOR2xp5_ASAP7_75t_R
     - 1
   * - scan flop
     - SDFHx1_ASAP7_75t_R
     - 2
   * - tie
     - TIELOx1_ASAP7_75t_R
     - 1

The kinds are those that the netlist itself uses most, all RVT. Every flop
of the design is an SDFH after the scan swap, but for the four
asynchronous-reset synchronizer stages, so the spare flops are SDFHx1. In
all the spares are 1,470 cells and 168.6 um2, 1.6% of the standard-cell
area, and every logic cell has a group within 22 um (8.3 um at the
median).

Every input of a spare gate is on its group's tie net and its output is
open. The gates, ties and tie nets are dont_touch, so no repair touches
them. A spare flop can't be dont_touch, since the tree builder stops on
such a sink, and a tied clock would leave an unclocked register, so its
clock pin joins the nearest ungated leaf net of ``clk`` after the trees
are built, by that net's nearest clock pin, and only its data, scan input
and scan enable are tied. Most registers sit behind clock gates, so for
13 of the 98 groups on ``tce_rev3`` (8 on the grade) the nearest such
pin is more than 25 um away, and a BUFx4 beside that pin drives the wire
to the group's flops. The scan stitcher and both chain checks leave the
spare flops off the chains and count them apart. The flow's clock reports
leave them out of the register skew, since no path reaches them;
sign-off's ``clock_skew_ns`` counts them.

``make check-spares`` holds the final netlist and DEF: every spare of the
spare stage present, unmoved and unresized, its tied inputs on tie nets, a
spare flop's clock on a ``clk`` leaf through buffers only, every output
open, and each group within 5 um of its grid point. ``make
check-spares-test`` shows it failing on a copy with a spare removed, one
with an input left open, and one with a spare put to use. ``make
spare-list`` writes ``handoff/spares.csv`` (name, kind, cell, group, place
and orientation), which ``make handoff`` includes.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A change to this RTL that a few gates can make is mapped onto the nearest
groups. The spare's inputs come off the tie net and onto the signals that
the change needs, its output goes where the changed net went, and the
wires of every touched net are routed again with the base layers and every
other net's wires held. A spare flop keeps its clock and takes its data
from the change; if it must be scanned, its scan pins go into a chain
beside a neighbour. The spare check then fails on the spares put to use,
as it must, and the change's sign-off lists them.

The branches as built
~~~~~~~~~~~~~~~~~~~~~

.. list-table:: SRAM clock branches (``reports/5_1_cts_sram_branch.rpt``)
   :header-rows: 1

   * -
     - ``tce_rev3``
     - ``tce_1200_rev3``
   * - register tree delay buffers
     - 3
     - 2
   * - branch buffers
     - 100 (4 to 8 a gate)
     - 100 (4 to 8 a gate)
   * - least distance inside a window at the tree stage
     - 16.0 ps
     - 17.7 ps
   * - SRAM clock arrivals outside their windows, extracted
     - 0
     - 0

The south banks, 300 um of wire from the port, take four BUFx12 SL; the
north banks and the ray grids take six to eight buffers, BUFx4 L where a
short branch needs the delay.

Prediction against the layouts
------------------------------

The prediction was written before any layout (``runs/rev3-analysis.rst``).
The measured figures are the working build's sign-off of commit d98933f
(run rev3-signoff-first, the gates at the head of their branches) and
``make check-hold-targets`` on the same layouts.

.. list-table::
   :header-rows: 1

   * -
     - ``tce_rev3`` predicted
     - ``tce_rev3``
     - ``tce_1200_rev3`` predicted
     - ``tce_1200_rev3``
   * - hold buffers serving SRAM inputs (target)
     - under 357
     - 66
     - under 465
     - 184
   * - hold buffers in all (target)
     - 2,134 (2,347)
     - 2,491, target missed
     - 3,501 (3,851)
     - 4,274, target missed
   * - placed cells (goal), spares included
     - 64,156 (67,566)
     - 64,439
     - 68,810 (73,298)
     - 69,676
   * - cell area (goal), um2, spares included
     - 10,689 (10,923.6)
     - 10,678.9
     - 11,166 (11,478.6)
     - 11,253.3
   * - power at SS (goal), mW
     - 64.5 (64.64)
     - 64.63
     - 73.4 (73.53)
     - 73.90, goal missed

The hold buffers at SRAM inputs came out as predicted. Those at register
data pins did not: the early clocks take hold margin off the reads out of
the macros, which the prediction kept as in revision 2. On ``tce_rev3``
337 hold buffers follow a macro's read output, on ``tce_1200_rev3`` 650,
and both layouts miss the target in all.

Power by group, sign-off at SS (mW):

.. list-table::
   :header-rows: 1

   * -
     - ``tce_rev2``
     - ``tce_rev3``
     - ``tce_1200_rev2``
     - ``tce_1200_rev3``
   * - clock
     - 7.43
     - 7.47
     - 8.43
     - 8.63
   * - sequential
     - 1.77
     - 1.96
     - 2.05
     - 2.31
   * - combinational
     - 1.23
     - 1.24
     - 1.83
     - 2.02
   * - macros
     - 53.96
     - 53.96
     - 60.95
     - 60.95
   * - leakage, of the above
     - 3.68
     - 3.63
     - 4.17
     - 4.28
   * - total
     - 64.39
     - 64.63
     - 73.25
     - 73.90

The sequential power rose by about the spare flops' own 0.2 mW, as
predicted. With the gates at the mouth, the branches had switched in every
cycle and the clock power rose by 0.66 and 0.84 mW; at the head it rises
by 0.04 and 0.20 mW. On the grade the rest of the rise is in the register
tree and the logic: by the instance report, the tree's buffers take 0.33
mW more than revision 2's, which counts the spare flops' clock pins and
wires on the leaf nets, and the logic 0.22 mW more, with 0.22 mW less in
the synthesized clock gates. So ``tce_rev3`` meets its ``power_mw`` goal
by 0.01 mW and ``tce_1200_rev3`` misses it by 0.37 mW.

Figures against revision 2
--------------------------

Revision 2's figures are release 2.0's (run release-2.0); its worst paths
are read from the working build's sign-off reports of its final layouts.
Spare cells are counted apart where they are counted at all.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce_rev2``
     - ``tce_rev3``
     - ``tce_1200_rev2``
     - ``tce_1200_rev3``
   * - setup at SS, sign-off (ps)
     - +55.5
     - +32.2
     - +41.4
     - +42.1
   * - hold at FF, sign-off (ps)
     - +7.7
     - +9.6
     - +5.7
     - +5.0
   * - coupling bound, tracks empty, setup / hold (ps)
     - +39.2 / +1.4
     - +20.1 / +3.9
     - +23.1 / +0.5
     - +20.3 / +3.1
   * - coupling bound, chip wires, setup / hold (ps)
     -
     - +19.6 / +4.2
     -
     - +22.4 / +4.3
   * - function's cells, placed (spares)
     - 66,096
     - 62,969 (1,470)
     - 71,828
     - 68,206 (1,470)
   * - function's cell area (spares), um2
     - 10,755
     - 10,510.3 (168.6)
     - 11,310
     - 11,084.7 (168.6)
   * - hold buffers
     - 5,624
     - 2,491
     - 8,069
     - 4,274
   * - register skew at SS, flow's clock check, spares left out (ps)
     - 42.6 by sign-off
     - 31.4
     - 52.2 by sign-off
     - 30.6
   * - ``clock_skew_ns``, sign-off, spares counted (ps)
     - 42.9
     - 107.5
     - 52.2
     - 86.4
   * - clock latency, sign-off (ps)
     - 346.3
     - 380.2
     - 321.2
     - 391.8
   * - clock slew at TT, sign-off / any clock pin (ps)
     - 25.8 / 37.6
     - 37.2 / 38.0
     - 26.2 / 41.6
     - 36.6 / 40.9
   * - SLVT share of the final cells
     - 15.8%
     - 15.8%
     - 21.8%
     - 24.6%
   * - IR drop, worst rail
     - 0.46%
     - 0.46%
     - 0.53%
     - 0.63%
   * - power at SS (mW)
     - 64.39
     - 64.63
     - 73.25
     - 73.90

Worst paths by sign-off:

.. list-table::
   :header-rows: 1

   * - Layout
     - Check
     - Slack
     - Start and end
   * - ``tce_rev2``
     - setup, SS
     - +55.5 ps
     - ``u_tri.u_ray_delay.stage[14][61]`` to a product register of
       ``u_tri.u_scale``
   * - ``tce_rev2``
     - hold, FF
     - +7.7 ps
     - ``u_queue.store_data_q[50]`` to ``u_queue.u_store.u_ram_hi/wd_in[11]``
   * - ``tce_rev3``
     - setup, SS
     - +32.2 ps
     - ``u_tri.u_ray_delay.stage[14][42]`` to a product register of
       ``u_tri.u_scale``
   * - ``tce_rev3``
     - hold, FF
     - +9.6 ps
     - a product register of ``u_tri.u_dot`` to the scan input of the next
       on its chain
   * - ``tce_1200_rev2``
     - setup, SS
     - +42.0 ps
     - ``m_pt_tready`` to ``u_tri.u_output.m_tlast``
   * - ``tce_1200_rev2``
     - hold, FF
     - +5.7 ps
     - ``s_axil_wstrb[0]`` to ``u_axil.request_strobe[0]``
   * - ``tce_1200_rev3``
     - setup, SS
     - +42.1 ps
     - ``scan_in[10]`` to the scan input of ``u_tri.u_ray``'s
       ``addend_q[29]``, in functional mode, where the SDC gives the scan
       ports the pixel stream's budget
   * - ``tce_1200_rev3``
     - hold, FF
     - +5.0 ps
     - ``s_axil_wstrb[3]`` to ``u_axil.request_strobe[3]``

``tce_1200_rev2``'s rows come from a working-build sign-off of a layout
with +42.0 ps of setup, not the released one (+41.4 ps), and have not been
read again on the released layout.

``tce_rev3`` gives up 23 ps of setup against revision 2 on the same kind
of path. Its launch and capture registers are clocked from subtrees that
part below the tree's root: the launch arrives at 404 ps at SS, late
side, and the capture at 351 ps, early side, with 31 ps of the pessimism
given back. The spare cells and the SRAM branches moved the placement, and
with it the tree. Revision 2's worst hold path ran into an SRAM; revision
3's run into a scan input and, on the grade, from an AXI4-Lite input port,
whose budget counts from the registers' mean arrival. The register tree's
delay buffers add about 84 ps (``tce_rev3``, three) and 56 ps
(``tce_1200_rev3``, two) of insertion at SS, which the port budgets
follow.

Not done yet
------------

A release of revision 3, the sign-off of both layouts from clean clones
with ``--record`` and ``--release``, has not run, nor have the hand-off views,
the integration notes and bus plan of revision 3, or a layout picture
with the spare groups and the SRAM branches. ``tb/pending`` lists them
with the two missed targets.
