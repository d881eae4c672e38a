Second whole sign-off
=====================

``make signoff`` on commit b9115d3 rebuilt the design from synthesis
(55,077 cells) and ran the sign-off and the project's checks in 39 minutes.
This build has the 0.1 um gap between the stacked ray grid banks, the 50 ps
clock-path slew limit in the CTS stage and the BUFx24 SRAM clock buffers.

The detailed router ended with no violation, and so did sign-off's own
routing check (``router_violations`` 0). The verdict was still SIGNOFF FAIL,
because the pending row for the two grid markers of the first run now has
nothing under it::

    FAIL  routing      6 of 7 items passed, 2041 s
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row tce:routing:rules/Metal_Spacing/M4: remove the row
    OPEN  record       0 of 1 items passed, 0 s

Every other check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - setup slack SS / TT / FF (ps)
     - 29.7 / 170.2 / 227.1
     - 36.0 / 177.6 / 235.5
   * - hold slack SS / TT / FF (ps)
     - 13.2 / 6.3 / 2.4
     - 18.0 / 12.6 / 7.9
   * - router markers
     - 2
     - 0
   * - clock skew, port skew (ps)
     - 41.5, 19.7
     - 40.3, 24.1
   * - clock slew at TT, register pins (ps)
     - 26.9
     - 28.4
   * - IR drop
     - 2.95%
     - 2.95%
   * - power (mW)
     - 111.4
     - 113.3
   * - cells, cell area (um2)
     - 66,925, 10,753
     - 66,949, 10,812
   * - signal wire, of it on M7 (um)
     - 620,244, 71,914
     - 604,304, 68,721

``check-scan``, ``check-xprop``, ``check-tracks`` and ``check-slvt`` passed
again. ``check-clocks`` still fails on two SRAM clock pins at TT::

    FAIL tt: slew 61.5 ps at u_accum.gen_bank[0].u_bank.u_ram/clk over 60.0 ps
    FAIL tt: slew 62.3 ps at u_accum.gen_bank[5].u_bank.u_ram/clk over 60.0 ps

The clock tree record explains what was tried. ``axil_clk`` reaches its
crossing registers 18.1 ps after ``clk`` at SS and 7.2 ps after it at FF,
against 3.3 ps and -6.8 ps in the first run, because the tree builder now
makes that tree late by itself.
