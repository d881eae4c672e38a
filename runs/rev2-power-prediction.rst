Power of the release 1.2 layouts, and the prediction for revision 2
===================================================================

The four layouts of release 1.2 spend most of their power in the 18 SRAM
macros: 102.7 of 113.3 mW on release 1.0's clock and 116.1 of 128.4 mW on
the grade's. We split each macro's figure into its parts before predicting
what clock gates in front of the SRAMs save, because only one part moves.

Runs
----

The figures come from sign-off power runs on final DEFs whose SHA-256
equals the signed-off one (``eco/release-1.1.sha256``):

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off folder
     - Run
   * - ``tce``
     - ``build/signoff/power-tce``
     - ``signoff run signoff/tce.toml --only power``, on the release build in the cache at commit 66a83d8
   * - ``tce_eco1``
     - ``build/tce_eco1/signoff/tce_eco1``
     - the ECO layout's whole sign-off run, SIGNOFF PASS
   * - ``tce_1200``
     - ``build/tce_1200/signoff/tce_1200``
     - the grade's whole sign-off run, SIGNOFF PASS
   * - ``tce_1200_eco1``
     - ``build/tce_1200_eco1/signoff/tce_1200_eco1``
     - the ECO layout's whole sign-off run, SIGNOFF PASS

Their ``power_mw`` equals that of run release-1.2 to the reported digit
(113.3, 113.3, 128.4, 128.4 mW). The tables below were written by
``rev2/power_breakdown.py`` from each folder's ``report.json``,
``power/instances.tsv`` and the macro views that sign-off read
(``power/macro*.lib``), with ``macro_mw`` from the configuration's limits.

How a macro's figure splits
---------------------------

The kit's SRAM views charge 1.345 pJ on each rise and each fall of ``clk``
for every slew, and the same for all three macro types. Sign-off counts
the energy of every clock edge, with ``ce_in`` high or low, so each macro
pays 2.690 pJ a cycle: 2.853 mW at 943 ps and 3.229 mW at 833 ps, or 51.35
and 58.13 mW for the 18 macros. The other pins' energy (0.013 pJ a
transition) and the read data's switching add 0.04 to 0.05 mW in all, the
leakage is 0.129 mW a macro, and the locked ``macro_mw`` adds 49.00 and
55.64 mW. The script stops unless the parts of every macro add up to its
figure in ``instances.tsv`` within 5 uW, and the macros with their adders
to the reported ``macro_power_mw`` within 50 uW. They add up exactly to
the reported digits on all four layouts.

Duty of each macro
------------------

``make REVISION=rev2 check-sram-clock`` ran the locked bench's workload
on the revision's sources and counted, for every macro, the cycles with
``ce_in`` high at the ungated clock edge and the edges at its gated
``clk`` pin (``build/tce_rev2/checks/sram_clock/duty.tsv``). Both design
files give the same counts, since the bench counts cycles:

.. list-table::
   :header-rows: 1

   * - Macros
     - Cycles with ``ce_in`` high, of 146,665
     - Duty
   * - state banks 0 to 9, each
     - 6,400
     - 4.364%
   * - peak queue, both halves
     - 8,056
     - 5.493%
   * - plane table, both halves
     - 10,112
     - 6.895%
   * - ray grid banks 0 and 1
     - 8,253
     - 5.627%
   * - ray grid banks 2 and 3
     - 8,255
     - 5.628%

Edges equal accesses for every macro. Sign-off's own activity of the ECO
layouts' ``ce_in`` pins (``activity/activity.tcl``) gives the same duties
(0.043637, 0.054928, 0.068946, 0.056271 and 0.056285), so the gated
workload of the revision will be the one that sign-off simulates.

Prediction
----------

With its clock gated, a macro's clk pin energy is charged only in the
cycles with ``ce_in`` high, so the prediction scales that part by the
duty and keeps every other part. The other pins are charged on their own
transitions, which the gate doesn't change. Scaling them as well would
lower the prediction by less than 0.05 mW. Each of the 16 new gates is
allowed the power of the largest clock gate in the same layout. The
buffers behind the gates, whose power also falls with the duty, are
counted at their full power, so the prediction leans high.

.. list-table::
   :header-rows: 1

   * - Revision
     - From
     - ``power_mw`` now
     - clk pin energy saved
     - Gates
     - Predicted
     - Goal (prediction plus 10%)
   * - ``tce_rev2``
     - ``tce_eco1``
     - 113.33 mW
     - 48.75 mW
     - 16 x 3.84 uW
     - 64.64 mW
     - 71.10 mW
   * - ``tce_1200_rev2``
     - ``tce_1200_eco1``
     - 128.41 mW
     - 55.19 mW
     - 16 x 5.34 uW
     - 73.31 mW
     - 80.64 mW

The script was seen to stop on a duty table in which one bank's access
count was raised by one ("u_accum.gen_bank[0].u_bank.u_ram has 6400
edges for 6401 accesses").

The goals stand in ``signoff/tce_rev2.toml`` and
``signoff/tce_1200_rev2.toml``. They were set before any layout of the
revision was built. ``make REVISION=rev2 rev2-power-prediction`` and
``make GRADE=1200 REVISION=rev2 rev2-power-prediction`` write each
prediction again into ``build/CONFIG/power_prediction.rst``.

Not counted: the revision is laid out anew, so its trees, repair and
wires differ from the release's, and that moves the standard cells' 11 to
12 mW by an amount that only the revision's own sign-off shows. The macro
power rests on the kit's typical views, which charge every clock edge. A
memory whose views charge a deselected edge less would save less.

Figures by layout
-----------------

Written by ``rev2/power_breakdown.py``, with the prediction's tables for
the two ECO layouts.

tce
---

Sign-off folder ``build/signoff/power-tce``, verdict PARTIAL, workload 138305 ns at a clk period of 943 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - ``power_mw``
     - 113.31
   * - ``clock_power_mw``
     - 7.68
   * - ``sequential_power_mw``
     - 1.75
   * - ``combinational_power_mw``
     - 1.17
   * - ``macro_power_mw``
     - 102.71
   * - ``internal_power_mw``
     - 56.90
   * - ``switching_power_mw``
     - 3.79
   * - ``leakage_power_mw``
     - 3.62

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - clk pin (mW)
     - Other pins (mW)
     - Leakage (mW)
     - ``macro_mw`` (mW)
     - Sum (mW)
   * - ``fakeram7_2048x39``
     - 4
     - 11.41
     - 0.009
     - 0.52
     - 14.00
     - 25.93
   * - ``fakeram_256x128``
     - 10
     - 28.53
     - 0.031
     - 1.29
     - 25.00
     - 54.85
   * - ``fakeram_256x64``
     - 4
     - 11.41
     - 0.003
     - 0.52
     - 10.00
     - 21.93
   * - all
     - 18
     - 51.35
     - 0.043
     - 2.32
     - 49.00
     - 102.71

The parts add up to 102.710 mW against the reported ``macro_power_mw`` of 102.710 mW. The clk pin energy is 2.690 pJ (fakeram7_2048x39), 2.690 pJ (fakeram_256x128), 2.690 pJ (fakeram_256x64) a cycle, one rise and one fall.


tce_1200
--------

Sign-off folder ``build/tce_1200/signoff/tce_1200``, verdict PASS, workload 122172 ns at a clk period of 833 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - ``power_mw``
     - 128.39
   * - ``clock_power_mw``
     - 8.84
   * - ``sequential_power_mw``
     - 2.00
   * - ``combinational_power_mw``
     - 1.42
   * - ``macro_power_mw``
     - 116.14
   * - ``internal_power_mw``
     - 64.63
   * - ``switching_power_mw``
     - 4.42
   * - ``leakage_power_mw``
     - 3.70

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - clk pin (mW)
     - Other pins (mW)
     - Leakage (mW)
     - ``macro_mw`` (mW)
     - Sum (mW)
   * - ``fakeram7_2048x39``
     - 4
     - 12.92
     - 0.010
     - 0.52
     - 15.88
     - 29.32
   * - ``fakeram_256x128``
     - 10
     - 32.29
     - 0.035
     - 1.29
     - 28.40
     - 62.02
   * - ``fakeram_256x64``
     - 4
     - 12.92
     - 0.004
     - 0.52
     - 11.36
     - 24.80
   * - all
     - 18
     - 58.13
     - 0.049
     - 2.32
     - 55.64
     - 116.14

The parts add up to 116.136 mW against the reported ``macro_power_mw`` of 116.136 mW. The clk pin energy is 2.690 pJ (fakeram7_2048x39), 2.690 pJ (fakeram_256x128), 2.690 pJ (fakeram_256x64) a cycle, one rise and one fall.


tce_eco1
--------

Sign-off folder ``build/tce_eco1/signoff/tce_eco1``, verdict PASS, workload 138305 ns at a clk period of 943 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - ``power_mw``
     - 113.33
   * - ``clock_power_mw``
     - 7.69
   * - ``sequential_power_mw``
     - 1.76
   * - ``combinational_power_mw``
     - 1.17
   * - ``macro_power_mw``
     - 102.71
   * - ``internal_power_mw``
     - 56.91
   * - ``switching_power_mw``
     - 3.80
   * - ``leakage_power_mw``
     - 3.62

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - clk pin (mW)
     - Other pins (mW)
     - Leakage (mW)
     - ``macro_mw`` (mW)
     - Sum (mW)
   * - ``fakeram7_2048x39``
     - 4
     - 11.41
     - 0.009
     - 0.52
     - 14.00
     - 25.93
   * - ``fakeram_256x128``
     - 10
     - 28.53
     - 0.031
     - 1.29
     - 25.00
     - 54.85
   * - ``fakeram_256x64``
     - 4
     - 11.41
     - 0.003
     - 0.52
     - 10.00
     - 21.93
   * - all
     - 18
     - 51.35
     - 0.043
     - 2.32
     - 49.00
     - 102.71

The parts add up to 102.710 mW against the reported ``macro_power_mw`` of 102.710 mW. The clk pin energy is 2.690 pJ (fakeram7_2048x39), 2.690 pJ (fakeram_256x128), 2.690 pJ (fakeram_256x64) a cycle, one rise and one fall.

.. list-table::
   :header-rows: 1

   * - Macro
     - Duty
     - clk pin now (mW)
     - clk pin gated (mW)
   * - ``u_accum.gen_bank[0].u_bank.u_ram``
     - 0.04364
     - 2.853
     - 0.124
   * - ``u_accum.gen_bank[1].u_bank.u_ram``
     - 0.04364
     - 2.853
     - 0.124
   * - ``u_accum.gen_bank[2].u_bank.u_ram``
     - 0.04364
     - 2.853
     - 0.124
   * - ``u_accum.gen_bank[3].u_bank.u_ram``
     - 0.04364
     - 2.853
     - 0.124
   * - ``u_accum.gen_bank[4].u_bank.u_ram``
     - 0.04364
     - 2.853
     - 0.124
   * - ``u_accum.gen_bank[5].u_bank.u_ram``
     - 0.04364
     - 2.853
     - 0.124
   * - ``u_accum.gen_bank[6].u_bank.u_ram``
     - 0.04364
     - 2.853
     - 0.124
   * - ``u_accum.gen_bank[7].u_bank.u_ram``
     - 0.04364
     - 2.853
     - 0.124
   * - ``u_accum.gen_bank[8].u_bank.u_ram``
     - 0.04364
     - 2.853
     - 0.124
   * - ``u_accum.gen_bank[9].u_bank.u_ram``
     - 0.04364
     - 2.853
     - 0.124
   * - ``u_queue.u_store.u_ram_hi``
     - 0.05493
     - 2.853
     - 0.157
   * - ``u_queue.u_store.u_ram_lo``
     - 0.05493
     - 2.853
     - 0.157
   * - ``u_tri.gen_grid[0].u_grid.u_ram``
     - 0.05627
     - 2.853
     - 0.161
   * - ``u_tri.gen_grid[1].u_grid.u_ram``
     - 0.05627
     - 2.853
     - 0.161
   * - ``u_tri.gen_grid[2].u_grid.u_ram``
     - 0.05628
     - 2.853
     - 0.161
   * - ``u_tri.gen_grid[3].u_grid.u_ram``
     - 0.05628
     - 2.853
     - 0.161
   * - ``u_tri.u_plane.u_ram_hi``
     - 0.06895
     - 2.853
     - 0.197
   * - ``u_tri.u_plane.u_ram_lo``
     - 0.06895
     - 2.853
     - 0.197

Prediction: 113.33 mW, less 48.75 mW of clk pin energy, plus 16 gates at 3.84 uW (the layout's largest clock gate, a ICGx4_ASAP7_75t_SL) gives 64.64 mW. The goal is at most 71.10 mW.


tce_1200_eco1
-------------

Sign-off folder ``build/tce_1200_eco1/signoff/tce_1200_eco1``, verdict PASS, workload 122172 ns at a clk period of 833 ps.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - ``power_mw``
     - 128.41
   * - ``clock_power_mw``
     - 8.85
   * - ``sequential_power_mw``
     - 2.01
   * - ``combinational_power_mw``
     - 1.42
   * - ``macro_power_mw``
     - 116.14
   * - ``internal_power_mw``
     - 64.64
   * - ``switching_power_mw``
     - 4.43
   * - ``leakage_power_mw``
     - 3.70

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - clk pin (mW)
     - Other pins (mW)
     - Leakage (mW)
     - ``macro_mw`` (mW)
     - Sum (mW)
   * - ``fakeram7_2048x39``
     - 4
     - 12.92
     - 0.010
     - 0.52
     - 15.88
     - 29.32
   * - ``fakeram_256x128``
     - 10
     - 32.29
     - 0.035
     - 1.29
     - 28.40
     - 62.02
   * - ``fakeram_256x64``
     - 4
     - 12.92
     - 0.004
     - 0.52
     - 11.36
     - 24.80
   * - all
     - 18
     - 58.13
     - 0.049
     - 2.32
     - 55.64
     - 116.14

The parts add up to 116.136 mW against the reported ``macro_power_mw`` of 116.136 mW. The clk pin energy is 2.690 pJ (fakeram7_2048x39), 2.690 pJ (fakeram_256x128), 2.690 pJ (fakeram_256x64) a cycle, one rise and one fall.

.. list-table::
   :header-rows: 1

   * - Macro
     - Duty
     - clk pin now (mW)
     - clk pin gated (mW)
   * - ``u_accum.gen_bank[0].u_bank.u_ram``
     - 0.04364
     - 3.229
     - 0.141
   * - ``u_accum.gen_bank[1].u_bank.u_ram``
     - 0.04364
     - 3.229
     - 0.141
   * - ``u_accum.gen_bank[2].u_bank.u_ram``
     - 0.04364
     - 3.229
     - 0.141
   * - ``u_accum.gen_bank[3].u_bank.u_ram``
     - 0.04364
     - 3.229
     - 0.141
   * - ``u_accum.gen_bank[4].u_bank.u_ram``
     - 0.04364
     - 3.229
     - 0.141
   * - ``u_accum.gen_bank[5].u_bank.u_ram``
     - 0.04364
     - 3.229
     - 0.141
   * - ``u_accum.gen_bank[6].u_bank.u_ram``
     - 0.04364
     - 3.229
     - 0.141
   * - ``u_accum.gen_bank[7].u_bank.u_ram``
     - 0.04364
     - 3.229
     - 0.141
   * - ``u_accum.gen_bank[8].u_bank.u_ram``
     - 0.04364
     - 3.229
     - 0.141
   * - ``u_accum.gen_bank[9].u_bank.u_ram``
     - 0.04364
     - 3.229
     - 0.141
   * - ``u_queue.u_store.u_ram_hi``
     - 0.05493
     - 3.229
     - 0.177
   * - ``u_queue.u_store.u_ram_lo``
     - 0.05493
     - 3.229
     - 0.177
   * - ``u_tri.gen_grid[0].u_grid.u_ram``
     - 0.05627
     - 3.229
     - 0.182
   * - ``u_tri.gen_grid[1].u_grid.u_ram``
     - 0.05627
     - 3.229
     - 0.182
   * - ``u_tri.gen_grid[2].u_grid.u_ram``
     - 0.05628
     - 3.229
     - 0.182
   * - ``u_tri.gen_grid[3].u_grid.u_ram``
     - 0.05628
     - 3.229
     - 0.182
   * - ``u_tri.u_plane.u_ram_hi``
     - 0.06895
     - 3.229
     - 0.223
   * - ``u_tri.u_plane.u_ram_lo``
     - 0.06895
     - 3.229
     - 0.223

Prediction: 128.41 mW, less 55.19 mW of clk pin energy, plus 16 gates at 5.34 uW (the layout's largest clock gate, a ICGx5_ASAP7_75t_SL) gives 73.31 mW. The goal is at most 80.64 mW.

