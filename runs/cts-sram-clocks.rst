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
trees (``CTS-0957``, up to 135 ps), and the stage adds two buffers to that.
In the build that went to sign-off the ECO had nothing to move: ``axil_clk``
reached its crossing registers 3.3 ps after ``clk`` at SS and 6.8 ps before
it at FF. Because the delay cells are tree buffers, the two trees scale
alike from SS to FF. The stage log and ``reports/5_1_cts.rpt`` give these
figures for every run, and ``reports/6_final_clocks.rpt`` gives them on the
extracted final layout.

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
     - 290.4
     - 41.8
     - 176.9
     - 31.7
   * - axil_clk
     - 99
     - 293.5
     - 9.7
     - 172.0
     - 7.8

Insertion is the mean arrival at the registers' clock pins and skew the
spread of those arrivals, with clock gates and SRAMs left out. The SRAMs
arrive at 260 to 300 ps at SS. Sign-off's own figures are in the sign-off
record.

Not checked
-----------

The flow measures clock slew at SS only (70.7 ps at worst, at the input of
a buffer behind a clock gate) and leaves the typical corner to sign-off.
