IR drop with stated feed points
===============================

Run signoff-third fed each supply along all of its M9 pins, the best case,
and read 2.95% on VDD against the 3% limit. The chip's feed points were not
known, so that figure said little. We now state how the chip must feed the
block and give the sign-off exactly those points.

Feed model
----------

The block's M9 straps run vertically over the full die height. The chip's
straps on the layer above M9 (ASAP7's Pad layer, horizontal) cross the
block every 21.6 um for each net, VDD on the block's middle line
(y = 119.88 um) and VSS 10.8 um above it, with vias at every crossing with
an M9 strap of the same net. The set is symmetric about the middle line,
so an instance in MX sees the same points as one in R0. ``make
feed-points`` writes the crossings from the final DEF into
``signoff/tce.toml`` (``power.sources``), and ``make check-feed-points``,
part of ``make signoff``, fails when the committed points no longer match
the layout. It was seen to fail on a copy of the DEF with every M9 strap
moved (``make check-feed-points-test``).

Crossings at 21.6 um give a VDD feed at most 10.8 um along an M9 strap
from any point, which with the strap's 1.6 um width keeps the drop along
M9 small beside the drop in the 32 nm M7 straps. The M8 and M9 pitches were
halved at the same time (5.4 and 10.8 um), since M8 and M9 carry nothing
but the supplies.

Results
-------

``signoff run --only ir`` at SS with the workload's activity, on layouts of
the 5.4 and 10.8 um grid. The strap-end figure comes from ``make
ir-strap-ends``, which runs the same check with a copy of the configuration
whose points are the two ends of every M9 strap.

.. list-table::
   :header-rows: 1

   * - Grid and feed
     - VDD
     - VSS
     - Worst point
     - Run
   * - 10.8 / 21.6 um, every M9 pin (best case)
     - 2.95%
     - 1.21%
     - grid bank 0 supply bars
     - signoff-third
   * - 5.4 / 10.8 um, every M9 pin (best case)
     - 0.87%
     - 0.63%
     - a hold buffer at the north edge
     - grid-dense
   * - 10.8 / 21.6 um, crossings every 21.6 um
     - 4.11%
     -
     - grid bank 0, (307.7, 23.0) um
     - on signoff-third's layout, ``--only ir``
   * - 5.4 / 10.8 um, crossings every 21.6 um
     - 0.90% (worst rail)
     -
     -
     - a layout of this grid built before 1866819, ``--only ir``
   * - 5.4 / 10.8 um, ends of the M9 straps only
     - 4.56%
     - 4.61%
     - grid bank 2 supply bars, (307.7, 174.6) um
     - final layout (14152f5), ``make ir-strap-ends``

With the old grid the crossings missed the limit, because the east edge
had no M9 VDD strap for 22 um. On the dense grid they pass with a wide
margin, and the figure of the whole run on the final layout is in
``signoff-fifth.rst``. Fed at the strap ends alone, the current has to run
up to 120 um along each M9 strap and the drop is half as large again as
the limit, so the chip must provide the crossings. The integration notes
state them as a requirement.

Each run took 18 to 21 minutes, most of it the workload on the final
netlist for the activity. Not checked: the chip's own drop from its bumps
to the crossings, which the chip's budget must hold, and current density,
which the kit does not limit.
