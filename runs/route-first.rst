First route
===========

The first routes of the placed and clocked netlist (55,152 cells from
synthesis, about 66,900 after the trees, repairs and ECO) took the global router under
20 s and the detailed router under 40 s on 8 threads. They left two things
that we could not fix in the routing stages: a residual overflow against the
routing reserve, and two spacing markers at the stacked ray grid macros.

Global route
------------

With a quarter of every layer kept back for the detailed router, the first
global route ended over that reserve on 2,879 gcell edges, though none was
over its real track count::

    [INFO GRT-9010] 2879 gcell edges exceed the adjusted capacity by 2884 tracks; all have free tracks.
    M4             1036325        162748           15.70%             1 /  0 / 551
    M6             1179250        150459           12.76%             1 /  0 / 2266

Most of it lay over the east bank columns (x = 60 to 100 um) near the
south and north edges, on M6. The banks block M1 to M4, so over a bank M6 is
the only horizontal layer, and the write data, mask and address pins of each
bank sit at its far end, near the core edge. M6 has no pins of any cell, so
it now keeps no reserve. That left 244 to 378 edges over the reserve by one
track each, all on M2 and M4, at the east pin faces of banks 4 and 9 (x = 95
to 103 um), at the tops of the peak queue and plane table pairs, and in the
accumulate hub.

.. list-table::
   :header-rows: 1

   * - Global route
     - Edges over the reserve
     - Edges over the track count
   * - 25% on M2 to M7
     - 2,879
     - 0
   * - M6 without reserve
     - 244 to 378
     - 0
   * - and a 2 um keep-out beside every pin face (trial)
     - 274
     - 0
   * - and 100 rounds in place of the early end (trial)
     - 323
     - 0

Neither trial was kept. The rest comes from the density of macro pins
against the cells in the first rows beside them, which a halo wider than
2.16 um on the pin faces that face rows would relieve. That is a floorplan
change, and it is still open. The detailed router routed every net with the
overflow as it is.

Detailed route
--------------

Every run ended with the same two markers::

    violation type: Metal Spacing
        srcs: net:_014248_ inst:u_tri.gen_grid\[1\].u_grid.u_ram
        bbox = (299.3420, 44.1360) - (299.3660, 44.1840) on Layer M4

The ray grid banks stand in pairs with no gap between them. The pin
``rd_out[0]`` of the lower bank of each pair lies 48 nm from the upper
bank's M4 obstruction, which covers the whole macro, and a wire into that
pin can't keep its spacing to it. A copy of the floorplan with 0.1 um
between the banks of each pair routed with no marker.

M7 line ends
------------

The routed layout holds 10,508 M7 signal segments, all on our own tracks,
so each of their ends stands 32 nm beside a reserved track. Neither the
router nor sign-off's own routing check flagged any of them against the
blockages, and the kit's DRC deck found nothing beyond a stock block's
markers. M7 carries 71,000 of the 624,000 um of signal wire.

Hold cells
----------

At first the hold repair used the kit's delay cells (HB1xp67 and its kin),
and many of them drove the long wires into the SRAM pin channels. On the
extracted layout 135 pins broke the slew limit, up to 464 ps against 320::

    hold11462/Y                           320.00  464.32 -144.32 (VIOLATED)

The hold repair now leaves the delay cells out, and each round of hold
repair is followed by a slew and load repair that keeps a fifth of the
limit in hand. No slew or load violation is left at global route or on the
extracted final layout. The hold cells are about 6,900 buffers, 10% of the
cells, for the 50 ps hold at the SRAM inputs and the 28 ps of hold
uncertainty between the clocks.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS (ps)
     - Hold FF (ps)
     - Parasitics
   * - clock trees
     - 21.0
     - 0
     - 19.1
     - 10.0
     - placement
   * - global route
     - 26.2
     - 0
     - 24.9
     - 10.2
     - global routes
   * - detailed route
     - 26.6
     - 0
     - 21.3
     - 7.2
     - extracted
   * - ECO
     - 26.6
     - 0
     - 22.4
     - 9.9
     - extracted
   * - final, on the resynthesized netlist
     - 18.9
     - 0
     - 13.0
     - 5.6
     - extracted

The ECO stage repaired nothing on timing here. It took one delay buffer out
of the ``axil_clk`` root (see the clock tree record), and the hold repair
behind that touched 914 nets, which the detailed router rerouted in 20 s.
In earlier runs, with the delay cells still in use, the ECO brought FF hold
from -5.6 to +8.5 ps, but each round's new hold cells left one to three slew
violations behind.

Not checked
-----------

The reserved tracks are empty in our GDS, so the M7 line ends were checked
against the blockages only, never against real chip wires beside them.
