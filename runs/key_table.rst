Key table: the schemes built for release 1.1
============================================

Release 1.0 (RTL 61f28cb) found a waiting quad beyond the 48-entry reorder
buffer and its word's field with a round-robin sweeper (34 cycles in the
release latency run), gave the last of eight quads woken in one cycle 11
cycles (``make check-wake-burst``), and missed the bound in 5 of 48 random
seeds (worst 10). This record keeps the schemes that were built after it, in
order, with what each one measured. Every figure below is from the simulator
(bench runs of the commit named) or from synthesis at the slow corner.

Size of the table
-----------------

A 16-bit key per slot (bank, word, lowest covered pixel not at head, ticket
there) was synthesized alone before the RTL was built around it.

.. list-table::
   :header-rows: 1

   * - compare ports per entry
     - insert ports per entry
     - cells
     - registers
   * - 1
     - 1
     - 32,622
     - 9,226
   * - 2
     - 1
     - 50,400
     - 9,226
   * - 2
     - 2
     - 58,001
     - 9,216
   * - one per half, entries split by slot bit 8 (built)
     - one per half
     - 31,016
     - 9,280

A table that sees both retire results of a cycle costs about 20,000 cells
more than the whole reorder buffer it replaces (16,492 cells alone), so the
ceiling of 120,000 could not take it together with the rest of the block.

Schemes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - scheme
     - result
   * - 485877e
     - key table with one compare port, the reorder buffer, fields,
       parked vector and sweeper removed, one retire-kind op a cycle over
       all banks
     - parked figure 34 -> 6, release figure 8; random seed 1 failed at 10
       cycles, because a burst of two second events a cycle backs up
       behind a single retire port
   * - 44b89c2
     - slots split by half of the banks (slot bit 8 = bank bit 2), one
       retire-kind op a cycle in each half, each half of the table with one
       port
     - twelve bench runs pass; random seeds 3 to 50: 5 fail, worst 10; wake
       burst 12
   * - 57d3a72
     - a wake path for each half, the record going to the wake port in the
       cycle it leaves the SRAM
     - wake burst 12 -> 7 (passes), parked 5; random seeds 4 fail, worst 9
   * - 3d6a0bc
     - oldest retire head first in each half; silent retires keep slot and
       tile in the silent queue and free their context at once
     - random seeds 3 to 50: 0 fail (with the reference model's rel_ready
       exception)
   * - a551a32
     - releases keep their data in the release queue, so a held release
       holds no context
     - the resets run passes with the rel_ready exception removed from the
       model
   * - ca859cc
     - an event retire head that waited two cycles goes ahead of the wake
       port; silent queue of 64; woken reads that both lose take turns
     - review case of 16 silent chains in one half: 97 -> 9 cycles; review
       case of a long ``rel_ready`` stall with 26 silent retires: 15 -> within
       the bound

A direct grant of a second event's retire op from the record read (one
cycle less on the event path) was also built. It cut the release figure
from 8 to 7 but dropped the same-word rate to 987 per 1000 cycles, so it
was left out (not committed).

What the model's exception hid
------------------------------

With the reference model's two exceptions removed (``rel_ready`` low, 48 or
more quads waiting), the random run failed on seeds 1 and 2 at 10 cycles
(RTL a551a32). With ``rel_ready`` held high the same happened on 9 of seeds
1 to 24. The cause is not back-pressure. The ports take two messages a
cycle before the quad's bank is known, while each half of the banks takes
one retire op a cycle and each bank one op, so a burst into one half or one
bank queues. The interface now states that conflict rule in place of the
two exceptions.

Layout of the new RTL
---------------------

``make flow`` on each commit, the flow's own extracted timing.

.. list-table::
   :header-rows: 1

   * - commit
     - utilization
     - setup SS
     - hold FF
     - router violations
   * - a551a32
     - 78%
     - +37.5 ps
     - +13.2 ps
     - 0
   * - 1528707 (per-entry clock gates, 105,627 cells)
     - 76%
     - +36.9 ps
     - +12.4 ps
     - 0
   * - d4fd9bf (hold repaired to 16 ps)
     - 76%
     - +17.5 ps
     - +16.1 ps
     - 0

Release 1.0 had 62.5% at 93,915 cells. The table adds about 5,450 um2 of
cells to a die that stays 351.000 x 87.750 um, and routing still closed
with no overflow at global route.
