Hand-off views and their checks
===============================

The chip integrates ``tce`` from a set of views that ``make handoff`` writes
into ``build/handoff`` from the final layout (``6_final``): the GDS, the LEF
abstract, a Liberty view and a SPEF for each of the SS, TT and FF corners,
the netlist, and an SDC for each of the ``func`` and ``shift`` modes. Four
checks go with them: ``make check-abstract`` and ``make trial-route`` for
the reserved M7 tracks, ``make check-handoff-sdc`` for the SDC files and
``make check-liberty`` for the Liberty views.

The sections after the next come from a layout built from commit cb03d71
with the hand-off scripts of commit 5453c2f, before the layout changes of
the closure. The next section gives the same views and checks on the
signed-off layout.

Signed-off layout
-----------------

``make handoff check-abstract trial-route check-handoff-sdc check-liberty``
ran on the layout of 14152f5 in the working tree, whose final DEF is
byte for byte the one of run signoff-fifth (SIGNOFF PASS, from a clean
checkout). Every check passed: the abstract's M7 strips, the trial route
(15 chip wires on reserved tracks, 0 router violations), both SDC files
read on the hand-off netlist without a warning, and every port group with
positive slack through the Liberty views. The reference registers of the
SDC files are ``u_ridge_pack.gen_ridge[1].u_ridge.step_negative_q[3]`` for
``clk`` (306.0 ps at SS against a mean of 306.1 ps) and
``u_axil.request_address[12]`` for ``axil_clk`` (347.8 against 347.3 ps).

Port-group slack in ps, Liberty view against flat timing:

.. code-block:: text

    Port-group slack in ps, Liberty view against flat timing of the final layout
    group                       SS setup                 SS hold                 FF hold
                   Liberty   flat   diff   Liberty   flat   diff   Liberty   flat   diff
    s_pix_in          95.4   95.2   +0.2      45.3   45.5   -0.2      13.7   13.8   -0.1
    s_pix_out        105.1  118.5  -13.4     121.3  147.7  -26.4      54.7   70.6  -15.9
    m_pt_in          178.6  178.5   +0.1      66.7   66.9   -0.2      33.1   33.2   -0.1
    m_pt_out         154.5  168.0  -13.5      65.4   73.5   -8.1      22.8   27.5   -4.7
    s_axil_in        579.2  579.0   +0.2      26.1   26.3   -0.2       7.8    7.9   -0.1
    s_axil_out       761.4  795.0  -33.6      98.9  132.3  -33.4      44.8   63.2  -18.4
    scan_in          158.9  159.7   -0.8      47.5   47.6   -0.1      12.7   12.8   -0.1
    scan_out         111.3  124.7  -13.4      72.0   80.3   -8.3      32.9   37.6   -4.7
    resets          2138.2 1854.0 +284.2      none   none             none   none       
    Differing from flat by more than 5 ps: 11
      s_pix_out SS setup: Liberty 105.1, flat 118.5 (-13.4)
      s_pix_out SS hold: Liberty 121.3, flat 147.7 (-26.4)
      s_pix_out FF hold: Liberty 54.7, flat 70.6 (-15.9)
      m_pt_out SS setup: Liberty 154.5, flat 168.0 (-13.5)
      m_pt_out SS hold: Liberty 65.4, flat 73.5 (-8.1)
      s_axil_out SS setup: Liberty 761.4, flat 795.0 (-33.6)
      s_axil_out SS hold: Liberty 98.9, flat 132.3 (-33.4)
      s_axil_out FF hold: Liberty 44.8, flat 63.2 (-18.4)
      scan_out SS setup: Liberty 111.3, flat 124.7 (-13.4)
      scan_out SS hold: Liberty 72.0, flat 80.3 (-8.3)
      resets SS setup: Liberty 2138.2, flat 1854.0 (+284.2)
    liberty check: pass

Inputs agree within 1 ps. Outputs read 5 to 34 ps worse through the views,
for the reason given below, and the reset bound 284 ps better. These 11
figures differ from flat timing by more than 5 ps, as listed by the check.

Runs
----

Synthesis took 10 s (55,077 cells) and ``make final gds`` 3 min 17 s, of
which the clock trees took 65 s, detailed routing 28 s, detailed placement
17 s and global routing 18 s. The layout stages ran at the four threads
that the layout settings give, and every hand-off script at two
(``TOOL_THREADS=2``).

.. list-table::
   :header-rows: 1

   * - View or check
     - Made by
     - Run time
   * - ``tce.gds``, ``tce.v``
     - copies of the final GDS and netlist
     -
   * - ``tce.lef``
     - ``flow/abstract.tcl``, then ``flow/check_abstract.py``
     - 1 s
   * - ``tce_func.sdc``, ``tce_shift.sdc``
     - ``flow/write_sdc.tcl``, one session a mode
     - 17 s and 14 s
   * - ``tce_SS.lib``, ``tce_TT.lib``, ``tce_FF.lib`` and their SPEF
     - ``flow/liberty.tcl``, one session a corner
     - 12 to 13 s each
   * - ``make check-abstract``, ``make trial-route``
     - ``flow/check_abstract.py``, ``flow/trial_route.tcl``
     - 2 s each
   * - ``make check-handoff-sdc``
     - ``flow/check_sdc.tcl``, one session a mode
     - 16 s
   * - ``make check-liberty``
     - ``flow/check_liberty.tcl``, four sessions, and ``flow/liberty_table.py``
     - 7 s

The whole of ``make handoff`` took 71 s on the built final layout, from an
empty ``build/handoff``, where the same targets of the commit before had
taken 101 s, each session 30 to 50% slower. The test targets took
2 s (``check-abstract-test``), 13 s (``trial-route-test``), 9 s
(``check-handoff-sdc-test``) and 9 s (``check-liberty-test``).

SDC for each mode
-----------------

The working SDC (``constraints/tce_func.sdc`` and ``tce_shift.sdc``) counts
every port budget from the mean clock arrival at the registers, through the
sign-off's own procedure, which picks the register nearest that mean as the
``-reference_pin`` of each port delay. The chip has no such procedure, so
``flow/write_sdc.tcl`` reads the final layout and its parasitics with the
SS, TT and FF views loaded, reads the mode's SDC, and writes the
constraints out resolved. With three corners loaded the procedure picks the
register nearest the mean at all three at once, so one file serves every
corner. The written driving cell names no library, which a session at
another corner would lack, and the SRAM derates, which come once for each
corner's copy of the macro views, are kept once. Each file has 1,113 lines,
with all 702 port delays against a reference register, the clocks
propagated, and a header that names the registers with their arrivals:

.. list-table::
   :header-rows: 1

   * - Clock
     - Reference register
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk``
     - ``u_tri.u_ray.gen_component[1].u_v.result[36]``
     - 257.2 to 298.9
     - 194.1 to 224.7
     - 158.0 to 182.4
   * - ``axil_clk``
     - ``u_axil.request_data[8]``
     - 279.7 to 317.2
     - 207.8 to 235.1
     - 166.8 to 188.4

The figures are the early and late arrival at the register's clock pin.
Their midway lies within 0.1 ps of the mean over the registers at every
corner, for both clocks and in both modes.

``make check-handoff-sdc`` fails where a file names ``/opt/signoff``,
either of its procedures or a ``source`` command, and then reads the file
in a session of its own on ``tce.v`` with the SS and FF cell views. Reading
the file and ``check_setup`` for unclocked and multiply clocked registers,
loops, generated clocks and outputs without a delay must give no warning or
error. Both files pass. With the hand-off SPEF the same session reads:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup (ps)
     - SS hold (ps)
     - FF setup (ps)
     - FF hold (ps)
   * - ``func``
     - 35.9
     - 19.9
     - 242.1
     - 6.1
   * - ``shift``
     - 6,486.3
     - 19.9
     - 6,723.7
     - 6.1

The functional figures match the final report except FF hold, 6.1 against
6.5 ps, on the path from ``s_axil_wdata[7]``. The final report resolves the
procedure before it reads the layout's parasitics, and so picks other
registers (``u_accum.first_q[18]`` and ``u_axil.request_data[20]``).
``check_setup`` with all its checks also lists the two reset pins, which
have a bound but no input delay, and the 26 inputs that the design does not
read, as in the working SDC.

``make check-handoff-sdc-test`` fails on a copy of ``tce_func.sdc`` that
begins with ``source /opt/signoff/sdc.tcl``, which the word check finds on
line 1, and on a copy whose ``set_load`` names a port ``m_pt_last``, which
the netlist lacks, so the timer warns while reading it.

The former ``tce.sdc`` is no longer handed off. It was a copy of
``constraints/tce_handoff.sdc``, with the same budgets counted from the
clock pins, against which this layout reads -111.0 ps setup and -250.0 ps
hold at SS. Two functional SDC files that disagree by the insertion delay
would only invite the wrong one. ``constraints/tce_handoff.sdc`` stays as
the SDC that the Liberty views are written from, because the views leave
port delays out.

Liberty views against flat timing
---------------------------------

``make check-liberty`` times the port groups of the functional mode twice
at SS and at FF. The flat run reads the final layout, the hand-off SPEF of
the corner and ``tce_func.sdc``. The Liberty run builds a top with one
instance of the view, each port tied straight to its pin, and reads a copy
of ``tce_func.sdc`` in which each port delay against a reference register
becomes a plain delay against its clock. It is moved by the arrival that
the flat timer takes at that register, the late one for input ``-max`` and
output ``-min`` and the early one for input ``-min`` and output ``-max``, so
that both runs put the same external delay at the pins. The check fails
where a Liberty slack is negative or a figure can't be read. The SDC sets
no hold check on the reset pins, so that figure is expected to be missing.

A first run left the SDC's derates out of the top, on the reading that the
views carry them. Inputs then agreed with flat, but outputs came out up to
17 ps better than flat. The view's clock-to-output arcs carry no derate.
With 2.88 fF on ``m_pt_tvalid`` at SS, its late rise is 537.1 ps from the
clock pin, where flat timing reaches the port's driver at 536.4 ps without
the derates and at 563.2 ps with them. Its setup and hold arcs, on the
other hand, carry the derates, since inputs agree with flat without any. The top therefore keeps the SDC's derates,
which act on cell delays and not on checks, and drops only those of the
SRAM macros, which are inside the view. The chip must do the same: derate
the block's cell as its own cells, and leave its checks alone.

.. list-table:: Port-group slack (ps), Liberty view against flat
   :header-rows: 1

   * - Group
     - SS setup, Liberty / flat
     - SS hold, Liberty / flat
     - FF hold, Liberty / flat
   * - ``s_pix_*`` inputs
     - 75.6 / 75.5
     - 75.7 / 75.9
     - 29.6 / 29.6
   * - ``s_pix_tready``
     - 150.6 / 160.2
     - 139.5 / 148.9
     - 61.0 / 66.5
   * - ``m_pt_tready``
     - 187.7 / 187.6
     - 60.3 / 60.5
     - 31.4 / 31.5
   * - ``m_pt_*`` outputs
     - 154.6 / 172.6
     - 72.3 / 90.1
     - 29.2 / 39.9
   * - ``s_axil_*`` inputs
     - 617.4 / 617.3
     - 25.6 / 25.8
     - 6.0 / 6.1
   * - ``s_axil_*`` outputs
     - 730.3 / 756.6
     - 106.5 / 134.9
     - 46.1 / 63.5
   * - ``scan_in``
     - 153.0 / 155.7
     - 47.9 / 48.1
     - 13.6 / 13.7
   * - ``scan_out``
     - 137.4 / 147.3
     - 69.8 / 91.2
     - 30.3 / 44.4
   * - ``rst_n``, ``axil_rst_n``
     - 2,055.7 / 1,793.1
     - not timed
     - not timed

Every Liberty slack is positive and the check passes. The input groups
agree within 0.2 ps, except ``scan_in`` setup at SS (2.7 ps worse through
the view). These 13 figures differ from flat by more than 5 ps::

    s_pix_out SS setup: Liberty 150.6, flat 160.2 (-9.6)
    s_pix_out SS hold: Liberty 139.5, flat 148.9 (-9.4)
    s_pix_out FF hold: Liberty 61.0, flat 66.5 (-5.5)
    m_pt_out SS setup: Liberty 154.6, flat 172.6 (-18.0)
    m_pt_out SS hold: Liberty 72.3, flat 90.1 (-17.8)
    m_pt_out FF hold: Liberty 29.2, flat 39.9 (-10.7)
    s_axil_out SS setup: Liberty 730.3, flat 756.6 (-26.3)
    s_axil_out SS hold: Liberty 106.5, flat 134.9 (-28.4)
    s_axil_out FF hold: Liberty 46.1, flat 63.5 (-17.4)
    scan_out SS setup: Liberty 137.4, flat 147.3 (-9.9)
    scan_out SS hold: Liberty 69.8, flat 91.2 (-21.4)
    scan_out FF hold: Liberty 30.3, flat 44.4 (-14.1)
    resets SS setup: Liberty 2055.7, flat 1793.1 (+262.6)

Every output group reads worse through the view. Against a reference
register, flat timing gives an output path credit for the clock path that
the launching register shares with the reference register (13.8 ps to
``scan_out[8]``, 17.6 ps to ``m_pt_tdata[34]`` and 25.6 ps to
``s_axil_rdata[17]`` on the worst hold paths at SS), and the ``axil_clk``
tree, which is short and shared almost whole, gives the most. A Liberty
cell has no such register, so the view is pessimistic by that credit. The
reset bound is the other way round. Flat timing measures it with
``-ignore_clock_latency``, which leaves out the clock tree, while the view
has folded the tree into the setup arc of each reset pin, so the bound
reads the insertion delay better through the view. It still has over
1.7 ns to spare either way.

``make check-liberty-test`` fails on an SS view whose time unit is changed
from ps to ns, and on an FF flat result without the ``m_pt_tready`` hold
line. It ends with 12 failing figures, among them::

    FAIL s_pix_out SS setup: Liberty slack -542356.8 ps
    FAIL m_pt_in FF hold: no figure (Liberty 31.4, flat none)

LEF abstract
------------

The router's abstract writer, run with every occupied layer blocked, gives
the 357 signal pins on M4 and M5, the supply pins as the M9 straps and an
obstruction over the whole die on M1 to M9. We keep all of that except M7,
which is replaced by one 32 nm strip over the full height on each of our
own tracks (80 + 192k and 144 + 192k nm): 3,314 strips, leaving the 1,658
reserved tracks open.

``check_abstract.py`` holds every M7 shape of the LEF to a 32 nm strip
centred on one of our own tracks, fails a shape that overlaps or abuts a
reserved footprint (16 + 192k nm, plus and minus 16 nm), and fails an own
track that lacks a strip over the full height. On this abstract it reads::

    build/handoff/tce.lef: 318.222 x 239.760 um, 1658 reserved tracks, 3314 own tracks, 3314 M7 shapes
    abstract M7: pass

``make check-abstract-test`` shows it failing twice, on the abstract as the
tool writes it and on a copy of ours with one strip added at 208 nm::

    FAIL obstruction, line 2996 (x 0.000-318.222 um) touches the reserved track at 0.016 um
    FAIL obstruction, line 2996 (x 0.192-0.224 um) touches the reserved track at 0.208 um

Trial route
-----------

The trial places the abstract in R0 at (19.2, 19.2) um in a 357.1 x 278.2 um
die, so that its reserved tracks fall on the die's own M7 tracks, and routes
15 two-pin nets from a pin on M7 at the south edge of the die to one at the
north edge: twelve neighbouring reserved tracks from the block's west edge
(k = 0 to 11), the middle (k = 829) and the last two at the east edge
(k = 1,656 and 1,657). The check then asks that each wire covers its own
track from the block's south edge to its north edge on M7 alone, with no
via and no other shape over the block.

When the trial was first written, with the global router as it stands,
only 7 of the 15 wires crossed the block on their track. Over the strips it
counts about one free M7 track in each 0.57 um routing cell, where three
reserved tracks are free.
The trial is there to show that the detailed router accepts every reserved
track beside our strips, so the script lifts the global capacity
(``global_route -infinite_cap``) and lets the detailed router judge. On this
layout every wire stays on its track::

    trial route: 15 chip wires on reserved tracks, 0 off their track, 0 router violations
      chip_wire_0 x 19.216 um (block x 0.016 um)
      ...
      chip_wire_1657 x 337.360 um (block x 318.160 um)
    trial route: pass

``make trial-route-test`` routes the same wires over the tool's own abstract,
with M7 blocked whole. All 15 leave their tracks and 9 router violations
remain, and the script fails. The chip will therefore need to route its
DRAM buses over the block with guides that keep to the reserved tracks, or
ahead of other nets with the global capacity lifted.

Timing views
------------

Each corner is written in a session with only that corner's cell views
loaded (the SRAM macros have a typical view only, shared by all three),
from ``constraints/tce_handoff.sdc`` without its ``set_driving_cell`` line.
Extraction runs afresh in each session with the platform's rules. ASAP7
ships one rule set, so the three SPEF files are the same extraction. The
insertion delays below are the views' clock tree paths, rising, at the
least input slew. The chip applies the port budgets from the mean arrival,
which is in the header of each SDC file and in the table above.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` tree (ps)
     - ``axil_clk`` tree (ps)
     - ``clk`` minimum period (ps)
   * - SS
     - 244.5 to 301.6
     - 284.6 to 295.5
     - 907.1
   * - TT
     - 186.7 to 227.8
     - 212.2 to 220.0
     - 649.7
   * - FF
     - 153.5 to 186.0
     - 170.9 to 176.9
     - 516.4

All figures rest on the typical-only SRAM views and are estimates where a
path touches a macro.

Not checked
-----------

* The figures come from a layout of this worktree, not the signed-off one.
  ``make handoff check-abstract trial-route check-handoff-sdc check-liberty``
  must run again on the signed-off layout, and the reference registers
  change with every layout.
* The SDC files were read by the same timer that wrote them and by no
  other, and not by the sign-off command. They keep no comment of the
  working SDC, which the header points to.
* The Liberty check covers the functional mode at SS and FF. The TT view
  and the shift mode, which has no view of its own, are not compared.
* The views give each clock-to-output arc's early times in a group with
  ``sdf_cond``. A reader that drops conditional arcs would lose them, and
  only this timer has read the views.
* ``tce.v`` is the final netlist as written, with the filler and tap
  instances that have no timing view.
* The abstract covers M9 whole, over the supply pins as well. The chip's
  grid must reach the straps from above or by abutment.
* The chip places the block in R0 or MX, or shifts it to match, because the
  die width is not a multiple of 192 nm.
* The views are extracted with the reserved tracks empty, so the coupling
  to our M7 wires 32 nm away is not in them (``coupling-first.rst`` times
  it separately).
