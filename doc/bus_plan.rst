Bus plan
========

The floorplan puts each macro's pins beside the logic that uses them, so
most of the block's wide buses are short. On the current placement eleven
groups of wires run more than 200 um from one register to the next, and they
form six buses. Four feed the ray grid, whose banks stand at the two ends of
the east edge while the registers that address and write them sit nearer the
middle. The other two are the enable of state bank 1 and the idle status
into the configuration unit.

We measure the spans with ``flow/bus_report.py`` on the placed DEF. It
follows each register output, macro output and input port through the logic
to the next register data input, macro input or output port, and takes the
Manhattan distance from the driving pin to the load pin. Wires are grouped
by register, macro port or port name. A group driven by a single bit (a
reset, ``test_mode``, an enable) counts as a control net, not as a bus,
unless it ends on a macro, since a memory's enable travels with its address
and data. For each bus it also reports the buffers and inverters on the
worst bit (repeaters) and the longest single net on any bit (segment)::

    python3 flow/bus_report.py --settings flow/settings.tcl --def build/flow/4_place_detail.def

Like ``flow/check_floorplan.py`` it reads the kit's LEF through
``$FLOW_HOME``. It stops with an error when the DEF, one of its sections or
a LEF is missing, and on a macro turned by 90 degrees. The figures below
come from the placement of the 55,152-cell netlist, where
``flow/timing.tcl`` gives a worst setup slack of +20.0 ps with ideal clocks.

Buses longer than 200 um
------------------------

.. list-table::
   :header-rows: 1

   * - Bus
     - From, to
     - Bits
     - Span (um)
     - Repeaters
     - Segment (um)
   * - Grid table write
     - ``u_tri.u_fetch.grid_write_data`` to grid banks 0, 1, 2 and 3
       (``wd_in``)
     - 64
     - 265.5, 223.5, 209.0, 251.0
     - 3
     - 185.6
   * - Grid read address
     - ``u_tri.u_cell.cx2`` and ``cy2`` to ``u_tri.u_fetch.grid_address``
     - 5 and 5, to 32
     - 251.8, 201.4
     - 3
     - 115.2
   * - Grid table address
     - ``u_cfg.tbl_address`` to ``u_tri.u_fetch.grid_address``
     - 8, to 32
     - 236.8
     - 2
     - 115.2
   * - Grid bank controls
     - ``u_tri.u_fetch.grid_enable`` and ``grid_write`` to grid bank 0
       (``ce_in``, ``we_in``)
     - 1 each
     - 207.9, 206.6
     - 2
     - 140.3
   * - State bank 1 enable
     - ``u_accum.bank_enable_q`` (bit 1) to bank 1 (``ce_in``)
     - 1
     - 207.6
     - 3
     - 106.5
   * - Idle status
     - ``u_tri.u_output.count`` to ``u_cfg.idle_reg``
     - 2, to 1
     - 221.8
     - 4
     - 89.2

The same script on the placement of run place-second-netlist found these
buses within 13 um of the figures above, except the grid read address from
``cx2`` (212 um) and the three single-bit buses, which stayed under 200 um.
It also found the table read from the plane table at 233 um and the
triangulation's stage valid bits into their clock gates at 269 um, so
placement moves a bus by up to about 45 um from one netlist to the next. The
table read is planned here as a long bus for that reason.

Every path of these buses meets setup on the current placement, and none is
among the 20 worst setup paths of ``clk`` in the report of
``flow/timing.tcl`` (the 20th has +36.8 ps), so none gets another station
now.

Stations
--------

The stations are the registers that the RTL puts on each bus.

.. list-table::
   :header-rows: 1

   * - Bus
     - Stations, in order
     - Clock
   * - Grid table write
     - ``u_axil.request_data``, ``u_cfg.tbl_write_data``,
       ``u_tri.u_fetch.grid_write_data``, the banks' write pins
     - ``axil_clk``, then ``clk``
   * - Grid read address
     - stage 2 of ``u_tri.u_cell`` (``cx2``, ``cy2``), then the node index
       (14 x row + column, one per bank) into stage 3,
       ``u_tri.u_fetch.grid_address`` of each bank, the banks' address
       pins, and the node data into stage 4
     - ``clk``
   * - Grid table address
     - ``u_cfg.tbl_address``, the bank and index decode in
       ``u_tri.u_fetch``, ``u_tri.u_fetch.grid_address``
     - ``clk``
   * - Grid bank controls
     - the table request or the pipeline's read, ``u_tri.u_fetch.grid_enable``
       and ``grid_write``, the banks' enable and write pins
     - ``clk``
   * - State bank 1 enable
     - ``u_accum.read_select_q`` or ``write_select_q``,
       ``u_accum.bank_enable_q``, the bank's enable pin
     - ``clk``
   * - Idle status
     - ``u_tri.u_output.count`` with the other busy flags, ``u_cfg.idle_reg``
       (``STATUS.IDLE``)
     - ``clk``
   * - Table read
     - the plane table's read pins, ``u_tri.u_fetch.plane_hold``,
       ``u_cfg.ack_data``, ``u_axil.rdata``
     - ``clk``, then ``axil_clk``

One register, ``u_tri.u_fetch.grid_write_data``, feeds all four grid banks,
and the placement puts it beside the configuration unit at about 193 um east
and 176 um north of the die's south-west corner, with two banks to the
south-east of it and two to the east. The tables are written only while the
engine is stopped, but we time the path as a single cycle because it meets
as it is. Should the routed slack get short, the register is split into one
copy beside each pair of banks, which halves the span and keeps the cycle.

The grid read address is the tightest of these buses, because the node index
arithmetic lies on it, and the pipeline has no spare stage between the cell
and the grid read. Should routing take its margin, the stage 2 registers of
``u_tri.u_cell`` are to be placed nearer the grid banks. The table address
ends in the same registers and is used only while the engine is stopped. The
grid's enable and write registers sit together at about 260 um east and
172 um north, and bank 0 is the farthest of the four banks from them. Bank
1's enable register also drives the bank's read capture, and the placement
put it in the band between the bank rows, 208 um from the enable pin in the
south-west corner. The idle status is a single flag that software reads.

Other buses
-----------

The buses that the plan expected to run long stay under 200 um from one
station to the next on the current placement.

.. list-table::
   :header-rows: 1

   * - Bus
     - Stations
     - Span of each hop (um)
   * - Ridge to queue write, 78 bits
     - ``u_ridge_pack.write_data_q``, ``u_queue.stage_q``,
       ``u_queue.store_data_q``, the queue's write pins
     - 25.4, 37.6, 135.1 (high half) and 39.3 (low half)
   * - Queue read, 78 bits
     - the queue's read pins, ``u_queue.fetch_q``, ``u_tri.u_entry``
     - 61.2, 11.5
   * - Plane fetch, 78 bits
     - the plane table's read pins, ``u_tri.u_fetch.plane_capture``,
       ``u_tri.u_fetch.plane``, the dot product
     - 175.3 (178.8 into ``plane_hold``), 35.9, 41.1
   * - Grid fetch, 4 x 63 bits
     - the grid banks' read pins, ``u_tri.u_fetch.node``, the ray stage
     - 168.2, 59.1
   * - Plane table write, 78 bits
     - ``u_cfg.tbl_write_data``, ``u_tri.u_fetch.plane_write_data``, the
       plane table's write pins
     - 128.7, 109.8
   * - Table read from the grid, 64 bits
     - ``u_tri.u_fetch.grid_hold``, ``u_cfg.ack_data``
     - 102.5
   * - Bank write data, 10 x 128 bits
     - ``u_accum.write_data_q``, ``u_accum.gen_bank[k].bank_data_q``, the
       bank's write pins
     - 176.3 (bank 2), 134.7 (bank 5)
   * - Bank address, 10 x 8 bits
     - ``u_accum.read_index_q`` or ``write_index_q``,
       ``u_accum.bank_address_q``, the bank's address pins
     - 156.7, 91.9
   * - Bank read, 10 x 128 bits
     - the bank's read pins, ``u_accum.bank_return_q``, ``u_accum.return_q``
     - 114.3 (bank 9), 96.0
   * - Pixel input, 48 bits used
     - ``s_pix_tdata``, ``u_ingest.slot_q``
     - 47.2
   * - Point output, 128 bits
     - ``u_tri.u_output.m_tdata``, ``m_pt_tdata``
     - 14.1

Where a hop of a bank bus is given for one bank, it is the longest of the
ten. No bank bus needs a station beyond the six of the accumulate schedule,
bank 1's enable included, so the write-back stays at five cycles with three
of the bound of eight to spare. The plane table's low half and the queue's
high half cross their partner macro, which is why those hops are the longest
of their buses.

Control nets
------------

Another 41 groups driven by a single bit span more than 200 um: the reset
pins and the core reset, ``test_mode``, and the triangulation's advance and
valid bits into its clock gates. They are not buses. The placement's repair
buffers each of them as a tree, and their timing is part of the placed
report.

Layers
------

Routing is not done yet, so which layers the router takes is not known. The
flow gives it M2 to M7 for signals and M4 to M7 for clocks
(``flow/settings.tcl``), with M1 holding only the cells' pins and rails, and
assigns no layer to any bus. We want the long buses on M4 to M6. These
layers keep all their tracks and have about half the resistance of M2 and
M3, with M4 and M6 running horizontally and M5 vertically. M7 has lost a
third of its tracks to the chip and carries our grid straps, so we leave it
to the wires that must cross the tall macros, which obstruct M1 to M4 over
their whole area. The grid buses run mostly north and south along the east
side (M5, with M4 and M6 for the jogs), and the halves of the plane fetch
and of the queue write that cross their partner macro run on M5 to M7. The
layers of each bus will be read from the routed DEF and added here.

Repeater spacing
----------------

With a buffer every L um, the delay per um of a long wire is least at L =
sqrt(t / (0.38 r c)), where t is the buffer's own delay and r and c are the
wire's resistance and capacitance per um. We take a BUFx4 at SS, which the
kit's slow Liberty gives about 40 ps at light load, 1.4 ps for each fF it
drives and 0.5 fF of input, and the kit's layer RC, which the flow's
estimates also use.

.. list-table::
   :header-rows: 1

   * - Layer
     - r (ohm/um)
     - c (fF/um)
     - Best spacing (um)
     - Delay there (ps/um)
   * - M4
     - 20.3
     - 0.189
     - 165
     - 0.76
   * - M5
     - 19.3
     - 0.172
     - 178
     - 0.70
   * - M6
     - 11.9
     - 0.176
     - 224
     - 0.61

We plan a repeater every 150 um on M4 to M6. That costs almost nothing in
delay (0.71 ps/um on M5) and keeps the slew at the end of a segment near
120 ps, against about 150 ps at 178 um and the kit's limit of 320 ps. A
265 um bus then needs one repeater and takes about 190 ps of its cycle. The
placement is close to this. The repair step left two to four buffers on the
worst bit of each long bus and nets of 90 to 145 um, except the 186 um net
of the grid table write to bank 0 and the 179 um net from the plane table's
read pins, which no buffer splits. Those two nets are the ones to watch in
the routed timing.
