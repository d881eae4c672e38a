Clock buffers beside the far SRAM clock pins
============================================

The state banks that face each other across a 4.2 um pin channel (0 and 1,
2 and 3, 5 and 6, 7 and 8) have their clock, enable and address pins at
the outer end of the channel, and the channel held no rows. Each SRAM clock
pin was driven by a buffer at the channel's mouth, 74 to 78 um away for
banks 0, 1, 5 and 6, so the wire's RC with the pin's 25 fF at its far end
set the slew, and that depended on the layer the router picked: 40.4 ps at
TT on the layout of run signoff-third, 102.3 ps on that of signoff-fourth
and 83.5 ps on a later trial (``cts-sram-wires.rst``).

Fix
---

The floorplan now puts one row piece at the outer end of each of the four
channels, in the row that holds the clock pins, 0.3 um from each bank, with
a tap at both ends. A placement blockage keeps it empty until the clock
tree stage, which places a BUFx12 next to each tap, one for each bank, and
blocks the rest of the row again. The long wire from the mouth buffer now
carries one buffer input (1.25 fF) instead of the SRAM pin, and the channel
buffer drives the pin over about a micron. The mouth buffers went from
BUFx24 to BUFx12, which halves the load that five of them put on one leaf
net of the tree. The 0.16 um rule on M6 stays on the four long wires.

The macro grid's halo had to shrink from 2.16 to 0.3 um, since the grid
generator refuses a row inside a macro's halo, and the tap command cuts
the rows around the macros again, so ``flow/taps.tcl`` puts the channel
rows back after it and taps them by hand.

A first version left the rest of each channel row open after the clock
stage. The hold repair then put 320 hold buffers for the bank inputs
there, at the far end of the channel, and their wires ran back up it: the
routed wire length went from 604,000 to 747,000 um and the router left
shorts. With the row blocked again the wire length came back to 604,430 um
and the router ended clean.

Result
------

Both layouts were built from 1866819's scripts at their pinned thread
counts, the first with the M8 and M9 pitches of 10.8 and 21.6 um, the
second with 5.4 and 10.8 um (the grid of the next commit). The figures are
from ``make check-clocks``, which now also reports the worst SRAM clock
pin.

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst SRAM clock pin, SS / TT / FF (ps)
     - Worst tree pin, TT (ps)
     - check-clocks
   * - signoff-third (before)
     - 47.8 at SS, 40.4 at TT (bank 5)
     - 40.4
     - pass
   * - signoff-fourth (before)
     - 102.3 at TT (bank 6)
     - 102.3
     - fail
   * - 10.8 / 21.6 um grid
     - 28.7 / 20.6 / 16.6 (plane table, high half)
     - 38.4 (a leaf buffer input)
     - pass, both modes
   * - 5.4 / 10.8 um grid
     - 28.7 / 20.6 / 16.6 (plane table, high half)
     - 38.1 (a leaf buffer input)
     - pass, both modes

The worst SRAM pin is now one that never had a long wire. A wire of 78 um on M4 at its
least width (20 ohm/um, 0.19 fF/um) with 1.25 fF at its end has an Elmore
delay of about 18 ps, so the limit of 60 ps holds on any of the clock
layers (M4 to M6) without the rule.

Not checked: the same layouts were not run through the whole sign-off.
The next whole run does that on the second grid.
