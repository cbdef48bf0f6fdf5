Release 2.1
===========

Release 2.1 mends two faults of the release 2.0 RTL that show at the ports
and lays the block out again with the release 2.0 flow, in the same outline
and with the same pins. ``make signoff`` ran in a clean clone with an empty
build folder. Synthesis and the flow ran at 3a120fd, and the sign-off
command and the own checks at eab47b4 in the same build, where every flow
stage was found up to date: the commits between them change only documents,
``signoff/pending`` and the ``[frozen]`` table of ``signoff/ksb.toml``. The
pending rows of the placed-cell goal and the frozen check were written from
the flow's figures before the command started. The command ended with::

  SIGNOFF OPEN ksb (not signed off): 26 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

  fail power_mw: 43.287 (at most 41.3)
  fail placed_cells_without_spares: 1.2821e+05 (at most 1.25e+05)
  fail utilisation_pct: 78.506 (at most 77)
  error run: .../frozen/start.v holds no cell in ksb

The lock check is not applicable in a clone outside the project's own
folder; ``signoff lock`` in the project gives LOCK PASS.

Stale messages
--------------

A late-z result or completion that names a free slot, accepted while the
event links are held behind a full release queue, waited in its link buffer
while intake returned that slot to a new quad, and the event stage then took
it as the new quad's event. The new bench cases of ``+test=errors`` on the
release 2.0 RTL::

  ERROR cycle 2039: release of quad 194 (slot 508 at 1036,1024 coverage 1111) offered in cycle 2039 before both its events (late-z 2033, completion -1)
  ERROR bit 2 is 0 after its error
  release of quad 194 (slot 509 ...) writes 1010, allowed coverage&pass 0101 ...
  squash lane 0 names free slot 508 but live mask 1111

Each link-buffer entry now turns stale when its slot is returned while it
waits or in the cycle it is pushed, and the stage drops a stale message with
``ERROR[0]`` or ``[2]``. A squash lane whose slot is returned in the query's
acceptance cycle counts as not in flight. All eight cases pass::

  INFO stale completion offset 0: slot 508, ERROR 00000004, released in cycle 2078 writing 0101
  INFO stale query: slot 508 returned and queried in cycle 5834, ERROR 00000010

The other eleven bench runs printed the same lines as on the release 2.0
RTL.

Squash queries under other traffic
----------------------------------

A squash test was granted only at a bank that no wake, event or intake op
took, and a lookup only at an SRAM that no event or woken read took, and
neither gained age. The new cases of ``+test=squash_rate`` query five heads
of bank 1 while a stream of one quad a cycle keeps bank 1 busy, and then
also their slot-table SRAM. On the release 2.0 RTL::

  ERROR cycle 5439: squash under stream, one bank: query 0 answered after 2105 cycles, bound 98
  ERROR cycle 8513: squash under stream, one group: query 1 answered after 2124 cycles, bound 98

A lookup or test that has waited a set number of cycles now takes its SRAM
or bank in the next cycle. The limit was chosen from the same cases at four
values, with the same limit for lookups and tests:

.. list-table:: Wait limit against the worst answer in the stream cases (simulator, seed 1)
   :header-rows: 1

   * - limit (cycles)
     - 4
     - 8
     - 16
     - 32
   * - worst answer (cycles)
     - 35
     - 52
     - 94
     - 174

No other bench figure, random seed or conflict case moved at any of the
four, and in the standard runs no lookup or test waits that long. The limit
is 8, and the bench holds the cases to 8 + 5 x 9 + 5 x 9 = 98 cycles. The
run in sign-off's simulator gives ``squash_wait_max`` 54.

The release bound from the completion
-------------------------------------

The bench now also counts the release bound as the requirements state it,
from the completion's acceptance, for every quad at head whose late-z
result came first, without the interface's start cycle and conflict rule.
``make check-release-from-completion`` on the peak workload::

  release from completion at head: 12 of 6599 over 8 cycles, worst 17
  FAIL release from completion: 12 of 6599 releases over 8 cycles, worst 17

All twelve are at the end of the all-links stream, where completions come
one a cycle and the releases leave about one every two cycles. The miss is
listed in ``signoff/pending``.

Layout
------

.. list-table:: Release 2.0 and release 2.1, sign-off figures unless marked
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
   * - synthesized cells, registers
     - 108,288, 23,447
     - 111,867, 23,496
   * - synthesis estimate of setup
     - +32 ps
     - +8 ps (squash test ports)
   * - placed cells without spares
     - 123,637
     - 128,210 (goal 125,000)
   * - placed use of the core
     - 77.50%
     - 78.51% (goal under 77%)
   * - setup at SS, func
     - +43.6 ps (flow +34.2)
     - +37.2 ps (flow +30.9)
   * - hold at SS and FF
     - +32.7, +12.3 ps
     - +33.2, +12.3 ps
   * - hold cells (``make check-hold-cells``)
     - 2,460
     - 2,100 (813 on scan links only, 23 on SRAM inputs)
   * - power at the peak workload
     - 43.51 mW, clock 10.39
     - 43.29 mW, clock 9.68 (goal 41.3)
   * - clock tree buffers (``make clock-power``)
     - 3.36 mW
     - 2.76 mW, 1,323 cells
   * - static IR drop, worst rail
     - 1.03%
     - 1.04%
   * - mutants, control logic
     - 27 of 30, 17 of 20
     - 27 of 30, 16 of 20
   * - lines and branches covered
     - 100%, 99.4%
     - 99.9%, 99.0%

Synthesis of the mended RTL gives 3,579 more cells. The mends add 49
registers and their compares, and the rest is flat synthesis mapping the
same logic differently. Placement carries the difference, which takes the
placed-cell and placed-use goals over; both are listed. The flow's setup
margin dropped by about 3 ps, with the squash unit's test-port plan on the
worst path in synthesis; sign-off's setup stays above the goal of +29 ps.

Among the surviving mutants, one is in the new logic: the test-port wait
compared against 7 in place of 8 (``rtl/ksb_squash.sv``). The bench's
stream cases allow either, because both stay within the bound of 98 cycles.
No better test was written for it in this release.

Not run
-------

The layout was made once; no trial of flow settings was run for this
release.
