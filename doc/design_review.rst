Lough-KSB design review
=======================

Before design work the plan was checked against the requirements by working
concrete cases through it, step by step. Each fault that this showed is
listed below with its failing case and what became of it, followed by the
faults found later while the micro-architecture and the specification were
written. A test named ``+test=NAME`` is a testbench run.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 46 8 30 16

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A kill can reach the bank after its own quad's retire. Head is 5 at
       pixel p and quad Q, with ticket 5, has completed. Q's opaque late-z
       result arrives and its retire is applied before its kill, so head
       becomes 6 and then kill = 5. With age 15 that kill makes every
       pending quad at p dead, and the tile can be reused with a valid kill.
     - high
     - The kill rule records only a ticket that is still pending. A quad's
       kill and its retire go to the bank through the same in-order event
       queue, and a late-z result that is the second event sends one
       combined kill and retire op.
     - Planned: bank pipeline model, ``+test=reorder`` (late-z result as the second
       event at head, alone and in the completion's cycle)
   * - A stalled intake op is overtaken at the same word. Quad A covers
       pixels 0 and 1 of word W and pixel 0 has 15 pending, so A stalls.
       Quad B, accepted next and covering pixel 1 only, takes ticket 3
       there, and A later takes 4. Pixel 1 then orders B before A.
     - high
     - Once an intake op stalls, every younger intake op of that bank,
       queued or already granted, writes nothing and is sent again after it
       in acceptance order. The bank drops them by an epoch bit in the op.
     - Planned: bank pipeline model, ``+test=stall_order``
   * - Two events of one quad can take two reorder-buffer entries. The
       late-z result for slot 37 arrives in cycle 0 and its completion in
       cycle 1. Both miss in the buffer during the two-cycle record read and
       both allocate, so neither entry has both events, or a stale entry
       matches the slot's next quad.
     - high
     - Both event streams pass one event stage that owns 512-bit late-z
       done and completed flags in flops and merges the events of a slot.
     - Planned: protocol model, ``+test=reorder`` (events in one cycle and one to
       three cycles apart)
   * - The release path took 9 cycles, not 8. Input register, two cycles of
       record read, grant, transport, bank read, rules, return transport and
       release register add up to 9 with the read and 7 without, where 8
       and 6 were stated, with no slack for a lost grant.
     - high
     - The grant register drives the bank SRAM's address, the grant is
       formed in the cycle the record arrives, and the bank's result
       register drives the central release register. That is 6 cycles with
       the read and 4 without, and the retire path has fixed priority at
       the read port and the grant.
     - Planned: ``+test=release_latency`` (``release_latency_max``, at most 8)
   * - A full reorder buffer parks a quad at head, or deadlocks. 48 entries
       hold younger quads waiting at word W, and quad X, at head, gets its
       late-z result. Waiting for an entry stalls the late-z link and
       deadlocks, parking X misses the 8-cycle bound, and a fixed-priority
       pick from the parked vector can cycle through 49 slots without
       reaching X.
     - high
     - First events live in the per-slot flags, and the second event sends
       the retire op straight from the record. Only a quad that fails its
       head test waits, first in its word's field, then in a buffer entry,
       then in the parked vector, which a round-robin sweeper retests.
     - Planned: protocol model with a two-entry buffer, ``+test=reorder``
   * - Waking every entry of a word retests them all. Fifteen quads at one
       word complete in reverse ticket order. Waking every entry on each
       retire costs 14 failed tests and then 105 woken tests on one bank,
       and the new head can be tested last, 9 cycles after it reached head.
     - medium
     - Each successful retire returns the word's new head tickets, and only
       entries whose tickets equal them at every covered pixel are woken,
       ahead of other ops. The retire unit can send two bank ops a cycle.
     - Planned: ``+test=release_latency`` (reverse-order completions at one word)
   * - Reset clashes with full scan, ports in reset and the register
       crossing. ASAP7 scan flops have no asynchronous reset. With a
       synchronous reset, a registered ready of 1 accepts a quad at the edge
       where the input register clears, and the quad is lost. Gated groups
       with a low enable never see a synchronous reset. A core reset one
       cycle after the core raised the acknowledge lets the register side
       finish a read with cleared or changing data.
     - high
     - Only the reset synchronizers reset asynchronously. They stay off the
       chains and ``test_mode`` bypasses them. Every other register resets
       synchronously. Every ready, valid and acknowledge output is gated
       with the internal reset, clock gates are forced on in reset, and the
       core side of the register handshake runs on the register-port reset.
     - Planned: ``+test=resets``, scan shift simulation of all nine chains
   * - Squash queries pile onto one slot-table SRAM or one bank. A thin
       triangle puts a warp's four quads at qx = 5, qy = 0 to 3. With bank =
       qx all four dead tests go to bank 5, and slots 0, 4, 8 and 12 all sit
       in SRAM 0. Either gives one query per four cycles against one per
       two.
     - high
     - Bank = (qx + 2 qy) mod 8, which puts any 2x2, 1x4 or 4x1 group in
       four banks. A quad's slot group is its warp slot's two low bits. The
       squash unit holds several queries and uses any idle read port.
     - Planned: ``+test=squash_rate`` (``squash_per_kcycle``, at least 500)
   * - Slot-table reads were counted per quad instead of per event. When a
       quad's late-z result comes first and no copy of the record is kept,
       its completion reads the record again, so late-z, retire and squash
       need 4 of the 4 read ports at the stated rates.
     - medium
     - Free reorder-buffer entries cache the late-z lookup's record and are
       dropped when a waiting quad needs them. Reads are 3 of 4 while the
       buffer has room, and the retire path takes the port first.
     - Planned: ``+test=peak_workload`` and ``+test=squash_rate``, with the read
       conflicts counted in their run records
   * - The grid and the buses compete for the strip's layers. The plan's
       70 mW estimate over 272 x 68 um is 3.8 W/mm2, over a strip only two
       bumps deep, and estimates scaled from other ASAP7 grids fell on both
       sides of the 3% limit. M5 and M7 run across the strip, so buses along
       it have only M4 and M6, and over the SRAM row only M6.
     - medium
     - The strap shares are set from a static IR run of the grid alone on
       the first floorplan. Sign-off feeds each bump at several points. M8
       and M9 give each rail about a quarter of their area, the buses use
       M4 and M6 in the bands and M6 over the row, and M7 takes the larger
       power share.
     - Planned: grid-only IR run on the first floorplan, congestion map of the first
       placement

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 46 8 30 16

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A quad parked in its word's field can miss its only wake-up and hang.
       All 48 entries wait. Word W holds Y (ticket 0, at head) and X (ticket
       1). X's retire fails in cycle 0, the failure reaches the retire unit
       in cycle 1, and the park op is granted in 2 and writes in 4. Y's
       retire passes in 2 and head becomes 1 while the field is still empty.
       X then lands in the field, where only a later successful retire at W
       would look, and none can follow.
     - high
     - Fixed. The failing retire op writes its own slot into the field in
       the same bank pass, so the head test and the park are one step. The
       field is now the first place a waiting quad goes.
     - Planned: bank pipeline model, ``+test=reorder``
   * - Sweeper retests at retire priority starve the squash query that the
       head quad needs. Five words of bank 0 each hold 15 quads, so 70 wait
       and 17 are in the parked vector. Retests at one per cycle take bank 0
       in every cycle. The heads' warps wait for squash responses that are
       never granted, so they never complete.
     - high
     - Fixed. Parked retests go at the lowest priority. A retest that has
       waited the age limit rises above the squash tests for one grant, so
       the sweep still progresses.
     - Planned: ``+test=reorder`` (parked quads and squash queries at one bank)
   * - Resets assert asynchronously into logic that is still running.
       ``reg_rst_n`` alone falls just before a ``clk`` edge during a register
       write. Its synchronizer's output changes at once and moves a live
       flop's input inside its setup window. In the same way ``rst_n`` alone
       drops ready and valid at an arbitrary phase into running neighbors.
     - high
     - Fixed. Two plain flops follow the two asynchronous-clear flops of
       every reset synchronizer, so each internal reset asserts and releases
       at a clock edge.
     - Planned: ``+test=resets`` (a fall in each cycle of a register transfer),
       clock-domain crossing check
   * - A completion that arrives during its quad's kill op misses the
       8-cycle release. With a kill return, the late-z result comes in
       cycle 0, the kill is granted in 3 and returns in 6. The completion,
       registered in 3, only sets its flag. The retire starts in 6 and
       releases in 12, 9 cycles after the completion.
     - high
     - Fixed. There is no kill return. In-order per-bank event queues put a
       kill ahead of any later retire at its word, so a late-z result is
       done on acceptance, and a completion that comes while its kill is
       queued sends its retire at once.
     - Planned: ``+test=release_latency`` (a completion one to six cycles after
       its late-z result)
   * - Quads in the parked vector break the 8-cycle release by hundreds of
       cycles. 34 words each hold 15 quads, so 476 wait and at least 394 of
       them (476 less 48 entries and 34 fields) are in the parked vector. A
       quad in the vector that reaches head waits for the round-robin
       sweeper.
     - medium
     - Open. Such a quad's release is bounded only by the sweep. The
       requirement's bound holds while fewer than 48 quads wait, and the
       worst parked case is measured.
     - Planned: ``+test=release_latency`` (``parked_release_latency_max``, figure to
       come)
   * - A cached completion can overtake the kill of a younger quad. Quad K
       is younger than quad Q at pixel p, and a buffer entry caches Q's
       record. K's opaque late-z result is accepted in cycle 0 and reads
       its record in cycles 1 and 2. Q's completion, accepted in cycle 1,
       needs no read and enters the bank queue at edge 2, ahead of K's kill at
       edge 3. Q releases p, although the interface requires K's kill to
       act on Q's release.
     - high
     - Fixed. Event ops enter the bank queues in the order their messages
       were accepted, so a cached op waits behind any older event still in
       its record read. Its release then takes at most the 6 cycles of the
       read path.
     - Planned: ``+test=reorder`` (late-z results one and two cycles ahead of an
       older quad's cached completion)
   * - A late-z result that is the second event leaves no pass mask in the
       record. Q's completion comes first and its late-z result (passed
       ``1111``) second. The kill and retire op fails because an older quad
       holds head, and Q's slot goes into the word's empty field. When the
       older quad retires, Q's record is read for the retest, but only
       first-event late-z results wrote ``pass``, so it reads 0. Q retires
       silently and its write is lost.
     - high
     - Fixed. Every late-z result writes its pass mask into the record,
       whichever event comes first.
     - Planned: ``+test=reorder`` (late-z second, then a wait in a field and in the
       parked vector)
   * - A buffer entry written late misses its wake-up and hangs. Word W's
       field holds another slot. X (ticket 1) fails its retire, with its
       result at edge c, and Y (ticket 0) passes at c + 1 with new head 1.
       If X's entry is written two edges after its result, the wake compare
       on Y's result misses X, and no later retire at W can follow because
       X holds head.
     - high
     - Fixed. A failed result's entry is written at the next edge, so the
       next result from that bank is compared against it.
     - Planned: ``+test=reorder`` (back-to-back retires at one word with the field
       taken)
   * - Bursts of quads reaching head exceed the 8-cycle bound. In one cycle
       retires at banks 0 and 1 each free four pixels whose next quads,
       covering one pixel each and already completed, wait in the buffer,
       and in the next cycle retires at banks 2 and 3 do the same. Sixteen
       quads are at head, the wake port and ``rel_data`` take one a cycle,
       and the last leaves about 14 cycles after its older quad's release.
     - medium
     - Open. No design that releases one quad a cycle can avoid this. The
       port bound needs a third start, the acceptance of the release just
       ahead on ``rel_data``, and is listed as open until the interface
       adds it.
     - Planned: ``+test=release_latency`` (a burst of woken quads)
   * - The port bound has no start when the older quad retires silently.
       Y is at head and dead at every pixel, and X waits behind it with both
       events. Y retires without a release, so the bound's start, the
       acceptance of Y's release, never comes and X's latency can't be
       checked at the ports.
     - low
     - Open. The interface must define the start for a silent older quad.
       Inside the block the count starts when X reaches head, which the
       testbench can't see.
     - Planned: ``+test=release_latency`` (a silent older quad)
