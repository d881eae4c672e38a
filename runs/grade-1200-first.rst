1.2 GHz grade, first layouts
============================

The grade is the 1.0 RTL with the core clock at 833 ps and ``axil_clk`` at
1,666 ps. We built it three times with the release's scripts, changing one
thing each time, and read each result by path class
(``flow/path_classes.py`` on the sign-off timing tables, setup at SS and
hold at FF in ``func``).

Synthesis at 833 ps
-------------------

Synthesis of the unchanged RTL gave 56,768 cells against 55,077 at 943 ps,
with 19.3% LVT, 66.6% RVT and 14.1% SLVT (1.0: 17.5%, 73.9% and 8.5%). Its
own layout estimate missed the clock by 7 ps, on the path from the core
reset synchronizer to ``m_pt_tvalid``, which layout buffers. The 1.0
netlist built from the same scripts with the period as a variable is byte
for byte the netlist of run signoff-fifth.

At detailed placement, with ideal clocks, scan flops, clock gates, OCV and
uncertainty in, the grade had +23.6 ps at SS (1.0 on the same scripts:
+26.8 ps), 61,993 cells and 12.2% SLVT. The twenty worst endpoints were
all product registers of the reciprocal, ray, dot and scale multipliers.

Run grade-first: the release's flow unchanged
---------------------------------------------

The first layout (commit 81ff4ee, built in the working tree) routed with
no violation, and a whole sign-off of it passed every check but
``record``, which had no row for the grade yet. Setup was +36.5 ps at SS,
hold +9.4 ps at FF, power 128.3 mW (1.0: 113.3 mW), IR 1.02% and 69,110
cells, 14.7% SLVT.

.. list-table:: Worst slack by path class, run grade-first (ps)
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - reciprocal multipliers
     - 36.5
     - 10.0
   * - ports
     - 37.8
     - 11.9
   * - ray multipliers
     - 39.1
     - 10.1
   * - scale multipliers
     - 46.3
     - 10.6
   * - dot product multipliers
     - 47.1
     - 10.2
   * - grid interpolation
     - 52.1
     - 10.7
   * - ridge detectors
     - 59.3
     - 10.7
   * - crossings between ``clk`` and ``axil_clk``
     - 76.8
     - 18.6
   * - accumulate
     - 94.9
     - 10.6
   * - bank and table buses into the SRAMs
     - 186.1
     - 13.6
   * - SRAM read return
     - 192.1
     - 165.0
   * - plane fetch
     - 194.3
     - 10.0

Two project checks failed on it. The new drop-in check found 228 of the
357 signal pins on other tracks than 1.0's, because the pin placer orders
the pins by the netlist, and the coupling check missed hold at FF by
0.7 ps.

Run grade-pins: every pin where 1.0 has it
------------------------------------------

Both grades now place every pin from ``flow/pins.csv``, the pins of 1.0's
floorplan (commit e02b6c4). The 1.0 layout built this way is the release's
but for the pins' FIXED status. The grade's layout gave +16.5 ps at SS and
+8.5 ps at FF, but under the coupling bound setup missed by 53.5 ps at ten
endpoints: the bank write data from ``u_accum.write_data_q`` to the banks'
``bank_data_q``, two banks' SRAM write data, two ``return_q`` bits and
``scan_out[0]``. The ECO's five rounds could not repair them.

The write data fans out from one register to ten banks 148 to 174 um away.
On ``bank_data_q[78]`` of bank 4 the path had +134.8 ps with the coupling
grounded and -43.9 ps under the bound, so the bound took 179 ps. In the
routed SPEF the 2,000 largest nets carry 49% of their capacitance as
coupling (31% over all nets), so counting it twice makes a long net about
1.5 times as heavy. The repairs before routing see the kit's single count,
chose INVx1 and INVxp33 stages for these wires, and left nothing for the
ECO, whose placement is locked, to mend. In 1.0 the same wires cost as much,
but 943 ps left room for it.

Run grade-wirecap: repairs on the bound's wire load
---------------------------------------------------

The grade's repairs before routing now see signal wires at 1.5 times the
kit's capacitance (``wire_capacitance_scale`` in ``flow/settings.tcl``,
commit 9c500b9). Clock wires keep the kit's M5 figures, and 1.0 keeps the
kit's estimate and gives the same layout.

.. list-table:: The grade's routed layout, flow figures (ps)
   :header-rows: 1

   * - Run
     - Setup at SS
     - Hold at FF
     - Bound setup at SS
     - Bound hold at FF
     - Nets the ECO touched
   * - grade-first
     - 31.2
     - 9.6
     - 21.2
     - 0.6
     - 496
   * - grade-pins
     - 16.5
     - 8.5
     - -53.5
     - 2.1
     - 583
   * - grade-wirecap
     - 41.3
     - 6.9
     - 2.5
     - 1.0
     - 480

The heavier estimate also lengthens the estimated clock insertion before
routing (439 ps at SS after the tree, against 357 ps), though the trees
hold about the same buffers (752 against 771). The figures after routing
come from extraction and are not affected.
