First synthesis and the corrector count
=======================================

Both levels were synthesized at full size from the first complete RTL with
``flow/lib/synth.tcl`` (LVT at SS, flops mapped to DFFHQNx1, the sub-bank
a black box at the top). Counts are Yosys's ``stat`` of ``1_synth.v``,
macros and the clock gate included.

.. list-table::
   :header-rows: 1

   * - Level
     - ``CORRECTORS``
     - Cells
     - Flops
     - Standard-cell area (um2)
   * - ``subbank``
     - 4
     - 15,879
     - 2,741
     - 2,230
   * - ``subbank`` (generic gates, Yosys ``synth``)
     - 3
     - 14,479
     - 2,484
     - not mapped
   * - ``subbank`` (generic gates, Yosys ``synth``)
     - 2
     - 12,904
     - 2,226
     - not mapped
   * - ``bank``
     - 4
     - 9,985
     - 2,288
     - 1,459

The specification plans about 24,000 cells a sub-bank. Four correctors come
nearest, so ``CORRECTORS`` stays at its default of 4. Placement then adds port
and repair buffers, which took the sub-bank to 21,158 cells (record "Sub-bank
and top placement"). The bank totals about 137,000 placed cells against the
plan's 158,000, with the top counted at synthesis.

The locked limits give planned sizes of 48,000 cells for the sub-bank and
28,000 for the bank, twice the specification's estimates. The design is
held to the specification's estimates. The size check, which allows 1.5
times the locked figure, is not affected.
