Ericeira-TCE plan
=================

Ericeira-TCE is the coded-line correspondence and triangulation engine of a
blue-light metrology scanner. It takes the fifteen pattern frames of one
camera stripe, four pixels per cycle, finds the projected lines in each row
and turns every line crossing into an x, y, z point, one point per cycle.
The chip carries two copies, one per 25-megapixel camera. The block is
built in ASAP7 at 1.06 GHz as one flat level, ``tce``, with about 50,000
cells and 18 SRAM macros. What is seen at the ports and registers is in
``interface.rst``; this document covers how the block is built and why.

Data flow
---------

The DMA sends each stripe of four rows of 5,120 pixels fifteen times: a
white frame, a black frame, nine Gray-code frames and four line frames. A
frame is 5,120 beats of four pixels, so a stripe takes 76,800 cycles
(72.4 us) at full rate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Job
   * - Ingest
     - ``tce_ingest``
     - clk
     - skid buffer, beat, row and frame count, framing checks, two beats
       to one word, stripe admission and queue flow control
   * - Accumulate
     - ``tce_accum``
     - clk
     - bank schedule, bus stations, read-modify-write of the state words
   * - Ridge
     - ``tce_ridge`` (four), ``tce_ridge_pack``
     - clk
     - peak test, subpixel divider, line number, pairing across beats
   * - Peak queue
     - ``tce_peak_queue``
     - clk
     - 2,048 pairs of peaks, write staging, read prefetch
   * - Triangulation
     - ``tce_tri`` and its stages
     - clk
     - grid cell and fractions, grid and plane fetch, bilinear ray, dot
       product, reciprocal, scale, output buffer
   * - Configuration
     - ``tce_axil``, ``tce_cfg``
     - axil_clk, clk
     - AXI4-Lite slave, registers, table access
   * - Wrappers
     - ``tce_sram_bank``, ``tce_sram_grid``, ``tce_sram_pair``,
       ``tce_reset_sync``, ``tce_sync``
     - both
     - the kit's macros, reset and level synchronizers

Clock gates are not instantiated. The RTL writes registers with enables,
and synthesis turns each enable group into an integrated clock gate whose
test enable is driven in scan shift.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Count
     - Size (um)
     - Organisation
   * - State banks
     - fakeram_256x128
     - 10
     - 16.72 x 84.0
     - word ``w`` of a frame in bank ``w mod 10`` at index ``w / 10``
   * - Peak queue
     - fakeram7_2048x39
     - 2
     - 20.33 x 166.6
     - one 78-bit word holds a pair of peaks, both macros on one address
   * - Ray grid
     - fakeram_256x64
     - 4
     - 16.72 x 42.0
     - node ``(i, j)`` in bank ``2 (j mod 2) + (i mod 2)`` at index
       ``14 (j / 2) + i / 2``
   * - Plane table
     - fakeram7_2048x39
     - 2
     - 20.33 x 166.6
     - one 78-bit plane per line

The macros' footprints add up to 30,402 um2. The kit has only a typical
view of them, so every figure that rests on their timing or power is an
estimate, and the SDC derates them by 10%. The kit's behavioural models OR
a write into the old word, so the project has its own models
(``rtl/sram/``) with the kit's pin names, and the three wrappers are the
only modules that name a macro.

Bank count. A word holds eight pixels, so a frame is 4 x 640 = 2,560 words,
and at 256 words a bank that needs ten banks. With three rows it would be
1,920 words and eight banks.

Accumulate schedule
-------------------

A word enters the read-modify-write pipeline once both of its beats are in,
at most every second cycle, and never stalls after that. Word ``w`` goes to
bank ``w mod 10``, so a bank is read at most every 20 cycles. The stations
are registered address, read, return, update, write data and write, which
puts the write five cycles after the read. The bound of eight cycles leaves
three cycles for bus stations, and every bank gets the same number, so the
words come back in order on one shared return bus and a bank's write always
takes the same slot after its read. Because 20 is more than the write
latency, a bank's read and write never meet, and a single-port macro is
enough.

The engine's count decides where frames end. A ``tuser`` or ``tlast`` in
the wrong place only sets a sticky error flag, so the schedule can't be
broken from outside. Assertions in ``tce_accum`` check in every bench run
that black and Gray frames write each word back within eight cycles, that
the white frame writes without reading, that line frames write nothing,
and that no bank reads and writes in one cycle.

Peak queue and flow control
---------------------------

The nominal pattern has about 512 peaks per row in each line frame, or
1,024 pairs a frame. The triangulation takes one pair every second cycle,
and the single-port queue gives it every slot that writes don't need. A
line frame lasts 5,120 cycles, so the nominal pattern uses a fifth of the
slots for writes, and a frame held at the output fills half the queue.

A peak is never dropped. A texture with a peak on every second pixel gives
two peaks a beat, one pair a cycle, which is twice what the triangulation
can drain. The ingest therefore admits a word only while

    queue words + staging entries + 1 + 2 x (words in flight) + 2
    <= 2,048 + staging depth

where the 1 is the pair that the packer may hold and a word in flight is
one that is admitted but whose peaks have not reached the packer. Eight
pixels hold at most four peaks, two pairs, and with the packer's odd peak
and the frame-end flush a word can add at most one more entry. Writes take
the macro slot once the staging passes half full. Dense textures slow the
input below four pixels per cycle, and the specification says so.

The first beat of stripe ``s`` waits until the triangulation has taken the
last entry of stripe ``s - 2`` past its base-row stage, since both use one
base-row slot. With a consumer that keeps up, that entry left long before,
and the input never waits.

Triangulation
-------------

The pipeline takes one queue entry a cycle. It finds the grid cell and the
fractions, reads the four nodes around the cell from the four grid banks in
one cycle (the nodes always differ in row and column parity), and reads the
line's plane. The ray is interpolated as two steps along x and one along y.
The intersection needs the reciprocal of the dot product, which is
normalized to a 24-bit mantissa, seeded from a 64-entry table and refined
by two Newton-Raphson steps. Each multiply wider than 16 x 16 bits takes
two stages. The arithmetic is given bit for bit in ``interface.rst``.

Every stage register has the same registered advance enable, computed a
cycle ahead, and synthesis turns the enables into clock gates. The
pipeline advances only while the three-entry output buffer has room and a
new entry comes in, so it stays packed while the queue keeps up. When
``m_pt_tready`` is low the whole pipeline holds, and because it holds no
holes, it gives one point every cycle from the release on. Entries left
inside when the queue runs dry are flushed at once after a frame's last
entry, or after 24 cycles without input, but only while the output moves.
A first version advanced whenever the buffer had room, froze the holes
of a sparse stream at the stall, and gave 0.992 points per cycle in the
workload run.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 943 ps
     - everything but the AXI4-Lite slave
   * - ``axil_clk``
     - 1,886 ps
     - the AXI4-Lite slave

The chip divides ``clk`` by two to make ``axil_clk`` and delivers both
with aligned rising edges. The SDC creates each clock on its port and times
the transfers between them as synchronous. The skew that the chip may leave
between the two pins is an inter-clock uncertainty in both directions, and
the integration notes give the same figure. Both trees are built to one
insertion target at the registers that cross.

Each domain has its own active-low reset and synchronizer. The
synchronizer's output gates the valid and ready outputs of its domain, so
no handshake completes once a reset is asserted. The AXI4-Lite side sees
the core reset through a level synchronizer, answers an accepted access
with SLVERR while the core is in reset, and holds off new ones. The
configuration unit takes a new request only after it has seen the request
line low once since its reset, so a request left up across a core reset is
never served late.

Every flop is a scan flop except the reset synchronizers. ASAP7's scan
flops have no asynchronous reset, so all other logic resets
synchronously. There are sixteen chains, fifteen on ``clk`` and one on
``axil_clk``, and none ends on a synchronizer stage.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - as above
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - both at 10 ns
