Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second time by reading the plan against
the requirements. Each row is a fault that was shown with a concrete case.
The first twelve come from the first review, the next five from the second.
The SG rows come from a review of the 1.2 GHz grade's plan against its
budgets, and SG-5 from the grade's first drop-in check. EC-0 is the
functional change of ECO 1, and EC-1 to EC-5 come from a review of the
ECO's plan. R2-0 is the change of revision 2, and RV-1 to RV-5 come from a
review of its plan. R3-0 is the change of revision 3, and ES-1 to ES-5 come
from a review of its plan. PS-1 to PS-4 are faults of the point stream and
of the reset gating that the point timing check and a reading of the
constraints showed in releases 1.0 to 2.0, and release 2.1 mends them.
PS-5 and PS-6 are faults of the idle flush that the point timing check
showed in releases 2.1 and 2.2, and releases 2.2 and 2.3 mend them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A line frame alternating 300 and 100 counts gives a pair of peaks
       every cycle, while the triangulation takes a pair every second
       cycle. The staging in front of the single-port queue grows until
       peaks are lost.
     - high
     - A word is admitted only while the staging in front of the macro
       has room for the packer's pair and two pairs for every word still
       in flight. Reads take every slot but the write turns, so the
       points keep their rate (PS-1). Dense textures slow the input
       instead.
     - bench runs ``dense`` (output high, then held) and ``queue``; the
       queue overflow assertion in ``tce_peak_queue``
   * - DR-2
     - ``axil_rst_n`` falls just after an edge while ``awready`` is high,
       so the master's write completes into a slave that is being
       cleared and never gets ``bvalid``. The pixel and point handshakes
       have the same window.
     - high
     - Each domain's synchronized reset gates that domain's valid and
       ready outputs. Accesses are held off while ``clk`` logic is in
       reset, and one already accepted answers SLVERR.
     - bench runs ``reset_core``, ``reset_axil`` and ``reset_min``, item by
       item in `Reset rules`_
   * - DR-3
     - Blocking each reserved M7 wire with its spacing (96 nm) leaves no
       usable M7 track and no room for a VIA67 or VIA78 landing, and the
       abstract's wide obstructions keep the chip off its own tracks.
     - high
     - Only the reserved wire's own 32 nm footprint is blocked. Every M7
       shape of ours, landings included, is a 32 nm wire on an own track,
       and the abstract draws its obstruction as 32 nm strips on our
       tracks.
     - ``flow/check_floorplan.py`` on the placed layout and
       ``make check-tracks`` on the final DEF and GDS, each seen to fail on
       a layout with a shape on a reserved track; ``make check-abstract``
       and ``make trial-route`` on the hand-off abstract
       (``runs/handoff.rst``)
   * - DR-4
     - White 1,000 and black 900 give a threshold of 950, which a 6-bit
       threshold in 64-count steps truncates to 896, so the black level
       slices as 1.
     - medium
     - A 7-bit threshold in 32-count steps, rounded to nearest, with zero
       as the invalid flag, and ``MIN_CONTRAST`` at least 64.
     - bench run ``threshold`` and the reference model's self-checks
   * - DR-5
     - With the output held through the last line frame, about 2,048
       peaks of stripe ``s`` are still queued when stripe ``s + 1``
       starts, and a single first-row register would shift them four
       rows.
     - medium
     - Two base-row slots chosen by stripe parity, which every queue entry
       carries.
     - bench run ``stripes``
   * - DR-6
     - The last peak of a line frame may leave long before the frame's last
       beat shows that it was the last, and a frame without any peak gives
       no ``m_pt_tlast``.
     - medium
     - The packer holds its newest peak until the next one or the frame's
       end and marks the last. A frame without a peak sends one beat
       flagged as carrying no point.
     - bench run ``empty``
   * - DR-7
     - Pairing only within a beat puts one peak in each queue word at the
       nominal spacing, so the drain gives 0.5 points per cycle.
     - medium
     - The packer pairs consecutive peaks across beats.
     - bench run ``workload`` (``FIGURE points_per_cycle``, locked goal)
   * - DR-8
     - "Each read is written back within eight cycles" fires in the first
       line frame, which only reads.
     - medium
     - The properties are stated by frame type: black and Gray frames
       write back within eight cycles, the white frame writes without
       reading, and line frames write nothing.
     - assertions in ``tce_accum``, active in every bench run, and the
       unbounded proof ``make formal`` (``formal/tce_accum.sby``)
   * - DR-9
     - A ``tuser`` six beats into a Gray frame that restarts the count
       makes bank 0 read in the cycle when its earlier word is written.
     - medium
     - The engine's own count decides where frames end. A misplaced
       marker only sets a sticky error flag. An assertion checks that no
       bank reads and writes in one cycle.
     - bench run ``framing``, the bank assertion in ``tce_accum`` and
       ``make formal``
   * - DR-10
     - Both clocks are created on ports with edges at 0, so a crossing
       closed with 5 ps of hold fails when the chip delivers ``axil_clk``
       15 ps late, and the two trees differ by far more inside the block.
     - medium
     - The chip's pin-to-pin skew is an inter-clock uncertainty in the
       SDC in both directions, stated again in the integration notes. Both
       trees are built to one insertion target at the crossing registers.
     - the SDC, ``make check-clocks`` (the arrival of both clocks at the
       crossing registers at every corner) and sign-off timing of both
       modes
   * - DR-11
     - The north edge of a 313 um core can't hold five banks, the plane
       table turned, a grid bank, the AXI4-Lite gap and four 14 um pin
       channels.
     - medium
     - The floorplan gives the macro rows with coordinates, narrow pin
       channels hold no cells, and the outline is sized from footprints.
       The second review then withdrew the turned macros (R2-2).
     - ``flow/floorplan.tcl`` and ``flow/check_floorplan.py`` in CI
   * - DR-12
     - The cell ceiling of 100,000 lets a netlist of 150,000 cells pass the
       size check.
     - medium
     - None. The ceiling is twice the estimate, because synthesis settings
       alone move the count by half. The first synthesis count is
       recorded and the plan corrected from it.
     - ``runs/synth-first.rst`` and the ``size`` check
   * - R2-1
     - Sparse scene, output held low. Stripe 1 adds only 200 pairs, so the
       queue never stalls the input, and the first beat of stripe 2
       overwrites base-row slot 0 while stripe 0's points are still
       queued. They come out eight rows off, with no error.
     - high
     - The first beat of stripe ``s`` waits until the triangulation has
       taken the last entry of stripe ``s - 2`` past its base-row stage.
     - bench run ``stripes`` (three stripes, output held across the
       boundary)
   * - R2-2
     - The plan turned the four 2048x39 macros by 90 degrees, which a
       FinFET process doesn't allow. An abstract macro has no transistors
       to check, so placement, DRC and LVS would still pass.
     - high
     - Every macro is placed in R0, R180, MX or MY only. The floorplan was
       redone with the tall macros upright before the outline was frozen.
     - ``flow/check_floorplan.py`` checks orientation in CI
   * - R2-3
     - Each of our M7 tracks has a reserved track as a neighbour at 32 nm,
       which is empty in the block's extraction but carries switching DRAM
       buses on the chip.
     - medium
     - Signals and clocks stop at M6, so no wire of ours runs beside a
       reserved track, and the ECO stage repairs on a bound for switching
       buses (every coupling doubled on late paths and dropped on early
       ones) with a wire on every reserved track and with the tracks
       empty. ``make check-coupling`` fails on either bound. It passes
       with +30.1 ps of setup and +2.2 ps of hold in both modes.
     - ``make check-coupling`` in run signoff-fifth,
       ``runs/coupling-third.rst``
   * - R2-4
     - ``rst_n`` alone in mid-stripe restarts the count at white, beat 0,
       while the DMA goes on, and the stream stays misaligned for good.
     - high
     - After ``rst_n`` the input stays stopped until software sets
       ``RUN``, and software restarts its DMA at a white frame first.
     - bench run ``reset_core``
   * - R2-5
     - Queue and staging hold 2,046 pairs and the packer one lone peak.
       The frame's last word has four peaks, and the frame end flushes
       the odd one, so three entries are written into two free places.
     - high
     - The admission rule reserves one pair for the packer at all times.
       An assertion checks that the queue never overflows.
     - bench run ``queue`` and the overflow assertion
   * - SG-1
     - The 1.2 GHz grade closes at +5 ps and loses about 10 ps to the chip
       wires. ``check-coupling`` and ``check-clocks`` read the 1.0 SDC and
       ``check-feed-points`` the 1.0 configuration, so the grade is timed
       at 943 ps and passes with about +105 ps.
     - high
     - Every project check takes the grade's SDC, settings and
       configuration, prints the ``clk`` period that it timed and fails
       unless it equals the configuration's (``flow/period.tcl``).
     - ``make check-period-test`` (943 ps timed against the grade's 833 ps
       fails), and the period lines of every check in the grade's
       ``make GRADE=1200 signoff``
   * - SG-2
     - A grade whose extra bank-bus stations put a write-back at 9 cycles
       is still proved and monitored with the default parameters, at 5.
     - high
     - ``make formal``, ``check-writeback``, ``check-xprop`` and
       ``check-reset-start`` build the RTL files, include folders and
       defines of the grade's design file, and run for both grades.
     - ``make formal-test`` (a copy that never writes Gray frames back
       fails the bound), and the four checks with ``GRADE=1200`` in CI
   * - SG-3
     - The lock holds the grade's limits, so a clone of release 1.0
       (60b7a73) beside it fails ``lock`` for a missing file.
     - medium
     - Release 1.0 is signed off again from the release 1.1 commit with no
       grade selected, and the release note says that 60b7a73 is older
       than the grade's lock.
     - ``make signoff`` from a clean checkout of release 1.1
       (``runs/release-1.1.rst``)
   * - SG-4
     - The reset pins are bounded at 1,886 ps, one AXI4-Lite cycle of 1.0,
       which the grade's 1,666 ps AXI4-Lite cycle doesn't fit.
     - medium
     - The bound is two core periods in the SDC of both grades, 1,886 ps
       and 1,666 ps, and the integration tables are generated for each.
     - sign-off's ``max_delays_ns`` (8.886 and 8.666 with the scan shift
       bound) and the grade's budgets table in ``doc/integration.rst``
   * - SG-5
     - The pin placer spreads the pins by the netlist, and the grade's
       netlist put 228 of its 357 signal pins on other tracks than 1.0's,
       so the grade was no drop-in.
     - high
     - Both grades place every pin from ``flow/pins.csv``, 1.0's
       floorplan pins, and ``make check-dropin`` compares the grade's
       abstract and feed points with 1.0's.
     - ``make check-dropin`` and ``make check-dropin-test`` (a pin moved by
       one M5 track fails)
   * - EC-0
     - A consumer holds ``m_pt_tready`` low while ``m_pt_tvalid`` is low
       across a line frame's end. The frame's flush runs, the first point
       out becomes a stall, and the next frame's first entry ends the
       flush. The entries left inside then move only with new input, and
       the frame's last points come up to 14 cycles later than the stall
       accounts for.
     - medium
     - ECO 1 (``eco/eco1/rtl-1-flush-until-out.patch``). A flush, once
       started, owes every entry then inside the advances that take it
       out, and new input no longer ends it. Five new registers count the
       advances owed. Releases 1.0 and 1.1 keep the fault.
     - ``make check-point-timing`` on the patched copy, and
       ``make check-point-timing-released`` (``runs/point-timing-released.rst``)
   * - EC-1
     - A rule of the form "no cycle without a point while one is inside"
       fails on the workload, since the pipeline holds about 31 entries
       while a line frame delivers one every two or three cycles, and it
       can't be seen at the ports. A fix that flushes only while
       ``m_pt_tready`` is high passes every pattern that ends in a release,
       yet makes ``m_pt_tvalid`` wait for ``m_pt_tready``.
     - high
     - The interface states a stall rule against a run with
       ``m_pt_tready`` held high, and a presentation rule that bounds the
       cycles with ``m_pt_tvalid`` low before a frame's last point.
     - ``make check-point-timing``, and ``make check-point-timing-test``
       (a copy that flushes only while ``m_pt_tready`` is high fails the
       presentation rule with a consumer that waits for ``m_pt_tvalid``)
   * - EC-2
     - The release's timing ECO stage (``flow/eco.tcl``) routes every clock
       net with M7 wire again and repairs the whole block, which moves and
       resizes start cells and costs the grade its 1.0 ps of hold margin
       under the coupling bound.
     - high
     - A separate layout stage, ``eco/layout.tcl``, places the patch's cells
       with every other cell locked, routes only the nets that the patch
       touches and stops if a start cell moved.
     - the empty-patch run (``runs/eco1-empty-patch.rst``), ``make
       eco-layout-test`` and the ``frozen`` check of both ECO
       configurations
   * - EC-3
     - A parameter in ``rtl/`` or a change to the synthesis or flow scripts
       resynthesizes and lays out both releases again, and a configuration
       name that ``flow/settings.tcl`` doesn't know stops the flow.
     - high
     - The RTL and test changes are patches that make applies to copies
       under ``build/eco1``. ``rtl/``, ``tools/``, the constraints and the
       released flow scripts stay as they are, and the ECO's layout stage
       runs with the release's configuration name.
     - ``make check-release-hashes``, which ``make signoff`` runs for each
       release, holds its synthesized netlist and final DEF to release
       1.1's SHA-256 (``eco/release-1.1.sha256``);
       ``check-release-hashes-test`` fails on a changed hash; both
       releases passed it in run release-1.2 (``runs/release-1.2.rst``)
   * - EC-4
     - Copying whole synthesized cones removes the repeaters of the
       grade's 205.3 um hop from the pair flags into the grid enables
       (the enables are ``advance_next & ...``), and leaves nets over
       120 um and cells that the patch report doesn't list.
     - high
     - The patch script cuts each copied cone at released nets whose
       function is unchanged, prefers the nets that fed the old cone, and
       refuses a patch that would remove a flow buffer on an unchanged
       function.
     - the patch report, ``make check-eco-patch-test`` and the bus report
       of both ECO layouts
   * - EC-5
     - CI took 21 minutes at release 1.1 with runs beside it, and the ECO
       adds to it.
     - medium
     - CI runs the point timing check and the locked bench on the patched
       copy once, and the ECO configurations' lock, and skips steps that
       repeat the same work on identical RTL.
     - the CI timing on an idle machine (``runs/ci-eco1.rst``, 12.3
       minutes; ``runs/ci-release-1.2.rst``, 11.7 minutes)
   * - R2-0
     - Every SRAM's ``clk`` pin is driven in every cycle, and the kit's
       SRAM views charge 2.690 pJ on every cycle whether ``ce_in`` is high
       or not: 51.35 mW at 943 ps and 58.13 mW at 833 ps, while each macro
       is enabled in 4.4 to 6.9% of the workload's cycles.
     - medium
     - Revision 2 puts a clock gate wrapper (``tce_clock_gate``, the
       kit's ICG cell) in front of every SRAM, enabled by the registered
       signal that drives its ``ce_in``, as a patch over ECO 1's RTL
       (``rev2/``).
     - ``make check-sram-clock`` and ``make check-sram-gates``
       (``runs/rev2-sram-clock-checks.rst``); the prediction in
       ``runs/rev2-power-prediction.rst`` and the ``power_mw`` goal
   * - RV-1
     - The clock tree stage disconnects every macro's ``clk`` pin and hooks
       it back onto the tree through its own buffer, so on the revision's
       netlist it would take the gates out of the SRAM clock paths while
       the RTL-level check passes.
     - high
     - The stage takes a gated SRAM's gate off the clock instead, and
       hooks the gate's clock input onto the tree, with the gate driving
       the SRAM's buffer.
     - ``make check-sram-gates`` on the final netlist, which fails on both
       releases' final netlists (``runs/rev2-sram-clock-checks.rst``)
   * - RV-2
     - ICGx1 gives about 200 ps of slew into a macro pin, and a gate in
       front of the SRAM adds 15 to 30 ps to its clock, which the SRAM
       input paths can't take without hold cells on hundreds of pins.
     - high
     - The gate drives the SRAM's channel-mouth buffer. It is fed as far
       up the tree as brings each SRAM's arrival at SS and FF closest to
       that of the ungated hook-up, in one of three sizes, with its slew
       held to the tree's target.
     - ``build/CONFIG/flow/reports/5_1_cts_sram_gates.rpt`` at the clock
       tree stage (``runs/rev2-layout-first.rst``)
   * - RV-3
     - Half of the macro power is the locked ``macro_mw`` adder, which
       gating can't move, so a prediction that scales each macro's whole
       figure by its duty comes out about 24 mW too low.
     - medium
     - Each macro's figure is split into clk pin energy, other pins,
       leakage and the adder, and only the clk pin energy is scaled.
     - ``rev2/power_breakdown.py``, whose parts must add up to the
       reported figures (``runs/rev2-power-prediction.rst``)
   * - RV-4
     - The hash list held only the two releases, so a change to a shared
       script could alter the shipped ECO 1 layouts while every check
       passes.
     - medium
     - ``eco/release-1.1.sha256`` also holds the ECO 1 layouts'
       netlists and final DEFs, and ``check-release-hashes`` compares the
       ECO layout of its grade.
     - ``make check-release-hashes`` for both grades
       (``runs/rev2-layout-first.rst``)
   * - RV-5
     - CI never synthesized or placed the revision, and adding its steps
       beside the releases' would take CI past 20 minutes.
     - medium
     - CI runs synthesis, the flow through scan stitching with its checks,
       the scan shift, equivalence, the SRAM gate check and the early
       sign-off on the two revision configurations in place of the
       releases', and holds the releases and ECO layouts by their
       synthesized netlists (``make check-release-netlists``).
     - the CI timing on an idle machine (``runs/ci-rev2.rst``)
   * - R3-0
     - The tree delivers the SRAM clocks at about the registers' mean
       arrival, while every SRAM input asks for 50 ps of hold: 3,570 of
       ``tce_rev2``'s 5,624 hold buffers and 4,648 of ``tce_1200_rev2``'s
       8,069 serve SRAM inputs. The layouts also carry no spare cells, so
       a fault found after the base layers would need every mask again.
     - medium
     - Revision 3 lays out revision 2's netlist again with every SRAM
       clock gate beside an SRAM clock root at the port, driving a buffer
       chain of its own out to its macros, timed into a window ahead of
       the registers, and with 98 groups of spare cells on a 20 um grid.
     - ``runs/rev3-analysis.rst``; ``make check-hold-targets`` and ``make
       check-spares`` in revision 3's sign-off
   * - ES-1
     - The shortest launch paths read on revision 2's final layouts already
       carry their hold buffers, since the tree stage repairs hold before
       it saves, so the window would ask for no advance and the prediction
       would be empty.
     - high
     - The paths are read on a scratch run of revision 2's tree stage
       stopped ahead of its setup repair, which on this router also
       repairs hold, so they carry no hold buffer at all.
     - ``make REVISION=rev3 rev3-sram-paths`` (``rev3/sram_paths.tcl``,
       ``runs/rev3-analysis.rst``)
   * - ES-2
     - A window whose hold edge holds only the library's 50 ps and 8 ps of
       uncertainty still gets buffers from the tree stage's 10 ps repair
       margin, leaves out derate and coupling on the SRAM branch, and is
       checked only on estimated wires, while routing moves the trees.
     - high
     - The late edge also takes the 10 ps repair margin, the 3 ps final
       margin, 5% derate on the branch and the coupling bound's shift
       measured on revision 2's routed layout. The routed layout's repair
       checks every SRAM's arrival again on extracted wires and stops
       outside the window, as the tree stage does.
     - ``make REVISION=rev3 sram-window-test``: the tree stage check stops
       on a bank clock delayed by four buffers, and the extracted check on
       the same bank's window moved 200 ps
   * - ES-3
     - Spare flip-flops with a tied clock are unclocked registers for the
       timing checks, a dont_touch flop stops the tree builder, and the
       scan stitcher and both chain checks stop on a scan flop on no
       chain.
     - high
     - Spare flops stay free of dont_touch, are taken off the clock while
       the trees are built and join the nearest leaf that clocks flops
       only; only their data and scan pins are tied. The stitcher and both
       chain checks count the spare prefix apart.
     - ``make check-spares`` and ``make check-spares-test`` (a removed
       spare, an open input, a spare put to use); ``make check-scan``
   * - ES-4
     - A ``cell_area_um2`` goal at revision 2's figure can't hold 1 to 2%
       of spare area, and a goal has no escape, so the release would not
       sign off.
     - medium
     - The goals are revision 2's sign-off figures plus the spares' stated
       count (1,470), area (168.6 um2) and power (0.25 and 0.28 mW).
     - the goals of ``signoff/tce_rev3.toml`` and
       ``signoff/tce_1200_rev3.toml``, from ``runs/rev3-analysis.rst``
   * - ES-5
     - The hash list typed from the plan named the final DEFs as the
       synthesized netlists.
     - medium
     - ``eco/release-1.1.sha256`` gains revision 2's two netlists and two
       final DEFs, each by its path, and revision 3's make signoff
       rebuilds and compares every entry first
       (``check-release-hashes-all``); ``check-rev3-netlist`` holds
       revision 3's synthesis to revision 2's hash.
     - ``make REVISION=rev2 check-release-hashes-test`` and ``make
       REVISION=rev3 check-rev3-netlist-test``, each failing on a changed
       hash
   * - PS-1
     - Line frames with a peak on every third pixel, ``m_pt_tready`` high:
       writes take the queue's macro slot whenever the staging is more
       than half full, so reads get one slot in three, the output gives
       0.66 points per cycle, and ``m_pt_tvalid`` is low in 343 cycles
       after the frame's last pixel before its ``m_pt_tlast`` beat. The
       input is not slowed until the queue is nearly full.
     - high
     - Writes own every second slot while the staging is counted as
       holding a pair, and reads take the others whenever the prefetch
       buffer has a free place. The staging buffer grows to 32 pairs, and
       the ingest admits a line word only while the staging alone, counted
       by those write turns, has room for every pair still on its way.
     - point timing patterns ``dense_third`` and ``dense_second``
       (presentation and drain rules); ``make REVISION=rev2
       rev2-point-stream-unmended`` shows both failing without the mend
   * - PS-2
     - A consumer that takes one beat every second cycle while a flush of
       31 owed advances runs into the next frame's first entries: the
       stall pauses the flush, an advance that a new entry makes anyway
       pays its last owed advance, and beat 4 leaves 3 cycles later than
       the stall rule allows.
     - medium
     - Only advances that no new entry makes pay the flush's debt.
     - point timing pattern ``stall_flush`` (stall rule), failing without
       the mend in ``rev2-point-stream-unmended``
   * - PS-3
     - Releases 1.0 and 1.1 end a flush at the next frame's first entry:
       drops of ``m_pt_tready`` across line frame ends leave 26 beats up
       to 40 cycles late, and with register traffic an empty line frame's
       ``no_point`` beat comes after 155 cycles of ``m_pt_tvalid`` low.
     - medium
     - ECO 1's flush until out, with PS-2's correction, in release 2.1.
       Releases 1.0 to 2.0 are not offered for use.
     - point timing patterns ``frame_end_drop`` (stall rule) and
       ``register_traffic`` (presentation rule); ``make REVISION=rev2
       rev2-point-stream-released`` shows both failing on the released RTL
   * - PS-4
     - ``rst_n`` falls just after a ``clk`` edge while the DMA holds
       ``s_pix_tvalid``. The constraints bounded the reset pins only to
       the synchronizers' clear pins, at two core periods, so nothing
       timed the path through the clear arc and the gating to
       ``s_pix_tready``, which the DMA samples at the next edge.
     - high
     - In the revisions the timer's clear arcs are enabled and each gated
       valid and ready output is bound to one period of its clock less its
       output budget from its reset pin, in the flow and in sign-off.
     - sign-off ``slack`` (setup in ``func``, ``rst_n`` to
       ``s_pix_tready`` and the other gated ports); the final stage's
       ``6_final_reset.rpt``
   * - PS-5
     - Peaks in row 0 of one line frame every 48 pixels with one spacing
       of 88, and ``m_pt_tready`` low in the 80 cycles that end 20 cycles
       after the beat before the gap is accepted. The held output keeps
       the last pair before the gap in the entry stage for 11 cycles, and
       the count of cycles without input, cleared while the entry stage
       holds an entry, misses the gap. No flush starts, the entries inside
       leave only as new pairs push them, and 25 beats are up to 239
       cycles later than the stall rule allows.
     - high
     - The count runs from each pair's arrival in the peak queue, and the
       flush starts after 29 cycles. PS-6's mend keeps the stall from
       moving that arrival.
     - point timing pattern ``gap_stall`` and its sweep over the stall's
       end (stall rule); ``make REVISION=rev2 rev2-point-timing-test``
       shows it failing with the count cleared by the entry stage
   * - PS-6
     - Row 0 of one line frame with a peak on every odd column from 1 to
       1,599, then every 48 pixels from column 1,679, and ``m_pt_tready``
       low in the 40 cycles that start 10 cycles before the beat with
       column 1,599 is accepted with ``m_pt_tready`` high. The ingest
       admitted words by the staging's real free places, which drained
       only in the slots that reads left. The stall stopped the reads,
       the staging drained at full rate, the words after the dense
       stretch were admitted sooner, and the pair after the gap reached
       the queue 22 cycles after the stretch's last one instead of 30.
       No flush started, and 29 beats were up to 289 cycles later than
       the stall rule allows.
     - high
     - Writes own every second slot of the macro while a count of the
       staging's places says it holds a pair, and the ingest admits by
       that count, so pairs reach the queue in the same cycles whatever
       the reads do while the macro has room.
     - point timing pattern ``dense_gap_stall`` and its sweep over the
       stretch's end, the gap and the stall's start (stall rule); ``make
       REVISION=rev2 rev2-point-timing-test`` shows it failing on release
       2.2's sources

Reset rules
-----------

The specification's reset rules are covered as follows. Sign-off allows the
bench twelve runs, so the reset cases are steps of the three reset runs. In
every run a monitor fails any pixel or point handshake while ``rst_n`` is
low and any AXI4-Lite ready or valid while ``axil_rst_n`` is low, and the
assertions in ``tce_accum`` and ``tce_peak_queue`` stay on. The minimum
lengths are those of the interface specification, ``rst_n`` low across four
``clk`` edges and ``axil_rst_n`` across four ``axil_clk`` edges. The
transfer between the clocks is the request that ``tce_axil`` raises on
``axil_clk`` for ``tce_cfg`` on ``clk``, and its acknowledge back.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Rule
     - What the run does
     - Run
   * - ``rst_n`` alone in mid-traffic
     - Pulls ``rst_n`` with a pixel beat and a register write in flight,
       between the address and data of a write, with both streams stalled
       and a read in flight, and with both streams moving and a write
       response held. Each access must be answered as specified. The stripe
       is then restarted at a white frame and every point is compared with
       the model.
     - ``reset_core``
   * - ``axil_rst_n`` alone in mid-traffic
     - Pulls ``axil_rst_n`` in six phases of an access (address alone, data
       alone, both before the response, response waiting, read address,
       read data waiting) while a stripe streams. Each write must take
       effect exactly when its address and data were both accepted, the
       registers are kept, and all 8,056 points of the stripe are compared
       with the model.
     - ``reset_axil``
   * - An access in the first cycle after ``rst_n`` ends
     - Pulls ``rst_n`` at its minimum length six times, rising in either
       half of an ``axil_clk`` cycle, and presents a ``FIRST_ROW`` write on
       the first, second or third ``axil_clk`` edge after the rise, which
       puts one of them in the first cycle after the engine leaves reset.
       Each write must answer OKAY and read back. The first beat of a white
       frame is presented from the first cycle after the engine leaves
       reset and must not be taken while ``RUN`` is 0. The stripe then runs
       from that beat and is compared with the model.
     - ``reset_core``
   * - An access in the first cycle after ``axil_rst_n`` ends
     - The same six resets and writes with ``axil_rst_n`` at its minimum
       length while the stripe streams. The write on the second edge after
       the rise comes in the first cycle after the slave leaves reset.
     - ``reset_axil``
   * - Both resets at minimum length from a random start
     - Holds both pins from power-up for their minimum lengths only, then
       checks the register values, loads and reads the tables, and goes on
       with the two rows below. ``make check-reset-start`` runs it with the design
       started from random flop values under three seeds and from all ones.
     - ``reset_min``, ``make check-reset-start``
   * - Each reset at minimum length, alone and together, from a random
       state in mid-traffic
     - For both resets, then ``axil_rst_n`` alone, then ``rst_n`` alone,
       streams a stripe with gaps and the output ready in 70% of cycles,
       and pulls the resets at a beat, a cycle into a register access and a
       phase of ``clk`` drawn from the run's seed. After ``axil_rst_n``
       alone the same stripe must finish, with every point compared and the
       write's effect checked. After the others the registers must hold
       their reset values, the tables must be kept, and the next stripe is
       compared with the model.
     - ``reset_min``
   * - Each reset at minimum length in each cycle of a transfer between
       the clocks
     - A table write takes 10 ``clk`` cycles from its request to its
       response. ``rst_n``, ``axil_rst_n`` and both are asserted in each of
       the 13 ``clk`` cycles from the request's first cycle to two cycles
       after the response, for a table write and a table read, 78 cases.
       The response and the table word must agree as specified, and a table
       read is presented as soon as the pins are up.
     - ``reset_min``

Each new step was seen to fail once, on a copy of the RTL with one fault:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Fault in the copy
     - Failure
   * - ``awready`` not held low while the engine is in reset
     - ``reset_core``: "a write presented 1 axil_clk edges after rst_n rose
       answered SLVERR"
   * - ``RUN`` reset to 1
     - ``reset_core``: "20 beats taken after rst_n with RUN at 0"
   * - ``s_axil_awready`` and ``s_axil_wready`` gated by the ``axil_rst_n``
       pin instead of the synchronized reset
     - ``reset_axil``: the write on the first edge after the rise never
       finished, and ``FIRST_ROW`` kept its old value
   * - The peak queue's read address without a reset, from a start of zeros
     - ``reset_min``: after both resets in mid-stripe, "every beat accepted,
       but only 6076 of 8056 points came", and 8,056 mismatches in the last
       stripe
   * - The accumulate stage valid bits without a reset, from all ones
     - ``make check-reset-start-test``: BENCH FAIL, with every table write
       refused
