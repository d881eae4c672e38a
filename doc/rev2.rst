Revision 2: a clock gate in front of every SRAM
===============================================

Revision 2 is ECO 1's function with a clock gate in front of each of the
18 SRAM macros, laid out anew from synthesis on release 1.0's die, pins,
macro places, power grid and feed points. It comes in both grades:
``tce_rev2`` at 943 ps and ``tce_1200_rev2`` at 833 ps, each with its own
design file and sign-off configuration on the release's locked limits.

The finding
-----------

The SRAMs take most of the block's power: 102.7 of 113.3 mW on release
1.0's clock and 116.1 of 128.4 mW on the grade's. Every SRAM's ``clk`` pin
was driven in every cycle, and the kit's SRAM views charge 1.345 pJ on each
rise and each fall of ``clk`` whether ``ce_in`` is high or not. That is
51.35 mW at 943 ps and 58.13 mW at 833 ps, while in the workload each state
bank is enabled in 4.4% of the cycles and the other macros in 5.5 to 6.9%.
About half of the macro power is the fixed power per macro that the limits
add (``macro_mw``), which no design change moves
(``runs/rev2-power-prediction.rst``).

The change
----------

A clock gate wrapper, ``tce_clock_gate``, holds the kit's latch-based
clock gate (ICGx1_ASAP7_75t_R) and is the one module that names it. Each
of the three SRAM wrappers puts one in front of its macros, enabled by the
same registered signal that drives ``ce_in``, so the macro sees a clock
edge in exactly the cycles in which it is enabled. The pair wrappers (plane
table and peak queue) share one gate between their two macros, so there
are 16 gates. The test enable is tied low in the RTL, like the gates that
synthesis infers, and the scan stage puts it on ``scan_en`` or
``test_mode``, so the SRAMs see every edge while the chains shift.

The change is a patch, ``rev2/rtl-1-sram-clock-gate.patch``, applied by
make after ECO 1's patches to a copy of the released sources in
``build/rev2/src``. The released RTL stays as it is, and both releases
and both ECO 1 layouts still synthesize to their signed-off netlists
(``make check-release-netlists``).

Two checks hold the gates. ``make check-sram-clock`` runs the locked bench
with a monitor in the SRAM wrappers and holds every macro's clock edges to
its accesses in every cycle, across resets too. ``make check-sram-gates``
reads the final netlist and holds every macro's ``clk`` pin to a gate,
through clock buffers only, whose enable is the signal on that macro's
``ce_in``. Both fail on the ungated releases
(``runs/rev2-sram-clock-checks.rst``).

The point stream mend
---------------------

Two patches mend the point stream faults that every earlier layout has
(PS-1, PS-2, PS-5 and PS-6 in the review table).
``rev2/rtl-2-point-stream.patch`` gives the peak queue a staging buffer
of 32 pairs, against which the ingest admits line words, and lets reads
take the macro ahead of waiting writes, so a dense texture slows the input
while the points leave at one per cycle. In the triangulation only the
advances that no new entry makes pay a flush's debt, so a stall that
pauses a flush can't let new input end it early. The count of cycles
without input that starts the idle flush runs from each pair's arrival in
the peak queue, and the flush starts after 29 such cycles. A pair that
finds the queue empty reaches the pipeline 5 cycles after it comes in, so
on such input the flush comes 24 cycles after the pipeline's last input.

``rev2/rtl-3-queue-write-turns.patch`` makes that arrival independent of
``m_pt_tready``. Writes own every second slot of the macro while a count
of the staging's places says it holds a pair, and the ingest admits by
that count, so the input is taken in the same cycles whatever the reads
do, for as long as the macro has room. A stall can still hold the last
entry before a gap in the entry stage, but it moves neither the queue's
input nor the cycle in which the count reaches its limit. The plan
describes the queue and the flush (Peak queue and flow control,
Triangulation).

``rev2/rtl-4-read-order-comment.patch`` changes only the comment on the
AXI4-Lite slave's read order.

``rev2/check-4-dense-gap.patch`` adds the pattern ``dense_gap_stall``:
row 0 of line frame 0 with a peak on every odd column to 1,599, then every
48 pixels from 1,679, and ``m_pt_tready`` low in the 40 cycles from 10
before the reference accepts the beat with column 1,599. The input runs at
two pixels a cycle in the stretch, so the stall is placed by bench cycle,
and the pattern fails unless the reference accepts that beat in the
planned cycle. ``make REVISION=rev2 rev2-point-timing`` also sweeps the
stretch's end, the gap and the stall's start (224 stalls), and ``make
REVISION=rev2 rev2-point-timing-test`` shows the pattern and one case of
the sweep failing the stall rule on a copy without
``rev2/rtl-3-queue-write-turns.patch``, which is release 2.2's RTL
(``runs/release-2.3.rst``).

``rev2/check-3-gap-stall.patch`` adds the patterns ``gap_stall``, a
stall across a gap in the peaks, and ``sparse_random``. ``make
REVISION=rev2 rev2-point-timing`` runs ``gap_stall`` with stalls of 80 and
200 cycles whose end is swept over the gap's cycles, and ``make
REVISION=rev2 rev2-point-timing-test`` shows the sweep failing the stall
rule with the count cleared by the entry stage (``runs/release-2.2.rst``).

``rev2/check-2-point-stream.patch`` adds five patterns to the point
timing check, with a rule for the queue's drain beside the stall and
presentation rules. ``make REVISION=rev2 rev2-point-stream-unmended`` runs
them on a copy without the two mending RTL patches, where the dense and
stall patterns fail, and ``rev2-point-stream-released`` on the released
RTL, where the flush patterns fail (``runs/release-2.1-rtl.rst``).

The gates in the clock tree
---------------------------

The clock tree stage used to take every SRAM's ``clk`` pin off the clock
while the trees were built and hook it back through a BUFx12 of its own at
the mouth of its pin channel, fed from the input net of the nearest
ungated leaf buffer. On the revision that would have left the gates
driving nothing. The stage now takes the gate's clock input off instead.
After the trees are built, the gate drives the channel-mouth buffers of
its macros, and its clock input joins the tree.

A gate adds 15 to 30 ps to the SRAM clock, and the SRAM input paths hold
with only a few ps at FF. The stage therefore measures, for each gated
macro, the arrival that the old hook-up would give on the same tree, and
then tries each gate at the leaf's input net and at the one, two and three
levels above it, beside its buffers, beside the tree buffer that the net
feeds or halfway between, in three sizes (ICGx1 R, ICGx2 L, ICGx4 L). It
keeps the choice that lands the macro clocks nearest their target at SS
and FF, with slew at the gate or its buffers past the tree's 50 ps target
counted against a choice. A pair's target is the mean of its two macros'.
The stage stops if a macro ends more than 25 ps off, which is less than one
tree level.

.. list-table::
   :header-rows: 1

   * - Layout
     - Gates one level up
     - Gates at the leaf net
     - Largest change of an SRAM clock arrival
   * - ``tce_rev2``
     - 14 (and both pairs two levels up)
     - none
     - 11.2 ps
   * - ``tce_1200_rev2``
     - 9 (the peak queue's gate two levels up, the plane table's three)
     - banks 5 to 9
     - 21.7 ps

On the grade, the feeds above banks 5 to 9 would have left more than 50 ps
of slew at the gate, so those gates sit at the leaf net and their macros
are clocked about 21 ps later at SS and 13 ps at FF than the old hook-up
would clock them. The check of the clock trees reports each gate's arrival
beside its macros' and the worst slew at a gate pin.

The grade's clock tree
----------------------

The grade's release trees held 752 buffers against release 1.0's 578, with
365.7 ps of mean ``clk`` insertion at SS against 306.0 ps. The tree builder
prices clock trunks by the layers' own RC, not by the clock wire setting,
and the grade scales the signal layers' capacitance by 1.5 for its
repairs, so the trees were built for wire 1.5 times heavier and fanned out
more slowly, three levels deeper. The revisions build their trees on the
kit's layer RC and scale the layers again afterwards. The grade's revision
has 647 tree buffers and 309.8 ps of ``clk`` arrival at SS by sign-off
(release 1.0: 302.8 ps). Its register skew rose from 39.7 to 52.2 ps.

The grade's two long bank write-data nets came from the routed layout's
hold repair, which put the cells for the bank inputs at the mouth of the
pin channel, and from the repair behind it, which did not bound wire
length. In the revisions that repair bounds it at 120 um, and no bank bus
net of either revision runs over 150 um.

Power, predicted and measured
-----------------------------

The prediction scaled only each macro's clk pin energy by its duty in the
workload, before any layout was built. Sign-off's power of the revisions:

.. list-table::
   :header-rows: 1

   * - Figure (mW, SS)
     - ``tce_eco1``
     - ``tce_rev2`` predicted
     - ``tce_rev2``
     - ``tce_1200_eco1``
     - ``tce_1200_rev2`` predicted
     - ``tce_1200_rev2``
   * - ``power_mw``
     - 113.33
     - 64.64
     - 64.39
     - 128.41
     - 73.31
     - 73.25
   * - ``macro_power_mw``
     - 102.71
     - 53.96
     - 53.96
     - 116.14
     - 60.95
     - 60.95
   * - ``clock_power_mw``
     - 7.69
     -
     - 7.43
     - 8.85
     -
     - 8.43
   * - ``sequential_power_mw``
     - 1.76
     -
     - 1.77
     - 2.01
     -
     - 2.05
   * - ``combinational_power_mw``
     - 1.17
     -
     - 1.23
     - 1.42
     -
     - 1.83
   * - ``internal_power_mw``
     - 56.91
     -
     - 8.14
     - 64.64
     -
     - 9.32
   * - ``switching_power_mw``
     - 3.80
     -
     - 3.57
     - 4.43
     -
     - 4.12
   * - ``leakage_power_mw``
     - 3.62
     -
     - 3.68
     - 3.70
     -
     - 4.17

The macro power came out as predicted to the reported digit. The goals in
the revision configurations are the predictions plus 10% (71.10 and 80.64
mW). The macro power rests on the kit's typical SRAM views, which charge
every clock edge. A memory with a view that charges a deselected edge
less would show a smaller saving.

Figures against release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce_eco1``
     - ``tce_rev2``
     - ``tce_1200_eco1``
     - ``tce_1200_rev2``
   * - setup at SS / hold at FF (ps)
     - +39.8 / +7.0
     - +55.5 / +7.7
     - +40.6 / +5.9
     - +41.4 / +5.7
   * - coupling bound, tracks empty, setup / hold (ps)
     - +12.6 / +2.2
     - +39.2 / +1.4
     - +2.5 / +1.8
     - +23.1 / +0.5
   * - power at SS (mW)
     - 113.3
     - 64.4
     - 128.4
     - 73.3
   * - IR drop, worst rail
     - 0.90%
     - 0.46%
     - 1.02%
     - 0.53%
   * - clk arrival at SS, register skew (ps)
     - 302.8, 43.0
     - 310.0, 42.6
     - 364.3, 39.7
     - 309.8, 52.2
   * - worst clock slew by sign-off (ps, TT)
     - 45.3
     - 25.2
     - 55.2
     - 26.2
   * - placed cells, utilization
     - 66,931, 56.1%
     - 66,096, 56.0%
     - 69,824, 56.3%
     - 71,828, 56.7%

The revisions' figures come from the sign-off runs of run release-2.0
(``runs/release-2.0.rst``), the ECO layouts' from run release-1.2. The
grade's revision gives up 0.2 ps of hold at FF against its release, and
its register skew is 12.5 ps larger. The skew comes with the tree built on
the kit's RC: the same change on the release grade's placement raised it
from 32.0 to 48.1 ps at the tree stage in a trial. Under the coupling
bound with the tracks empty, the revisions give up 0.8 and 1.3 ps of
hold. The routed layout's repair buffers only the ends that miss the
bound, just under zero, so the margin left is what its last round leaves
(``runs/rev2-coupling-budgets.rst``). Their setup under the bound is 27
and 21 ps better than the ECO layouts'.

Status
------

Both revision layouts are signed off (SIGNOFF PASS with ``--record`` and
with ``--release``, run release-2.0) and pass every project check. They
ship in release 2.0 (``doc/release-2.0.rst``).
