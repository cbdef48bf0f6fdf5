Route to GDS of the timing-closed RTL
=====================================

Run: the RTL at df76156, synthesized (91,788 cells, 15,608 registers), then
the whole flow to GDS twice. The first layout met timing in the flow but
showed the four faults of *First whole sign-off run*. The second layout
carries their fixes (named scan-enable buffers, channel-row taps, port
buffers) and is the hand-off candidate.

.. list-table:: Layout flow figures (slow corner SS, fast corner FF)
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS / FF
     - other
   * - detailed placement, no timing repair
     - -386.0 ps
     - +8.3 ps
     - 60% utilization
   * - clock tree and repair
     - +5.8 ps
     - +14.0 / +9.6 ps
     -
   * - global route
     -
     -
     - overflow 0
   * - detailed route
     - +19.8 ps
     - +13.8 / +8.9 ps
     - 0 DRC markers
   * - ECO and final
     - +19.8 ps
     - +25.6 / +11.8 ps
     - 113,006 cells, 2.7% SLVT, 63% utilization

The clock reaches the registers in 343 to 379 ps at SS with 36.1 ps of
skew, the SRAM clock pins within 19.7 ps of the register mean, and the worst
clock-pin slew is 52.3 ps (own clock tree check).

Sign-off (``signoff run signoff/ksb.toml`` on this layout, 8 cores). The
lines below are those the run had printed when the work stopped, after 49
minutes; clocks, sdc, constrained, exceptions, mutants, goals, faults and
record had not reported yet.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed

The power analysis of the peak workload's steady window gave 34.3 mW for
the block with each SRAM at 1.5 mW, and the static drop on VDD was 0.82%
(5.72 mV) against the specification's 2.4%. These figures rest on an
abstract SRAM model and are estimates.

Not recorded: the checks that had not reported, and ``runs/signoff.csv``,
which a recording run writes and the record check reads.
