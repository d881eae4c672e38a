Signals below the reserved tracks, and both bounds closed
=========================================================

Run coupling-second closed the bound with the chip wires (every coupling
x2 on late paths, x0 on early ones) by moving the clock nets above the
leaves off M7 and repairing on the bound in the ECO stage. On the layout
with the new channel clock buffers (``sram-clock-rows.rst``) the same ECO
started from a bound setup of -33.0 ps, touched 1,719 nets in its first
round, and the router could not clean them up (240 violations, shorts at
extraction). The cause was the same as before: the router holds only the
nets above the leaves to the clock layers, so 66 leaf clock nets still had
wire on M7, and our signal wires on M7 each ran beside a reserved track.

In the global route of run signoff-third, M7 was 3.6% full and carried 3%
of all the routing, so we took it away from signals too: signals now route on M2 to M6 and clocks on M4 to
M6, and M7 holds only the 32 nm supply drops on our own tracks. No wire of
ours runs beside a chip wire any more. The extraction then shows no lateral
coupling to the chip wires at all: their effect is the capacitance of our
M6 wires under them, which it lumps to ground, so the bound can't drop it
on the early side. The check and the ECO now take both bound rows, with
the tracks empty (every coupling of ours scaled, no chip capacitance) and
with the chip wires. ``make check-coupling`` fails on either, and checks
that all 1,658 chip wires are in the extraction in place of the old test
for a coupling to them, which could no longer be met.

The ECO repairs hold on each bound in turn, just under zero margin, in up
to five rounds. On the final layout it took three rounds and touched 559
nets, and the router ended with no violation.

Figures
-------

Layout of 14152f5 built in the working tree (``build/flow``), the scripts
of the whole run signoff-fifth. Setup at SS, hold at FF, in ps. The hold
figures are the same in both modes.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - coupling-first, func setup / hold
     - now, func setup / hold
     - now, shift setup
   * - tracks empty, grounded
     - 35.9 / 6.5
     - 32.6 / 7.9
     - 6,448.0
   * - tracks empty, bound
     - 32.9 / -4.1
     - 30.5 / 2.2
     - 6,430.8
   * - chip wires, grounded
     - 36.8 / 6.0
     - 31.9 / 8.6
     - 6,444.1
   * - chip wires, bound
     - -5.6 / -23.2
     - 30.1 / 3.2
     - 6,427.5

From the flow's log of the ECO stage::

    round 1: setup 32.6 ps, hold 7.9 ps, ... bound setup -20.6 ps, hold -17.6 ps
    504 nets touched by the repair
    round 2: setup 32.6 ps, hold 7.9 ps, ... bound setup 30.1 ps, hold 2.2 ps
    55 nets touched by the repair
    round 3: setup 32.6 ps, hold 7.9 ps, ... bound setup 30.1 ps, hold 2.2 ps

Not covered: glitch noise, the TT corner, the chip buses' real drivers and
timing windows, and coupling through the M6 crossings taken as coupling
rather than as ground (the rows with the tracks empty bound its early side).
The hold margin on the bound is 2.2 ps, so a later change of the routes can
bring misses back. The ECO rounds would repair them, and the check would
show them.
