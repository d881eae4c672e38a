Ericeira-TCE interface
======================

Ericeira-TCE takes the fifteen pattern frames of one camera stripe on a
pixel stream and returns one 3-D point for every projected line that it
finds, on a point stream. Software loads the ray grid, the plane table and
the stripe's first row over AXI4-Lite, sets ``RUN`` and then streams
stripes. This document says what is seen at the ports and registers. The
bench and the reference model (``model/tce_model.py``) are written from it.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low, asynchronous assertion
   * - ``axil_clk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned
   * - ``axil_rst_n``
     - in
     - 1
     -
     - AXI4-Lite reset, active low, asynchronous assertion
   * - ``s_pix_tdata``
     - in
     - 64
     - clk
     - four 12-bit pixels, pixel ``p`` in bits ``16p+11:16p``, pixel 0
       leftmost; bits ``16p+15:16p+12`` are ignored
   * - ``s_pix_tvalid``, ``s_pix_tready``
     - in, out
     - 1
     - clk
     - AXI4-Stream handshake
   * - ``s_pix_tlast``
     - in
     - 1
     - clk
     - last beat of a row
   * - ``s_pix_tuser``
     - in
     - 1
     - clk
     - first beat of a frame
   * - ``m_pt_tdata``
     - out
     - 128
     - clk
     - one point, see `Point format`_
   * - ``m_pt_tvalid``, ``m_pt_tready``
     - out, in
     - 1
     - clk
     - AXI4-Stream handshake
   * - ``m_pt_tlast``
     - out
     - 1
     - clk
     - last point of a line frame
   * - ``s_axil_*``
     - both
     -
     - axil_clk
     - AXI4-Lite slave, 16-bit address, 32-bit data, all five channels with
       ``awprot``, ``arprot``, ``wstrb``, ``bresp`` and ``rresp``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - both
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - both
     - scan chains, 15 on ``clk`` and 1 on ``axil_clk``

Pixel stream
------------

A stripe is four rows of 5,120 pixels. The DMA sends it fifteen times, one
frame after the other, in a fixed order:

.. list-table::
   :header-rows: 1

   * - Frame
     - Name
     - What the engine does with each pixel
   * - 0
     - white
     - stores the 12-bit white level
   * - 1
     - black
     - forms the threshold from white and black
   * - 2 to 10
     - Gray 0 to 8
     - compares with the threshold and appends one code bit, most
       significant first
   * - 11 to 14
     - line 0 to 3
     - looks for intensity peaks along the row

A frame is 4 x 1,280 beats, row after row, left to right. ``s_pix_tuser``
is 1 on the first beat of every frame and ``s_pix_tlast`` on the last beat
of every row. Stripes follow each other with no gap, and a new stripe
always starts with a white frame.

The engine counts beats, rows and frames itself, and the counts alone
decide where a row, a frame and a stripe end. Where ``s_pix_tuser`` or
``s_pix_tlast`` disagrees with the count, the beat is still taken as the
count places it and the sticky ``STATUS.FRAME_ERROR`` bit is set. The count
is never restarted by the stream, so a frame that is short or long shifts
every later beat until the engine is reset.

The engine accepts beats only while ``CTRL.RUN`` is 1, and it samples
``RUN`` at stripe boundaries only. A stripe whose first beat was accepted
is taken to its end whatever ``RUN`` does, and the first beat of the next
stripe waits for ``RUN``. After ``rst_n`` the count stands at the first
beat of a white frame and ``RUN`` is 0, so software must restart its DMA at
a white frame before it sets ``RUN``.

``s_pix_tready`` may be low for other reasons:

* The first beat of stripe ``s`` waits until the triangulation has taken
  the last point of stripe ``s - 2`` past its base-row stage, because the
  two stripes share one base-row slot. Only a consumer that holds
  ``m_pt_tready`` low for most of a stripe sees this.
* A word is admitted only while the peak queue can take every peak that it
  and the words ahead of it can still produce. A line frame with a peak on
  every second pixel produces more than the point stream can drain, and
  the input then slows below four pixels per cycle. No peak is ever lost.
  The nominal pattern, about 512 peaks per row in each line frame, never
  slows the input when ``m_pt_tready`` is high.
* Two beats make one word of eight pixels, and a word may enter the
  accumulate pipeline at most every second cycle, so a beat can wait one
  cycle behind the word before it only when the stream restarts after a
  stall (``s_pix_tready`` low).

Per-pixel processing
--------------------

Each pixel keeps a 16-bit state word between frames.

.. list-table::
   :header-rows: 1

   * - After frame
     - Bits 15:9
     - Bits 8:0
   * - white
     - white level in bits 11:0 of the word
     -
   * - black
     - threshold ``t``
     - code, all 0
   * - Gray ``g``
     - threshold ``t``
     - code, ``g + 1`` bits in the low end

With white level ``W`` and black level ``B``, the black frame sets
``t = (W + B + 32) >> 6`` when ``W >= B + MIN_CONTRAST``, and ``t = 0``
otherwise. The threshold level is ``T = 32 t`` counts. A pixel with
``t = 0`` is invalid: its code is never changed and it is never a peak.
``MIN_CONTRAST`` is at least 64, so a valid pixel has ``1 <= t <= 127`` and
both ``W`` and ``B`` lie at least 16 counts from ``T``. When
``MIN_CONTRAST`` is written during a black frame, which pixels of that
frame use the new value is free. Software that needs a known result writes
it outside black frames.

In Gray frame ``g`` a valid pixel with value ``P`` gives the Gray bit
``G = (P > T)``. The code is kept in binary: the new bit is
``code[0] ^ G`` (``code[0]`` is 0 before Gray 0) and the code becomes
``{code[7:0], new bit}``. After Gray 8 the code is a 9-bit binary number.

In line frame ``k`` (0 to 3) a pixel at column ``c`` of a row is a peak when
all of these hold:

* it is valid and ``P > T``,
* ``1 <= c <= 5118``,
* ``P > L`` and ``P >= R``, where ``L`` and ``R`` are the values of the
  pixels at ``c - 1`` and ``c + 1`` in the same row of the same frame,
  valid or not.

Peaks are therefore at least two pixels apart. The projector line of a
peak is ``line = 4 code + k`` (0 to 2,047). Its subpixel offset, in 1/64
pixel, comes from a parabola through ``L``, ``P`` and ``R``:

* ``d = 2P - L - R`` (at least 1),
* ``n = R - L`` (``|n| <= d``),
* ``offset = sign(n) * floor((64 |n| + d) / (2 d))``, which lies in
  -32 to 32.

The peak's position is ``position = 64 c + offset`` (19 bits).

Peak pairs and the queue
------------------------

Peaks leave the detectors in raster order (row by row, left to right) and
are written into a queue of 2,048 words, each holding two peaks. The packer
pairs consecutive peaks of one line frame, across beats and rows. It holds
back the frame's newest peak until the next one comes or the frame ends,
so that the frame's last peak can be marked. At the frame's end an odd
peak goes out alone in the first half of a word. A line frame with no peak
at all writes one entry flagged ``no_point``.

.. list-table:: Queue entry (39 bits)
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 18:0
     - ``position``
     - ``64 c + offset``
   * - 29:19
     - ``line``
     - projector line; in a ``no_point`` entry, ``k``
   * - 31:30
     - ``row``
     - row in the stripe
   * - 32
     - ``valid``
     - the entry holds a peak
   * - 33
     - ``last``
     - last entry of its line frame
   * - 34
     - ``no_point``
     - the line frame had no peak
   * - 35
     - ``parity``
     - stripe parity, 0 for the first stripe after reset
   * - 38:36
     -
     - 0

A queue word holds the first entry in bits 38:0 and the second in bits
77:39. Entries leave in the order in which they were written.

Base row
--------

``FIRST_ROW`` holds the first image row of the next stripe to start. When
the first beat of a stripe is accepted, its value is copied into the
base-row slot of that stripe's parity, and ``FIRST_ROW`` then advances by
4 modulo 8,192. A point uses the slot of its own entry's parity, so points
still queued from the previous stripe keep their own base row. A write to
``FIRST_ROW`` in the same cycle as the copy wins over the advance, and the
copy takes the old value. The image row of a point is
``y = min(slot + row, 5183)``.

Triangulation
-------------

Every valid entry gives one point, and every ``no_point`` entry gives one
point beat that carries no point. Points leave in queue order, at up to one
per cycle.

All arithmetic is on integers. ``>>`` is an arithmetic right shift, which
rounds towards minus infinity, and products are exact.

Grid cell and fractions. With ``px = position`` and ``y`` as above:

* ``cx = (((px >> 12) * 171) >> 9)``, which is ``floor(px / 12288)``,
* ``rx = px - 12288 cx`` and ``fx = (rx * 21845) >> 12``,
* ``cy = (((y >> 6) * 171) >> 9)``, which is ``floor(y / 192)``,
* ``ry = y - 192 cy`` and ``fy = (ry * 21845) >> 6``.

Ray. Node ``(i, j)`` of the 28 x 28 grid is column ``i`` and row ``j``,
holding a direction ``(dx, dy, dz)`` of three signed 21-bit numbers in
units of 2^-18. For each component, with ``a = node(cx, cy)``,
``b = node(cx + 1, cy)``, ``e = node(cx, cy + 1)`` and
``f = node(cx + 1, cy + 1)``:

* ``u = a + ((fx * (b - a)) >> 16)``
* ``v = e + ((fx * (f - e)) >> 16)``
* ``r = u + ((fy * (v - u)) >> 16)``

Plane. Line ``l`` of the plane table holds a normal ``(nx, ny, nz)`` of
signed 19-bit numbers in units of 2^-17 and an offset ``w``, a signed
21-bit number in micrometres. The point is where the ray meets the plane.

* ``D = nx rx + ny ry + nz rz`` (exact, 41 bits signed)
* ``A = max(|D|, 512)``, and ``k`` is the index of its leading one
* ``m = A >> (k - 23)`` when ``k >= 23``, else ``A << (23 - k)``, so that
  ``2^23 <= m < 2^24``
* ``i = (m >> 17) & 63`` and ``s0 = floor(2^22 / (129 + 2 i))``
* ``e1 = 2^39 - m s0`` and ``s1 = (s0 * (e1 >> 14)) >> 15``
* ``e2 = 2^48 - m s1`` and ``s2 = (s1 * (e2 >> 22)) >> 25``
* ``g = (w * s2) >> 16``
* for each component ``c`` of ``(rx, ry, rz)``: ``q = (g * c) >> (k - 9)``,
  negated when ``D < 0``, then clamped to the signed 32-bit range.

``s2 / 2^24`` approximates ``2^k / A``, so the point is ``w r / (n . r)``
in micrometres. A ray parallel to the plane (``D = 0``) gives clamped
coordinates, not an error.

Point format
------------

.. list-table::
   :header-rows: 1

   * - ``m_pt_tdata`` bits
     - Field
   * - 31:0
     - x, signed, micrometres
   * - 63:32
     - y, signed, micrometres
   * - 95:64
     - z, signed, micrometres
   * - 127:96
     - tag

The tag is ``{row[1:0], line[10:0], position[18:0]}`` of the entry. A beat
from a ``no_point`` entry has x, y and z zero and the tag ``0xFFFFFFFF``,
which no peak can have because ``position`` never exceeds 327,584.
``m_pt_tlast`` is 1 on the beat of every entry whose ``last`` flag is set,
so each line frame ends with exactly one ``m_pt_tlast``.

Point stream timing
-------------------

The consumer may drive ``m_pt_tready`` as AXI4-Stream allows, high or low
in any cycle and whatever ``m_pt_tvalid`` does. What it costs the point
stream is bounded by two rules. Both compare runs of the same input, in
which every pixel beat and register access is offered from the same cycle
in both runs, or from the acceptance of the beat before it if that is
later, and held until it is accepted.

Stall rule. Take a run with ``m_pt_tready`` held high from reset, and let
point beat ``k`` be transferred there in cycle ``t(k)``. In a run with any
other ``m_pt_tready``, beat ``k`` is transferred in a cycle ``t'(k)`` with

    t'(k) <= t(k) + s(k)

where ``s(k)`` is the number of cycles before ``t'(k)`` in which
``m_pt_tvalid`` was high and ``m_pt_tready`` low. A cycle in which
``m_pt_tready`` is low while ``m_pt_tvalid`` is low costs nothing. The
beats and their order are the same in both runs.

Presentation rule. ``m_pt_tvalid`` never waits for ``m_pt_tready``. From
the cycle after the last pixel beat of a line frame is accepted to the
cycle before the beat with that frame's ``m_pt_tlast`` is on the port,
``m_pt_tvalid`` is low in at most 96 cycles, whatever ``m_pt_tready``
does. A consumer that raises ``m_pt_tready`` only once it sees
``m_pt_tvalid`` is therefore served, one beat every two cycles.

Note that the stream need not be free of gaps while points are inside. The
triangulation pipeline moves only when an entry comes in, and is flushed
when a line frame's last entry has come in or when no pair has come into
the peak queue for 29 cycles, 24 cycles after such a pair reaches the
pipeline through an empty queue. A line frame whose peaks come every two
or three cycles therefore gives points at that rate. The count runs from
the queue's input. The ingest admits line words by the free places that
the queue's write turns leave, one pair every second cycle, whatever the
reads do, so the cycle in which a pair reaches the queue depends on the
input alone while the queue's macro has room. The count then reaches its
limit in the same cycle in every run of the same input, and a stall only
delays the flush's advances. A stall long enough to fill the macro, about
4,096 cycles, holds the input back, and from then on the pairs' arrival
follows ``m_pt_tready``. Inside a frame, once the frame's next peak has
been accepted, a point is on the port after at most 840 cycles of
``m_pt_tvalid`` low (31 advances at most 24 cycles apart, then 96).

Registers
---------

Every register is 32 bits wide at a word address, and address bits 1:0
are ignored. Unused bits read 0 and ignore writes, and a write to a
read-only register answers OKAY with no effect. ``wstrb`` selects the bytes
written. ``awprot`` and ``arprot`` are ignored. An address that is neither
a register nor a table word answers SLVERR, a write to it has no effect,
and a read of it returns 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x7CE0_0001
     - design identifier and version
   * - 0x0004
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``RUN``
   * - 0x0008
     - ``STATUS``
     - RO, W1C
     - 0x1
     - bit 0 ``IDLE``, bit 1 ``FRAME_ERROR`` (sticky, write 1 to clear),
       bit 2 ``PARITY`` (parity of the next stripe to start)
   * - 0x000C
     - ``MIN_CONTRAST``
     - RW
     - 256
     - bits 11:0; a write whose merged value is below 64 stores 64
   * - 0x0010
     - ``FIRST_ROW``
     - RW
     - 0
     - bits 12:0, first row of the next stripe to start
   * - 0x0014
     - ``BASE_ROW``
     - RO
     - 0
     - bits 12:0 slot 0, bits 28:16 slot 1

``IDLE`` is 1 when the engine holds no part of a stripe: the count is at
the start of a stripe and no word, peak, queue entry or point is inside.

A read returns the value of one cycle between its address handshake and
its response, and the status fields, ``FIRST_ROW`` and ``BASE_ROW`` show
an event at most two ``clk`` cycles after it.

Tables
------

.. list-table::
   :header-rows: 1

   * - Offsets
     - Table
     - Word
   * - 0x2000 + 8 n, + 4
     - ray grid node ``n = 28 j + i``, ``n`` from 0 to 783
     - bits 31:0 at +0, bits 63:32 at +4
   * - 0x8000 + 16 l, + 4, + 8
     - plane table line ``l`` from 0 to 2,047
     - bits 31:0 at +0, bits 63:32 at +4, bits 77:64 at +8

A grid node word holds ``dz`` in bits 20:0, ``dy`` in bits 41:21 and ``dx``
in bits 62:42. Bit 63 is kept as written and not used. A plane word holds
``w`` in bits 20:0, ``nz`` in bits 39:21, ``ny`` in bits 58:40 and ``nx``
in bits 77:59. At plane offset +8, bits 31:14 read 0 and ignore writes.
Plane offset +12 is not a table word.

A table word is written in parts. A write to any part but the last is held
in a staging register, and a write to the last part (+4 for the grid, +8
for the plane table) writes the whole word, the staged parts with it, into
the memory. The staging register is shared by both tables and is kept by
both resets. It is not cleared by the commit, so parts that are equal from
word to word need writing only once. A read of any part reads the memory
and returns that part. Table writes must use all four strobes, and a write
with fewer answers SLVERR and has no effect.

The tables may only be accessed while the engine is stopped, that is while
``RUN`` is 0 and ``IDLE`` is 1. An access at any other time answers SLVERR
and has no effect, and a read returns 0. Registers may be accessed at any
time.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A write and a read in the same cycle
     - They are served one after the other, the write first. The read
       returns the value after the write. A read is served after every
       write whose address or data was valid, or had been accepted, in the
       cycle before the read's address handshake, and before any other
       write.
   * - Software writes ``FIRST_ROW`` as a stripe starts
     - The stripe takes the old value, and ``FIRST_ROW`` takes the written
       value, not the advanced one.
   * - Software clears ``FRAME_ERROR`` as a framing error occurs
     - The bit stays set.
   * - Software clears ``RUN`` in mid-stripe
     - The stripe ends normally, and no further stripe starts.
   * - A table access while the engine runs or drains
     - SLVERR, with no effect.

Each AXI4-Lite channel handshakes on its own. Write address and write data
may come in either order or together. The slave serves one access at a
time, and the address of a second request is not accepted until the first
one's response has been accepted.

Resets
------

Each clock domain has its own reset. Both are asserted asynchronously and
released through a two-stage synchronizer, so the logic leaves reset on the
second rising edge of its own clock after the pin rises. While a domain's
logic is in reset, every valid and ready output of that domain is 0, from
the moment the pin falls, so no handshake completes at or after the edge
at which the reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Seen from the other domain
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the whole engine, every register, the base-row slots and the stripe
       count. Table contents are kept.
     - A write is accepted with its address. An access that the AXI4-Lite
       slave has accepted and not yet answered is answered with SLVERR and
       has no effect, unless it completed before the reset, in which case
       it answers OKAY. An access accepted at the first two ``axil_clk``
       edges after the pin falls answers SLVERR with no effect. New
       accesses wait, with ``awready`` and ``arready`` low, until the
       engine is out of reset. Write data taken during the reset belongs to
       a write that is served normally once its address is accepted.
   * - ``axil_rst_n``
     - 4 ``axil_clk`` cycles
     - the AXI4-Lite slave, and any response that it had not yet sent
     - The engine keeps running. A write whose address and data were both
       accepted before the reset takes effect, but its response is lost. A
       write with only its address or only its data accepted has no effect.

Pulling both resets together clears everything that either clears. With
both resets, an accepted write takes effect only if it completed before
the reset.

Figures
-------

The bench's workload run streams one stripe with ``s_pix_tvalid`` held
high and ``m_pt_tready`` high except during the last line frame, when it is
low until the stripe's last beat has been accepted. It prints two figures:

* ``FIGURE pixels_per_cycle``, the pixels accepted over the cycles from the
  first to the last beat, counted inclusively, with a target of at least
  4.0;
* ``FIGURE points_per_cycle``, the point beats transferred over the cycles
  from the release of ``m_pt_tready`` to the held frame's beat with
  ``m_pt_tlast``, counted inclusively, with a target of at least 1.0. Any
  points of the frame before it that are still inside at the release count
  too, since they take cycles of the window.
