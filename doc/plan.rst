Ericeira-TCE plan
=================

Ericeira-TCE is the coded-line correspondence and triangulation engine of a
blue-light metrology scanner. It takes the fifteen pattern frames of one
camera stripe, four pixels per cycle, finds the projected lines in each row
and turns every line crossing into an x, y, z point, one point per cycle.
The chip carries two copies, one per 25-megapixel camera. The block is
built in ASAP7 at 1.06 GHz as one flat level, ``tce``, with about 55,000
cells after synthesis, 59,000 after placement, and 18 SRAM macros. What is
seen at the ports and registers is in ``interface.rst``; this document
covers how the block is built and why.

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

The workload run also measures the distance. ``make check-writeback`` runs
it at full rate with a monitor (``tb/tce_tb_writeback.sv``) bound into the
accumulate unit, which pairs each black and Gray word's read at its bank's
pins with the write of the same index. The sign-off bench may not look
inside the design, so this run is kept apart from it. On the frozen RTL it
checks 2,560 write-backs in each of the ten banks, 25,600 in all, and the
largest distance is 5 cycles in every bank (``FIGURE writeback_max_cycles
5``). It fails on a distance over the bound (8, or ``+writeback_bound``) or
when no write-back is seen, and ``make check-writeback-test`` shows it
failing with the bound set to 4.

Peak queue and flow control
---------------------------

The nominal pattern has about 512 peaks per row in each line frame, or
1,024 pairs a frame. The triangulation takes one pair every second cycle.
The queue's single-port macro does one access a cycle. Writes own every
second slot, a write turn, while the staging buffer is counted as holding
a pair, and a read takes any other slot whenever the four-word prefetch
buffer has a free place. A slot that no read wants goes to a waiting write
as well. At one point per cycle the reads take every second slot, so the
points keep their rate and writes get the other half. A line frame lasts
5,120 cycles, so the nominal pattern uses a fifth of the slots for writes,
and a frame held at the output fills half the queue.

A peak is never dropped. A texture with a peak on every second pixel gives
two peaks a beat, one pair a cycle, which is twice what writes can take
while the points leave at full rate. Pairs wait for a write slot in a
staging buffer of 32 pairs, and the ingest admits a line word only while

    2 x (words in flight) + 1 + 2 <= free staging places

where the 1 is the pair that the packer may hold and a word in flight is
one that is admitted but whose peaks have not reached the packer. Eight
pixels hold at most four peaks, two pairs, and with the packer's odd peak
and the frame-end flush a word can add at most one more entry. The staging
alone must hold every such pair. At full rate nine line words are in
flight (the accumulate and ridge pipelines, one word every second cycle),
so a word needs 21 free places, and the nominal pattern keeps at most one
pair in the staging buffer. The 32 places cost 2,496 flops. When the macro
is full the staging can't drain and the same check stops the input. Dense
textures therefore slow the input below four pixels per cycle while the
points leave at one per cycle, and the specification says so.

The free places are not the staging's own count. They are counted as if
the staging drained in the write turns alone, one pair every second cycle
while the count says it holds one and the macro has room. The real
staging never holds more than that, because a waiting pair takes every
write turn (an assertion in ``tce_peak_queue`` checks it). What the ingest
admits, and so the cycle in which each pair reaches the queue, then
depends on the input alone for as long as the macro has room. Counted from
the real staging, a stall would stop the reads, let the staging drain into
every slot and admit the next words sooner, and the idle flush below
would see the gaps of a stalled run shorter than those of the same input
with ``m_pt_tready`` high. Only a stall long enough to fill the macro
holds the input back and moves the pairs' arrival. Pairs come at most one
every second cycle on average, and while the output moves the reads keep
pace with them, so filling the macro takes about 4,096 cycles of stall.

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
inside when the queue runs dry are flushed after a frame's last entry, or
once no pair has come into the peak queue for 29 cycles, while the output
moves. A pair that finds the queue empty reaches the pipeline 5 cycles
after it comes in, so that is 24 cycles after the pipeline's last input.
We count from the queue's input rather than from when the pipeline takes
an entry, because a stall can hold an entry back in the entry stage, and
the gap that followed would then look shorter than it was and cancel the
flush. The queue's input does not depend on ``m_pt_tready`` while the
macro has room (see above), so whether and when a flush starts is set by
the input, and a stall only delays the advances. A flush owes the 31
advances that take out every entry inside when it starts, and only advances
without a new entry pay that debt, so neither a stall nor new input cuts it
short.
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

Floorplan
---------

The outline is a 4:3 rectangle sized from the first synthesis. The core
holds the standard cells and the macro footprints at 53% utilisation, and
``flow/floorplan.tcl`` snaps its width to the 0.054 um site and its height
to the 0.27 um row.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Standard cells
     - 8,763.6 um2
     - run synth-first
   * - Macro footprints
     - 30,402 um2
     - the kit's LEF sizes of the 18 macros
   * - Core area at 53%
     - 73,897 um2
     - (8,763.6 + 30,402) / 0.53
   * - Core
     - 313.90 x 235.44 um (5,813 sites, 872 rows)
     - ``flow/floorplan.tcl``
   * - Margin to the die edge
     - 2.16 um (8 rows)
     - ``flow/settings.tcl``
   * - Die
     - 318.22 x 239.76 um, 0.0763 mm2
     - ``flow/floorplan.tcl``

The cell area is written into ``flow/floorplan.tcl``, so a later netlist
shows up as a change of utilisation, not of outline. The 55,152-cell netlist
starts at 53.1% and reaches 55.0% after placement
(``flow/check_floorplan.py``), inside the tolerance of 2 points.

Every macro stands upright on a core edge with its pins toward the logic.
The kit's macros have all their pins on the west edge in R0, on M4, with the
read data in the lower part and the write data, address and controls above
it. MX and R180 turn that order upside down, and MY and R180 move the pins
to the east edge. A FinFET process has one fin direction, so only R0, R180,
MX and MY are used. The plan's first placement turned the four 2048x39
macros by 90 degrees, and that was withdrawn (review item R2-2). Positions
are in um from the core's south-west corner, as ``flow/floorplan.tcl``
placed them after moving each macro by less than 48 nm to put its pins on M4
tracks.

.. list-table::
   :header-rows: 1

   * - Macros
     - x
     - y
     - Orientation
     - Pins face
   * - State banks 0, 2, 4
     - 0, 37.64, 75.28
     - 0.02
     - R180
     - east
   * - State banks 1, 3
     - 20.92, 58.56
     - 0.02
     - MX
     - west
   * - State banks 5, 7, 9
     - 0, 37.64, 75.28
     - 151.44
     - MY
     - east
   * - State banks 6, 8
     - 20.92, 58.56
     - 151.44
     - R0
     - west
   * - Peak queue, low and high half
     - 120.00, 140.33
     - 0
     - R0, MY
     - west, east
   * - Plane table, low and high half
     - 190.66, 210.99
     - 0
     - R0, MY
     - west, east
   * - Ray grid banks 0, 1
     - 297.18
     - 0.02, 42.02
     - MX
     - west
   * - Ray grid banks 2, 3
     - 297.18
     - 151.44, 193.44
     - R0
     - west

The ten state banks fill the west 92 um in two rows. Banks 0 and 1, and 2
and 3, face each other across a 4.2 um pin channel, and bank 4 faces east
into the ridge column. In both rows the read pins face the band between the
rows, where the accumulate hub sits, because the return bus is the tight
path there. The four tall macros stand on the south edge, because at
166.6 um upright a pair on the north edge would leave no room for the
AXI4-Lite, clock and scan pins. The ridge column (x = 92 to 120, 28 um)
holds the ridge detectors and the queue's write staging beside the queue's
west pins. The front column (x = 160.7 to 190.7, 30 um) between the queue's
east pins and the plane table's west pins carries the queue read, the grid
address and the plane fetch, and the plane table's east pins face the dot
product. The four grid banks stand on the east edge, two below and two above
the point pins, facing west into the triangulation with their read pins
toward the middle.

Rows stop 2.16 um short of every macro, and row pieces shorter than 14 um
are dropped because they would get no well tap. The four 4.2 um channels
between facing banks therefore hold the banks' pin wiring and one short
row each. The clock pins of the facing banks sit at the outer end of the
channel, 74 to 78 um from the nearest full row, so the floorplan puts a
3.5 um row piece there, in the row that holds those pins and 0.3 um from
each bank, with a tap at both ends. The clock tree stage places one BUFx12
in it for each bank, and the rest of the row stays blocked, so that no
hold buffer pulls the pins' wiring down the channel
(``runs/sram-clock-rows.rst``). ``flow/check_floorplan.py`` counts twelve
channels under 14 um, the other eight being the strips that the M4 snap
leaves under the south banks and grid bank 0, and allows cells only on the
four channel rows.

Pixels enter on the west edge between the bank rows, points leave on the
east edge between the grid banks, and AXI4-Lite, the clocks, the resets and
the scan pins are on the north edge. Above the four tall macros a band of
68.8 um runs from the ridge column to the grid banks. It carries the point
path from the queue's read side to the triangulation, which fills the band
and the area east of the plane table, and the AXI4-Lite logic sits in it
under the north pins. Where the halves of a 78-bit word cross their partner
macro they use M5 to M7, because the macros obstruct only M1 to M4. The pin
sides and positions are given in the integration notes.

M7 runs vertically at a 64 nm pitch from x = 16 nm, and the chip owns every
third track, at x = 16 + 192k nm from the die's west edge.
``flow/reserve_tracks.tcl`` blocks each of them with its own 32 nm footprint
over the full die height, 1,658 tracks on this die. Our tracks are the two
between, at 80 + 192k and 144 + 192k nm, 32 nm from each reserved wire,
which is the minimum spacing. Every M7 shape of ours, the power grid's
straps and via landings included, is a 32 nm wire on one of our tracks,
because a wider shape needs 72 nm of spacing and would reach a reserved
track. The blockages are made after the power grid, since the grid generator
drops a via landing that stands at exactly the minimum spacing from a
blockage (run pdn-reserved-m7). ``flow/check_floorplan.py`` holds the rule
in CI and finds 79,496 M7 shapes of ours on the current placement, none off
our tracks. It was seen to fail on a copy with one wire on the reserved
track at x = 208 nm (``make check-floorplan-test``).

Power grid
----------

The cells' rails are M1 and M2 followpins. The grid reaches them from M8
through minimum-width M7 straps on our own tracks, VSS on the first and VDD
on the second of each 192 nm period, one pair every 15 periods, so the grid
takes 2 of our 30 M7 tracks in each 2.88 um. Via stacks run from M2 to M7 at
every rail crossing and from the macros' M4 supply bars up to M7. The M7
straps continue to the north and south die edges, so that no line end of
ours stands beside a reserved wire inside the block. ``flow/pdn.tcl`` builds
the grid from these figures in ``flow/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - Use
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um (one rail a row)
     - cell rails
   * - M7
     - vertical
     - 0.032 um
     - 2.88 um, VDD 64 nm from VSS
     - drops to the rails and the macros' bars
   * - M8
     - horizontal
     - 0.6 um
     - 5.4 um, VDD 2.7 um from VSS
     - feeds the M7 straps, keeping each run of 32 nm wire short
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um, VDD 5.4 um from VSS
     - supply pins, over the full die height, 29 for each net

M8 and M9 carry nothing but the supplies, since signals stop at M6, so
their pitches are set by the drop alone. The M8 to M9 vias use a cut pitch
of 114 nm, because the generator's default array breaks the kit's cut
spacing. ``check_power_grid`` passes on both nets (run pdn-reserved-m7).

Static IR drop is limited to 3% of the supply on each rail, 18.9 mV at the
slow corner's 0.63 V. Drops add through the hierarchy, so the limit has to
be shared with the chip. We take the locked 3% as the block's own share,
from its M9 pins to its cells, and the chip holds a budget of its own for
the drop from its bumps to our pins. For the IR run the sign-off adds the
specification's power for each active macro, 2.5 mW for each 256-word
macro and 3.5 mW for each 2048x39, 49 mW in all, to the macro's own Liberty
power, which gave 102.7 mW for the 18 macros in run signoff-fifth. These
powers are estimates, like every figure that rests on the macros'
typical-only views.
The standard cells' power comes from the workload run's activity.

The chip feeds the block from straps on the layer above M9 that cross it
horizontally, every 21.6 um for each net, VDD on the block's middle line
and VSS 10.8 um above it, with vias at every crossing with an M9 strap of
the same net. The set is symmetric about the middle line, so it serves an
instance in R0 and in MX alike. ``flow/feed_points.py`` writes those
crossings, 319 for VDD and 348 for VSS, from the final DEF into
``signoff/tce.toml`` as the sign-off's feed points, and
``make check-feed-points`` holds the committed list to the layout. The
integration notes state this as a requirement on the chip. Fed at the ends
of the M9 straps alone, on the north and south edges, the same layout
drops more than the limit (``runs/ir-feed-points.rst``).

Timing budget
-------------

Every path is closed at the slow corner (SS, 0.63 V, 100 C), and hold also
at the fast corner (FF). The figures below are those of
``constraints/tce_func.sdc`` and ``constraints/tce_shift.sdc``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``clk`` period
     - 943 ps
   * - ``axil_clk`` period
     - 1,886 ps
   * - Uncertainty within a clock
     - 28 ps setup, 8 ps hold
   * - Uncertainty between ``clk`` and ``axil_clk``
     - 48 ps setup, 28 ps hold, both directions
   * - Cells and nets
     - derated 0.95 early and 1.05 late (5% OCV)
   * - SRAM macros
     - derated 0.90 early and 1.10 late
   * - Scan shift
     - both clocks at 10 ns, 3.0 ns tester budget

The chip may deliver ``clk`` and ``axil_clk`` up to 20 ps apart at our pins
in either direction, and the SDC adds those 20 ps to the uncertainty of
every transfer between the clocks. The macros get 10% because the kit has
only a typical view of them.

The port budgets give the chip's share of each cycle, on inputs and outputs
alike. They count from the mean clock arrival at the block's registers, so
the tree's insertion delay belongs to neither share.

.. list-table::
   :header-rows: 1

   * - Interface
     - Period (ps)
     - Chip's share (ps)
     - Left inside after setup uncertainty (ps)
   * - Pixel stream (``s_pix_*``)
     - 943
     - 470
     - 445
   * - Point stream (``m_pt_*``)
     - 943
     - 425
     - 490
   * - AXI4-Lite (``s_axil_*``)
     - 1,886
     - 755
     - 1,103
   * - Scan shift, every port
     - 10,000
     - 3,000
     - 6,972

A drive-1 scan flop at SS takes about 42 ps of setup and 105 ps from clock
to output (placed timing report of run place-second-netlist), so a pixel
input has about 400 ps for its wire to the first register and the pixel
``tready`` about 340 ps from its register to the pin. The stream ports are
registered at the pins, ``tready`` included, so these paths are short.

.. list-table::
   :header-rows: 1

   * - Pipeline
     - Depth
     - Stations
   * - Accumulate, read to write-back
     - 5 cycles, bound 8
     - issue, macro inputs, read capture, return, write issue, macro
       inputs
   * - Ridge, line word to the queue's write station
     - 11 cycles
     - window, 8 detector stages (the peak test and seven of the
       division), beat, write station
   * - Triangulation, queue entry to the output buffer
     - 31 stages (0 to 30)
     - split 0, cell and grid read 1 to 5, ray 6 to 11 with the plane read,
       dot product 12 to 16, reciprocal 17 to 24, scale 25 to 30

The accumulate depth leaves three cycles of the bound of eight for extra bus
stations, which no bank bus needs on the current placement (see the bus
plan). The ridge and triangulation depths have no bound of their own, and
the triangulation's only shows as latency at the point stream.

.. list-table:: Placed timing at SS, ideal clocks (runs table)
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Placed cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - place-first-norepair
     - 54,737
     - 59,169
     - -58.9
     - -343.8
     - -5.0
   * - place-first
     - 54,737
     - 58,607
     - +26.1
     - 0
     - -4.7
   * - place-second-netlist
     - 54,941
     - 59,059
     - +18.9
     - 0
     - -5.5

In the last run the worst setup path is inside the ray interpolation's
multiplier (``u_tri.u_ray``), at 2% of the period, and the worst path of
``axil_clk`` has +418.3 ps. The hold figure is by ideal clocks, on the
AXI4-Lite write data inputs, and is left to the hold repair after the clock
tree. No port path is among the 20 worst paths of either clock.

Sign-off
--------

``signoff/tce.toml`` includes the locked limits,
``signoff/tce.limits.toml``, and adds what follows from the implementation.
The locked part holds the kit, a ceiling of 100,000 cells (twice the
estimate), the clocks with their periods and uncertainties in ``func`` and
``shift``, the port budgets with a BUFx4 driver and a 4 fF load, the IR
limit of 3% with the macro powers at SS, the top routing layer M7 with
supplies up to M9, and the two throughput goals (4.0 pixels and 1.0 points a
cycle). ``signoff/tce.toml`` adds the design description, the two clocks as
related, the synthesized netlist and the final DEF and GDS, the two modes
with their SDC files, drivers for the clock, reset and scan inputs, our own
SRAM models, the scan ports as inserted during layout, and the reset pins as
a reset crossing, and the chip's feed points for the IR run. The outline
joined the locked limits at RTL freeze as a goal of at most 76,300 um2 on
the die area.

The project's own scripts measure what the command does not. The figures
are those of the fifth whole sign-off run (``runs/signoff-fifth.rst``),
apart from the floorplan check, which runs in CI.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Figure
   * - Utilisation 53% at the start, within 2 points
     - ``flow/check_floorplan.py`` in CI, ``flow/check_slvt.py``
     - 53.1% at the start, 56.0% final
   * - Orientation, halos, channels, pin sides, routing layers
     - ``flow/check_floorplan.py`` and ``flow/checks.tcl``, in CI
     - R0, R180, MX and MY only, pins on their edges, cells in channels
       only on the four channel rows, signals on M2 to M6
   * - SLVT at most 32% of cells
     - ``flow/check_slvt.py``
     - 14.7% of the final cells
   * - No shape on a reserved track
     - ``flow/check_floorplan.py`` in CI, ``flow/check_tracks.py`` on the
       final DEF and GDS, ``flow/check_abstract.py`` on the LEF
     - no shape of ours on a reserved track
   * - Scan chains
     - ``flow/check_floorplan.py`` in CI, and the shift simulation of
       ``make check-scan``
     - 16 chains, 14,172 flops, every chain shifts
   * - No control output unknown after reset
     - ``make check-xprop``
     - 11 outputs known in every cycle after reset
   * - Every write-back within 8 cycles at full rate
     - ``make check-writeback``
     - 25,600 write-backs, at most 5 cycles in each of the ten banks
   * - Resets from a random start state
     - ``make check-reset-start``
     - ``reset_min`` from three random starts and all ones, no mismatch
   * - Clock skew, insertion delay, skew between the domains at the
       crossing registers, clock-path slew
     - ``flow/check_clocks.tcl``
     - skew 40.4 ps and insertion 306 ps mean for ``clk`` at SS,
       ``axil_clk`` 38.6 ps after ``clk`` at the crossing registers at SS
       and 15.9 ps at FF, worst slew at any pin of the trees 38.1 ps at TT
       and 44.5 ps at SS, at an SRAM clock pin 20.6 ps at TT (the script
       holds every pin to 60 ps at TT)
   * - Timing with wires on the reserved M7 tracks, under the bound for
       switching buses
     - ``make check-coupling``
     - +30.1 ps setup at SS and +3.2 ps hold at FF with the chip wires,
       +30.5 and +2.2 ps with the tracks empty, both modes
   * - Feed points of the IR run match the layout
     - ``make check-feed-points``
     - 319 VDD and 348 VSS crossings

The first whole sign-off ended in SIGNOFF FAIL on two M4 spacing markers
at the abutted ray grid banks, and because ``runs/signoff.csv`` had no
recorded figures yet. The floorplan then left 0.1 um between the banks of
each grid pair, and the second whole run (``runs/signoff-second.rst``)
routed with no marker. The third, from a clean checkout, passed with the IR
drop fed at every M9 pin, and a fourth on halved M8 and M9 pitches passed
too but left bank 6's far SRAM clock pin at 102.3 ps at TT, because that
pin's slew depended on the router's choice of layer.

The closure then fixed each open item at its cause. A short row at the end
of each bank channel takes a clock buffer beside the far SRAM clock pins
(``runs/sram-clock-rows.rst``). Signals stop at M6, so that no wire of ours
runs beside a reserved track, and the ECO stage repairs on the coupling
bound (``runs/coupling-third.rst``). The M8 and M9 pitches were halved and
the IR run is fed where the chip's straps cross ours
(``runs/ir-feed-points.rst``). Every net over 120 um gets repeaters. The
fifth whole run, from a clean checkout beside the locked limits, ended in
SIGNOFF PASS with every project check passing and nothing in the list of
open items (then ``signoff/pending``, now ``tb/pending``). Flat timing across levels is not needed, because the
block has one level.

Speed grades
------------

Release 1.1 adds a 1.2 GHz grade of the same block for the chip's
high-rate camera option. It is built from the same RTL, constraints and
scripts as release 1.0 and differs only in the core clock: ``clk`` is
833 ps and ``axil_clk``, still ``clk`` divided by two, 1,666 ps. Scan shift
stays at 10 ns. The grade has its own design file
(``designs/tce_1200.json``), sign-off configuration
(``signoff/tce_1200.toml``, on the locked ``signoff/tce_1200.limits.toml``)
and build folder (``build/tce_1200``), and ``make GRADE=1200`` builds it.
The SDC reads the core period from ``TCE_CLK_PERIOD_PS``, which the
Makefile takes from the design file and each sign-off mode sets in its
``vars``. The AXI4-Lite period and the reset pins' bound are twice the core
period in both grades.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0 (``tce``)
     - 1.2 GHz grade (``tce_1200``)
   * - ``clk`` period
     - 943 ps
     - 833 ps
   * - ``axil_clk`` period
     - 1,886 ps
     - 1,666 ps
   * - Reset pins' bound
     - 1,886 ps
     - 1,666 ps
   * - Pixel stream, left inside after 470 ps and setup uncertainty
     - 445 ps
     - 335 ps
   * - Point stream, left inside after 425 ps and setup uncertainty
     - 490 ps
     - 380 ps
   * - AXI4-Lite, left inside after 755 ps and setup uncertainty
     - 1,103 ps
     - 883 ps
   * - Macro power for the IR run, 256-word and 2048x39 macros
     - 2.5 and 3.5 mW
     - 2.84 and 3.97 mW

The port budgets are the chip's own delays and stay absolute, so the grade
has 110 ps less inside the block on every stream port. The stream ports
are registered at the pins, and the grade's port paths still close with
+43.7 ps at SS.

The grade must drop into the place of a 1.0 instance. Die, macros,
tracks, straps and feed points follow from the floorplan scripts, which
the two grades share. The pins do not: the pin placer orders them by the
netlist, and the grade's first layout had 228 of its 357 signal pins on
other tracks. Both grades therefore place every pin from
``flow/pins.csv``, the pins of release 1.0's floorplan, written by
``flow/pin_plan.py``. ``make check-dropin`` holds the grade's LEF abstract
(die, pins with their shapes, obstructions) and its feed points to
release 1.0's.

Timing closed by physical means, with no RTL change. Synthesis at 833 ps
uses more LVT and SLVT by itself (14.1% SLVT against 8.5%), and the final
layout has 16.7% SLVT, well inside the 32% limit. The class that limits
the grade is the bank buses under the coupling bound for switching
neighbours. With coupling counted twice, the bank write-data fan-out lost
about 180 ps, which 1.0's period absorbed and the grade's did not. The
grade's repairs before routing therefore see signal wires at 1.5 times the
kit's capacitance, the late share of coupling on long nets, and the bound
then closes with +2.5 ps of setup and +1.0 ps of hold. With the coupling
grounded, the ports (+43.7 ps) and the reciprocal multipliers (+51.1 ps)
are the closest classes (``runs/grade-1200-first.rst``,
``runs/grade-1200-signoff.rst``).

Every project check runs for both grades. Each timing check prints the
``clk`` period that it timed and fails unless it equals the
configuration's, and the proof and the checks inside the design build the
RTL, include folders and defines of the grade's design file.

Revision 3
----------

Revision 3 lays out revision 2's netlist again on the same floorplan, with
two changes to the layout only. ``make REVISION=rev3`` builds it for
either grade, and ``doc/rev3.rst`` gives the figures.

The SRAM clocks arrive early by design. Each SRAM clock gate stands beside
an SRAM clock root, a BUFx12 on the ``clk`` port net beside the register
tree's root, and drives a chain of one to eight buffers of its own out to
the mouth of its macros' pin channel, so that the chain switches only when
its macros are enabled. The tree stage chooses the length and cell of each
chain so that every macro's clock arrives inside a window
ahead of the registers' mean arrival, at SS and at FF
(``rev3/sram_window.tsv``, derived in ``runs/rev3-analysis.rst``). The
late edge of the window is where hold into the macro still keeps the
tree stage's 10 ps repair margin and a final 3 ps, with derate and
coupling on the branch; the early edge is where the read paths still meet
hold. Where the farthest banks can't be early enough, one to four tree
buffers delay the register tree's root. The tree stage and the routed
layout's repair, on extracted wires, both stop if a macro's clock falls
outside its window.

Spare cells stand on a square grid of 20 um pitch, counted from the
core's south-west corner, at every point that falls on an ordinary row
clear of the macros, their halos, the channel rows and the blockages: 98
groups, each within 5 um of its point. A group holds two INVx2, a BUFx4,
two NAND2xp33, two NOR2xp33, an AND2x2, an OR2x2, an AO21x1, an OA21x2, an
XOR2xp5 and two SDFHx1, all RVT, with a TIELOx1 that ties every input.
Together they are 1,470 cells and 168.6 um2, 1.6% of the standard-cell
area, and every logic cell has a group within 22 um. The gates and ties are
dont_touch and every spare is locked in place. The flops are ordinary
sinks of the nearest ungated leaf of ``clk``, taken off the clock while
the trees are built, with their data and scan pins tied, and they stay off
the scan chains. Their names start with ``spare_`` and give the group's
column and row, and ``make spare-list`` writes them for the hand-off.

RTL freeze
----------

The RTL is frozen as of commit 764fe50, the RTL that the whole sign-off run
simulated, proved and compared. The outline is frozen with it at a die of
318.22 x 239.76 um (76,297 um2). The specification's limits file
(``signoff/tce.limits.toml``) holds it as a goal of at most 76,300 um2.
A later RTL change needs a reason from a report, a review or a failing
test, and is recorded with that reason.

Known weaknesses
----------------

These are known and left as they are. Each names the case that shows it.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Weakness
     - Case that shows it
     - Effect
   * - A flush leaves its debt behind when the pipeline empties
     - A flush that starts while entries are inside reloads its count of
       31 owed advances in every cycle until the last entry leaves, and
       the count then stays at 31. The next entries after an idle flush
       are moved by owed advances, with holes between them
       (``runs/release-2.1-rtl.rst``).
     - The first points after an idle flush can leave with gaps that a
       packed pipeline would not have. Both engines of the point timing
       check do it, and no rule of the interface is broken.
   * - The staging buffer of the peak queue is large
     - It holds 32 pairs, 2,496 flops, so that the ingest can admit line
       words at full rate while reads take the macro first. The placer
       put its flops beside the queue and moved ridge and accumulate logic
       between the bank rows, where global routing overflowed in 418
       places against 199 on release 2.0.
     - In some rounds the routed repair's reroute of the repaired nets
       leaves shorts on M6 over the south banks even after its retries,
       and the whole layout is then routed again, which moves the
       coupling bound by tens of ps: rounds 2 and 5 of seven on
       ``tce_rev2``, rounds 2 and 4 of six on the grade in run
       release-2.1b (``runs/release-2.1b.rst``). In run release-2.2 the
       repair met every figure in round 2 on ``tce_rev2`` and in round 4
       on the grade.
   * - The hand-off Liberty views read the reset paths short
     - ``make check-liberty`` on release 2.3 (run release-2.3): the
       reset group's setup slack reads 404.6 ps through the 1.2 GHz
       grade's SS view against 121.3 ps flat, and 426.8 against 156.0 ps
       on ``tce_rev2``.
     - A chip that times the reset pins through the Liberty views sees
       the gated ports fall about 271 to 283 ps sooner than they do. The
       integration notes say so.
   * - Releases 1.0 to 2.1 are not offered for use
     - Release 2.1 keeps PS-5, releases 1.0 to 2.0 also PS-1, PS-2 and
       PS-4, and releases 1.0 and 1.1 PS-3 (``doc/design_review.rst``).
     - Releases 1.0 to 2.0 were last rebuilt to their hashes at commit
       a261259, and release 2.1 was built at commit 4ba7458. At the
       current commit only the netlists of releases 1.0 to 1.2 are
       checked.
   * - A stall that fills the peak queue's macro moves the queue's input
     - Once the macro holds 2,048 pairs the ingest holds the input back
       until reads free a place, so the pairs' arrival, and with it the
       idle flush, then follow ``m_pt_tready``. That takes about 4,096
       cycles of stall, and every later beat's ``s(k)`` counts them. A
       probe that compared both engines' queue writes saw them differ
       only from a macro count of 2,047 on (``dense_second`` and
       ``dense_third`` with the random and waiting consumers, run
       release-2.3).
     - No run broke the stall rule after a full macro, but no bound on
       what a cancelled flush costs there has been proved.
   * - The drain rule of the point timing bench fails with a consumer that
       is mostly stalled
     - ``m_pt_tready`` in random runs of 1 to 40 cycles, high 30% of the
       time, on peaks every 50 pixels in all four line frames, seed 1:
       ``m_pt_tvalid`` is low in 5 of the 168 cycles with ``m_pt_tready``
       high in which the rule applies, with the oldest pair waiting 127
       cycles, and in 10 of 23 such cycles on the ``gap_stall`` scene with
       seed 3. The ``random`` pattern's own consumer, high 70% of the
       time, fails it too with seeds 2 and 3 (1 of 286 and 4 of 15
       cycles). Each of these fails the same way on release 2.1's count
       or on release 2.2's sources and on the current ones (run
       release-2.3). The runs were made outside the committed patterns,
       which use seed 1.
     - No rule of the interface specification is broken in these runs.
       Whether the drain rule is too strict after long stalls or the
       engine leaves a hole was not found.
   * - ``sparse_random`` does not show PS-5
     - With a peak every 50 pixels pairs reach the queue every 25 cycles,
       under the 29 after which the flush starts, so neither engine
       flushes inside the frame. The pattern passes with release 2.1's
       count for every seed tried (1 to 24), and no random consumer that
       was tried made that count fail on sparse scenes without a
       hand-picked seed.
     - PS-5 is covered by ``gap_stall`` and its sweep only.
   * - ECO 1's five new registers hang on one clock leaf
     - The layout stage connects each new register to the leaf net of the
       nearest released register and routes the branch to it. The leaf's
       wire now runs about 100 um (``runs/eco1-signoff.rst``).
     - Clock slew at the new registers' pins is 45.3 ps at TT on
       ``tce_eco1`` and 55.2 ps on ``tce_1200_eco1`` by sign-off (45.8
       and 54.8 ps by ``make check-clocks``), against the 60 ps limit and
       24 to 28 ps at the other registers.
   * - ECO 1 lengthens one scan chain in each ECO layout, not the same one
     - The stage stitches the new registers ahead of the nearest released
       scan flop on their clock leaf, which lies in another chain on each
       layout: chain 7 grows from 938 to 943 flops on ``tce_eco1``, and
       chain 8 from 939 to 944 on ``tce_1200_eco1``.
     - The chip's test program needs each ECO layout's own chain list,
       and the two ECO layouts are not drop-ins of each other for scan.
       ``doc/eco1_integration.rst`` gives each one's changed chain.
   * - The stall rule counts every stall since reset
     - ``s(k)`` in the interface's stall rule grows with each stall, so an
       early harmless stall covers a later loss. The point timing check
       runs its frame-end drops first for that reason, and its random
       pattern (seed 1) passes on the released RTL.
     - A loss that follows long stalls can pass the check unseen.
   * - Mutant survivors 19, 27 and 91
     - ``runs/mutants.rst``: a stuck bit of the normalized reciprocal, a
       partial-sum bit that the multiply drops, and a state compare that
       only a request drop shorter than any reset can reach
     - Argued to be unobservable, not proved. The command's proofs time
       out, so they stay listed as survivors.
   * - Mutant survivor 92 of release 2.3's draw
     - ``runs/mutants.rst``: every waiting write ahead of reads in the
       peak queue's store survives the locked bench. The point timing
       check's ``dense_second`` catches it in a planted copy by one cycle
       of the drain rule (``make REVISION=rev2
       rev2-point-stream-writes-first``).
     - A small change of timing elsewhere could hide the fault from that
       pattern. No stronger input has been made.
   * - Figures that rest on the SRAMs' typical-only views
     - The kit gives the macros one Liberty view. Sign-off derates it by
       10% at SS and FF, and the IR run counts the specification's macro
       powers.
     - Setup and hold at the SRAM pins, the SRAM clock-to-output paths,
       the macros' share of power and IR drop, and every Liberty arc of
       the hand-off views through an SRAM are estimates.
   * - The two clock trees no longer meet at one target at the crossing
       registers
     - ``make check-clocks``: ``axil_clk`` arrives 38.6 ps after ``clk``
       at the crossing registers at SS and 15.9 ps at FF on the final
       layout, against 18.1 and 7.2 ps before. The ECO stage has no delay
       buffer left to take out.
     - Every path between the domains is timed and meets setup and hold
       with the chip's skew allowance. The margin on those paths is that
       much smaller.
   * - Thin hold margin under the coupling bound
     - ``make check-coupling``: 2.2 ps at FF with the tracks empty and
       every coupling dropped on early paths (``runs/coupling-third.rst``)
     - A later change of the routes can bring misses back. The ECO stage
       repairs them and the check shows them.
   * - Capacitance to the chip's wires is taken as grounded
     - The extraction lumps the capacitance between our M6 wires and the
       chip's M7 wires to ground, so the bound does not double it on late
       paths.
     - Setup under the bound is optimistic by about the difference between
       the grounded rows with and without the chip wires (0.7 ps).
   * - The hand-off Liberty views read the outputs pessimistically
     - ``make check-liberty``: output groups read 5 to 34 ps worse through
       the SS view than flat, because a Liberty cell can't credit the clock
       path shared with the reference register (``runs/handoff.rst``)
     - The chip sees less margin on the block's outputs than it has. No
       view exists for the ``shift`` mode.
   * - The write-back monitor stands outside the sign-off bench
     - The bench may not reach inside the design, so
       ``make check-writeback`` binds the monitor in a run of its own.
     - The sign-off's bench runs do not print the write-back figure.
   * - The 1.2 GHz grade closes the coupling bound with little margin
     - ``make GRADE=1200 check-coupling``: +2.5 ps of setup at SS with the
       tracks empty and +1.0 ps of hold at FF with the chip wires, on the
       bank buses (``runs/grade-1200-signoff.rst``)
     - A change of the grade's routes can bring misses back. Its repairs
       before routing estimate signal wires at 1.5 times the kit's
       capacitance, a factor taken from one routed layout.
   * - Two bank write-data nets of the 1.2 GHz grade's releases run over
       150 um
     - ``make GRADE=1200 bus-report``: nets into banks 5 and 6 of 173.4
       and 169.8 um, with 186 and 168 ps of slew at SS. The routed
       layout's hold repair put their hold cells at the pin channel's
       mouth, and the repair behind it did not bound wire length. Revision
       2 bounds it and has none (``runs/rev2-layout-first.rst``).
     - Their paths meet timing, but the grade's releases miss the 150 um
       that release 1.0 keeps on every bus net.
   * - The 1.2 GHz grade's release clock trees are larger than release
       1.0's
     - 752 tree buffers against 578, and 365.7 ps of mean ``clk``
       insertion at SS against 306.0 ps, on both of the grade's release
       layouts. The tree builder prices trunks by the layers' RC, which the
       grade scales by 1.5 for its repairs. Revision 2 builds the trees on
       the kit's RC: 647 buffers and 309.8 ps by sign-off.
     - More clock power and more on-chip variation on the clock paths of
       the released grade. The revision's grade has 52.2 ps of register
       skew against 39.7 ps.
   * - Revision 2 of the grade clocks five banks later than the ungated
       hook-up would
     - ``build/tce_1200_rev2/flow/reports/5_1_cts_sram_gates.rpt``: the
       gates of banks 5 to 9 stay at the leaf net, since feeds further up
       left more than 50 ps of slew at the gate, and their clocks arrive
       21 ps late at SS and 13 ps at FF. The pairs take the mean of their
       two macros' targets.
     - The grade's tree stage puts in 5,117 hold buffers against the
       release's 4,439.
   * - The grade's revision keeps 0.5 ps of hold under the coupling bound
     - ``make GRADE=1200 REVISION=rev2 check-coupling``: +0.5 ps at FF
       with the tracks empty, against +1.8 ps on ``tce_1200_eco1``
       (run release-2.0). The routed repair buffers only the ends that
       miss the bound, so it stops just above zero.
     - A later change of the routes can bring misses back. The repair
       stage repairs them and the check shows them.
   * - The coupling check picks the port budgets' register otherwise than
       the sign-off and the hand-off SDC
     - The checks read the SDC before any parasitics, the sign-off and
       ``flow/write_sdc.tcl`` after them, and ``at_mean_arrival`` picks its
       register with what is loaded. Timed with the sign-off's pick, the
       grade's release layouts miss the bound's setup at SS with the tracks
       empty, ``tce_1200`` by 1.5 ps and ``tce_1200_eco1`` by 1.2 ps; the
       other layouts pass (``runs/rev2-coupling-budgets.rst``).
     - The bound's setup margin of the released grade depends on the
       register that the chip's SDC names. The revisions pass with either
       pick, and their routed repair keeps the checks' budgets.
   * - The layout stages do not compare the period they build with
     - The flow's stages read the grade's SDC but, unlike the checks, do
       not print or compare the ``clk`` period.
     - A layout built with the wrong ``TCE_CLK_PERIOD_PS`` would only show
       at the checks and the sign-off, which compare it.
   * - Synthesis and the equivalence check ignore the design file's defines
     - Today no grade sets a define. The simulation checks and the proof
       take them from the design file, synthesis and equivalence do not.
     - A grade that sets parameters through defines would be synthesized
       and compared with the defaults.
   * - The drop-in check compares the LEF abstract and the feed points only
     - ``make check-dropin`` reads no GDS, Liberty or DEF. A diff of the
       macro lines of the two final DEFs shows the 18 macros at the same
       places and orientations.
     - A difference that the abstract doesn't show, such as a GDS shape
       outside the outline, would pass it.
   * - Revision 3's early SRAM clocks move hold onto the reads
     - The SRAM branches start at the port, so a read path and a path into
       an SRAM share no clock path with their registers beyond the port,
       and the derates and the coupling bound count on the whole of both
       trees. The reads' hold at SS, which the macros' typical-only view
       leaves at the same clock-to-output as at FF, is then the early edge
       of every window, and after routing some reads need hold buffers:
       337 on ``tce_rev3`` and 650 on ``tce_1200_rev3`` follow a macro's
       read output (``runs/rev3-layout-first.rst``).
     - Both layouts miss the target for hold buffers in all (2,491 against
       2,347 and 4,274 against 3,851), and ``make check-hold-targets``
       fails on both. The hold buffers that serve SRAM inputs fell from
       3,570 to 66 and from 4,648 to 184.
   * - Spare flops count in sign-off's register skew
     - The 196 spare flops hang on the nearest ungated leaf net after the
       trees are built, 13 groups of them through a BUFx4, so they arrive
       up to about 70 ps from the registers' mean at SS. The flow's own
       clock reports leave them out, sign-off's ``clock_skew_ns`` does
       not.
     - Sign-off's skew figure of revision 3 is not comparable with
       revision 2's; the flow's register skew is.
   * - Revision 3's spare flops and tree cost clock power
     - The spare flops' clock pins and wires sit on the leaf nets, and the
       register tree takes delay buffers at its root. With the SRAM clock
       gates at the head of their branches the branches themselves switch
       only when their macros are enabled.
     - ``tce_1200_rev3`` draws 73.90 mW against its ``power_mw`` goal of
       73.53 mW; ``tce_rev3`` meets its goal by 0.01 mW
       (``runs/rev3-signoff-first.rst``).
