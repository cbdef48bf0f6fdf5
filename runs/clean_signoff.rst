Whole sign-off from a clean checkout
====================================

Run: ``make signoff`` in a fresh clone of commit 09fb9cc with an empty build
folder, on 8 cores. It synthesized the RTL (e442dc1 and later bench
changes), ran the layout flow to GDS and the timing views, then
``signoff run signoff/ksb.toml -j 8 --record`` in both modes at SS, TT and
FF, and every own check. It took 109.5 minutes, 94 of them in the sign-off
command. ``runs/signoff.csv`` is the file that this run wrote.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  macros       7 of 7 items passed
   PASS  crossings    5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   OPEN  goals        7 of 8 items passed
   SIGNOFF OPEN ksb (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The open goal is ``bench_parked_release_latency_max``, 29 cycles against at
most 8, listed in ``signoff/pending``. The lock check has nothing to compare
in a clone outside the project's workspace; ``make ci`` runs it there.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - clean run
     - hand-off run (RTL ca459b2, flow 1c7e10f)
   * - setup slack, func SS
     - +32.5 ps
     - +19.5 ps
   * - hold slack, SS and FF
     - +36.1 and +12.6 ps
     - +20.2 and +11.4 ps
   * - shift setup, SS
     - +264.2 ps
     - +280.3 ps
   * - clock skew, registers
     - 54.1 ps, clock-pin slew 32.2 ps
     - 56.2 ps
   * - IR drop at the workload's power (estimate)
     - VDD 0.93%, VSS 1.02% at 35.27 mW
     - VDD 1.00%, VSS 0.77% at 35.68 mW
   * - mutants caught
     - 28 of 30 (93.3%), control 20 of 20, the other two proved equivalent
     - 26 of 30 (86.7%)
   * - coverage, lines and branches
     - 99.9%, 98.8%
     - 99.9%, 98.6%
   * - synthesized cells, registers
     - 91,673, 15,612
     - 91,861, 15,610
   * - placed cells, cell area
     - 106,054, 14,773.9 um2
     - 117,379, 15,608 um2
   * - placed utilization
     - 61.4% (59.4% without taps, floorplan check)
     - 64.2%
   * - wire length, router violations
     - 867,030 um, 0
     - 890,713 um, 0
   * - die
     - 351.000 x 87.750 um (30,800.25 um2)
     - the same

The feed points of the IR run moved to the frozen die's straps in this
commit, which is part of why VSS reads higher than on the hand-off run.

Own checks in the same run: four-state on the RTL and the synthesized
netlist, scan shift through all nine chains (178 inverter pairs on links),
utilization, SLVT share (5.0%), the clock tree (skew 51.1 ps at SS, SRAM pins
within 35.5 ps of the register mean, slew 51.0 ps) and the floorplan check
passed. ``check-wake-burst`` failed at 11 cycles, as listed in
``signoff/pending``. The hand-off read-back stopped because it looked for a
port path that this sign-off report does not list. The read-back was fixed
to take its ports from the report (commit after 09fb9cc) and run again on
the same database: ``reg_rdata[29]`` read 492.7 ps in the macro top and
489.7 ps from the netlist against 485.6 ps in sign-off, and
``check-handoff-bad`` failed as expected (+59.6 ps on the damaged view).

Not run here: CI (run separately from an empty build on 09fb9cc: 6 passed,
0 failed, 750 s), the equivalence proof of the routed netlist, and the
Murphi models.
