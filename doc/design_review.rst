Lough-KSB design review
=======================

Before design work the plan was checked against the requirements by working
concrete cases through it, step by step. Each fault that this showed is
listed below with its failing case and what became of it, followed by the
faults found later, while the micro-architecture and the specification were
written, by the protocol models and once the testbench ran. A test named
``+test=NAME`` is a testbench run, and every figure below comes from a bench
run at the commit named with it. Besides its directed cases, every run checks
each release against the latency bound of *Lough-KSB interface* in its
reference model.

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
     - ``+test=release_latency`` (late-z result second at head, alone and
       in the completion's cycle), ``+test=same_word`` (a burst of kill and
       retire ops at one word), ``+test=random`` (kill against retire order
       at one pixel), bank pipeline model
   * - A stalled intake op is overtaken at the same word. Quad A covers
       pixels 0 and 1 of word W and pixel 0 has 15 pending, so A stalls.
       Quad B, accepted next and covering pixel 1 only, takes ticket 3
       there, and A later takes 4. Pixel 1 then orders B before A.
     - high
     - Once an intake op stalls, every younger intake op of that bank,
       queued or already granted, writes nothing and is sent again after it
       in acceptance order. The bank drops them by an epoch bit in the op.
     - ``+test=pixel_limit`` (this case, with younger quads at other words
       of the bank too), ``+test=same_word`` (a burst past 15 pending), bank
       pipeline model
   * - Two events of one quad can take two reorder-buffer entries. The
       late-z result for slot 37 arrives in cycle 0 and its completion in
       cycle 1. Both miss in the buffer during the two-cycle record read and
       both allocate, so neither entry has both events, or a stale entry
       matches the slot's next quad.
     - high
     - Both event streams pass one event stage that owns 512-bit late-z
       done and completed flags in flops and merges the events of a slot.
     - ``+test=release_latency`` (both events in either order, zero to eight
       cycles apart), ``+test=random``, protocol model
   * - The release path took 9 cycles, not 8. Input register, two cycles of
       record read, grant, transport, bank read, rules, return transport and
       release register add up to 9 with the read and 7 without, where 8
       and 6 were stated, with no slack for a lost grant.
     - high
     - The grant register drives the bank SRAM's address, the grant is
       formed in the cycle the record arrives, and the bank's result
       register drives the central release register. As built, that is 6
       cycles from a second event, which always reads the record, and 4 or
       5 from the acceptance of the older quad's release for a quad woken
       from the buffer or a field. The event reads have fixed priority at
       the read ports and the wake port at the grant.
     - ``+test=release_latency`` (``release_latency_max`` 7 against 8,
       bench run +test=release_latency at commit 58c32b4)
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
     - ``+test=release_latency`` (a full buffer, a wait in a field, parked
       quads), ``+test=parking``, protocol model with a small buffer
   * - Waking every entry of a word retests them all. Fifteen quads at one
       word complete in reverse ticket order. Waking every entry on each
       retire costs 14 failed tests and then 105 woken tests on one bank,
       and the new head can be tested last, 9 cycles after it reached head.
     - medium
     - Each successful retire returns the word's new head tickets, and only
       entries whose tickets equal them at every covered pixel are woken,
       ahead of other ops. The retire unit can send two bank ops a cycle.
     - ``+test=release_latency`` (fifteen completions in reverse ticket
       order at one word, on one pixel and on four)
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
     - ``+test=resets`` (each reset alone and both together, at minimum
       length, in each cycle of a register transfer), scan shift simulation
       of all nine chains
   * - Squash queries pile onto one slot-table SRAM or one bank. A thin
       triangle puts a warp's four quads at qx = 5, qy = 0 to 3. With bank =
       qx all four dead tests go to bank 5, and slots 0, 4, 8 and 12 all sit
       in SRAM 0. Either gives one query per four cycles against one per
       two.
     - high
     - Bank = (qx + 2 qy) mod 8, which puts any 2x2, 1x4 or 4x1 group in
       four banks. A quad's slot group is its warp slot's two low bits. The
       squash unit reads on idle ports. With four queries held and two test
       ports the run gave 445 queries per 1000 cycles (before commit
       133e486), so the unit now holds eight queries and also tests on the
       park port while the sweeper leaves it idle.
     - ``+test=squash_rate`` (``squash_per_kcycle`` 792 against at least
       500 at commit 58c32b4, and 685 after the port registers, bench run
       +test=squash_rate at commit df76156)
   * - Slot-table reads were counted per quad instead of per event. When a
       quad's late-z result comes first and no copy of the record is kept,
       its completion reads the record again, so late-z, retire and squash
       need 4 of the 4 read ports at the stated rates.
     - medium
     - Not fixed as proposed. The plan let free reorder-buffer entries cache
       the late-z lookup's record, but a completion that skips its read also
       skips its place in the event path and can overtake a younger quad's
       kill (see Later findings). No cache was built, so every completion
       that is the second event reads its record, and reads are 4 of 4 at
       full late-z, completion and squash rates together. The event reads
       take the ports first, so the squash lookups are what waits.
     - ``+test=peak_workload`` (1000 quads and 1000 retires per 1000
       cycles, no squash queries) and ``+test=squash_rate`` (685, no
       intake), bench runs at commit df76156. No run has all three rates
       at once.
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
     - Planned: grid-only IR run on the first floorplan, congestion map of
       the first placement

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
     - ``+test=parking`` (a quad goes to its field zero to three cycles
       around the retire of the quad ahead), ``+test=release_latency`` (a
       wait in a field), bank pipeline model
   * - Sweeper retests at retire priority starve the squash query that the
       head quad needs. Five words of bank 0 each hold 15 quads, so 70 wait
       and 17 are in the parked vector. Retests at one per cycle take bank 0
       in every cycle. The heads' warps wait for squash responses that are
       never granted, so they never complete.
     - high
     - Fixed. The sweeper has since given way to the key table, whose
       retests go through the wake ports. Intake and event ops at one bank
       can shut the tests out in the same way, so a squash lookup or test
       that has waited 8 cycles takes its SRAM or bank ahead of every other
       requester in the next cycle.
     - ``+test=parking`` (parked quads at bank 1 while squash queries need
       that bank, each response within 100 cycles), ``+test=squash_rate``
       (five heads at bank 1 queried under a stream that keeps the bank, and
       then also their SRAM, busy, each response within 98 cycles)
   * - Resets assert asynchronously into logic that is still running.
       ``reg_rst_n`` alone falls just before a ``clk`` edge during a register
       write. Its synchronizer's output changes at once and moves a live
       flop's input inside its setup window. In the same way ``rst_n`` alone
       drops ready and valid at an arbitrary phase into running neighbors.
     - high
     - Fixed. Two plain flops follow the two asynchronous-clear flops of
       every reset synchronizer, so each internal reset asserts and releases
       at a clock edge.
     - ``+test=resets`` (each reset falling in each cycle of a register
       transfer), clock-domain crossing check of sign-off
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
     - ``+test=release_latency`` (a completion zero to eight cycles after its
       late-z result)
   * - Quads in the parked vector break the 8-cycle release by hundreds of
       cycles. 34 words each hold 15 quads, so 476 wait and at least 394 of
       them (476 less 48 entries and 34 fields) are in the parked vector. A
       quad in the vector that reaches head waits for the round-robin
       sweeper.
     - medium
     - Accepted. Such a quad's release is bounded only by the sweep.
       *Lough-KSB interface* bounds the latency only while fewer than 48
       quads wait, and the worst parked case is recorded.
     - ``+test=release_latency`` (``parked_release_latency_max`` 36, bench
       run +test=release_latency at commit 58c32b4)
   * - A cached completion can overtake the kill of a younger quad. Quad K
       is younger than quad Q at pixel p, and a buffer entry caches Q's
       record. K's opaque late-z result is accepted in cycle 0 and reads
       its record in cycles 1 and 2. Q's completion, accepted in cycle 1,
       needs no read and enters the bank queue at edge 2, ahead of K's kill at
       edge 3. Q releases p, although the interface requires K's kill to
       act on Q's release.
     - high
     - Moot. The record cache was not built (see slot-table reads above),
       so no completion skips its record read, and event ops enter the bank
       queues in the order the event stage takes them. The event stage's own
       order across the two links is a separate fault, listed below.
     - ``+test=random`` (a younger quad's late-z result three cycles before
       to three cycles after an older quad's completion at one pixel)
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
     - ``+test=release_latency`` and ``+test=parking`` (a full buffer of
       quads whose events come in random order, retested later from fields
       and the parked vector)
   * - A buffer entry written late misses its wake-up and hangs. Word W's
       field holds another slot. X (ticket 1) fails its retire, with its
       result at edge c, and Y (ticket 0) passes at c + 1 with new head 1.
       If X's entry is written two edges after its result, the wake compare
       on Y's result misses X, and no later retire at W can follow because
       X holds head.
     - high
     - Fixed. A failed result's entry is written at the next edge, so the
       next result from that bank is compared against it.
     - Planned: a directed case (back-to-back retires at one word with the
       field taken). ``+test=random`` may reach it but is not aimed at it.
   * - Bursts of quads reaching head exceed the 8-cycle bound. In one cycle
       retires at banks 0 and 1 each free four pixels whose next quads,
       covering one pixel each and already completed, wait in the buffer,
       and in the next cycle retires at banks 2 and 3 do the same. Sixteen
       quads are at head, the wake port and ``rel_data`` take one a cycle,
       and the last leaves about 14 cycles after its older quad's release.
     - medium
     - Resolved in the interface. No design that releases one quad a cycle
       can avoid this, so *Lough-KSB interface* now also starts a quad's
       count at the acceptance of the release just ahead of it on
       ``rel_data``.
     - ``+test=release_latency`` (four quads woken by one retire)
   * - The port bound has no start when the older quad retires silently.
       Y is at head and dead at every pixel, and X waits behind it with both
       events. Y retires without a release, so the bound's start, the
       acceptance of Y's release, never comes and X's latency can't be
       checked at the ports.
     - low
     - Resolved in the interface, which starts the count 8 cycles after a
       silent older quad's own start, the latest cycle in which it could
       have retired.
     - The reference model's check of every release, in every run
   * - The event stage takes late-z results and completions out of
       acceptance order. The stage stalls with late-z result L0 in its link
       buffer. Late-z result L of a younger quad K is accepted, and in the
       next cycle completion C of an older quad Q at pixel p. The stage then
       takes L0 and C together and L a cycle later, so Q's retire reaches
       the bank ahead of K's kill and Q releases p.
     - high
     - Fixed in commit 4c07c64. Each buffered completion counts the late-z
       results accepted no later than itself and leaves only with the last
       of them. The same review of the path found that lane 1 of a pair
       could enter a bank queue ahead of a kill held on lane 0 while lane 0
       waited for a retire context, and lane 1 now waits too.
     - Directed cases with a stalled event stage, in ``+test=release_latency``
   * - A slot comes back before its earlier release is taken. Quad Q
       retires with a release while ``rel_ready`` is low. Its slot s is
       freed at retire, intake gives s to a new quad R and returns it on
       ``quad_slot`` while Q's release of s is still offered, so the
       neighbors can't tell Q's release from R's events.
     - high
     - Fixed in commit 133e486. A releasing quad keeps its slot and tile
       until its release is accepted on ``rel_data``. A silent retire frees
       its slot once every release ahead of it has been accepted (commit
       58c32b4).
     - ``+test=random`` and ``+test=pixel_limit`` (``rel_ready`` held low
       for part of the time)
   * - Intake accepts a quad with no slot left. ``quad_ready`` looked at free
       slots and idle tiles but not at the quads already in the input
       buffer. With one slot free and one quad buffered, ready stayed high
       and a second quad was taken with no slot for it.
     - medium
     - Fixed in commit fe5965a. Ready counts buffered quads against free
       slots and idle tiles. Short of idle tiles, a quad whose tag is
       resident is let in one per two cycles.
     - ``+test=capacity`` (no quad accepted with 512 slots in flight, 16
       busy tiles and tile thrash)
   * - Pass writes hold back intake records. A late-z pass write and an
       intake record for one slot-table SRAM in one cycle let the pass write
       go first, and intake waited. At full rate this cost a cycle often
       enough that ``+test=peak_workload`` gave 857 quads per 1000 cycles
       before commit 58c32b4.
     - high
     - Fixed in commit 58c32b4. The record waits in a held record per SRAM,
       which reads and later pass writes of that slot see, and intake
       moves on.
     - ``+test=peak_workload`` (1000 quads and 1000 retires per 1000
       cycles, bench run +test=peak_workload at commit 58c32b4)
   * - Held-back bank results deadlock the result path. The plan let a
       receiver with no room hold back a bank's result. With results held
       back, the protocol model found a deadlock on the result path.
     - high
     - Fixed. Bank results are never back-pressured. The result register
       has no ready, and an op is granted only once its result has a place
       (a retire context, the intake op's replay-queue place and ring entry,
       or the squash lane). A low ``rel_ready`` keeps retire contexts busy,
       which holds retire ops back ahead of the grant.
     - ``make model``, and ``+test=pixel_limit`` (stalls with ``rel_ready``
       held low for part of the time)
   * - A stalled intake op loses its rewind to a grant in the same cycle.
       The stall comes back in the cycle in which the bank's next intake op
       is granted, and the grant advances the replay queue after the rewind.
       The stalled op is then not the next one sent, and a younger op at its
       word can take tickets ahead of it.
     - high
     - Fixed. In the replay queue a rewind takes precedence over a grant
       in the same cycle. The op granted in that cycle carries the old
       epoch, so the bank drops it and it is sent again in order.
     - ``make model`` (the bank model's stall run), and
       ``+test=pixel_limit`` (younger quads at the same bank behind a stall)
   * - The intake move waits for the tile and slot lookups. The head quad's
       move fed the tile tag compare, the tile choice and ripple adders for
       the pending, in-flight and ring counts in one cycle, and detailed
       placement before repair missed the clock by 386 ps (TNS -585 ns) at
       df76156.
     - medium
     - Fixed in commit ca459b2. The head quad sits in a register, the move
       depends only on ring and queue room (the ready rule already
       guarantees a tile and a slot, and an RTL assertion holds it), and
       each count is formed from its register with the move selecting.
       The counters, the field-slot queue and the squash port plan were cut
       the same way.
     - Placement run of *Placed timing of the restructured RTL* (-33.7 ps
       before repair), and every bench run (the assertion)
   * - The park counter's carries go unchecked. The parked-quad count is
       only known as a floor, so a wrong carry in its incrementer survived
       the mutants check.
     - low
     - Fixed in the bench: ``+test=parking`` replays one load from three
       counter starting values and requires equal moves.
     - ``+test=parking`` (seen to fail on the surviving mutant)
   * - Port budgets and the clock spine. The input ports' hold budget counts
       from the register nearest the mean clock arrival, and with the spine
       the sign-off timer's choice of that register read 15 ps earlier than
       the flow's, so eleven input paths missed hold at the fast corner by up
       to 3.3 ps.
     - medium
     - Fixed in the flow: hold repair holds the clk inputs to a budget
       20 ps tighter than the constraints.
     - Sign-off slack check on the hand-off layout
   * - Test inputs hidden from slew repair. ``scan_en`` and ``test_mode`` are
       constant in both modes' constraints, so the repair never saw the nets
       they drive, and the clock-gate test enables and the reset bypass read
       up to 446 ps of slew against 320 ps; timing-driven placement also
       removed the port buffers of ``sq_valid`` and ``test_mode``.
     - medium
     - Fixed in the flow: those nets are repaired with the constants
       lifted, and the port buffers are kept through placement.
     - Sign-off electrical check on the hand-off layout
   * - A completion loses its slot-table read to a stream of late-z reads.
       A quad's completion is its second event, and 64 late-z results for
       other slots of the same SRAM arrive one a cycle. The late-z read
       always went first, so the completion waited for the whole stream and
       released 68 cycles after its start (directed case at f9161f0).
     - high
     - Fixed in the RTL. A completion that lost its SRAM holds a younger
       late-z head for one cycle and reads then, so it waits at most one
       cycle. An older late-z result still goes first.
     - ``+test=release_latency`` (the starved completion, 8 cycles after
       the fix)
   * - A field retest waits behind event reads. The quad in a word's field
       is woken by its predecessor's retire, but its record read came after
       both event reads at the SRAM, and under the same stream it released
       61 cycles after its start with only one quad waiting.
     - high
     - Fixed in the RTL. A field retest that lost its SRAM to an event read
       holds the event stage for one cycle.
     - ``+test=release_latency`` (the starved field retest, 7 cycles after
       the fix)
   * - Eight quads woken in one cycle. Two retire results in one cycle, in
       two banks, each wake four single-pixel quads at their word, one from
       the field and three from the buffer. The wake port and each bank take
       one op a cycle, and a silent retire ahead of a quad is not counted in
       its start, so with the seven ahead silent the last quad released 11
       cycles after its start.
     - high
     - Fixed after release 1.0 (see Key table). Each half of the banks has
       its own wake path, and a woken quad's record goes to the wake port in
       the cycle it leaves the SRAM.
     - ``make check-wake-burst`` (11 cycles at release 1.0, 7 at 57d3a72)
   * - No directed wake-up fits the storage. A parked quad's slot must be
       found within about three cycles of its predecessor's retire. Lists of
       waiting slots per word through the records' spare bits miss at one
       pixel-1 quad behind fourteen pixel-0 quads (19 cycles), lists in age
       order miss when one pixel retires while another waits (10 cycles),
       successor links per pixel need 40 record bits and 36 word bits (14 and
       12 are free), and keeping the quads nearest to head in the buffer falls
       back to the sweeper at 83 quads in 17 words. A per-slot key table in
       flip-flops meets the bound in every case worked, and alone synthesizes
       to 49,581 cells against about 4,100 free.
     - high
     - Fixed after release 1.0 with the larger cell budget (see Key table).
       The table that was built keys on one pixel, not the whole quad, and
       synthesizes to 31,016 cells with slots split by half of the banks.
     - ``+test=release_latency`` (``parked_release_latency_max`` 34 at
       release 1.0, 5 at 57d3a72)
   * - Silent retires behind a held release. With ``rel_ready`` low for a
       while, eight silent retires queue behind a release in the release
       queue. Once ``rel_ready`` rises each takes a cycle of the release
       register, which the interface's start does not count for a quad at
       other pixels, and a release behind them came 9 cycles after its start
       (``+test=random`` with seed 8, not among the sign-off runs, RTL
       e442dc1).
     - medium
     - Fixed in the RTL. Silent retires wait in a queue of their own, each
       marked with the count of releases taken before it, and free their
       slots once those are accepted. A release behind them loads the
       release register in the next cycle.
     - ``+test=release_latency`` (eight silent retires behind a held release,
       then a release: 9 cycles before the fix, 1 after). In the random run
       over seeds 3 to 50 the failing seeds fell from 9 to 5.
   * - Event ops meet at one bank or one half. A retire op waits behind
       older event ops at its bank, and each half of the banks takes one
       retire-kind op a cycle, picked from a rotating start. With two or
       more older ops queued the release path's two spare cycles are gone,
       and the random run misses the bound by one or two cycles in 5 of 48
       seeds (worst 10 cycles).
     - high
     - Partly fixed after release 1.0 (see Key table). Each half now grants
       its oldest retire op, silent retires and held releases no longer
       hold retire contexts, and a retire op with an empty bank queue is
       granted from its record read. Bursts beyond one retire a cycle into
       a half stay open.
     - ``make check-random-seeds`` (5 of 48 seeds at release 1.0, 0 of 48
       at 3d6a0bc with the old model; see Key table for the 200 seeds)

Key table
---------

After release 1.0 the waiting quads moved into a key table (*Lough-KSB
specification*, section Waiting quads). The scheme was checked on paper
against the requirements and that section alone, working the cases below
cycle by cycle, and the cases that could be run became bench runs.

.. list-table::
   :header-rows: 1
   :widths: 46 8 30 16

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A key table that sees both retire results of a cycle needs two
       compare ports on each of its 512 entries, 50,400 cells in synthesis,
       more than the ceiling leaves with the rest of the block. With one
       port and one retire op a cycle over all banks, two second events a
       cycle in a random burst queue behind the single port, and the random
       run missed the bound at 10 cycles (RTL 485877e).
     - high
     - Fixed. A slot belongs to the half of the banks that holds its quad
       (slot bit 8), so each half of the table sees only its own half's
       retire result and needs one port. A quad whose half has 256 slots in
       flight waits at the head of the intake buffer.
     - ``+test=capacity``, ``+test=random``, synthesis of the table alone
   * - The interface's exception hid conflicts. With ``rel_ready`` held high
       and no exception in the reference model, the random run missed the
       bound on 9 of seeds 1 to 24 (worst 10, RTL a551a32). The cause is a
       burst of second events into one half, or of ops into one bank,
       beyond one a cycle, which the ports take before the quad's bank is
       known.
     - high
     - Interface changed. The exception for ``rel_ready`` and for 48
       waiting quads is gone, and a conflict rule takes its place. A quad
       still misses at 9 or 10 cycles in some random seeds under the rule
       (wake ops at its bank, read conflicts between the links).
     - ``make check-random-seeds`` (listed in ``signoff/pending``)
   * - Woken silent chains starve event retires. Sixteen chains of 14
       silent quads in half 0 keep its wake port busy, and the wake op took
       the half's retire slot in every cycle. Writing quads at head with
       their second events in released after 21, 97, 14 and 48 cycles
       (RTL 1db259f).
     - high
     - Fixed. An event retire head that waited two cycles goes ahead of the
       wake port of its half. The case now gives 9 cycles.
     - ``make check-conflict-cases`` (``silent_chains``)
   * - Silent retires stop new retire ops. With one release held by
       ``rel_ready`` low, 26 silent retires filled the silent queue to its
       room limit of 12, and no retire op issued. A quad at head released
       15 cycles after ``rel_ready`` rose (RTL 1db259f).
     - high
     - Fixed. The silent queue has 64 places and new ops wait at 44.
     - ``make check-conflict-cases`` (``silent_stall``, passes)
   * - Sixteen quads woken in one half within four cycles. The half picks
       and retires one woken quad a cycle, by slot from a rotating start,
       so the one that writes can come last: 17 cycles.
     - high
     - Open. The woken quads of one word would have to retire in one bank
       pass, or the pick go by age, and neither fits the cycles left.
     - ``make check-conflict-cases`` (``wake_sixteen``, 16 cycles at
       af1e17b)
   * - Woken quads of one slot group. Eight waiters in slot-table SRAM 0,
       woken in one cycle in both halves, read one a cycle through one
       port, and the last released after 11 cycles, 19 with late-z reads of
       that SRAM in every cycle. When both halves lost to event reads, half
       0 always went first.
     - high
     - Partly fixed. Two woken reads that both lose take turns. A record
       source of its own for the wake path would cost the retest fields in
       every key entry, which the cell budget does not hold.
     - ``make check-conflict-cases`` (``wake_one_group``, ``one_group_events``)
   * - A completion loses its read twice. It lost its SRAM to a younger
       late-z read, and the event stage was held in the next cycle for a
       woken read, which dropped the completion's claim, so it could lose
       again.
     - medium
     - Fixed. The claim is kept through a held cycle.
     - ``+test=random``
   * - Slot group fallback inside a half. The 65th group-0 quad of half 0
       got a group-1 slot while group 0 of half 1 was empty, so one squash
       query can name two slots of one SRAM.
     - medium
     - Accepted and written into the interface. The squash rate with warps
       skewed this way was not measured.
     - ``make check-conflict-cases`` (``group_fallback``, passes)
   * - A core reset in the middle of a wake cascade, with about 200 quads in
       the key table, then the cascade again at the same words.
     - low
     - No functional fault. The later cascade misses the bound as above
       (51 cycles at af1e17b).
     - ``make check-conflict-cases`` (``reset_chains``)
   * - A quad enters the table in the cycle that a retire at its word
       broadcasts, or one or two cycles apart in either order.
     - none
     - Holds. Both come from one bank in grant order, and the key is
       written before the next result of that bank is checked.
     - bank pipeline model (seeded fault of a key written one edge late
       gives a counterexample)

Release 1.2
-----------

Release 1.2 changes the release path for timing (*Lough-KSB
specification*, section Release). The change was checked by a reviewer who
had no part in it, with the specification's Release and Latency sections,
the interface and the RTL, working the cases below cycle by cycle. Two
probes ran beside the bench: a reference queue inside the retire unit that
compared the head register with the queue's entry at every cycle, and the
release 1.1 retire unit on the same inputs, compared at ``rel_data`` in
every cycle. Both were seen to fire on a broken head read. The runs were
the twelve bench runs, four random seeds, the nine named cases outside
them, and thirteen runs with ``rel_ready`` toggled every one, two or three
cycles.

.. list-table::
   :header-rows: 1
   :widths: 46 8 30 16

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ``rel_ready`` to ``rel_data``. The input also chose between the
       release queue's 32-place read and the two results, and the path
       closed at +8.7 ps at SS (*Release 1.1 sign-off*).
     - medium
     - Fixed. Every release is written into the queue, its head is read a
       cycle ahead into a register, and ``rel_ready`` only selects. The
       slot of an accepted release is freed a cycle later from a copy.
     - release 1.2 sign-off timing
   * - Later slot reuse. A release accepted in cycle 2660 of the capacity
       run frees slot 0 in cycle 2661, and a silent retire of the same
       cycle (slot 8) goes into the silent queue and frees in 2661 with it,
       where release 1.1 freed both in 2660.
     - none
     - Intended. The interface allows any later free. STATUS counts trail by
       one more cycle, inside the bench's window of 8.
     - ``+test=capacity``, ``make check-random-seeds``
   * - Queue full. With 11 entries queued when the last op is let in and
       20 contexts in flight, the queue holds at most 31 of its 32 places,
       so the head register never sees its write pointer meet the read
       pointer.
     - none
     - Holds. The reference queue saw at most 21 entries and up to 415
       pointer wraps in one run.
     - probe runs
   * - Two results in one cycle with the queue empty, one or two deep,
       with and without a load, and a core reset in between.
     - none
     - Holds. ``rel_data`` matched release 1.1 in every cycle of every run
       with the same inputs.
     - probe runs, ``+test=resets``
   * - ``+test=resets`` with ``rel_ready`` toggled every cycle (a bench
       option of the probe runs only) reports 21 slot-group mismatches,
       the first in cycle 4692 ("quad 2986 got slot 426 of group 2 while
       group 1 had 1 free slots"), on release 1.1 and release 1.2 alike.
     - low
     - Not investigated. It is not caused by this change, and the bench's
       own runs do not toggle ``rel_ready`` this way. Listed as open.
     - none yet
   * - The M2 reserve. With 5% on M2, global route of the release 1.1
       placement left one edge over. It sat at the south-east corner of
       slot-table SRAM 1, not at the key table.
     - low
     - Fixed. The reserves of every layer are derived in the specification
       (section Layout), and the placement that global route repairs
       routes with no overflow at them.
     - global route of the release 1.2 run, floorplan check

Release 1.3
-----------

Release 1.3 is the release 1.2 database with ECO 1 (*Lough-KSB
specification*, section ECO 1). The table below holds the four findings
that the release 1.2 run left, each worked again from its failing case.

.. list-table::
   :header-rows: 1
   :widths: 46 8 30 16

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A measured squash miss with no listed row. With a warp's slots two
       to one slot-table SRAM and both event links at full rate, squash
       queries ran at 331 per 1000 cycles against 500
       (``+test=squash_rate +paired=1 +events=1``). The figure stood in the
       README only, and no check failed on it.
     - medium
     - Listed. ``make check-squash-skewed`` fails under 500 and stands in
       ``signoff/pending`` with its figure. The shared SRAM's one read port
       is asked for 1.5 reads a cycle, with the event reads first, which
       bounds the lookups at about 0.6 of the port (*Lough-KSB
       specification*, section Squash queries). No RTL change in this
       release.
     - ``make check-squash-skewed`` in the release 1.3 run, its bad input
       in ``make check-bad-inputs``
   * - Backpressure through resets. ``+test=resets`` with ``rel_ready``
       toggled every cycle reported slot-group mismatches on releases 1.1
       and 1.2 (first: quad 2986 took slot 426 of group 2 while group 1 had
       a free slot). Traced again on the release 1.2 RTL: three quads of
       group 1 retire silently in cycles 4890 to 4892 with 34 releases
       queued and 23 accepted, and the block frees their slots only in
       4914 to 4916, once the releases ahead of them are accepted at one
       every two cycles. Quad 3174 arrives in 4912, finds group 1 empty and
       takes slot 494 of group 2, while the reference model had freed the
       three slots at their retire and reported a mismatch.
     - low
     - The reference model was wrong, not the RTL or the interface. The
       interface (section Write release) frees a silent quad's slot only
       once every release offered ahead of it has been accepted, and the
       model now holds such slots until then. ``+test=resets`` toggles
       ``rel_ready`` every one, two and three cycles and at a random duty
       through every reset. The new run fails with the old model (first in
       cycle 4306) and passes on the release 1.2 RTL. The group check is now
       conservative: while any earlier quad may still release, a silent
       slot is not counted as free.
     - ``+test=resets`` in both sign-off configurations
   * - Late SRAM clocks. Slot-table SRAM 3's clock arrived 84 ps after the
       squash registers that capture its read data, and SRAM 2's 88 ps, so
       their reads bound setup at +25.9 and +27.3 ps at SS while their
       address sides had +51.7 and +44.1 ps. The tree script's feed one
       level higher moves an SRAM about 30 ps, too far for SRAM 2.
     - medium
     - Fixed by ECO 1 on the routed release 1.2 database. The leaf buffer
       and the SRAM buffer of both SRAMs go one size up, which moves their
       clocks 5.9 and 7.7 ps earlier. Four cells resized, three moved by at
       most 3.7 um, six clock nets rerouted.
     - sign-off of ``ksb_eco1`` in the release 1.3 run, its goals and
       frozen check
   * - Hand-off notes of two releases. The integration notes carried
       clock insertion, scan-chain and power tables from release 1.1 beside
       the sign-off and IR of release 1.2.
     - low
     - Fixed. Every table of *Lough-KSB integration notes* comes from the
       release 1.3 run and names it, and the hand-off views come from the
       ECO's database.
     - ``make handoff`` and the own checks in the release 1.3 run

Release 2.0
-----------

Release 2.0 is a new layout of the release 1.3 RTL and bench, inside the
same outline and pins (*Lough-KSB specification*, section Layout). The table
holds the three findings that the release 1.3 layout left and the diagnosis
of the two probe misses, each worked again from its failing case. Figures
named "release 2.0 run" come from ``make signoff`` at a3d70a6 (with the
clock-tree check of cb4779a), in a clean clone with an empty build folder.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - Hold cells on scan links. The release 1.3 layout held 9,499 hold
       cells, 6,525 of them feeding only scan inputs, and 3,623 links ran
       between leaves. An SI pin sits on the previous flop's QN net, so
       these cells also switch in functional use.
     - medium
     - Fixed in the layout. The cause was mostly the repair margin of 16 ps
       on top of the 8 ps uncertainty and the 5% derates, which left no
       room even on links inside one leaf: a trial with the release 1.3
       margin kept 6,511 scan-only cells, one at 8 ps kept 1,606. A link
       between leaves that part high in the tree pays the derate on both
       separate paths (about 24 ps at FF from a tap down), so the walk of
       the tree finishes a branch before the next and takes siblings latest
       first within 5 ps. The release 2.0 run has 788 scan-only hold cells
       and 3,324 links between leaves. No lockup latch was needed.
     - ``make check-hold-cells`` (at most 1,000 on scan links, 3,000 in
       all) in the release 2.0 run
   * - SRAM inputs and ports pay hold for late SRAM clocks and stacked
       margins. 1,286 hold cells fed SRAM inputs, most on write data, and
       the worst setup path was the input ``sq_data[27]`` through four
       delay cells, because the flow repaired hold to 16 ps with the clk
       inputs 20 ps early.
     - medium
     - Fixed. Each SRAM clock pin has its own buffer, fed so that bank
       clocks lead the registers' mean by about 75 ps at SS and slot-table
       write clocks by about 50 ps; slot-table read clocks, whose address
       and read data both have about 30 ps, stay with the registers. The
       flow's hold margin is 9 ps and the port offset 15 ps, from the
       correlation of release 1.3's final timing with sign-off's (near the
       worst, sign-off read up to 3.5 ps worse at FF). The release 2.0 run
       has 4 hold cells on SRAM inputs and bank reads gained over 100 ps of
       setup.
     - ``make check-hold-cells`` and ``make check-hold-correlation`` in the
       release 2.0 run, and its sign-off timing
   * - The reference model's slot-group check was loosened, and two probe
       runs missed the release bound without a diagnosis:
       ``+test=resets +seed=8`` (9 cycles) and ``+test=pixel_limit`` with
       ``rel_ready`` toggled (9 to 11 cycles).
     - medium
     - Diagnosed with the bench's own options and a waveform dump, bench and
       RTL unchanged. In both the RTL is slower than the interface allows in
       cases that the conflict rule does not exempt, and neither the bench's
       count nor the rule is at fault. Resets, seed 8: quad 4657 waits
       2 cycles for its record read, behind two buffered late-z results and
       a lost SRAM, long after the last reset. Pixel limit: the stream maps
       every quad to bank 0, and wake ops there hold back the queued retire
       ops until the bank's event queue and the event stage stop; toggling
       ``rel_ready`` only moves the timing, and the bench leaves every
       ``rel_ready`` wait out. Letting a queued retire op pass wake ops
       sooner, tried on a copy of the RTL, moved the misses to other quads,
       so no ECO patch is proposed. The model's exactness stays open until
       the bench is next opened.
     - *Lough-KSB specification*, sections Latency and Open items; the
       listed ``random_seeds`` and ``conflict_cases`` rows
   * - The latency table counted one cycle fewer than the interface. It
       counted edges up to the load of the release register, and the
       interface counts to the first cycle of ``rel_valid``: a second event
       is offered 6 cycles after its acceptance on the direct path (every
       direct sample of ``+test=release_latency`` at 42ba8b8) and 7 through
       the bank's event queue, which leaves 2 or 1 cycles, not 3 or 2.
     - low
     - The specification's Latency section now counts as the interface
       does, and its contention table lists a 2-cycle read wait and the
       full two-place event queue.
     - *Lough-KSB specification*, section Latency

Release 2.1
-----------

Release 2.1 mends two faults of the release 2.0 RTL that show at the ports,
and is laid out again in the same outline and pins. Each row was worked from
its failing case at the ports, and each fix has a bench case that failed on
the release 2.0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A message for a free slot is applied to the next quad in that slot.
       With ``rel_ready`` low the release queue fills and the event links
       close. A completion for free slot 255 accepted just before waits in
       its link buffer, a new quad takes slot 255, and the completion is
       then taken as that quad's event: the quad is released before its own
       completion, or with the waiting late-z result's pass mask, and no
       error flag is set.
     - high
     - Fixed. Each link-buffer entry turns stale when its slot is returned
       while it waits or in the cycle it is pushed, and the event stage
       drops a stale message with ``ERROR[0]`` or ``[2]``. A squash lane
       whose slot is returned in the query's acceptance cycle counts as not
       in flight.
     - ``+test=errors``: a waiting completion, late-z result and second
       late-z result, slots never used and freed, the new quad 0 to 150
       cycles later, and a query in the return cycle
   * - Intake and event ops shut out squash tests. Five heads of bank 1 are
       queried while a stream of one quad a cycle at another position of
       bank 1 keeps an intake or event op at that bank in every cycle. Tests
       are granted only at a bank that nothing else takes, so the queries
       wait for the stream's whole length, and every later query behind
       them. Event reads can shut out the lookups at one slot-table SRAM in
       the same way.
     - high
     - Fixed. A lookup or test that has waited 8 cycles takes its SRAM or
       bank ahead of every other requester in the next cycle, so each lane
       waits at most 9 cycles for each.
     - ``+test=squash_rate``: the stream case at one bank and at one bank
       and one SRAM, each query answered within 98 cycles
   * - The release bound is reported in a relaxed measure. Counted from the
       completion's acceptance, as the requirements state it, for quads at
       head whose late-z result came first, the peak workload releases 12
       of 6,599 after more than 8 cycles, worst 17, while the interface's
       measure, whose start moves to the release just ahead and whose
       conflict rule exempts queued quads, finds no miss.
     - medium
     - None within one retire a cycle per half of the banks. The miss is
       listed with its figure, and the README's targets table gives both
       measures. The interface keeps its rule as the block's own promise.
     - ``make check-release-from-completion``, listed in
       ``signoff/pending``

Release 2.2
-----------

Release 2.2 mends one fault of the release 2.1 RTL that shows at the ports,
and is laid out again in the same outline and pins. Each row was worked
from its failing case at the ports.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A squash test's claimed cycle delays a release that the conflict
       rule bounds. A stream of quads at bank 4 keeps an intake op waiting
       there in every cycle, and four-lane queries over the stream wait
       behind it until each test claims bank 4 after 8 cycles. One quad in
       six, at a word of its own, gets both events. When the claimed cycle
       is the one that such a quad's retire op needed, behind one kill op,
       the release comes 9 cycles after its start (6 of 1,419 releases on
       the release 2.1 RTL). The lookup's claim held the whole event stage
       for a cycle in the same way.
     - high
     - Fixed. A test that has waited 2 cycles goes ahead of its bank's
       intake op, so tests under an intake stream are served from intake
       cycles. The 8-cycle claim stays for a bank that wake and event ops
       keep busy, because a query behind a burst of event ops would
       otherwise wait past the interface's bound. A lookup's claim holds
       back only the link head whose slot is in its SRAM.
     - ``+test=squash_rate``: the case beside an intake stream (every
       release held to the bound) and the query behind a burst of event
       ops (within 80 cycles)

Release 2.3
-----------

Release 2.3 mends one fault of the release 2.2 RTL that shows at the ports,
and is laid out again in the same outline and pins. The row was worked from
its failing case at the ports, and its bench case fails on the release 2.2
RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - A squash test's claimed cycle delays releases in a stream of event
       ops. At bank 6, 240 quads at head get their completions first and
       then their late-z results one a cycle, most of them silent, while
       four-lane queries at that bank follow one another. Each test waits
       behind the stream until it claims the bank after 8 cycles, and each
       claim delays every later op of the stream by a cycle, because the
       links go on accepting one message a cycle. The claims add up, and 26
       of the 30 writing quads release 9 cycles after their late-z
       results. A lookup's claim holds a link head in the same way.
     - high
     - Fixed. A test that has waited 4 cycles, or a lookup that has waited
       6, makes the late-z and completion links refuse one cycle. The gap
       reaches the bank or SRAM no later than the cycle that the age limit
       would claim, so the lookup or test takes it, and a claim that still
       comes stands in for the refused cycle.
     - ``+test=squash_rate``: the event stream at one bank and the same
       shape at one slot-table SRAM, every release held to the bound;
       ``make check-conflict-cases`` (``+test=squash_dense_bank``)
