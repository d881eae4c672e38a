First synthesis
===============

The first synthesis of the full RTL, with ``ROWS`` = 4, sets the size from
which the outline is derived. It ran with ``make synth`` on the working tree
over commit 3fc1a16, at the slow corner with LVT, RVT and SLVT cells and the
functional constraints, on 4 threads. The run takes 12 s of wall time, 19 s
of CPU and 750 MB. The RTL changed while the run was repeated, so both runs
are given. The flow placed both netlists.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Standard cells
     - 54,737
     - 54,941
   * - SRAM macros
     - 18
     - 18
   * - Cell area (um2)
     - 8,763.6
     - 8,807.1
   * - Macro area, Liberty (um2)
     - 29,926.7
     - 29,926.7
   * - Flip-flops
     - 13,991
     - 14,162
   * - Clock gates
     - 2,279
     - 2,305
   * - SLVT share of cells
     - 9.0%
     - 8.3%
   * - Worst slack, layout estimate (ps)
     - +2
     - +4
   * - Worst slack, ideal clocks before buffering (ps)
     - -123
     - -153

The synthesis log of the second run gives::

    Note: [SEQ-011] module tce: 2305 clock gates for 13581 bits, of which 0 keep a multiplexer
    Note: [FLOW-040] 54959 cells, 14162 of them registers, area 38733.8; the clock of 943 ps
          is met with 4 ps to spare, by an estimate of the layout
    Note: [FLOW-046] the latest path runs from u_tri.u_scale.gen_component[1].u_q...product[8]
          to u_tri.u_scale.gen_component[1].u_q.result[49]

The estimate counts wires, the clock tree and port buffers, and it is the
slack that synthesis aims at. The negative slack by ideal clocks comes from
nets of high fan-out that synthesis leaves to the flow, such as one net
into 505 register pins in the ridge detectors. The latest paths are in the
scale multiplies and the dot product, as the plan expects. SLVT cells stay
far below the limit of 32%.

Against the plan
----------------

The plan estimated about 50,000 cells and 9,000 um2 of cell area. The
count is 10% over and the area 2% under. With the macros' footprints of
30,402 um2 at 53% utilisation, the core comes out at 314 x 236 um, which is
the planned outline. The cell ceiling of 100,000 lets the sign-off size
check accept up to 150,000 cells, far above this count.

Equivalence
-----------

The netlist is proved equal to the RTL with the scan outputs left out and
``scan_en`` and ``test_mode`` held at 0. The first attempt gave no answer
after 11 minutes, because the checker found no partner for the inferred
clock gates. Synthesis now writes hints, and the job lets a gate stand for
its flops' enable.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Wall time
   * - inner stages only
     - no answer (exit 2)
     - 11 min 29 s
   * - hints and ``clock_gates: as_enables``
     - equivalent (exit 0)
     - 36 s

Failed or unchecked
-------------------

* Synthesis ties the test enable of every inferred clock gate low. The scan
  step in the flow has to drive it from ``test_mode`` and ``scan_en``.
* A crossing check on the unplaced netlist fails the reset entry. The test
  bypass of each reset synchronizer is built as ``OA222x2`` with the reset
  pin on two of its pins, a consensus term that is redundant with
  ``test_mode`` at 0. The check reduces a cell pin by pin, so it sees both
  reset pins reach 374 ordinary registers.
* An early sign-off run on this netlist passes ``sdc`` and ``constrained``.
  ``exceptions`` fails only because the false paths on ``scan_in`` and
  ``scan_out`` match no path before the chains are stitched.
* Hold is not timed by synthesis, and the port budgets count from ideal
  clocks here.
