First whole sign-off of the 1.2 GHz grade
=========================================

``make GRADE=1200 signoff SIGNOFF_FLAGS=--record`` ran in the working tree
on the scripts of commit 9c500b9 (the pin plan and the grade's wire
estimate of ``grade-1200-first.rst``), from synthesis to GDS, and then the
sign-off and the project's checks, in 51 minutes. The sign-off ended in
SIGNOFF PASS in 28 checks, and ``record`` wrote the grade's 15 figures into
``runs/signoff.csv`` beside those of ``tce``::

    PASS  slack        42 of 42 items passed, 1403 s
    PASS  drc          3 of 3 items passed, 1784 s
    PASS  ir           2 of 2 items passed, 1865 s
    PASS  clocks       16 of 16 items passed, 1940 s
    PASS  routing      6 of 6 items passed, 2516 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tce_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every project check passed, and each timing check printed the period it
timed, ``clk period timed: 833 ps, configuration signoff/tce_1200.toml:
833 ps``. The drop-in check was added to the grade's ``make signoff`` while
this run was under way, so it ran later on the same layout
(``release-1.1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, signoff-fifth
     - The grade, this run
   * - setup slack SS / TT / FF (ps)
     - 39.8 / 182.4 / 228.4
     - 43.7 / 140.0 / 174.2
   * - hold slack SS / TT / FF (ps)
     - 22.9 / 12.9 / 7.0
     - 24.5 / 14.5 / 5.9
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - clock skew, port skew (ps)
     - 43.1, 19.8
     - 39.5, 23.7
   * - ``clk`` insertion at SS, mean (ps)
     - 306.0
     - 365.7
   * - IR drop, worst rail
     - 0.90%
     - 1.02%
   * - power (mW), of it macros
     - 113.3, 102.7
     - 128.4, 116.1
   * - cells synthesized, placed
     - 55,077, 66,898
     - 56,768, 69,791
   * - cell area (um2), utilization
     - 10,821, 56.0%
     - 11,039, 56.3%
   * - SLVT share of the final cells
     - 14.7%
     - 16.7%
   * - signal wire (um)
     - 607,238
     - 612,085
   * - coupling bound, setup SS / hold FF (ps)
     - 30.1 / 2.2
     - 2.5 / 1.0

The worst setup path is now a port path, ``m_pt_tready`` into
``u_tri.u_output.count[1]`` (+43.7 ps), and the worst hold path is an
input too (+5.9 ps at FF). By class, from ``flow/path_classes.py``:

.. list-table:: Worst slack by path class (ps)
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - ports
     - 43.7
     - 5.9
   * - reciprocal multipliers
     - 51.1
     - 9.8
   * - ray multipliers
     - 56.8
     - 10.0
   * - dot product multipliers
     - 58.1
     - 8.1
   * - scale multipliers
     - 59.2
     - 10.1
   * - grid interpolation
     - 61.8
     - 9.8
   * - ridge detectors
     - 76.0
     - 9.6
   * - accumulate
     - 119.5
     - 10.3
   * - crossings between ``clk`` and ``axil_clk``
     - 144.7
     - 9.8
   * - plane fetch
     - 207.4
     - 8.7
   * - bank and table buses into the SRAMs
     - 232.9
     - 8.2
   * - SRAM read return
     - 278.9
     - 159.4

With the coupling grounded the grade has more setup slack than 1.0, but
the coupling bound limits it: +2.5 ps of setup at SS with the tracks
empty, +3.8 ps with the chip wires, and +1.0 ps of hold at FF with the
chip wires. Those rows, not the sign-off's, are the grade's closest
margins, and they sit on the bank buses, whose repairs before routing now
see the bound's wire load.

At the crossing registers ``axil_clk`` now arrives 1.1 ps before ``clk``
at SS and 4.8 ps before it at FF (1.0: 38.6 and 15.9 ps after). The grade's
trees hold 752 buffers against 578 in 1.0, and its ``clk`` insertion is
60 ps longer at SS. The first grade layout, built with the kit's wire
estimate, had 771, so the larger tree comes with the grade's netlist and
placement, not with the heavier estimate. We have not traced it further.
