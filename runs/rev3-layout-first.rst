Revision 3 first layouts: the SRAM clock branch and the spare flops' clocks
==========================================================================

Run rev3-layout-first covers the layouts of ``tce_rev3`` and
``tce_1200_rev3`` in the working build up to the one that went to
sign-off. Each try ran from the tree stage to the final layout in about
ten minutes; the figures are the flow's own, from ``reports/*.summary``
and ``make check-hold-targets``.

Taps on the register tree
-------------------------

The first branch fed each gate from a net of the register tree, from the
input net of the gate's nearest ungated leaf buffer up to the port, with
one to five buffers of its own. Banks 0 to 3, in the south-west corner,
could not get ahead of the registers: from the root, with five buffers
over about 300 um, bank 0 still arrived 0.2 ps after the registers' mean
at FF, where its window ends at -31.4 ps. A gate, a channel buffer and a
local buffer stand between the branch and the macro, and the register
tree itself is about as fast as wire and buffers can be over that
distance. Sixteen branches tapping the port net also loaded the chip's
driver there and moved every register about 40 ps later at SS.

One SRAM clock root and a delayed register tree
-----------------------------------------------

The branches now start at one BUFx12 on the port net beside the register
tree's root. Where the farthest banks can't be early enough, the stage
puts BUFx4 delay buffers, the tree's own cells, between the port and the
register tree's root, and chooses the branches again. ``tce_rev3`` took
two and ``tce_1200_rev3`` one. The register tree's insertion at SS rises
by that much, and the port budgets, which count from the registers' mean
arrival, move with it. The north banks then came out too early at SS,
past the early edge that the reads' hold sets, so the chains may also use
BUFx4 L, which add more delay a stage, and run to eight buffers.

Spare flops on the clock
------------------------

.. list-table::
   :header-rows: 1

   * - How the 196 spare flops join ``clk``
     - Result on ``tce_rev3``
   * - ordinary sinks while the trees are built
     - 109 more leaf buffers (525 against 416) and a different tree; 2,642
       hold buffers, 2,023 of them at scan inputs, against a target of
       2,347
   * - after the trees, on the nearest ungated leaf buffer's net
     - leaf buffers that feed clock gates arrive a gate early; spares up to
       115 um from their leaf, 261 ps of slew and 120 ps of skew at SS
   * - after the trees, on the nearest leaf that clocks flops only
     - most registers sit behind clock gates, so such leaves are far apart:
       450 ps of slew at a spare's clock pin at the tree stage
   * - after the trees, each group on a clock buffer fed from the nearest
       leaf buffer's input net
     - long feeds loaded the upper tree nets: 147 ps of skew with the
       spares counted
   * - after the trees, on the nearest ungated leaf net by its nearest
       clock pin, through a BUFx4 beside that pin where it is over 25 um
       away
     - kept: 13 of 98 groups take a buffer; 50.3 ps of slew at the worst
       spare clock pin at SS on the final layout, and register skew 39.0
       ps at SS with the spares left out

The flow's clock reports leave the spare flops out of the register skew,
since no path reaches them. Sign-off's ``clock_skew_ns`` counts them.

Where inside the window
-----------------------

The first chooser kept each macro as far inside its window as it could
get, which on the wide windows put the clocks 60 to 90 ps ahead of the
registers at FF. The reads out of the macros then needed hold buffers:
on ``tce_1200_rev3`` 649 of the 1,409 hold buffers at register data pins
follow a macro's read output, and the layout had 4,263 hold buffers in
all, against a target of 3,851. The chooser now aims 20 ps ahead of each
window's late edge at FF, the least early that keeps the inputs' hold,
and keeps 15 ps inside both edges at both corners.

.. list-table:: Final layouts of the tries, flow figures
   :header-rows: 1

   * - Try
     - Layout
     - Setup SS (bound)
     - Hold FF (bound)
     - Hold buffers
     - Serving SRAM inputs
   * - centred in the window
     - ``tce_rev3``
     - +23.1 (+7.8)
     - +9.5 (+3.0)
     - 2,156
     - 43
   * -
     - ``tce_1200_rev3``
     - +28.7 (+14.8)
     - +7.1 (+3.0)
     - 4,263
     - 87
   * - 20 ps ahead of the late edge
     - ``tce_rev3``
     - +16.4 (+9.8)
     - +9.4 (+3.3)
     - 2,237
     - 146
   * -
     - ``tce_1200_rev3``
     - stopped: bank 7 came out 2.7 ps past its window's late edge at FF
       once extracted
     -
     -
     -
   * - 30 ps ahead of the late edge (kept)
     - ``tce_rev3``
     - +16.9 (+4.9)
     - +9.6 (+3.2)
     - 2,310
     - 44
   * -
     - ``tce_1200_rev3``
     - +50.3 (+35.7)
     - +7.7 (+3.1)
     - 4,326
     - 125

With the lead of 20 ps the grade's north banks, fed by chains of BUFx4,
came out 10 to 15 ps later at FF once extracted than the tree stage
estimated, while the register trees came out earlier, and the routed
repair's window check stopped the flow as it should. At 30 ps every macro
of both grades stays inside its window on the extracted layouts
(``reports/5_5_eco_sram_window.rpt``).

``tce_rev3`` meets both hold buffer targets (2,310 against 2,347, and 44
against 357). ``tce_1200_rev3`` meets the SRAM target (125 against 465)
but not the total (4,326 against 3,851): 674 of its 1,445 hold buffers at
register data pins follow a macro's read output, against 123 on
``tce_rev3``. The branches start at the port, so a read path shares no
clock path with its capture register beyond the port, and the derates and
the coupling bound count on the whole of both trees.

The routed repair on the grade
------------------------------

The grade's register trees came out about 74 ps earlier at SS once
extracted than the tree stage estimated on its scaled layers, and its
``axil_clk`` delay buffers, matched on estimates, left the crossing
registers 54 to 87 ps apart. Taking one delay buffer out a round, as the
releases do, took four rounds of rerouting, and the router left shorts
in the fourth (``RCX-0577``, 255 faults). The repair now takes out as many
as the gap asks for in one round, and the branches are chosen on the
kit's layer RC, on which the trees were built. A reroute that still left
78 shorts in the bank channels is now followed by routing the nets that
the router names again, twice at most.

The gate at the head of its branch
----------------------------------

The working build's sign-off of these layouts (run rev3-signoff-first)
missed the ``power_mw`` goal by 0.27 and 0.74 mW: with each gate at the
mouth of its macros' channel, its chain of buffers and up to 300 um of
wire switched in every cycle, and clock power rose by 0.66 and 0.84 mW
against revision 2. The gates now stand at the head of their branches,
beside the SRAM clock root, and drive the chains, which then switch only
in the cycles that their macros are enabled. The sign-off's power report
puts the branches at 0.07 mW on the grade, against 0.02 mW for revision
2's SRAM clock buffers.

.. list-table:: Final layouts with the gates at the head, flow figures
   :header-rows: 1

   * - Layout
     - Setup SS (bound)
     - Hold FF (bound)
     - Register tree delay buffers
     - Hold buffers
     - Serving SRAM inputs
   * - ``tce_rev3``
     - +27.3 (+19.6)
     - +9.1 (+3.9)
     - 3
     - 2,491
     - 66
   * - ``tce_1200_rev3``
     - +39.8 (+20.3)
     - +7.1 (+3.1)
     - 2
     - 4,274
     - 184

The gate's own delay now comes before the long wire, and the south banks
need one more delay buffer at the register tree's root. The macros' clocks
are that much earlier against the reads, and 337 and 650 of the hold
buffers at register data pins follow a macro's read output. Both layouts
now miss the hold buffer target in all (2,347 and 3,851); the targets for
SRAM inputs (357 and 465) hold.
