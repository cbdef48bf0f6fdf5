Release 2.3
===========

Release 2.3 mends one fault of the release 2.2 RTL that shows at the ports,
and lays the block out again in the same outline and with the same pins.
``make signoff`` ran in a clean clone with an empty build folder.
Synthesis ran at a12f985 and the layout flow at 3b10e95, and the sign-off
command and the own checks ran at 3b10e95 in the same build. Between
a12f985 and 3b10e95 only the bench and the clock tree script changed. The
command ended with::

  SIGNOFF OPEN ksb (not signed off): 26 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

  fail power_mw: 42.478 (at most 41.3)
  fail placed_cells_without_spares: 1.2539e+05 (at most 1.25e+05)
  fail utilisation_pct: 77.928 (at most 77)
  error run: .../frozen/start.v holds no cell in ksb

All three goals are nearer than in release 2.2 (43.02 mW, 126,476 cells,
78.14%). Four own checks failed, all listed before (random seeds, conflict
cases, skewed squash rate, release bound from the completion). The density
ceiling, which failed in release 2.2, passes. An earlier ``make signoff``
of the same netlist at 445f931, with the clock tree balanced to 30 ps, gave
44.00 mW (below).

The lock check is not applicable in a clone outside the project's own
folder. ``signoff lock`` in the project gives LOCK PASS.

Squash claims in an event stream
--------------------------------

A squash test that had waited 8 cycles took its bank from the event op at
the head of the bank's queue. Where late-z results come one a cycle at one
bank, which the conflict rule allows, every later op of the stream lost
that cycle, and because the links went on taking one message a cycle the
losses of successive claims added up. The new case of ``+test=squash_rate``
puts 256 single-pixel quads at bank 6, gives 240 of them their completions
first and then their late-z results one a cycle (every eighth writing, the
rest silent), and queries the other 16 four lanes at a time. On the release
2.2 RTL (4646625)::

  ERROR cycle 34390: release of quad 11886 (slot 288 at 38,80 coverage 0001) offered in cycle 34390 took 9 cycles from its start in cycle 34381 (second event 34381), bound is 8
  squash beside event stream: 30 releases checked, worst 9 cycles, 1 at 8, 26 over, 16 queries, worst 43 cycles from its turn, late-z results in cycles 34349 to 34614, kill_ready low in 26 cycles

The misses come every 9 cycles, once per claim. Without the queries every
release of the stream comes 6 cycles after its late-z result. The same run
fails at seeds 2 and 3 and in Verilator.

A test that has waited 4 cycles, or a lookup that has waited 6, now raises
``link_refuse`` for one cycle, and the late-z and completion links' ready
registers take it (a12f985). The refused cycle reaches the event stage two
cycles later and the bank three or four cycles later, no later than the
cycle that the age limit would claim, so the test or lookup takes the gap.
At 445f931::

  squash beside group stream: 30 releases checked, worst 6 cycles, 0 at 8, 0 over, 12 queries, worst 43 cycles from its turn, late-z results in cycles 33300 to 33433, kill_ready low in 14 cycles
  squash beside event stream: 30 releases checked, worst 6 cycles, 0 at 8, 0 over, 17 queries, worst 39 cycles from its turn, late-z results in cycles 34341 to 34613, kill_ready low in 33 cycles

The group stream is the same shape at slot-table SRAM 1, where lookups
wait, and it passes on both RTLs (worst 6). ``+test=squash_dense_bank``,
the conflict case that release 2.2 listed, now passes with a worst release
of 7 cycles (9 before).

.. list-table:: Bench figures, release 2.2 RTL and 445f931, simulator, seed 1
   :header-rows: 1

   * - figure
     - release 2.2
     - release 2.3
   * - intake, retire per 1000 cycles (peak workload, and all links)
     - 1000, 1000
     - 1000, 1000
   * - squash per 1000 cycles, alone and with every link busy
     - 685, 500
     - 685, 500
   * - stream cases, worst answer (bound 98)
     - 52
     - 52
   * - query behind a burst of event ops (bound 80)
     - 43
     - 39
   * - same-word updates per 1000 cycles
     - 1000
     - 1000
   * - release latency, parked, wake burst
     - 7, 5, 7
     - 7, 5, 7
   * - random seeds failing (of 200), worst
     - 15, 9 cycles
     - 15, 9 cycles
   * - conflict cases failing, worst
     - 6 of 9, 51 cycles
     - 5 of 9, 51 cycles
   * - skewed squash per 1000 cycles
     - 331
     - 331
   * - releases from the completion over 8 cycles
     - 12 of 6,599, worst 17
     - 12 of 6,599, worst 17

The random seeds, conflict cases, skewed squash and release from the
completion are the own checks of the release 2.3 run. The squash_rate run
grows from 33,708 to 35,444 cycles.

Layout
------

The first flow of the new netlist (at a12f985) routed clean, but hold
repair put 108 delay cells on SRAM inputs against the release's limit of
100. The clock tree had fed bank SRAMs 5 to 7 from a net that its estimate
placed early enough, and once their own buffer and wire were in, they
arrived only 29 ps ahead of the register mean against the aim of 75. The
tree script now estimates the arrivals again after hanging every SRAM clock
buffer and moves a pin that is more than 20 ps after its aim one level up
its feed chain (4ad0d52). Banks 5 to 7 then arrive 63 to 75 ps ahead, and
50 hold cells sit on SRAM inputs.

``make signoff`` of that layout at 445f931 gave 43.996 mW, 0.98 mW over
release 2.2. The clock-power check split it by part::

  tree buffers                          3.6207  1724 cells, internal and leakage
  tree buffers                          2.5526  1283 cells (release 2.2)

The tree builder had balanced ``clk`` to 28.1 ps with 1,664 buffers, where
it stopped at 43.7 ps with 1,229 on the release 2.2 netlist. Sign-off holds
each register within 55.6 ps of the mean, so the flow's skew limit went
from 30 to 55 ps (3b10e95). With 45 and with 55 the same placement got the
same tree, 909 buffers at its natural 46.1 ps. The layout was rebuilt from
the tree on.

.. list-table:: Release 2.2, the first release 2.3 sign-off (tree at 30 ps) and release 2.3, sign-off figures unless marked
   :header-rows: 1

   * - figure
     - release 2.2
     - tree at 30 ps (445f931)
     - release 2.3
   * - synthesized cells, registers
     - 110,292, 23,503
     - 110,615, 23,503
     - 110,615, 23,503
   * - clock buffers built by the tree builder (flow)
     - 1,229
     - 1,664
     - 909
   * - placed cells without spares
     - 126,476
     - 125,352
     - 125,389 (goal 125,000)
   * - placed use of the core
     - 78.14%
     - 78.14%
     - 77.93% (goal under 77%)
   * - densest 10.8 um bin at global route
     - 96.3%
     - 88.8%
     - 90.6% (ceiling 95%)
   * - setup at SS, func
     - +29.7 ps (flow +27.4)
     - +37.5 ps (flow +30.5)
     - +34.3 ps (flow +31.5)
   * - hold at SS and FF
     - +33.2, +12.4 ps
     - +30.8, +11.1 ps
     - +33.2, +12.2 ps
   * - hold cells (``make check-hold-cells``)
     - 2,701 (974 on scan links only, 1 on SRAM inputs)
     - 2,092 (755, 50)
     - 2,355 (851, 30)
   * - power at the peak workload
     - 43.02 mW, clock 9.46
     - 44.00 mW, clock 10.70
     - 42.48 mW, clock 9.22 (goal 41.3)
   * - clock skew and slew (sign-off)
     - 62.4 ps, 36.9 ps
     - 48.6 ps, 32.0 ps
     - 65.9 ps, 35.2 ps
   * - static IR drop, worst rail
     - 1.38% (VSS)
     - 1.48% (VSS)
     - 1.03% (VSS)
   * - wire
     - 864,292 um
     - 810,052 um
     - 813,978 um
   * - mutants, control logic
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - lines and branches covered
     - 99.7%, 98.8%
     - 99.7%, 98.8%
     - 99.7%, 98.8%

The looser tree costs 3.2 ps of setup against the first sign-off and saves
1.52 mW. Setup at SS is 5.3 ps above the release's goal of +29 ps. The
repair at global route starts from -96 ps there (-19 ps with the tighter
tree), and the density check still passes at 90.6%. Clock latency and
skew at the registers stay within the port budgets and the clock check.

Among the surviving mutants, survivor 30 is back: every completion held
behind a late-z head that a lookup holds back, also when the completion is
the older message (``rtl/ksb_retire.sv``, ``cmpl_lookup_hold``). The case
of ``+test=release_latency`` that caught it in release 2.2 no longer
reaches that hold, because the refused cycle leaves the link heads empty
when the lookup claims its SRAM. A case added after the run (c3c6336)
reaches the hold through two read losses on the completion link, so that
a completion older than every buffered late-z result is at the head when
the lookup claims SRAM 2, and requires its release exactly 8 cycles after
the completion. With the mutant on a copy of the RTL it gives 9::

  ERROR cycle 11486: completion beside a held late-z result: release of quad 2368 (slot 257 at 198,88 coverage 1111) offered 9 cycles after its completion in cycle 11477, expected 8

CI's mutant check at c3c6336 catches 27 of 30 with the same draw. The
other three survivors, and the four in the control draw, are those of
release 2.2. While the case was aligned, the same input one cycle off gave
the checked completion 9 cycles on the RTL itself, with the conflict rule
met: the event stage had been held after the refused cycle, so the lookup
held a completion ahead of it. That is a read wait plus a claim, listed
under the specification's Open items with the random seeds.

Not run or not checked here: the hand-off read-back's bad-input check
(``make check-handoff-bad``), and the write clocks of the SRAMs, which are
reported at the clock-tree stage only.
