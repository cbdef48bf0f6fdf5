Release 2.2
===========

Release 2.2 mends one fault of the release 2.1 RTL that shows at the ports,
and lays the block out again in the same outline and with the same pins.
``make signoff`` ran in a clean clone with an empty build folder. Synthesis
ran at 7114b00 and the layout flow at 063df84, where two layout faults of
the new netlist were mended (below), and the sign-off command and the own
checks ran at 7e4f762 in the same build. Stages are reused by content, and
the commits after 063df84 change only the bench and the list of conflict
cases. The command ended with::

  SIGNOFF OPEN ksb (not signed off): 26 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

  fail power_mw: 43.016 (at most 41.3)
  fail placed_cells_without_spares: 1.2648e+05 (at most 1.25e+05)
  fail utilisation_pct: 78.14 (at most 77)
  error run: .../frozen/start.v holds no cell in ksb

Five own checks failed: the four listed since release 2.1 (random seeds,
conflict cases, skewed squash rate, release bound from the completion) and
the density ceiling, new in this run (below). Every other own check
passed.

The lock check is not applicable in a clone outside the project's own
folder. ``signoff lock`` in the project gives LOCK PASS.

Squash claims and the release bound
-----------------------------------

A squash test that had waited 8 cycles took its bank in the next cycle from
whatever op held it, and a lookup that had waited 8 cycles held the whole
event stage for a cycle. Where a stream of quads keeps an intake op waiting
at bank 4 in every cycle, the tests of four-lane queries over the stream
waited behind intake until that claim, and the claimed cycle was sometimes
the one that a retire op needed. The new case of ``+test=squash_rate``
(32 rounds of the stream, one quad in six at a word of its own with both
events, every release held to the bound) on the release 2.1 RTL::

  ERROR cycle 14118: release of quad 5246 (slot 336 at 172,48 coverage 0010) offered in cycle 14118 took 9 cycles from its start in cycle 14109 (second event 14109), bound is 8
  ERROR cycle 20330: release of quad 7793 (slot 263 at 170,49 coverage 0001) offered in cycle 20330 took 9 cycles from its start in cycle 20321 (second event 20321), bound is 8
  squash beside intake: 1419 releases checked, worst 9 cycles, 105 at 8, 576 queries
  BENCH FAIL: 6 mismatches

A probe of bank 4's grant register at the first miss showed the kill ops
of the quad and of a second quad, then the urgent test, then the quad's
retire op. The seed-1 run fails with 6 misses in the simulator and 2 in
Verilator, and other seeds give 2 to 7.

A test that has waited 2 cycles now goes ahead of its bank's intake op
(registered mask ``test_ahead``), so tests under an intake stream are
served from intake cycles, which no release needs. The 8-cycle claim stays:
a second new case puts 240 quads at bank 4 with both events in one cycle,
one quad a cycle, and queries four heads there, and a claim that spared
event ops would leave that query unanswered for the length of the burst.
It is answered in 43 cycles against a bound of 8 + 4 x 9 + 4 x 9 = 80, on
both RTLs. A lookup's claim now holds back only the link head whose slot is
in its SRAM. At 7114b00::

  squash beside intake: 1416 releases checked, worst 8 cycles, 23 at 8, 1386 queries
  squash beside events: query accepted 32743, answered after 43 cycles, second events at bank 4 in 41 of them, burst 32703 to 32944

.. list-table:: Bench figures, release 2.1 RTL and 7114b00, simulator, seed 1
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - intake, retire per 1000 cycles (peak workload, and all links)
     - 1000, 1000
     - 1000, 1000
   * - squash per 1000 cycles, alone and with every link busy
     - 685, 500
     - 685, 500
   * - stream cases, worst answer (bound 98)
     - 52
     - 52
   * - same-word updates per 1000 cycles
     - 1000
     - 1000
   * - release latency, parked, wake burst
     - 8, 5, 7
     - 7, 5, 7
   * - random seeds failing (of 200), worst
     - 15, 9 cycles
     - 15, 9 cycles
   * - conflict cases failing, worst
     - 5 of 8, 51 cycles
     - 5 of 8, 51 cycles (and 1 of the new ninth, below)
   * - skewed squash per 1000 cycles
     - 331
     - 331
   * - releases from the completion over 8 cycles
     - 12 of 6,599, worst 17
     - 12 of 6,599, worst 17

A new conflict case, ``+test=squash_dense_bank``, sends one bank-op message
a cycle to bank 4 for 480 cycles over quads that are each at head, with
four-lane queries at that bank one after another. The conflict rule holds
for every quad there, and the bank has no free cycle, so each claimed test
cycle delays the ops behind it. The block refuses a late-z result about one
cycle in nine, which moves the start of the quads behind, and one release
misses::

  ERROR cycle 499: release of quad 0 (slot 256 at 4,0 coverage 0001) offered in cycle 499 took 9 cycles from its start in cycle 490 (second event 490), bound is 8
  squash dense bank: 480 messages in cycles 473 to 1009, 57 cycles refused, completions 16 behind, 23 queries, worst answered after 288 cycles

The same line comes from the release 2.1 RTL. The case is listed with the
other conflict cases.

Layout faults of the new netlist
--------------------------------

The first flow run stopped in the clock tree::

  [ERROR ODB-0373] Attempt to connect iterm to dont_touch net clk_spine_east_1

One SRAM clock found no level early enough for its aim below the taps, and
the search for its feed walked on to a spine net. The feed chain now ends
below the spine's dont_touch nets (dd9b3ab).

The next run routed with 213 markers left, 119 of them M6 shorts, over
slot-table SRAMs 1 and 2 and bank SRAM 3::

  Violations left: 119 Short on M6, 42 Lef58EolKeepOut on M6, 18 Cut Spacing on V5, 16 Lef58SpacingEndOfLine on M6, 10 Cut Spacing on V6, 8 Metal Spacing on M6.
  [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over events.slot_table.g_group\[1\].sram.macro) ...

Over the SRAMs M4 is blocked, so every east-west wire through the row
crosses on M6, and global route kept no reserve there. The M6 wire over
each SRAM, counted from the routed DEF, showed the cause:

.. list-table:: Horizontal M6 wires over an SRAM (of 525 tracks), detailed route
   :header-rows: 1

   * - SRAM
     - release 2.1 (routed clean)
     - 063df84 without the reserve
     - 063df84
   * - slot-table 1
     - 443
     - 456 (shorts)
     - 386
   * - slot-table 2
     - 419
     - 456 (shorts)
     - 374
   * - bank 3
     - 392
     - 431 (7 markers)
     - 359

These were tried on the routed or repaired database, each judged by the
router's markers:

.. list-table:: Trials against the M6 shorts
   :header-rows: 1

   * - trial
     - outcome
   * - a second detailed route on the routed database
     - 212 markers
   * - the router's own finish step
     - 220 markers
   * - detailed route with wires off the tracks allowed
     - 213 markers
   * - a region adjustment of 8%, 12% and 18% on M6 over each SRAM
     - 522 to 606 gcell edges over, each at the region's edge with its
       capacity cut to one or two tracks
   * - a 5% reserve on M6 over the die
     - 12 edges over by one track, at SRAM edges
   * - one M6 supply pair over each SRAM in place of three (2cc9012)
     - global route filled the freed tracks (490 over slot-table SRAM 1),
       411 markers; three overlapping V6 arrays at bank SRAM 4's edge
   * - a 10% reserve on M6 over the die, with one pair
     - 9 edges over; detailed route left only the 24 V6 faults of the
       supply change
   * - every eighth M6 track over each SRAM blocked during global route,
       one gcell in from its sides, three pairs (063df84)
     - no edge over, 0 markers

The grid went back to three pairs (c587e92). The blockages are taken out
before the routed database is written, so they cost the detailed router
nothing.

Layout
------

.. list-table:: Release 2.1 and release 2.2, sign-off figures unless marked
   :header-rows: 1

   * - figure
     - release 2.1
     - release 2.2
   * - synthesized cells, registers
     - 111,867, 23,496
     - 110,292, 23,503
   * - synthesis estimate of setup
     - +8 ps
     - +23 ps (squash test ports)
   * - placed cells without spares
     - 128,210
     - 126,476 (goal 125,000)
   * - placed use of the core
     - 78.51%
     - 78.14% (goal under 77%)
   * - densest 10.8 um bin at global route
     - 88.6%
     - 96.3% (ceiling 95%)
   * - setup at SS, func
     - +37.2 ps (flow +30.9)
     - +29.7 ps (flow +27.4)
   * - hold at SS and FF
     - +33.2, +12.3 ps
     - +33.2, +12.4 ps
   * - hold cells (``make check-hold-cells``)
     - 2,100 (813 on scan links only, 23 on SRAM inputs)
     - 2,701 (974 on scan links only, 1 on SRAM inputs)
   * - power at the peak workload
     - 43.29 mW, clock 9.68
     - 43.02 mW, clock 9.46 (goal 41.3)
   * - static IR drop, worst rail
     - 1.04%
     - 1.38% (VSS)
   * - wire
     - 846,125 um
     - 864,292 um
   * - mutants, control logic
     - 27 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - lines and branches covered
     - 99.9%, 99.0%
     - 99.7%, 98.8%

The worst setup path at sign-off runs from ``rel_ready`` into the retire
unit's release-queue head register (+29.7 ps), 0.7 ps above the release's
goal of +29 ps. The flow's worst slack fell from +30.9 to +27.4 ps. The
reserved M6 tracks lengthen some routes over the SRAMs, and the repair at
global route, whose estimates from the route guides left setup 43.8 ps
short, sized and added cells, among them 44 in one bin of the north band
(x = 226.8 um, y = 64.8 um). That bin was at 92.7% after the clock tree's
repair and ends at 96.3%, over the density ceiling of 95%, so ``make
check-util`` fails. The ceiling stands for routability, and the layout
routed with no overflow and no marker, but the miss is listed. The hold
cells rose by 601, 161 of them on scan links only, still within the
release's limits. IR drop rose to 1.38% on VSS, at a clock buffer at the
east end (x = 349.3 um), within the limit of 2.4%.

Among the surviving mutants, two are in the squash logic:

* Survivor 24, the test ports' wait compared with 6 in place of 7, so a
  test turns urgent after 7 cycles in place of 8
  (``rtl/ksb_squash.sv``). It survived in release 2.1 too. The interface
  bounds the wait from above only, so no test at the ports can tell the
  two apart, and none was written.
* Survivor 30, new in this release: every completion held behind a late-z
  head that a lookup holds back, also when the completion is the older
  message (``rtl/ksb_retire.sv``, ``cmpl_lookup_hold``). A case added to
  ``+test=release_latency`` after the run (b6a8009) sends completions of
  SRAM 1 beside late-z results of SRAM 2 while a lookup waits at each SRAM,
  and holds each release to 7 cycles from its completion. With the mutant
  applied to a copy of the RTL it fails::

    ERROR cycle 10618: lookups beside links: release of quad 2118 (slot 33 at 198,81 coverage 1111) offered 8 cycles after its completion in cycle 10595, expected at most 7
    lookups beside links, SRAM 1 first, lag 1: worst release 8 cycles after its completion (2 of 32)

  and it passes on the RTL (worst 7).

The other two survivors of the draw over all modules (``ksb_slot_table``
held record bit 51 and the scheduler's direct-path kind compare) and the
four of the control draw lie in logic that this release did not change.

CI's mutant check at 0bb7eb3, which holds that case, catches 27 of 30 with
the same draw (survivors 16, 22 and 24), and 16 of 20 in control logic.

Not run
-------

No second layout was made to bring the dense bin under the ceiling. The
trials against the M6 shorts ran on the repaired or routed database of
the run they name, outside ``make``, and none of them was signed off.
``make check-handoff-bad`` was not run on the release 2.2 views.
