Release 1.0 sign-off
====================

Run: ``make signoff`` in a fresh clone of commit 61f28cb with an empty build
folder, on 8 cores. It synthesized the RTL with the silent queue, ran the
layout flow to GDS, then ``signoff run signoff/ksb.toml -j 8 --record`` in
both modes at SS, TT and FF, every own check and ``make handoff``. It took
about 130 minutes, 107 of them in the sign-off command, whose constraint
audit at func SS alone ran more than an hour on one thread. ``runs/signoff.csv`` and
``runs/ksb_routed.png`` are the files that this run wrote. Release 1.0 is
commit 61f28cb, and this run is its sign-off.

.. code-block:: text

   PASS  size         2 of 2 items passed, 72 s
   PASS  structure    7 of 7 items passed, 121 s
   PASS  placement    4 of 4 items passed, 132 s
   PASS  design       14 of 14 items passed, 160 s
   PASS  grid         7 of 7 items passed, 181 s
   PASS  bench        16 of 16 items passed, 215 s
   PASS  macros       7 of 7 items passed, 260 s
   PASS  crossings    5 of 5 items passed, 360 s
   PASS  coverage     3 of 3 items passed, 409 s
   PASS  equiv        6 of 6 items passed, 574 s
   PASS  lvs          7 of 7 items passed, 1005 s
   PASS  electrical   13 of 13 items passed, 1896 s
   PASS  parasitics   3 of 3 items passed, 1910 s
   PASS  slack        39 of 39 items passed, 1915 s
   PASS  corners      11 of 11 items passed, 1918 s
   PASS  power        4 of 4 items passed, 2360 s
   PASS  gatesim      24 of 24 items passed, 2379 s
   PASS  routing      5 of 5 items passed, 2496 s
   PASS  ir           2 of 2 items passed, 2645 s
   PASS  drc          3 of 3 items passed, 2727 s
   PASS  rtl          7 of 7 items passed, 2794 s
   PASS  mutants      2 of 2 items passed, 2940 s
   PASS  constrained  19 of 19 items passed, 6446 s
   PASS  clocks       16 of 16 items passed, 6447 s
   PASS  exceptions   3 of 3 items passed, 6447 s
   PASS  sdc          23 of 23 items passed, 6447 s
   OPEN  goals        7 of 8 items passed, 0 s
           fail bench_parked_release_latency_max: 34 (at most 8)
   SIGNOFF OPEN ksb (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The block is not signed off. The open goal is the parked-quad release, 34
cycles against at most 8 (29 on e442dc1, the difference is where the
sweeper's pointer stands when the quad reaches head). It stays listed in
``signoff/pending`` with its cause. The lock check has nothing to compare in
a clone outside the project's workspace, and ``make ci`` runs it there.

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - release run (61f28cb)
     - clean run (RTL e442dc1, flow 09fb9cc)
   * - setup slack, func SS
     - +29.0 ps
     - +32.5 ps
   * - hold slack, SS and FF
     - +32.4 and +13.5 ps
     - +36.1 and +12.6 ps
   * - shift setup, SS
     - +182.9 ps
     - +264.2 ps
   * - flow's own timing of the final database
     - setup +13.8 ps, hold +35.6 SS, +14.0 FF
     - setup +13.3 ps
   * - clock skew at the registers, clock-pin slew (TT)
     - 40.2 ps, 28.8 ps
     - 54.1 ps, 32.2 ps
   * - IR drop at the workload's power (estimate)
     - VDD 0.83%, VSS 0.90% at 36.13 mW
     - VDD 0.93%, VSS 1.02% at 35.27 mW
   * - mutants caught
     - 28 of 30 (93.3%), control 20 of 20, three proved equivalent
     - 28 of 30 (93.3%), control 20 of 20
   * - coverage, lines and branches
     - 99.8%, 98.6%
     - 99.9%, 98.8%
   * - synthesized cells, registers
     - 93,915, 15,765
     - 91,673, 15,612
   * - placed cells, cell area
     - 109,826, 15,100.9 um2
     - 106,054, 14,773.9 um2
   * - placed utilization
     - 62.5%
     - 61.4%
   * - wire length, router violations, DRC
     - 916,660 um, 0, 0
     - 867,030 um, 0, 0
   * - die
     - 351.000 x 87.750 um (30,800.25 um2)
     - the same

The silent queue cost about 2,200 synthesized cells (its two context reads
and the sixteen entries), and the netlist stays under the 96,000 ceiling
with 2,085 to spare. The two mutants that survived are the two of the
specification's Verification section that are argued equivalent there (the
retest op's tag bit 4 on the park port, and ``core_ready_q`` in
``test_take[1]``).

Own checks in the same run: four-state on the RTL and the synthesized
netlist, scan shift through all nine chains (173 inverter pairs on links),
utilization (62.5%), SLVT share (6.2% of 109,826), the clock tree (skew
42.6 ps at SS and 32.1 ps at FF, SRAM pins within 36.8 ps of the register
mean, slew 52.3 ps) and the floorplan check passed. The hand-off views were
written and read back: ``reg_rdata[22]`` read 478.7 ps in the macro top and
475.5 ps from the netlist against 473.9 ps in sign-off. Two own checks
failed, both listed in ``signoff/pending``:

.. code-block:: text

   FIGURE wake_burst_latency_max 11
   FAIL wake burst (exit 1, build/checks/wake_burst/sim.log)
   FIGURE random_seeds_failed 5 of 48
   FIGURE random_seeds_worst_latency 10
   FAIL random seeds (build/checks/random_seeds)

``make signoff`` therefore ended with an error, as it must while these stand.

Not run here: CI (run separately from an empty build on 61f28cb: 6 passed,
0 failed, 760 s, which includes the equivalence proof of the placed
netlist), the equivalence proof of the routed netlist, ``check-handoff-bad``
and the Murphi models.
