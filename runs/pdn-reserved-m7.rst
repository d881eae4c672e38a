Power grid against the reserved M7 tracks
=========================================

The grid feeds the M1 and M2 rails from M8 and M9 straps through M7 straps
of minimum width (32 nm) on our own tracks: VSS on the first and VDD on the
second own track of each 192 nm period, one pair every 2.88 um. Every rail
crossing gets a via stack from M2 to M7, and the macros' M4 supply bars get
stacks from M4 to M7. The M8 straps are 0.6 um wide at a 10.8 um pitch, the
M9 straps 1.6 um at 21.6 um, and the M9 straps are the supply pins.

What failed
-----------

With the reserved-track blockages in place, the grid generator left every
macro grid empty and stopped::

    [WARNING PDN-0232] The grid "rams - u_accum.gen_bank\[0\].u_bank.u_ram" (Instance) does not contain any shapes or vias.
    [ERROR PDN-0233] Failed to generate full power grid.

Without the macro grids it still dropped stacks, and 428 parts of the VDD
grid (18 of them the macros' bars) were cut off from the rest. The same script built a complete grid on the floorplan
without blockages, and also with blockages 2 nm narrower (30 nm, so 33 nm
from our landings). The generator counts a via landing that stands exactly
at the minimum spacing (32 nm) from a blockage as a conflict, although the
rules allow it.

An earlier attempt had the M7 offset as the strap's edge. The generator
takes it as the centre, so every VSS strap stood 16 nm from a blockage and
was dropped without a message, and every VDD strap sat between tracks.

Fix
---

The grid is built before the blockages, and the blockages follow in their
own stage. check_floorplan.py then holds every M7 shape of the grid to a
32 nm wire on one of our own tracks, and every reserved track to exactly its
own 32 nm blockage. The M7 straps also run on to the die edges, so that no
line end of ours stands beside a reserved wire inside the block.

.. list-table::
   :header-rows: 1

   * - Order
     - Macro grids
     - Cut-off VDD parts
     - M7 shapes of ours
     - Off-track M7 shapes
   * - blockages, then grid
     - 0 of 18
     - 428
     - (stopped)
     -
   * - grid, then blockages
     - 18 of 18
     - 0
     - 79,496
     - 0

check_power_grid passes on both nets, and 1,658 reserved tracks are blocked
on the 318.22 um die.

Not checked
-----------

M7 has an end-of-line rule (spacing 0.03 um for line ends under 0.0375 um,
within 0.04 um). A line end on either of our tracks stands 32 nm beside a
reserved wire, which is inside that window, so the router may see every
signal wire that ends on M7 as a violation against the blockages. Nothing
has been routed yet to show whether it does. IR drop was not run.
