First placement of the full netlist
===================================

We took the first complete synthesis (54,737 cells, 8,764 um2 of standard
cells, 13,991 flops, 2,279 clock gates) through every stage of the flow, up to
detailed placement and the slow-corner timing report. The outline comes from
that cell area and the 30,402 um2 of macro footprints at 53% utilization: a
core of 313.90 x 235.44 um inside a die of 318.22 x 239.76 um.

Stage times on 4 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - floorplan, power grid, reserved tracks, taps, scan swap
     - 14
   * - global placement and legalization
     - 21
   * - scan stitching
     - 2
   * - repair and detailed placement
     - 24
   * - timing report
     - 1

Timing
------

With only the electrical repair before detailed placement, setup failed by
59 ps at SS. The worst paths all started at a scan flop of drive 1 driving a
long net into the bilinear ray multipliers::

    ^ u_tri.u_ray.gen_component[0].u_v.addend_q[11]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
      fanout 4, 14.9 fF, slew 236.6 ps, delay 173.4 ps
    ...
      -58.9   slack (VIOLATED)

The swap keeps the drive of each synthesized flop, and synthesis sized them
for a wire-load estimate, not for the distance that placement put between
the ray stage and its operands. We added a setup repair (with ideal clocks)
to the detailed placement stage, ahead of a second legalization. It upsized
these flops and their first gates, and the worst path moved to the
reciprocal-to-scale multiply::

    ^ u_tri.u_recip.u_s2.result[29]$_DFFE_PP_/QN (SDFHx2_ASAP7_75t_SL)
    ...
      26.1   slack (MET)

.. list-table::
   :header-rows: 1

   * - Placement
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells
     - Area (um2)
     - SLVT
   * - electrical repair only
     - -58.9
     - -343.8
     - -5.0
     - 59,169
     - 10,116
     - 9.1%
   * - with setup repair
     - 26.1
     - 0.0
     - -4.7
     - 58,607
     - 9,950
     - 7.0%

Paths from and to the macros keep a large margin at this stage: 592 ps from
the bank read pins to the return registers, 327 ps into the bank write and
address pins, and 327 ps from the plane table into the dot product. The next
netlist (54,941 cells) placed to a WNS of 18.9 ps and a starting
utilization of 53.1% with no change to the outline.

Clock gate test enables
-----------------------

Synthesis ties the test enable of all 2,279 inferred clock gates to one
TIELO cell, so in shift mode the gated flops would see no clock unless their
functional enable happened to be high. The scan swap stage now connects every
test enable that it finds tied low to an OR of ``scan_en`` and
``test_mode``. In functional use both are low, as the tie was.

Not checked
-----------

Hold is reported with ideal clocks only. No clock tree, routing, IR drop or
DRC was run. The early sign-off on ``3_place_global.def`` passed its tap
check but failed on the functional SDC's scan ports (no port delays, and two
false paths that match no path once SE is held low).
