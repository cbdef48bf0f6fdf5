Release 1.1 sign-off
====================

``make signoff`` ran from a clean clone of commit eb5cba5 with an empty
build folder: synthesis, the layout flow to GDS with its ECO stage and the
hand-off views, ``signoff run signoff/ksb.toml -j 8 --record`` and then every
own check. The command ended with this line::

  SIGNOFF FAIL ksb (not signed off): 25 passed; failed: mutants, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Two items failed. The mutants check caught 24 of 30 drawn mutants (80%,
at least 85) and proved one more equivalent; control logic passed with 15
of 20 (at least 70). The goals check failed on a pending row, not on a
goal::

  fail pending/bench_parked_release_latency_max: nothing fails under the pending row ksb:goals:bench_parked_release_latency_max: remove the row

The parked goal passes at 5 cycles. The row of release 1.0 was still in
``signoff/pending`` at eb5cba5, because the new rows were written but not
committed until after the run had started (commit abe6482). Every other
check passed, the release goal among them (``bench_release_latency_max`` 8
in the command's own simulator, against at most 8).

A first run from a clean clone of b0751cb was stopped after its register
check failed: the op and replay queues, with a clock gate per entry, were
read as memories with sixteen write clocks, which the command's RTL reader
could not map (``$mem_v2``), and its mutant proofs could not model the design
either. Commit eb5cba5 makes them packed arrays; the second run is the one
recorded here.

.. list-table:: Main figures (release 1.1 sign-off, RTL eb5cba5)
   :header-rows: 1

   * - item
     - release 1.0 (61f28cb)
     - release 1.1 (eb5cba5)
   * - synthesized cells
     - 93,915
     - 109,617
   * - placed standard cells
     - 109,826
     - 133,692 (SLVT 7.6%)
   * - cell area
     - 15,101 um2
     - 20,220 um2
   * - setup, func SS
     - +29.0 ps
     - +8.7 ps (``rel_ready`` to ``rel_data``)
   * - hold, func SS and FF
     - +32.4 ps, +13.5 ps
     - +38.1 ps, +14.4 ps
   * - setup, shift SS
     - +182.9 ps
     - +177.2 ps
   * - register clock spread (sign-off)
     - 40.2 ps
     - 37.0 ps
   * - port registers from the mean, clk SS
     - not recorded
     - 22.4 ps
   * - clock-pin slew at TT
     - 28.8 ps
     - 31.1 ps (51.3 ps at SS and FF, at most 60)
   * - power, peak workload (estimate)
     - 36.13 mW
     - 44.14 mW
   * - IR drop, VDD and VSS (estimate)
     - 0.83%, 0.90%
     - 1.36%, 1.36% (at most 2.4)
   * - wire length
     - 916,660 um
     - 883,011 um
   * - line and branch coverage
     - 99.8%, 98.6%
     - 99.8%, 98.9%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 24 of 30, 15 of 20
   * - ``bench_release_latency_max``
     - 8
     - 8
   * - ``bench_parked_release_latency_max``
     - 34
     - 5

Setup margin. The worst setup path at SS runs from the ``rel_ready`` input
(445 ps of input delay) through the release queue's accept, pop and read of
the 32-place data queue into the load of ``rel_data``: +8.7 ps, against the
+29.0 ps of release 1.0. Reading the queue head ahead into a register, so
that ``rel_ready`` only selects, would take the queue read off that path. It
was not done in this release. The flow's own timing of the same database
gave +8.2 ps at SS and +16.2 ps hold at FF.

Own checks. Four-state (RTL and netlist), scan shift through the nine
chains, the SLVT share, the clock tree and the wake burst (7 cycles)
passed. The utilization check failed at 0.796 of the core against 0.53
within 0.12, and the floorplan check failed on placed use alone (75.33% of
the core, at most 65%), because the key table went into the outline frozen
at 53%. The random run over seeds 3 to 202 and the conflict cases failed as
listed in ``signoff/pending`` (figures there).

Mutants. The survivors are a spare record bit that nothing reads (15), the
second squash test port during the clearing sweep, when no query can be
taken (30), the direct grant of kill-and-retire ops, which changes latency
within the bound only (22), an in-flight flag gate of one slot (25), a
key-table entry held from reset (23) and a replay-queue entry written at the
wrong index (9). After the release the capacity run gained two phases,
every slot in both event orders (commit 247a505) and a late-z result for
every free slot before the slots are reused (commit 450a56c). On 450a56c a
mutants-only run of the command (in CI) caught 25 of 30 (83%): the slot
flag survivor is caught, and the check stays listed.

Not checked here: the lock against the specification's limits (the clone has
no copy of them to compare, as the command says), and flat timing across a
hierarchy, which a flat block does not have.
