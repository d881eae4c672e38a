Timing with wires on the reserved M7 tracks, second run
=======================================================

``make check-coupling`` now passes or fails on the bound for switching
DRAM buses: a 32 nm wire on every reserved M7 track, every coupling in the
extracted file doubled on late paths and dropped on early paths, with
setup at SS and hold at FF in both modes. On the layout of the first run
this bound missed setup by 5.6 ps and hold by 23.2 ps
(``runs/coupling-first.rst``). The ECO stage now closes it, and the other
three rows of the report are still printed. This run built the layout of
d294b90 from synthesis with the routing and ECO stages on 4 threads.

Cause
-----

Every one of our M7 tracks lies beside a reserved one, so an M7 wire of
ours has a chip wire 32 nm away over its whole length. Before this run 192
clock nets had 4,766 um of M7 between them, which coupled 714 fF to the
chip wires (up to 20.4 fF on one gated clock net). The bound scales that
coupling by 2 on the late capture clock and by 0 on the early launch
clock, and single scan inputs lost up to 31 ps of hold at FF. That was
the main cause of the hold misses. With the bound on every
net but the clock nets, which were read back with grounded coupling, only
11 ends were under 5 ps of hold at FF instead of 298. All 11 were SRAM
address pins.

.. list-table:: Ends under 5 ps of hold at FF with the bound, before the fix (layout of the first run)
   :header-rows: 1

   * - Class
     - Bound on every net
     - Bound with clock nets grounded
   * - scan inputs (SI)
     - 160
     - 0
   * - register data (D)
     - 69
     - 0
   * - SRAM inputs (address, write data, enables)
     - 33
     - 11
   * - other
     - 36
     - 0

The one setup miss, at a dot-product register, came from the clocks as
well: moving the clock nets alone turned it into a pass (below).

Fix
---

The ECO stage (``flow/eco.tcl``) does two things in the flow, and names no
instance.

1. It routes again every clock net that has wire on the reserved layer,
   with the clock layer range ending one layer below it (M4 to M6). The
   router holds only the nets above the leaves to that range, so 97 of the
   192 nets moved off M7 and 95 leaf nets kept 2,211 um there. That alone
   took the bound from -5.6 to +1.7 ps of setup and from -23.2 to -9.8 ps
   of hold, with the tracks-empty figures almost unchanged (setup 36.7 ps,
   hold 6.4 ps).
2. Each repair round now extracts twice, with the tracks empty and with
   the chip wires (built by ``flow/chip_wires.tcl``, which the check uses
   too), and repairs on the bound: ``repair_design``, ``repair_timing
   -setup`` and hold repair. The chip wires are taken out again before any
   routing, and the touched nets are routed again as before. The rounds end
   when both extractions are clean.

Hold repair runs with a margin just under zero. In a trial on the same
layout, a margin of 5 ps took 1,740 hold buffers for 78 ends under it,
most of them scan inputs that already met it, and a margin of -0.1 ps took
33. The rounds catch what the new wires undo: round 2 found two ends at
-14.6 ps after rerouting, and round 3 was clean::

    192 clock nets routed again, 95 left with wire on M7
    round 1: setup 36.7 ps, hold 6.4 ps, 0 slew or load violations, clk -16.4 ps after axil_clk at the crossing registers; bound setup 1.7 ps, hold -9.8 ps
    round 2: setup 36.6 ps, hold 5.9 ps, 0 slew or load violations, clk -16.3 ps after axil_clk at the crossing registers; bound setup 21.6 ps, hold -14.6 ps
    round 3: setup 36.6 ps, hold 5.9 ps, 0 slew or load violations, clk -16.3 ps after axil_clk at the crossing registers; bound setup 21.6 ps, hold 1.7 ps

The ECO added 327 cells, 49 of them hold buffers, for 67,273 cells in all
(66,946 before). The ECO stage now takes 173 s and 2.7 GB on 4 threads,
against 8 s when it had nothing to repair, so the layout run grows from
3.5 to about 6.5 minutes. ``make check-coupling`` took 43 s and
1.9 GB for both modes.

Results
-------

.. list-table:: Setup WNS at SS and hold WNS at FF (ps), func and shift modes
   :header-rows: 1

   * - Parasitics
     - Before, func setup
     - Before, shift setup
     - Before, hold (both modes)
     - After, func setup
     - After, shift setup
     - After, hold (both modes)
   * - tracks empty, coupling grounded
     - 35.9
     - 6,485.9
     - 6.5
     - 36.6
     - 6,485.4
     - 6.4
   * - tracks empty, bound
     - 32.9
     - 6,480.4
     - -4.1
     - 31.7
     - 6,477.9
     - 1.3
   * - chip wires, coupling grounded
     - 36.8
     - 6,482.9
     - 6.0
     - 36.5
     - 6,483.0
     - 7.2
   * - chip wires, bound (the check)
     - -5.6
     - 6,458.3
     - -23.2
     - 21.6
     - 6,474.4
     - 1.7

Every TNS in the after columns is 0. The worst ends of the bound are now a
dot-product register for setup (21.6 ps) and scan inputs for hold
(1.7 ps). The "before" columns are the first run's layout, rebuilt here
with the same figures. From the report of the check::

    chip wires, coupling x2.0 late, x0 early           21.6        0.0        1.7        0.0
    The check passes or fails on the last row, the bound with the chip wires. The other rows are shown only.
    coupling to the reserved tracks in mode func: pass
    coupling to the reserved tracks in mode shift: pass

``make check-coupling-test`` still fails as it should, on the functional
constraints with a 600 ps clock (bound setup WNS -791.8 ps).
``make check-tracks`` passes on the final DEF and GDS, and
``make check-clocks`` passes with 54.0 ps at the worst clock pin at TT
(limit 60 ps). The moved clock nets now run on M4 to M6, and in the flow's
own figures the worst clock pin slew at SS rose from 47.8 to 59.7 ps and
the clk skew at SS from 37.4 to 44.5 ps.

Sign-off timing
---------------

``signoff run signoff/tce.toml --only slack,clocks,electrical`` on this
layout passed all three checks (slack 42 of 42 items, clocks 16 of 16,
electrical 13 of 13) in 14 minutes. Its own extraction, with the tracks
empty, gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third whole sign-off
     - This layout
   * - setup slack (func, SS)
     - 45.1 ps
     - 45.6 ps
   * - hold slack (FF, both modes)
     - 5.8 ps
     - 5.6 ps
   * - clock skew
     -
     - 44.1 ps
   * - port skew (limit 30 ps)
     -
     - 25.2 ps

Not checked
-----------

The bound is still the only model of the buses: their drivers, slews and
timing windows are not known, glitch noise is not checked, and it was not
timed at TT. The 95 leaf clock nets on M7 stay beside reserved tracks, and
the margin of the bound for hold is 1.7 ps, so a later change of routing
can bring misses back; the ECO rounds would then repair them. Sign-off was
run for slack, clocks and electrical rules only, not for DRC, LVS or IR
drop. Whether the routing layers of the moved clock nets change the IR or
DRC results was not checked.
