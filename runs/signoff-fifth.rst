Fifth whole sign-off, the closure run
=====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
14152f5, placed beside the locked limits so that ``lock`` was judged, in an
empty build folder and with an empty ``HOME``. It rebuilt synthesis (55,077
cells), the whole layout and the GDS, then ran the sign-off and every
project check, in about 46 minutes (02:28 to 03:14). The final DEF is byte
for byte the one of the working tree's build of the same scripts. This is
the first whole run with the channel clock buffers
(``sram-clock-rows.rst``), signals below M7 and the coupling bound closed in
the ECO stage (``coupling-third.rst``), repeaters on every net over 120 um,
the 5.4 and 10.8 um M8 and M9 pitches and the chip's feed points
(``ir-feed-points.rst``).

The verdict was SIGNOFF PASS::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 1181 s
    PASS  power        4 of 4 items passed, 1329 s
    PASS  drc          3 of 3 items passed, 1568 s
    PASS  ir           2 of 2 items passed, 1660 s
            note: static, with ideal supplies: VDD at the 319 points of power.sources; VSS at the 348 points of power.sources
    PASS  clocks       16 of 16 items passed, 1717 s
    PASS  routing      6 of 6 items passed, 2203 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS tce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote ``runs/signoff.csv`` (15 figures), which later runs are
compared with. ``signoff/pending`` was empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third run (e057e5d)
     - This run (14152f5)
   * - setup slack SS / TT / FF (ps)
     - 45.1 / 188.1 / 242.9
     - 39.8 / 182.4 / 228.4
   * - hold slack SS / TT / FF (ps)
     - 19.9 / 10.5 / 5.8
     - 22.9 / 12.9 / 7.0
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - clock skew, port skew (ps)
     - 38.0, 22.4
     - 43.1, 19.8
   * - clock slew at TT, register pins (ps)
     - 28.9
     - 27.8
   * - IR drop VDD, VSS
     - 2.95%, 1.21%, fed at every M9 pin
     - 0.69%, 0.90%, fed at the chip's crossings
   * - power (mW), of it macros
     - 113.5
     - 113.3, 102.7
   * - cells placed, cell area (um2), utilization
     - 66,946, 10,860, 56.1%
     - 66,898, 10,821, 56.0%
   * - signal wire (um), of it on M7
     - 603,982, 67,653
     - 607,238, 0
   * - die area (um2)
     - 76,297
     - 76,297 (goal at most 76,300)

The worst setup path is a product register of the scale unit's multipliers
(39.8 ps at SS). The FF hold slack is the input path from
``s_axil_wstrb[0]`` to ``u_axil.request_strobe[0]``, 7.0 ps.

The project's checks all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-scan``
     - 16 chains, 14,172 flops, every chain shifts
   * - ``check-xprop``
     - 11 control outputs known in every cycle after reset, 400 cycles
   * - ``check-writeback``
     - 25,600 write-backs checked, largest distance 5 cycles in every bank,
       bound 8
   * - ``check-reset-start``
     - ``reset_min`` from three random starts and from all ones, 18,195
       point beats each, 0 mismatches
   * - ``check-tracks``
     - 1,658 reserved tracks free on the DEF and the GDS
   * - ``check-clocks``
     - both modes; worst tree pin 44.5 ps at SS and 38.1 ps at TT, worst
       SRAM clock pin 28.7 ps at SS and 20.6 ps at TT; ``axil_clk`` 38.6 ps
       after ``clk`` at the crossing registers at SS, 15.9 ps at FF
   * - ``check-slvt``
     - 14.7% SLVT (9,820 of 66,898), utilization 56.0%
   * - ``check-coupling``
     - both modes, bound with the chip wires +30.1 ps setup at SS and
       +3.2 ps hold at FF, with the tracks empty +30.5 and +2.2 ps
   * - ``check-feed-points``
     - 319 VDD and 348 VSS points match the layout

Items closed by this run, before and after:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - This run
   * - far SRAM clock pins, TT slew
     - 40.4 ps (signoff-third), 102.3 ps (signoff-fourth)
     - 20.6 ps at the worst SRAM pin
   * - IR drop with stated feed points
     - 2.95% VDD fed at every M9 pin (best case)
     - 0.69% VDD, 0.90% VSS at the chip's crossings; 4.56% and 4.61% at
       the strap ends alone (``make ir-strap-ends``)
   * - coupling bound, setup SS / hold FF
     - -5.6 / -23.2 ps with the chip wires, hold -4.1 ps with the tracks
       empty
     - +30.1 / +3.2 ps with the chip wires, +30.5 / +2.2 ps with the
       tracks empty

The setup slack fell by 5.3 ps against the third run, and the worst path
moved from the ray unit's multipliers to the scale unit's. Setup has moved
by several picoseconds from one route of this block to the next on the same
netlist (``cts-sram-wires.rst``), so the change is not put down to any one
of the changes above.

Not measured in this run: the peak memory. ``axil_clk`` now arrives later
than ``clk`` at the crossing registers by more than the earlier runs, which
the plan lists among the known weaknesses.
