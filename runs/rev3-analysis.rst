Revision 3 analysis: revision 2's added cells, its hold buffers and the SRAM clock windows
=========================================================================================

Run rev3-analysis reads revision 2's final layouts as release 2.0 signed
them off (final DEFs 44e6e806476b and 2d6884426c67, rebuilt in the working
build) and a scratch run of their clock tree stage, before any layout of
revision 3. ``make REVISION=rev2 layout-cells`` (and with ``GRADE=1200``)
writes the cell tables with ``rev3/layout_cells.py``. ``make REVISION=rev3
rev3-sram-paths``, ``rev3-sram-bound`` and ``rev3-window`` (for each grade)
write the SRAM paths, the clock arrivals under the coupling bound and the
windows in ``rev3/sram_window.tsv``.

Cells that layout adds
----------------------

The final netlist against the synthesized one, by name. Fillers are left
out (976,087 and 957,354 cells).

.. list-table:: Cells added by layout, count and area (um2)
   :header-rows: 1

   * - Kind
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - taps
     - 6,775 / 197.6
     - 6,775 / 197.6
   * - clock tree buffers and gates
     - 610 / 107.5
     - 673 / 116.4
   * - hold buffers
     - 5,624 / 451.3
     - 8,069 / 655.8
   * - repair and repeater buffers
     - 4,602 / 336.2
     - 5,700 / 453.7
   * - ties
     - 509 / 22.3
     - 509 / 22.3
   * - remapped logic
     - 1,401 / 105.3
     - 1,608 / 129.6
   * - others (the scan stage's OR of ``scan_en`` and ``test_mode``)
     - 1 / 0.1
     - 1 / 0.1

The hold buffers come from several stages, not only the tree stage's hold
repair: the router's setup repair repairs hold to zero as it goes, and
global routing repairs hold too.

.. list-table:: Hold buffers in the final netlist, by the stage that added them
   :header-rows: 1

   * - Stage
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - detailed placement
     - 2
     - 3
   * - clock trees
     - 3,796
     - 5,117
   * - scan shift hold
     - 0
     - 410
   * - global routing
     - 1,609
     - 2,392
   * - routed repair
     - 217
     - 147

Each hold buffer is traced from its output through buffers and inverters
to the pins that it serves. Most of those that the tool first left as
"other" drove an inverter in front of a bank's write data, so inverters
are traced through.

.. list-table:: Hold buffers by the endpoints that they serve
   :header-rows: 1

   * - Endpoints
     - ``tce_rev2``
     - ``tce_1200_rev2``
   * - state bank (256x128) write data / address / enables
     - 3,087 / 184 / 22
     - 4,222 / 272 / 42
   * - peak queue and plane table (2048x39) write data / address / enables
     - 211 / 47 / 10
     - 83 / 15 / 2
   * - ray grid (256x64) address / enables
     - 9 / 0
     - 11 / 1
   * - SRAM inputs in all
     - 3,570
     - 4,648
   * - register data pins (crossing registers)
     - 455 (4)
     - 710 (1)
   * - scan inputs
     - 1,552
     - 2,622
   * - other logic pins
     - 5
     - 6
   * - several of the classes above, never an SRAM
     - 38
     - 82
   * - total
     - 5,624
     - 8,069

Banks 4 and 9, whose clocks the tree put 17 to 24 ps ahead of the
registers, have 4 and 0 hold buffers on ``tce_rev2``. The other banks have
216 to 405 each.

SRAM paths without hold buffers
-------------------------------

``rev3/sram_paths.tcl`` runs revision 2's own tree stage script on a copy
of its placed layout and stops ahead of the setup repair, which on this
router also repairs hold (it put in 925 hold buffers on ``tce_rev2`` before
``repair_hold`` ran). So the paths are read with no hold buffer at all,
not by subtracting buffer delays. For each SRAM and corner the script
writes the clock arrival, the registers' mean clock arrival, and the worst
hold and setup slack into each input group, out of the read pins and into
the clock gate's enable.

Into the write data of banks 0, 1, 5 and 6 the hold slack at FF is about
-25 ps on ``tce_rev2`` and about -48 ps on banks 5 and 6 of the grade. The
worst path is a bank's own data register through one inverter to
``wd_in``, 70 ps from clock to pin at FF.

The window
----------

The window of an SRAM's clock arrival counts from the registers' mean
clock arrival at the same corner. Its late edge is where hold into the
SRAM still meets every margin, and its early edge is where a path that
the early clock shortens still meets its own:

- late = now + min(hold in - 10 - 3 - derate - coupling, read setup - 5 -
  derate);
- early = now - min(setup in - 5 - derate, gate enable setup - 5 - derate,
  read hold - 10 - 3 - derate).

"now" is the SRAM's arrival on revision 2's tree, and the slacks are those
of the scratch run, which already hold the library's 50 ps hold time, the
8 ps uncertainty and the SDC's 5% derates on the paths as they were. 10 ps
is the margin that the tree stage's hold repair asks for and 3 ps the
final hold margin. The derate term is 5% of the SRAM branch beyond its
common point with the launch, taken as half the registers' mean insertion
(5.1 ps at FF and 8.4 ps at SS on ``tce_rev2``). The coupling term is how
much later the coupling bound puts the SRAM's clock than the registers'
mean on revision 2's routed layout (``rev3/sram_bound.tcl``, tracks empty
against the bound), 1 to 12 ps at FF. The setup margin of 5 ps is the tree
stage's.

For bank 0 of ``tce_rev2`` at FF: now +15.5, hold in -25.6, derate 5.1,
coupling 3.2, so the late edge is 15.5 - 25.6 - 13 - 5.1 - 3.2 = -31.4 ps.
Its early edge is set by the read hold of 191.2 ps: 15.5 - (191.2 - 13 -
5.1) = -157.6 ps. So bank 0's clock must arrive between 158 and 31 ps
ahead of the registers at FF, and at SS between 140 ps ahead and 13 ps
after them. The read hold, which the macro's typical-only view gives the
same 218 ps clock-to-output at every corner, sets every early edge at SS,
and the hold into the SRAM sets every late edge at FF. Setup into the
macros (over 230 ps on every macro) and into the gate enables (over 300
ps) leave room.

.. list-table:: ``tce_rev3``: SRAM clock windows against the registers' mean clock arrival (ps)
   :header-rows: 1

   * - SRAM
     - SS now
     - SS hold in
     - SS window
     - FF now
     - FF hold in
     - FF derate
     - FF coupling
     - FF window
   * - ``u_accum.gen_bank[0].u_bank.u_ram``
     - 25.4
     - 15.8
     - -139.8 to 13.3
     - 15.5
     - -25.6
     - 5.1
     - 3.2
     - -157.6 to -31.4
   * - ``u_accum.gen_bank[1].u_bank.u_ram``
     - 25.0
     - 16.1
     - -138.1 to 15.0
     - 15.0
     - -25.4
     - 5.1
     - 2.0
     - -156.2 to -30.5
   * - ``u_accum.gen_bank[2].u_bank.u_ram``
     - 14.4
     - 33.5
     - -141.4 to 20.5
     - 7.8
     - -15.8
     - 5.1
     - 2.8
     - -157.0 to -28.9
   * - ``u_accum.gen_bank[3].u_bank.u_ram``
     - 13.6
     - 33.7
     - -140.4 to 22.4
     - 7.2
     - -16.4
     - 5.1
     - 1.8
     - -156.2 to -29.1
   * - ``u_accum.gen_bank[4].u_bank.u_ram``
     - -15.8
     - 68.2
     - -139.1 to 28.4
     - -10.2
     - 3.4
     - 5.1
     - 0.9
     - -160.1 to -25.7
   * - ``u_accum.gen_bank[5].u_bank.u_ram``
     - 28.8
     - 15.5
     - -142.3 to 0.4
     - 15.5
     - -23.9
     - 5.1
     - 12.2
     - -158.8 to -38.7
   * - ``u_accum.gen_bank[6].u_bank.u_ram``
     - 27.2
     - 17.3
     - -141.2 to 1.9
     - 14.5
     - -23.1
     - 5.1
     - 10.3
     - -156.8 to -37.0
   * - ``u_accum.gen_bank[7].u_bank.u_ram``
     - 17.5
     - 29.3
     - -139.6 to 11.9
     - 7.7
     - -17.4
     - 5.1
     - 6.9
     - -156.3 to -34.7
   * - ``u_accum.gen_bank[8].u_bank.u_ram``
     - 16.5
     - 30.4
     - -144.2 to 11.7
     - 7.0
     - -17.0
     - 5.1
     - 7.2
     - -161.9 to -35.2
   * - ``u_accum.gen_bank[9].u_bank.u_ram``
     - -12.1
     - 66.2
     - -133.0 to 23.8
     - -10.3
     - 4.8
     - 5.1
     - 4.4
     - -155.8 to -28.0
   * - ``u_queue.u_store.u_ram_hi``
     - -4.3
     - 59.0
     - -120.9 to 31.0
     - -1.9
     - -3.5
     - 5.1
     - 1.8
     - -143.4 to -25.3
   * - ``u_queue.u_store.u_ram_lo``
     - -4.5
     - 44.7
     - -129.0 to 16.7
     - -2.1
     - -14.9
     - 5.1
     - 1.6
     - -151.1 to -36.6
   * - ``u_tri.gen_grid[0].u_grid.u_ram``
     - -13.2
     - 120.1
     - -212.2 to 84.2
     - -5.6
     - 36.2
     - 5.1
     - 1.1
     - -200.7 to 11.5
   * - ``u_tri.gen_grid[1].u_grid.u_ram``
     - -21.6
     - 145.5
     - -139.6 to 101.9
     - -12.5
     - 41.3
     - 5.1
     - 0.7
     - -169.8 to 10.1
   * - ``u_tri.gen_grid[2].u_grid.u_ram``
     - -30.4
     - 88.2
     - -138.2 to 36.0
     - -17.3
     - 14.1
     - 5.1
     - 0.7
     - -154.8 to -22.0
   * - ``u_tri.gen_grid[3].u_grid.u_ram``
     - -17.8
     - 123.5
     - -134.6 to 83.3
     - -11.7
     - 29.5
     - 5.1
     - 0.9
     - -153.6 to -1.1
   * - ``u_tri.u_plane.u_ram_hi``
     - -12.7
     - 48.1
     - -140.2 to 12.8
     - -10.1
     - -8.0
     - 5.1
     - 0.8
     - -160.2 to -37.0
   * - ``u_tri.u_plane.u_ram_lo``
     - -12.7
     - 68.9
     - -137.6 to 33.5
     - -10.1
     - 7.7
     - 5.1
     - 0.8
     - -158.5 to -21.3

.. list-table:: ``tce_1200_rev3``: SRAM clock windows against the registers' mean clock arrival (ps)
   :header-rows: 1

   * - SRAM
     - SS now
     - SS hold in
     - SS window
     - FF now
     - FF hold in
     - FF derate
     - FF coupling
     - FF window
   * - ``u_accum.gen_bank[0].u_bank.u_ram``
     - 50.3
     - 1.5
     - -131.9 to 20.5
     - 33.4
     - -37.3
     - 5.8
     - 5.3
     - -154.4 to -28.0
   * - ``u_accum.gen_bank[1].u_bank.u_ram``
     - 49.3
     - 6.7
     - -130.0 to 23.8
     - 32.5
     - -34.1
     - 5.8
     - 6.8
     - -152.5 to -27.2
   * - ``u_accum.gen_bank[2].u_bank.u_ram``
     - 43.5
     - 6.3
     - -126.9 to 12.7
     - 26.2
     - -31.4
     - 5.8
     - 7.9
     - -149.7 to -31.9
   * - ``u_accum.gen_bank[3].u_bank.u_ram``
     - 33.6
     - 13.6
     - -126.3 to 14.9
     - 21.4
     - -31.2
     - 5.8
     - 6.1
     - -149.4 to -34.7
   * - ``u_accum.gen_bank[4].u_bank.u_ram``
     - 10.3
     - 43.7
     - -146.9 to 21.0
     - 6.2
     - -8.8
     - 5.8
     - 5.4
     - -164.7 to -26.8
   * - ``u_accum.gen_bank[5].u_bank.u_ram``
     - 60.0
     - -15.3
     - -141.5 to 13.7
     - 40.6
     - -49.6
     - 5.8
     - 5.5
     - -162.7 to -33.3
   * - ``u_accum.gen_bank[6].u_bank.u_ram``
     - 58.9
     - -10.8
     - -141.6 to 16.4
     - 39.7
     - -47.5
     - 5.8
     - 5.8
     - -158.8 to -32.4
   * - ``u_accum.gen_bank[7].u_bank.u_ram``
     - 44.4
     - 7.4
     - -123.2 to 21.3
     - 29.4
     - -38.0
     - 5.8
     - 5.5
     - -150.7 to -32.9
   * - ``u_accum.gen_bank[8].u_bank.u_ram``
     - 43.4
     - -0.8
     - -138.7 to 11.0
     - 28.7
     - -42.4
     - 5.8
     - 6.1
     - -158.9 to -38.6
   * - ``u_accum.gen_bank[9].u_bank.u_ram``
     - 11.5
     - 27.2
     - -137.0 to 12.3
     - 9.6
     - -27.9
     - 5.8
     - 3.1
     - -157.4 to -40.2
   * - ``u_queue.u_store.u_ram_hi``
     - -9.7
     - 67.0
     - -110.6 to 32.5
     - -9.1
     - 6.1
     - 5.8
     - 1.3
     - -133.5 to -23.1
   * - ``u_queue.u_store.u_ram_lo``
     - -11.9
     - 61.8
     - -118.8 to 25.2
     - -11.4
     - 1.1
     - 5.8
     - 1.2
     - -147.7 to -30.3
   * - ``u_tri.gen_grid[0].u_grid.u_ram``
     - -1.8
     - 153.5
     - -75.5 to 122.0
     - 2.2
     - 62.4
     - 5.8
     - 4.2
     - -212.2 to 41.6
   * - ``u_tri.gen_grid[1].u_grid.u_ram``
     - -17.5
     - 124.3
     - -89.1 to 80.1
     - -9.8
     - 34.0
     - 5.8
     - 2.5
     - -186.4 to 2.9
   * - ``u_tri.gen_grid[2].u_grid.u_ram``
     - -17.7
     - 78.1
     - -132.6 to 37.2
     - -12.6
     - 11.7
     - 5.8
     - 0.0
     - -154.4 to -19.7
   * - ``u_tri.gen_grid[3].u_grid.u_ram``
     - -10.2
     - 131.1
     - -119.0 to 98.4
     - -6.5
     - 33.5
     - 5.8
     - 0.0
     - -148.3 to 8.2
   * - ``u_tri.u_plane.u_ram_hi``
     - -58.6
     - 92.8
     - -133.6 to 11.7
     - -39.6
     - 21.6
     - 5.8
     - 0.0
     - -155.4 to -36.8
   * - ``u_tri.u_plane.u_ram_lo``
     - -58.7
     - 111.7
     - -127.0 to 30.5
     - -39.7
     - 33.5
     - 5.8
     - 0.0
     - -151.5 to -25.0

Prediction
----------

Only the hold buffers that serve SRAM inputs come from the SRAM clocks.
With every SRAM inside its window, revision 3 should need almost none of
them: the target is a tenth of revision 2's (357 and 465). The buffers for
register data pins and scan inputs stay as many as in revision 2. The
final hold margin of +3 ps adds about one buffer for each end that the
repairs leave under it: a margin applied to every end gave 78 such ends
(``runs/coupling-second.rst``), so we allow 80.

Spare cells: 98 groups of 15 cells on a 20 um grid (``doc/plan.rst``),
1,470 cells and 168.6 um2, 1.57% of revision 2's cell area. Their own
power, read with the timer's power report at SS on a trial layout of
``tce_rev3`` (``report_power -instances``), is 0.200 mW of internal power
at the clock pins of the 196 flops and 2 uW of leakage. The clock pins'
own load adds about 0.04 mW on the leaf nets (196 x 0.45 fF at 0.63 V and
1.06 GHz), so the spares' power is taken as 0.25 mW at 943 ps and 0.28 mW
at 833 ps.

The SRAM clock branches add about 80 BUFx12 (0.233 um2 each) and a few
delay buffers at the register tree's root, about 20 um2.

.. list-table:: Prediction for revision 3, before any layout
   :header-rows: 1

   * -
     - ``tce_rev2``
     - ``tce_rev3`` predicted
     - ``tce_1200_rev2``
     - ``tce_1200_rev3`` predicted
   * - hold buffers serving SRAM inputs
     - 3,570
     - under 357
     - 4,648
     - under 465
   * - hold buffers in all
     - 5,624
     - 2,134 (2,054 + 80)
     - 8,069
     - 3,501 (3,421 + 80)
   * - placed cells
     - 66,096
     - 64,156
     - 71,828
     - 68,810
   * - cell area (um2)
     - 10,755
     - 10,689
     - 11,310
     - 11,166
   * - power (mW)
     - 64.39
     - 64.5
     - 73.25
     - 73.4

Cell area counts the hold buffers that go as BUFx2 (0.0729 um2: 3,490 and
4,568 of them, 254 and 333 um2), the spares and the branches. Power is
revision 2's plus the spares', less a small share for the hold buffers,
which switch with the bank write data. The goals of
``signoff/tce_rev3.toml`` and ``signoff/tce_1200_rev3.toml`` are revision
2's sign-off figures plus the spares' count (1,470), area (168.6 um2) and
power (0.25 and 0.28 mW): 67,566 and 73,298 cells, 10,923.6 and 11,478.6
um2, 64.64 and 73.53 mW.

Not run here: the windows assume the SRAM branch beyond its common point
with the launch at half the registers' insertion, which the layout may
not match, and the coupling term comes from revision 2's wires, not
revision 3's.
