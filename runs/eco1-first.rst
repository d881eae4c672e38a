ECO 1 layouts, first runs
=========================

The patch (``eco/patch.py``) gave 46 new cells and 14 removed ones on
release 1.0's layout, and 48 and 16 on the grade's, for the same 11
changed endpoints. Its cones are small, 10 to 19 gates, but they join
places far apart: the output buffer's counters at x = 270 um, the pipeline
control at x = 180 um and the grid read enables at x = 253 um, above the
plane table. The layout stage went through five versions before both
layouts kept the release's margins. Each was judged on the stage's own
timing with extracted routes, grounded and under the coupling bound with a
wire on every reserved M7 track (the bound rows of ``make
check-coupling``).

.. list-table::
   :header-rows: 1

   * - Version of the stage
     - Grade: setup at SS, grounded / bound (ps)
     - Cells added
     - What it showed
   * - place at the mean of the pins, no repair
     - -93.5 / not timed
     - 48
     - 11 cells legalized up to 16.5 um away, since their places lay over
       the plane table, where no filler was taken out
   * - repair by sizing, aim 5 ps grounded
     - 14.9 / -36.2
     - 48
     - the new enable nets are long, and coupling is half their
       capacitance
   * - repair against the bound
     - 41.1 / 3.8
     - 49
     - the router moved 49 other nets to make way, one clock trunk
       (``clknet_10_9__f_clk``) among them
   * - every other wire fixed, repair against the bound
     - 41.1 / 3.8, after three rounds
     - 105
     - detours around the fixed wires cost 57 repair buffers, and a round
       of repair moved start cells
   * - places from the centres of the nets, not of the pins, every other
       wire fixed, repair against the bound without cell moves
     - 41.1 / 3.8, after one round
     - 49
     - one repair buffer; 10 of 112 nets over new cells gave way

The mean of the pins let a net of many pins pull a new cell to it: the
cell that forms the new advance enable went to the output counters, 70 um
from its loads, because three of its inputs there have 13 pins between
them. Taking each net's centre once put the cone on a line from the
counters to the enables. A place over a macro's halo now moves to the
halo's edge, where fillers are taken out for it.

With the router free, it moved neighbours and a clock trunk to make way
for the patch. Fixing the wire of every net that the patch does not touch
holds them. Signal wires on M1 to M3 over a new cell must still give way,
or the router finds no access to the new cell's pins (``DRT-0073`` on six
pins in the first try). The stage counts those that moved and reports
them with the routed nets.

The repair holds every start cell and every net that the patch left alone
(``dont_touch``), so it can only size new cells and buffer the patch's
nets. One version still moved three start cells by five sites, since
``repair_timing`` moves cells unless told not to; the stage stopped on
it, as it must, and the repair now runs with ``-skip_cell_moves``.

Release 1.0's layout took the same stage. After the first route it met
setup at 32.6 ps grounded but missed the bound by 33.1 ps, and one round of
repair with one buffer left +11.3 ps under the bound. It added 47 cells
(46 of the patch, one of the repair) and routed 121 nets, 7 of them nets
over new cells that gave way. The grade added 49 cells (48 and one) and
routed 123 nets. In both, the new registers were legalized up to 5.1 um
from their places, since the places lay beside a macro's halo.

The stage's own figures are the layout after the last repair, grounded and
under the bound with the chip's wires. The coupling check and sign-off on
these layouts are in ``runs/eco1-signoff.rst``.

Two faults showed only in sign-off runs on these layouts, which were
stopped once the fault was clear:

* Release 1.0's ``equiv`` failed on ``u_tri.flush_left[2]`` and ``[4]``:
  "2 of 14181 registers' next states differ from the synthesised netlist".
  Their cones in the layout read ten registers of the register interface
  (``u_cfg.state``, ``u_axil.request`` and others) that the synthesized
  cones don't read. The patch had cut one cone at ``_046341_``, a released
  net that simulated equal to the patched net over all 4,096 patterns but
  also reads that state. The patch script now cuts at a released net only
  if it reads no source that the patched net doesn't, and took
  ``net4516`` there. The grade's patch did not change.
* The grade's ``parasitics`` failed on 13 nets, the clock leaf and the
  nets of the five new registers: "13 of 76684 loaded nets have no or
  partial parasitics". The stage had named the registers
  ``u_tri.flush_left[0]$_DFFE_PP_``, while the database spells the
  released ones ``u_tri.u_fetch.grid_enable\[0\]$_DFF_P_``, so in the DEF
  the new ones' brackets read as bit indices. The stage now spells new
  names as the database does. Then ``frozen``, ``parasitics`` and
  ``routing`` passed on the grade's layout in a run of those checks alone
  (frozen 13 of 13 items, with the 16 removed cells and 5 new registers
  allowed by ``except``).
