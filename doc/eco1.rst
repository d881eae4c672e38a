ECO 1: flush until the entries are out
======================================

ECO 1 changes the flush control of the triangulation pipeline on the two
signed-off layouts, release 1.0 (``tce``) and the 1.2 GHz grade
(``tce_1200``). The layouts that come out are ``tce_eco1`` and
``tce_1200_eco1``. Each has its own sign-off configuration with the
release's limits.

The fault
---------

The triangulation pipeline moves only when a new entry comes in. Entries
left inside at the end of a line frame are flushed, at once after the
frame's last entry or after 24 cycles without input, but only while the
output moves (``m_pt_tready`` high or ``m_pt_tvalid`` low). Released RTL
ended a flush as soon as the next frame's first entry came in.

A consumer may hold ``m_pt_tready`` low while ``m_pt_tvalid`` is low, which
AXI4-Stream allows. Take such a drop across a line frame's end. The flush
starts, its first point reaches the port, and the drop becomes a stall
that pauses the flush. While it is paused the next frame's first entry
comes in and ends it. The entries that the flush had not pushed out yet
then move only when the next frame's entries come, about one every three
cycles, so the frame's last points leave up to 14 cycles later than the
stall alone explains. In an empty line frame the same cut left
``m_pt_tvalid`` low for 104 cycles before the frame's ``no_point`` beat
even with ``m_pt_tready`` held high.

The interface now states what a consumer's ``m_pt_tready`` may cost
(``doc/interface.rst``, Point stream timing): against the same input with
``m_pt_tready`` held high, each point leaves later by at most the number
of earlier cycles with ``m_pt_tvalid`` high and ``m_pt_tready`` low, and
after a line frame's last pixel ``m_pt_tvalid`` is low in at most 96
cycles before the frame's ``m_pt_tlast`` beat. The point timing check
(``make check-point-timing``) holds an engine to both rules beside a
reference engine whose ``m_pt_tready`` is high. On the released RTL it
fails the drop pattern with 29 beats late, by up to 14 cycles
(``runs/point-timing-released.rst``).

The fix
-------

A flush, once started, now owes every entry that was inside the advances
that take it out, 31 of them, and new input no longer ends it. A 5-bit
count of the advances still owed is loaded while a flush is called for
and counts down on each advance. The flush still pauses while the output
is stalled, so a held output freezes no new holes.

The change is a patch, ``eco/eco1/rtl-1-flush-until-out.patch``, and the
point timing check comes as ``eco/eco1/check-1-point-timing.patch``. Make
applies both to a copy of the released sources in ``build/eco1/src``, so
``rtl/``, ``tools/``, the constraints and the released flow scripts stay as
they were, and both releases still rebuild to their signed-off netlists
and layouts. On the patched copy the locked bench passes unchanged, and so
do the point timing check, the write-back proof, the four-state check,
the write-back distance and the resets from random starts
(``runs/eco1-rtl.rst``).

The patch
---------

``eco/patch.py`` compares the released final netlist with the patched
RTL's synthesized netlist by simulation, register by register. It finds
11 endpoints whose next state changed: ``u_tri.advance``, the four grid
read enables, the plane read enable, and the five new registers of the
count. For each it copies the new cone from the synthesized netlist, cut
at released nets that carry the same function and read no other source,
so that the released repeaters and bus stations stay in use, and removes
the released cells that then drive nothing. The reports are ``eco/eco1/patch-tce.rst`` and
``eco/eco1/patch-tce_1200.rst``.

The layout stage ``eco/layout.tcl`` starts from the release's final layout
as make rebuilds it. It places each new cell at the mean of the centres of
its nets, takes the fillers out around it, and legalizes the new cells
with every other cell locked. The new registers join the scan chain of a
released register on the same clock leaf, just ahead of it. Only the nets that the
patch touches are routed again, with every other net's wire fixed. Signal
wires on M1 to M3 over a new cell may give way, since they can shut its
pins in. The stage then times the layout under the coupling bound for the
chip's buses and repairs the patch alone, sizing new cells and buffering
new nets, with every start cell and net held. It stops if a start cell
moved. The release's own final stage and GDS follow.

The new registers were legalized within 5.1 um of their places, beside a
macro's halo. The patch's longest new nets run about 70 um, from the
output buffer's counters to the pipeline control and on to the grid read
enables, and under the coupling bound they needed one repair buffer in
each layout.

Frozen checks and figures
-------------------------

Each ECO configuration (``signoff/tce_eco1.toml``,
``signoff/tce_1200_eco1.toml``) includes the release's limits and adds a
``[frozen]`` table. Its start is the release's final DEF as make rebuilds
it, and it keeps ports, pins, pin order, outline, placement and the clock
tree. Its layers are V6 to M9, which carry no signal wire: the check counts
the patch's own wires as changes on any layer that it names, so the layers
that the patch routes on, M1 to M6, can't be named. ``except`` holds only
the cells that the patch removes and the five new registers on the clock
tree, and ``eco/frozen_config.py`` writes it and the goals from the patch
and the layout stage.

Run eco1-signoff on commit 43d72b4 (``runs/eco1-signoff.rst``) gave, for
each ECO layout against its start. The release columns are those of run
release-1.1 (``runs/release-1.1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tce_eco1``
     - ``tce``
     - ``tce_1200_eco1``
     - ``tce_1200``
   * - Sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - cells added, removed, moved, resized
     - 47, 14, 0, 0
     -
     - 49, 16, 0, 0
     -
   * - nets routed again
     - 135
     -
     - 123
     -
   * - setup at SS / hold at FF (ps)
     - +39.8 / +7.0
     - +39.8 / +7.0
     - +40.6 / +5.9
     - +43.7 / +5.9
   * - coupling bound, setup / hold (ps)
     - +10.9 / +2.2
     - +30.1 / +2.2
     - +2.5 / +0.6
     - +2.5 / +1.0
   * - worst clock slew at TT at the register pins, by sign-off (ps)
     - 45.3
     - 27.8
     - 55.2
     - 23.9
   * - power at SS (mW, estimate)
     - 113.3
     - 113.3
     - 128.4
     - 128.4
   * - scan flops
     - 14,177
     - 14,172
     - 14,177
     - 14,172

The ECO spends margin in four places. On release 1.0 the coupling bound's
setup margin falls from +30.1 to +10.9 ps, on the new enable nets. On the
grade the hold margin under the bound falls from +1.0 to +0.6 ps and
grounded setup from +43.7 to +40.6 ps. On both the five new registers hang
on one clock leaf, whose wire now runs about 100 um, and their clock slew
at TT is 45.3 and 55.2 ps by sign-off (45.8 and 54.8 ps by ``make
check-clocks``) against the 60 ps limit. Every other figure is
the release's.

The hand-off views of both ECO layouts pass ``check-abstract``,
``trial-route``, ``check-handoff-sdc`` and ``check-liberty`` (``make
eco-handoff``), and ``check-dropin`` holds both abstracts and feed points
to release 1.0's. ``doc/eco1_integration.rst`` (``make eco-tables``)
lists every generated figure of the integration notes and the bus plan
that differs on an ECO layout from its release's. They are the sink
counts and insertion delays of ``clk``, the reference register of one
clock in the hand-off SDC, port slack by up to 14 ps, bus slack by a few
ps, and one scan chain, five flops longer in each ECO layout, whose
inversion changes. The pins, outline, supply straps, feed points, IR
drop, budgets and clock skew allowance read as the releases'.

Note that the stall rule of the interface counts every stall since reset,
so a loss that follows long stalls can pass the check unseen (Known
weaknesses in ``doc/plan.rst``).
