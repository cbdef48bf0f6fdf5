Frozen synthesis: registers and clock gates
===========================================

This record reads the synthesized netlist of the RTL freeze (RTL ca459b2,
``make synth``, the netlist that the hand-off layout was built from). The
figures come from ``python3 checks/register_gating.py build/synth/ksb.v``
and the synthesis summary.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - cells (12 SRAMs included)
     - 91,873
   * - registers
     - 15,610
   * - clock gates (ICGx1, instantiated in the RTL)
     - 219
   * - registers behind a clock gate
     - 11,357 (72.8%)
   * - AO32 cells
     - 16,982
   * - AO32 feeding a gated register's D from its own output
     - 4,158
   * - AO32 feeding a free register's D from its own output
     - 2,309

The trial synthesis counted 13,122 AO32 cells. Today there are 16,982, of
which 6,467 are feedback muxes: an AO32 that drives a register's data input
and reads that register's own output, directly or through one inverter. The
rest are ordinary logic. A feedback mux on a gated register means that the
group's clock gate opens for a wider condition than each register's own
load, as in the reorder buffer, where one gate serves every entry and each
entry has its own write enable. Per-entry gates would remove most of those
4,158 cells, and gates on the 4,253 free registers most of the other 2,309.

No gate was added at this freeze, because the cell count (91,861 standard
cells) is under the specification's ceiling of 96,000. The figures are the
starting point for a change that needs room.
