Clock trees, SRAM clock pins and the crossing registers
=======================================================

The tree builder gives ``clk`` 14,070 register sinks and about 300 buffers,
with a latency of 290 to 322 ps at SS by its own estimate. ``axil_clk`` has 99
registers and 20 buffers, and comes out at 104 to 114 ps. The 18 SRAM clock
pins come off ``clk`` before the trees are built and go back onto the
register tree afterwards, each through a BUFx12 of its own.

SRAM clock pins
---------------

Each clock pin of a bank sits at the far end of a pin channel that has no
rows, because the floorplan turns the read pins toward the band between the
bank rows. The nearest row is up to 86 um away. In the first try every SRAM
got a BUFx4 at its pin, fed from the input net of the nearest leaf buffer.
The legalizer then moved those buffers up to 78 um, the wires from the tree
to the buffers loaded upper tree nets, and a nearest "leaf" could be a buffer
behind a clock gate. The SRAMs came in up to 162 ps after the registers::

    clk                           14063    297.5    282.2    347.1   65.0
    u_accum.gen_bank[0].u_bank.u_ram/clk                            459.1
    Largest clock slew: 186.8 ps at u_accum.gen_bank[5].u_bank.u_ram/clk

Feeding each buffer from higher up the tree brought the SRAMs in line, but
the long feeds slowed the trunk itself (register mean 321 ps, skew 72 ps,
SRAM clock slew 307 ps). Now the buffer stands at the mouth of the SRAM's
channel and drives that wire alone, and it is fed from the input net of the
nearest leaf buffer on the ungated trunk. A leaf net carries up to 64 clock
pins, and an earlier try that fed two SRAMs from leaf nets pushed the slew
at 27 clock gates to 96 ps, so no SRAM taps a leaf net.

Figures on the final layout, extracted, at SS (ps):

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - clk mean
     - clk skew
     - SRAM arrival
     - SRAM clock slew
     - Hold cells after the tree
   * - BUFx4 at the pin
     - 297.5
     - 65.0
     - 321 to 459
     - 187
     - 5,207
   * - BUFx12 at the channel mouth
     - 283.7
     - 36.5
     - 254 to 294
     - 72
     - 4,853

The first row was estimated on placement and the second extracted after
routing. The SRAMs now arrive between 10 ps after and 29 ps before the
registers' mean. An early SRAM clock adds to the hold margin at the SRAM
inputs, which need 50 ps at every corner, and setup into the macros had
over 300 ps to spare.

One insertion target at the crossing registers
----------------------------------------------

Transfers between ``clk`` and ``axil_clk`` are timed as synchronous, with 20
ps of pin skew on top of the usual uncertainty. Left alone, the two trees
would differ by about 190 ps at the 199 ``clk`` and 67 ``axil_clk`` registers
that take part in such transfers, and every crossing bit would need hold
cells. The CTS stage puts BUFx4 cells, the same kind that the trees use, at
the root of ``axil_clk`` until its mean arrival at its crossing registers is
within half a buffer of that of ``clk`` at theirs. On the first netlist
eight were needed.

On the estimated wires of the CTS stage the two trees then met within 4 ps
at SS. Extracted after routing, the large ``clk`` tree came out 25 ps earlier
than estimated and the short delay chain did not, so ``axil_clk`` was 17 ps
late at SS. The ECO stage now checks the match on the extracted layout and
takes one delay buffer out (or puts one in) where the two are more than 12
ps apart. One buffer is worth 24 ps at SS and 14 ps at FF.

.. list-table::
   :header-rows: 1

   * - Extracted layout
     - Corner
     - clk at its crossing registers
     - axil_clk at its crossing registers
     - axil_clk minus clk
   * - matched on estimates (8 buffers)
     - SS
     - 283.3
     - 300.3
     - +17.0
   * -
     - FF
     - 170.8
     - 175.0
     - +4.1
   * - matched again in the ECO (7 buffers)
     - SS
     - 283.3
     - 275.8
     - -7.4
   * -
     - FF
     - 170.8
     - 160.8
     - -10.1

Since the scan ports are timed in functional mode too, the tree builder
delays ``axil_clk`` by itself to spare hold cells on paths between the
trees (``CTS-0957``). In the first whole sign-off it built that tree to 250
ps and the stage added two buffers. In the current build it built it to
310 ps, already 4.5 ps past ``clk`` on estimates, and the stage added none.
Extracted, ``clk`` again came out about 25 ps earlier, and ``axil_clk``
reaches its crossing registers 18.1 ps after ``clk`` at SS and 7.2 ps after
it at FF. The ECO has no delay buffer of ours to take out there, so that
difference stands. Because the delay cells are tree buffers, the two trees
scale alike from SS to FF. The stage log and ``reports/5_1_cts.rpt`` give
these figures for every run, and ``reports/6_final_clocks.rpt`` gives them
on the extracted final layout.

Clock slew
----------

The project's clock check holds every pin of the clock network to 60 ps at
TT, SRAM clock pins included, where sign-off's own check reads the register
pins only. After the first whole sign-off it failed on four bank clock pins
(65.6 ps at worst) and one buffer input behind a clock gate (60.1 ps). The
CTS stage now sets a clock-path slew limit of 50 ps before the trees are
built, so that the builder holds every net of the tree to it, not only the
leaves, and the SRAM buffers are BUFx24. A wide-wire rule on the SRAM clock
nets (0.12 um on M4 and M5, 0.16 um on M6 and M7) was tried too. Its extra
capacitance made the slew worse (103 ps at SS), and the detailed route took
421 s in place of about 30, so it was dropped. An SLVT BUFx24 gained nothing over LVT.

.. list-table::
   :header-rows: 1

   * - Build
     - Worst tree pin, SS (ps)
     - Worst SRAM pin, SS (ps)
     - Worst pin at TT (ps)
     - Pins over 60 ps at TT
   * - BUFx12, no clock-path limit
     - 70.7
     - 72.5
     - 65.6
     - 5
   * - BUFx24, 50 ps clock-path limit
     - 46.4
     - 66.0
     - 62.3
     - 2

The two pins left over are the clock pins of banks 0 and 5 (61.5 and 62.3
ps at TT). Their buffers stand 77 um away, in the ridge column, because
the pin channels hold no rows, and most of their slew comes from that wire:
it falls only from 66.0 ps at SS to 62.3 at TT.

Final trees
-----------

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - Insertion SS (ps)
     - Skew SS (ps)
     - Insertion FF (ps)
     - Skew FF (ps)
   * - clk
     - 14,077
     - 277.8
     - 39.2
     - 170.0
     - 25.4
   * - axil_clk
     - 99
     - 298.4
     - 4.7
     - 177.7
     - 2.7

Insertion is the mean arrival at the registers' clock pins and skew the
spread of those arrivals, with clock gates and SRAMs left out. The SRAMs
arrive at 256 to 293 ps at SS. Sign-off read 40.3 ps of clock skew, 24.1 ps
of port skew and 28.4 ps of clock slew at TT on this layout.

Not checked
-----------

The flow measures clock slew at SS only and leaves the typical corner to
sign-off and the project's clock check.
