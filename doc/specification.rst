Lough-KSB specification
=======================

Lough-KSB is the late-z kill scoreboard of one raster output partition. Quads
pass through it on their way from raster to shading. The block gives each
quad a slot and, at every pixel it covers, a ticket that orders it against the
other quads at that pixel. Late depth results then mark older quads dead,
warps ask which of their pixels are still live, and completed quads release
their color writes to blend in per-pixel order.

The heart of the block is a scoreboard of eight SRAM banks with one word per
quad position. Each word holds, for its four pixels, the ticket of the oldest
pending quad (head), the next ticket to hand out (tail) and the ticket of the
youngest opaque quad that passed depth (kill). Every operation on the
scoreboard is a read-modify-write of one word in a short bank pipeline, and
back-to-back operations on one word see each other through a bypass. Around
the banks sit a slot table in four more SRAMs, the intake unit, the event
path that turns late-z results and completions into bank operations, a
48-entry reorder buffer for quads that complete before they reach head, and
the squash unit.

The block is one flat level in ASAP7 at 900 MHz with twelve 128x64 1R1W SRAMs
and about 48,000 standard cells (plan estimate). What is seen at the ports and
registers is specified in *Lough-KSB interface*. This document describes how
the block does it.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - level, top module, sign-off configuration
     - ``ksb``
   * - core clock
     - ``clk``, 1111 ps in ``func``, 10 ns in ``shift``
   * - register-port clock
     - ``reg_clk``, 10 ns in both modes, asynchronous to ``clk``
   * - resets at the pins
     - ``rst_n`` (core) and ``reg_rst_n`` (register port), both active low
   * - internal resets
     - ``core_reset`` (``rst_n`` in ``clk``), ``reg_reset`` (``reg_rst_n``
       in ``reg_clk``) and ``reg_reset_core`` (``reg_rst_n`` in ``clk``),
       all active high
   * - modes
     - ``func`` and ``shift`` (scan shift, with the tester driving ``clk``
       and ``reg_clk`` at 10 ns)
   * - sizing parameter
     - ``BANKS``, 8 planned, 6 to 10 allowed
   * - derived sizes
     - ``TILES`` = 2 x ``BANKS`` = 16, 512 slots in 4 groups of 128, 48
       reorder-buffer entries, 128 words per SRAM

The units are:

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - SRAMs
     - cells (plan estimate)
   * - ``ksb_intake``
     - tile table, free slot lists, intake ops in order per bank, slot
       return
     -
     - 7,000
   * - ``ksb_slot_table``
     - four SRAM wrappers with read and write arbitration
     - 4
     - 3,000
   * - ``ksb_bank_sched``
     - grant of at most one op per bank per cycle, per-bank event queues,
       transport to and from the banks, clearing sweep
     -
     - 6,000
   * - ``ksb_bank`` (x8)
     - read-modify-write pipeline with same-word bypass, ticket rules
     - 8
     - 8 x 1,300
   * - ``ksb_kill``
     - late-z link, kill op forming
     -
     - 2,000
   * - ``ksb_retire``
     - event stage with the per-slot flags, reorder buffer, wake-up,
       parking, release
     -
     - 10,000
   * - ``ksb_squash``
     - four record lookups and four dead tests per query, responses in
       order
     -
     - 3,000
   * - ``ksb_regs``
     - register port, handshake synchronizers, control, counters, error
       flags
     -
     - 2,500

``ksb_slot_table``, ``ksb_kill``, ``ksb_retire`` and ``ksb_squash`` sit
inside ``ksb_events``. Every SRAM, clock gate, synchronizer and reset
synchronizer sits behind its own wrapper (``sram_1r1w_128x64``,
``ksb_clock_gate``, ``ksb_sync``, ``ksb_reset_sync``).

A quad's life
-------------

Here is one quad from intake to release, before the details.

Quad A arrives on ``quad_data`` at quad position (37, 18) with coverage
``1111`` and warp slot ``0x0012``. Masks are written with pixel 3 on the
left, so ``0011`` covers pixels 0 and 1. Its tile tag is ``{18 >> 3, 37 >> 3}`` =
``{2, 4}``, and we find it resident at tile index 6. Its offset in the tile is
qx = 5, qy = 2, so it lives in bank 1, word 50. All four of its pixels have
head = tail = 3, so A takes ticket 3 at each and the tails become 4. A takes
slot 162 from group 2 (its warp slot's two low bits), its record goes to
slot-table SRAM 2, word 40, and slot 162 leaves on ``quad_slot``.

Quad B arrives next at the same position with coverage ``0011`` and takes
ticket 4 at pixels 0 and 1. B's late-z result says opaque, passed ``0011``.
The kill op at bank 1, word 50 records kill = 4 at pixels 0 and 1. A's warp
now asks a squash query about A. Pixels 0 and 1 hold a valid kill that is
younger than A's ticket, so A is dead there and the live mask is ``1100``.

A's completion and late-z result (passed ``1111``) arrive. The retire op finds
ticket 3 at head at every pixel, so head becomes 4 and A releases
``write`` = ``1100`` (covered, passed and not dead). When B retires, its
ticket equals the kill at pixels 0 and 1, so the kill is cleared there, and B
releases ``0011``.

Storage
-------

Bank mapping
~~~~~~~~~~~~

A 16x16-pixel tile holds 8x8 quad positions, so 16 resident tiles hold 1024
positions, which is 8 banks of 128 words. A quad at offset (qx, qy) inside
tile index t lives in

* bank = (qx + 2 qy) mod 8 (``bank_of``), and
* word = {t, qy}, a 7-bit number (``word_of``).

Each (bank, word) pair is exactly one quad position, so every quad that ever
shares a pixel with another shares its word too. A row of quads in raster
order walks all eight banks, and one warp's quads, in any 2x2, 1x4 or 4x1
group, land in four different banks. For a 2x2 group at (4, 2) the banks are
0, 1, 2 and 3. For a column at qx = 5, qy = 0 to 3 they are 5, 7, 1 and 3.

This mapping holds for 8 banks only. Another bank count needs a mapping of
its own that keeps both properties and still fills 128 words per bank. A
plain (qx + 2 qy) mod 6, for example, puts a 4x1 column into three banks.

Scoreboard word
~~~~~~~~~~~~~~~

Each bank word holds four 16-bit pixel lanes. Lane p belongs to pixel p of
the quad position.

.. list-table:: Lane p, word bits [16p+15 : 16p]
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 3:0
     - ``head``
     - ticket of the oldest pending quad
   * - 7:4
     - ``tail``
     - next ticket to hand out
   * - 11:8
     - ``kill``
     - ticket of the youngest opaque quad that passed here
   * - 12
     - ``kill_valid``
     - ``kill`` holds a pending quad's ticket
   * - 15:13
     - field bits
     - three bits of the word's parked-slot field

The three spare bits of the four lanes make a 12-bit field that holds one
waiting quad's slot (see Waiting quads).

.. list-table:: Parked-slot field
   :header-rows: 1

   * - field bits
     - word bits
     - meaning
   * - 2:0
     - 15:13
     - slot[2:0]
   * - 5:3
     - 31:29
     - slot[5:3]
   * - 8:6
     - 47:45
     - slot[8:6]
   * - 9
     - 61
     - field holds a slot
   * - 11:10
     - 63:62
     - written 0

A word of all zeros is a position with no pending quad and no kill. The
clearing sweep after a core reset writes exactly that.

Slot table
~~~~~~~~~~

A slot is ``{index, group}`` with a 7-bit index and a 2-bit group. The group
selects one of the four slot-table SRAMs and the index is the word, so slot
162 (``0b0101000_10``) is word 40 of SRAM 2. Each group keeps its own free
list of 128 slots. A quad takes its slot from group ``warp[1:0]``, its place
in its warp's group of four, and falls back to another group only when that
list is empty. The four quads of one squash query then sit in four different
SRAMs.

.. list-table:: Slot record (``slot_record_t``)
   :header-rows: 1

   * - bits
     - field
     - written by
   * - 3:0
     - ``tile``, the tile index
     - intake
   * - 6:4
     - ``quad_x``, offset in the tile
     - intake
   * - 9:7
     - ``quad_y``, offset in the tile
     - intake
   * - 13:10
     - ``cover``
     - intake
   * - 29:14
     - ``tickets``, pixel p at [4p+3 : 4p]
     - intake
   * - 45:30
     - ``warp``
     - intake
   * - 49:46
     - ``pass``
     - the late-z result (masked write)
   * - 63:50
     - spare
     - intake, as 0

The table was split by slot rather than by field because late-z and retire
each need the position and the tickets of one slot in every cycle. One SRAM
per field would need two reads a cycle on its single read port.

Per-slot flags
~~~~~~~~~~~~~~

Four 512-bit vectors in flops live in the event stage of ``ksb_retire``.
Keeping a quad's first event here means neither the slot table nor the
reorder buffer has to remember it.

.. list-table::
   :header-rows: 1

   * - flag
     - set when
     - cleared when
   * - ``in_flight``
     - the slot leaves on ``quad_slot``
     - the quad retires
   * - ``latez_done``
     - its late-z result is accepted
     - the quad retires
   * - ``completed``
     - its completion is accepted
     - the quad retires
   * - ``parked``
     - the slot enters the parked vector
     - a retest from the vector is sent

Reorder-buffer entry
~~~~~~~~~~~~~~~~~~~~

The buffer has 48 entries. An entry holds a quad that failed its head test,
with everything its retire op needs, so a woken entry needs no record read.

.. list-table::
   :header-rows: 1

   * - field
     - bits
   * - ``slot``
     - 9
   * - ``bank``
     - 3
   * - ``word``
     - 7
   * - ``cover``
     - 4
   * - ``tickets``
     - 16
   * - ``pass``
     - 4
   * - ``warp``
     - 16
   * - valid, cached
     - 2

An entry that no waiting quad needs may instead cache the record that a
first-event late-z result has just read, marked cached, so that the quad's
completion can skip its own read. A cached entry is dropped whenever a
waiting quad needs an entry.

Ticket rules
------------

Tickets are 4 bits and count modulo 16. A pixel never holds more than 15
pending quads, so the pending tickets of a pixel always span fewer than 16
values and the age of a ticket,

    age(t) = (t - head) mod 16,

orders them. The number pending is (tail - head) mod 16.

.. list-table:: Rules, per covered or named pixel
   :header-rows: 1

   * - op
     - rule
   * - intake (``OP_INTAKE``)
     - If tail - head = 15 at any covered pixel, nothing is written and the
       op stalls. Otherwise the quad's ticket is tail and tail is
       incremented at every covered pixel.
   * - kill (``OP_KILL``)
     - At each pixel of the kill mask (covered, passed and opaque), if the
       ticket is still pending (age(ticket) < tail - head) and either no
       kill is valid or age(ticket) > age(kill), then kill = ticket and
       ``kill_valid`` is set.
   * - dead test
     - A pixel is dead when ``kill_valid`` is set and age(ticket) <
       age(kill).
   * - retire (``OP_RETIRE``)
     - The quad is at head when ticket = head at every covered pixel. Then
       the live pixels (covered and not dead, before this op's update) are
       returned, head is incremented at every covered pixel and
       ``kill_valid`` is cleared where kill = ticket.
   * - kill and retire (``OP_KILL_RETIRE``)
     - The kill rule, then the retire rule, in one pass.
   * - test (``OP_TEST``)
     - Read only. Returns the live pixels.

The pending guard in the kill rule matters. Say head is 6 and tail 9 at a
pixel, and a kill arrives for ticket 5, whose quad has already retired.
Its age is (5 - 6) mod 16 = 15, which is not below 3, so it is ignored.
Without the guard it would become the kill, and with age 15 every pending
quad at the pixel would test dead. The event ordering below means this
should not happen, and the guard makes sure of it.

An example with a wrap follows. A pixel has head = 14 and tail = 3, so five
quads are pending with tickets 14, 15, 0, 1 and 2 (ages 0 to 4).

#. Quad K with ticket 1 reports an opaque pass. Its age is 3 < 5 and no kill
   is valid, so kill = 1.
#. Quads 14, 15 and 0 (ages 0, 1 and 2) are older than K, so they are dead.
   Quad 2 (age 4) is younger and stays live.
#. Quad 14 retires without writing this pixel, and head becomes 15. The kill
   now has age 2 and quad 15 has age 0, so it is still dead.
#. Quads 15 and 0 retire the same way, and head becomes 1.
#. Quad K retires. Its ticket equals the kill, so ``kill_valid`` is cleared,
   and head becomes 2.

Separately, a quad that arrives at a pixel with head = 5 and tail = 4 finds
15 pending, so its intake op stalls until a retire at that pixel moves head.

A tile whose pending count is zero has head = tail and no valid kill at every
pixel, because the quad holding the kill ticket clears it when it retires.
Such a tile can be given to a new tag as it stands, with no clearing.

Intake
------

``ksb_intake`` looks the tag up in a 16-entry tile table. A miss takes a tile
whose pending count is zero, and if there is none, or the slot group and all
fallbacks are empty, ``quad_ready`` stays low. The tile's pending count is
incremented on acceptance and decremented at retire (up to two retires a
cycle).

Each accepted quad becomes one intake op at its bank. Intake ops for one
bank are sent in acceptance order, and this order must never be broken,
because it is the per-pixel ticket order. A stalled op is the one case that
could break it, so the rule is this. Once an intake op stalls, every younger
intake op for that bank, whether queued or already granted, writes nothing
and is sent again after it in acceptance order. The bank does this with an
epoch bit carried in the op's tag. A stall flips the bank's epoch, and the
bank drops every intake op of the old epoch. The stalled op leaves the
pipeline, so retires at its word still reach the bank, and it is retried after
a retire at its word, or periodically when none comes.

When an intake op's result returns the quad's tickets, intake writes the
record to the slot table. The slot leaves on ``quad_slot`` only after that
write is accepted, in acceptance order. A quad with no coverage still takes a
slot and a tile and keeps its place in that order.

Bank pipeline
-------------

Every bank op passes three registers.

.. list-table::
   :header-rows: 1

   * - stage
     - register
     - work
   * - grant
     - grant register in ``ksb_bank_sched``, at the center
     - drives the bank SRAM's read address and the op across the strip
   * - read
     - op register at the bank, clocked at the edge where the SRAM takes
       the address
     - the read word, or a newer copy, passes the rules
   * - result
     - result register at the bank
     - drives the SRAM write port and the result broadcast

An op held in the grant register in cycle g has its result in cycle g + 2.
The SRAM returns the old data for a word written at the same edge as the
read, so the read stage can see a stale word in two cases. If the op just
ahead wrote the same word, the bank takes the result register's copy. If the
op two ahead did, it takes the copy in a write-back register, which holds the
word written in the previous cycle. Both selects are computed a cycle early
from registered word addresses.

That leaves exactly one single-cycle loop that pipelining can't cut, from the
result register through the bypass mux and the rules back into the result
register. It carries, for four pixels at once, the 4-bit age subtractions and
compares and the head and tail increments. This is the path that must close
at 1111 ps for same-word updates in consecutive cycles.

Scheduler
---------

``ksb_bank_sched`` grants at most one op per bank per cycle. At each bank the
requesters have this priority, highest first.

.. list-table::
   :header-rows: 1

   * - priority
     - requester
     - ports
   * - 1
     - wake: woken reorder-buffer entries and field slots
     - 1
   * - 2
     - event ops (kill, retire, kill and retire), through an in-order queue
       per bank
     - 2 lanes
   * - 3
     - intake, in order per bank
     - 1
   * - 4
     - squash dead tests
     - 2
   * - 5
     - parked-vector retests
     - 1

At most two retire-kind grants (``OP_RETIRE``, ``OP_KILL_RETIRE``) are made
per cycle over all banks, so the retire unit sees at most two retire results
a cycle. A parked retest that has waited the sweeper's age limit without a
grant is placed above the squash tests for that one grant, both here and at
the slot-table read port.

Every bank's result register is broadcast to ``ksb_intake``, ``ksb_retire``
and ``ksb_squash``, and each picks out its own results by op kind and tag.

A *bank conflict* is a cycle in which two requesters want the same bank. All
but the highest-priority one wait. The throughput figures hold for traffic
in which the intake op, the event ops and the squash tests of each cycle name
different banks.

Event path
----------

Late-z results and completions each pass a two-entry link buffer and then
one event stage in ``ksb_retire``, which owns the per-slot flags. Two events
of one slot, in the same cycle or close together, meet in this stage and are
handled once. When both arrive in one cycle, the late-z result counts as the
first.

.. list-table::
   :header-rows: 1

   * - event
     - the other event already seen
     - action
   * - late-z result
     - no
     - read the record, write ``pass`` into it, send ``OP_KILL`` (none when
       the kill mask is empty)
   * - completion
     - no
     - set ``completed``
   * - late-z result
     - yes, or in the same cycle
     - read the record, write ``pass`` into it, send ``OP_KILL_RETIRE``
       with the pass mask from the message
   * - completion
     - yes
     - read the record, or use a cached copy, and send ``OP_RETIRE``

Every late-z result writes its pass mask into the record, whichever event
comes first, because a quad that later waits in a word's field or in the
parked vector is retested from its record. The pass write has priority over
intake's record write to the same SRAM.

A late-z result counts as done once it is accepted. We don't wait for its
kill op to come back from the bank, and there is no kill return path. What
makes that safe is the per-bank event queue. The kill op of quad K and any
later event op of a quad Q that shares a pixel with K go to the same bank and
word, through the same queue, in the order their messages were accepted. So
K's kill is applied before Q's retire, whenever K's late-z result was accepted
before or in the same cycle as Q's later event, and Q's release sees it. The
same holds for a quad's own kill and its own retire. Lane 0 carries the older
event of a cycle.

This only works if event ops enter the bank queues in the order their
messages were accepted at the ports. A completion with a cached record skips
the two read cycles, so it must wait behind any older event that is still in
its record read. Otherwise it could overtake the kill of a younger quad at a
shared pixel.

A completion that arrives while its own quad's kill op is still queued now
sends its retire at once, behind the kill in the same queue. With a kill
return it would have waited for the return and missed the 8-cycle release.

Waiting quads
-------------

A retire op that finds its quad not yet at head leaves the quad waiting. It
waits in the first of these places that has room.

#. The word's field. If the field is empty, the failing retire op writes its
   own slot there in the same bank pass (the result says ``parked``). The
   head test and the park are one step, so no retire at that word can slip
   between them.
#. A reorder-buffer entry. The entry is written at the edge after the failed
   result, so the next result from that bank is already compared against it.
#. The parked vector, a 512-bit vector (the ``parked`` flags) that a
   round-robin sweeper retests.

A successful retire returns the word's four new head tickets and, if the
field holds a slot, that slot, and clears the field. The retire unit then
wakes

* every buffer entry at that bank and word whose tickets equal the new heads
  at every covered pixel, and
* the returned field slot, which needs its record read again first.

Woken entries and field slots go to the bank through the wake port, ahead of
every other op. Only a quad that is truly at head is woken from the buffer,
so a waiting quad costs at most one failed test. A field slot is retested
whether or not it is at head. If it fails again it waits again, in the field
if no other quad has taken it since the retire that emptied it.

The sweeper picks the next parked slot in round-robin order, reads its record
at the lowest priority, and sends a retest at the lowest priority. Both steps
rise above the squash unit once the retest has waited the age limit, so the
sweep always progresses without taking a bank from the squash tests in more
than one cycle per age limit. A parked slot that fails its retest parks
again, in the field, the buffer or the vector.

Release
-------

A successful retire result carries the live pixels. The write mask is live &
pass. A nonzero mask goes into the release queue with the slot and the warp
(which the retire unit keeps with the op) and leaves on ``rel_data``. A zero
mask retires silently. Either way the slot is freed and the tile's pending
count drops. When ``rel_ready`` is low and the queue fills, new retire ops
are held back. A release is never dropped.

Latency
~~~~~~~

Release latency is counted from the later of two edges, the one that accepts
the quad's second event and the one at which the quad reaches head, to the
edge that loads the release register and raises ``rel_valid``. A quad
reaches head at the edge that loads the result register of the older quad's
retire.

.. list-table:: Stages, counted in edges after the start
   :header-rows: 1

   * - step
     - second event, record read
     - second event, cached record
     - woken from a field
     - woken from the buffer
   * - event in the input register, or older quad's result register
     - 0
     - 0
     - 0
     - 0
   * - slot-table read address registered
     - 1
     -
     - 1
     -
   * - record out of the SRAM
     - 2
     -
     - 2
     -
   * - grant register (grant formed from the record in the same cycle)
     - 3
     - 1
     - 3
     - 1
   * - bank op register and bank SRAM read
     - 4
     - 2
     - 4
     - 2
   * - rules into the result register
     - 5
     - 3
     - 5
     - 3
   * - release register, ``rel_valid`` high
     - 6
     - 4
     - 6
     - 4

That is 6 cycles with the record read and 4 without, against the
specification's 8. The two spare cycles cover a wake op or an older event op
ahead at the same bank, and a second release from the same cycle. To hold
these counts, the retire path has fixed priority at the slot-table read port
and at the grant, the grant register drives the bank SRAM's address
directly, and the bank's result register drives the central release register
directly, with the write mask formed at the bank. Each of these strip
crossings must fit in one cycle. A cached completion that waits behind an
older event's record read (see Event path) takes at most the 6 cycles of the
read path.

A quad in the parked vector is outside this bound. It waits for the sweeper,
which in the worst case visits several hundred parked slots first. The
testbench records the worst case (``parked_release_latency_max``), and it
stands as an open item.

A single release port also limits bursts. One retire result can bring up to
four quads to head (one per pixel), and two results can come in one cycle,
while the wake port and ``rel_data`` each take one quad a cycle. A quad behind
such a burst is released one cycle after the release ahead of it. The port
bound in *Lough-KSB interface* does not count that wait yet.

Squash queries
--------------

A query names up to four slots. ``ksb_squash`` holds up to four queries at
once. Each lane reads its record on any idle slot-table read port, sends an
``OP_TEST`` through one of the two test ports, and collects its live mask
from the bank results by tag. The oldest query answers on ``sq_rsp_data``
once all its lanes are done, so responses leave in query order. Four tests
over two ports give one query every two cycles. A lane whose slot is not in
flight answers 0 without a test and sets the error flag.

Budgets
-------

Slot-table reads are counted per event and per query, at one quad and one
retire per cycle and one query every two cycles.

.. list-table:: Slot-table read ports, 4 in all
   :header-rows: 1

   * - user
     - reads
     - per cycle
   * - late-z result
     - 1 each
     - 1
   * - completion as the second event
     - 1, or 0 with a cached record
     - 0 to 1
   * - completion as the first event
     - 0
     - 0
   * - squash query
     - up to 4
     - 2
   * - field retest, parked retest
     - 1 each
     - idle ports only, apart from the aged parked retest
   * - total
     -
     - 3 of 4 with the cache, 4 of 4 without it

The retire path takes the read port first, then field retests, then an aged
parked retest, then the squash lookups, and last the sweeper. Writes are one
intake record and one pass mask per cycle, 2 of the 4 write ports. A pass
write and an intake write to the same SRAM in one cycle let the pass write go
first, and intake waits.

.. list-table:: Bank ops, 8 banks
   :header-rows: 1

   * - user
     - ops per cycle
   * - intake
     - 1
   * - kill (first-event late-z)
     - up to 1
   * - retire, kill and retire
     - 1 sustained, up to 2
   * - squash tests
     - 2
   * - total
     - 5 sustained, 6 at most, of 8

Wake ops come on top, one per quad that failed its head test.

Clocks
------

``clk`` runs at 1111 ps in ``func`` and 10 ns in ``shift``. ``reg_clk`` runs
at 10 ns in both modes and is asynchronous to ``clk``. Both have a setup
uncertainty of 33 ps and a hold uncertainty of 8 ps.

The only crossings are the register port's handshake and the reset of the
register port into ``clk``. The request crosses into ``clk`` and the
acknowledge into ``reg_clk`` through two-flop synchronizers. Address, write
flag and write data are held in ``reg_clk`` flops while the request is high,
and the read data in ``clk`` flops while the acknowledge is high, so these
buses cross without synchronizers. Each is constrained to a maximum delay of
one core period (1.111 ns), which is less than the two-flop delay of the
handshake that follows it.

The core side of the handshake (request synchronizer, acknowledge and
read-data registers) is reset by ``reg_reset_core`` and not by the core
reset. A read acknowledged before a core reset therefore returns its data,
and a request made during a core reset waits for ``core_ready`` and is
answered after the clearing sweep.

Resets
------

Each reset pin is asserted asynchronously and enters the block only through
its reset synchronizer, ``ksb_reset_sync``. It has two flops with an
asynchronous clear, which catch the pin's fall even with the clock stopped,
and then two plain flops, so that the internal reset both asserts and
releases at a clock edge. ``test_mode`` selects the pin itself instead.
Every other register resets synchronously from the synchronizer's output,
because ASAP7 has no scan flop with an asynchronous reset.

The plain flops are there because a reset that reached running logic at an
arbitrary phase would change live flops' inputs inside their setup window,
for example during a register write when ``reg_rst_n`` falls just before a
``clk`` edge. With them, the
internal reset asserts at the second or third edge after the pin falls (the
third when the fall lands in the first plain flop's setup window) and
releases at the fourth or fifth edge after the pin rises.

Three synchronizers are used: ``rst_n`` in ``clk`` (``core_reset``),
``reg_rst_n`` in ``reg_clk`` (``reg_reset``) and ``reg_rst_n`` in ``clk``
(``reg_reset_core``).

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - keeps
     - minimum low time
   * - ``rst_n``
     - tiles, slots, free lists, tickets (by the sweep), per-slot flags,
       event queues, reorder buffer, parked vector, release queue,
       ``CONTROL``, ``ERROR``, counters
     - the core side of the register handshake
     - 8 cycles of ``clk``
   * - ``reg_rst_n``
     - the register handshake on both clocks
     - all core state and the registers' contents
     - 4 cycles of ``reg_clk``

Every ready, valid and acknowledge output is gated with its domain's
internal reset, and the core's readies also with ``core_ready``, which rises
when the clearing sweep ends. A port therefore refuses transfers from the
edge at which the logic behind it enters reset. A transfer taken between the
pin's fall and that edge was taken by running logic and is then cleared with
it. Clock gates are forced on while their domain is in reset, so gated
registers see the reset too.

After ``core_reset`` releases, every bank writes zero to its 128 words, one a
cycle, all banks together. Then ``core_ready`` rises, the readies follow and
``STATUS.ready`` reads 1. From the pin's rise that is 4 or 5 cycles of
synchronizer and then 128 cycles of sweep.

The minimum lengths are set as follows.

* ``rst_n``, 8 cycles of ``clk``. The synchronizer needs at most 3 edges to
  assert, so the pin must be low for at least 3 cycles for the reset to reach
  the logic before the pin rises. Once asserted, every plain register clears
  at the next edge. A gated register needs one more edge, because its clock
  gate latches the forced-on enable in the low phase before the edge that
  clocks it. The bank pipelines, event queues, link buffers and handshakes
  between units all clear at those edges, since they all reset synchronously
  from the same signal. In normal mode the internal reset then stays high at
  least 8 edges (from the third edge until the pin rises, plus three edges of
  release). In ``test_mode`` the synchronizer is bypassed and the pin's own
  length is all there is, and 8 cycles still gives four times the two edges
  that a gated register needs.
* ``reg_rst_n``, 4 cycles of ``reg_clk`` (40 ns). The register side's
  request and acknowledge flops clear at the edge after the synchronizer
  asserts, which is at most 3 cycles (30 ns) after the fall. The cleared
  request then passes the two ``clk`` flops of its synchronizer within about
  3 ns, before ``reg_reset_core`` can release (4 or 5 ``clk`` edges after the
  pin rises, so at least 43 ns after the fall). The core acknowledge clears
  within 4 ``clk`` edges of the fall and passes the two ``reg_clk`` flops of
  its synchronizer within 30 ns more, before ``reg_reset`` releases (at least
  70 ns after the fall). Neither side therefore leaves reset with a stale
  request or acknowledge in a synchronizer, so a cut access is never
  performed twice. ``reg_reset_core`` stays high for about 36 ``clk`` cycles,
  far more than the core side's own registers need.

Each reset alone behaves as the table says. A core reset alone leaves an
access in progress to finish after the sweep. A register-port reset alone
drops the access in progress, which has written its register or not, and the
register side waits for the acknowledge to fall before its next request. The
two resets may overlap in any order, and either may fall or rise in any cycle
of a register access. No port accepts a transfer while the logic behind it is
in reset.

Scan and clock gating
---------------------

Every register is scannable except the reset synchronizers, which stay off
the chains. Their first two flops have an asynchronous clear, which no ASAP7
scan flop has, and ``test_mode`` bypasses them so that the tester drives the
internal resets from the pins. There are nine chains. Chains 0 to 7 are on
``clk``, and chain 8 is on ``reg_clk`` and holds the register side of the
port. Each chain stays in its own clock domain, so shifting never crosses
domains.

Synthesis uses plain flops. The layout flow swaps them for scan flops after
the floorplan and stitches the chains by location after global placement,
balancing the eight ``clk`` chains. ``scan_in`` and ``scan_out`` are on the
west edge. The RTL ties ``scan_out`` to 0. In ``shift`` the tester holds
``scan_en`` and ``test_mode`` high and drives both clocks at 10 ns.

Clock gates are ICG cells (``ICGx1_ASAP7_75t_R``) behind ``ksb_clock_gate``.
The test enable is ``scan_en | test_mode``, so every gated register shifts.
Callers OR their domain's reset into the enable. Every register group with an
enable that is worth gating is gated, chiefly reorder-buffer entries, tile
table entries, counters, rows of the per-slot flags, and the bank op and
result registers.

Floorplan
---------

The block is a 4:1 strip between the depth and blend partition to the south
and the shader interface hub to the north. The outline follows from the cell
count and the SRAM area at 53% utilization.

.. list-table:: Outline (plan estimate)
   :header-rows: 1

   * - item
     - value
   * - standard cells, 48,000 at about 0.13 um2
     - 6,240 um2
   * - SRAMs, 12 at 8.36 x 33.6 um
     - 3,371 um2
   * - core area at 53%, (6,240 + 3,371) / 0.53
     - 18,130 um2
   * - 4:1 outline, height sqrt(18,130 / 4)
     - 269 x 67 um

We start from 272 x 68 um, which is 52% at the estimate. The trial
synthesis's cell area replaces the estimate and sets the outline again.

.. list-table:: Regions
   :header-rows: 1

   * - region
     - contents
   * - SRAM row
     - one row across the middle, macros upright, from west to east banks 0
       to 3, slot-table SRAMs 0 to 3, banks 4 to 7
   * - pin channels
     - each bank's pipeline, between the two macros of its pair
   * - south band, center
     - intake, late-z unit, release register, bank scheduler
   * - north band, center
     - squash unit, reorder buffer and retire unit
   * - west end
     - register port, reset synchronizers, clock entry, scan ports

The macros have their signal pins on one vertical edge, on M4. They are
placed in facing pairs, the western macro of each pair mirrored, so that the
two share one pin channel. That gives six pairs and six channels. The twelve
macros take 100 um of the strip's 272 um, which leaves about 170 um for the
channels and the gaps between pairs. The SRAM row is 33.6 um of the 68 um
height, leaving bands of about 17 um on either side. The slot-table SRAMs sit
at the center, next to the scheduler and the event stage that read them in
the release path.

The farthest bank is about 135 um from the center. Request and return buses
run along the strip with one register at each end (the grant register at the
center and the op and result registers at the bank), so each crossing must fit
in one cycle.

.. list-table:: Pins and budgets
   :header-rows: 1

   * - edge
     - ports
     - pins
     - input and output delay
     - left inside a 1111 ps cycle
   * - south
     - ``quad_*``, ``kill_*``, ``rel_*``
     - 176
     - 445 ps
     - 633 ps
   * - north
     - ``sq_*``, ``cmpl_*``
     - 70
     - 555 ps
     - 523 ps
   * - west
     - ``clk``, ``rst_n``, ``reg_*``, ``test_mode``, ``scan_*``
     - 97
     - 5 ns for ``reg_*`` on ``reg_clk``
     -
   * - east
     - none
     - 0
     -
     -

The inside share is the period less the outside delay and the 33 ps setup
uncertainty. The south and north pins sit at the center of their edges in
bus order. Even at a 1 um pitch the 176 south pins fit in 176 um of the 272 um
edge. The south count includes the 52 reserved bits of ``quad_data``, which
are ports and get pins like the rest. The order is agreed with both
neighbors and written by the layout run.

Signal routing uses M1 to M7, and M8 and M9 carry power only. M4 and M6 run
along the strip, and M5 and M7 across it. Over the SRAM row, where the macros
block M1 to M4, the buses along the strip have only M6. In the bands they use
M4 and M6.

The clock enters at the west edge. A horizontal spine runs along the strip
and feeds a tap at each bank pair and one at the center. ``reg_clk`` feeds
only the register port at the west end.

Figures from the first placed run follow in the run records.

Power grid
----------

The supply comes from the package's bump array at 50 um pitch, VDD and VSS
alternating in both directions. Over a 68 um strip that is two bump rows 50
um apart and a column every 50 um, so six bumps per rail. Sign-off feeds each
bump at several points under its pad.

M8 (horizontal) and M9 (vertical) form a mesh under the bumps, and give each
rail about a quarter of their area. Vertical M5 straps at a fine pitch reach
the M1 and M2 cell rails and the SRAMs' M4 supply pins. M6 and M7 carry
straps too. M7 takes the larger share, since the buses need M6 over the SRAM
row. The strap shares are set from a static IR run of the grid alone on the
first floorplan, before any bus is routed.

The specification allows 3% static drop per rail at 1.25 times the peak
workload's power. Static drop is linear in current, so that is 3% / 1.25 =
2.4% at the workload's own power, which is how the limit is locked. The plan
estimates 70 mW at 1.25 times peak, with each SRAM counted at 1.5 mW (18 mW
for twelve at 1.0 times).

.. list-table:: IR budget (plan estimate)
   :header-rows: 1

   * - item
     - value
   * - power at 1.25 times peak
     - 70 mW, 100 mA at 0.7 V
   * - power density over 272 x 68 um
     - 3.8 W/mm2
   * - budget at 1.25 times peak, 3% of 0.7 V
     - 21 mV
   * - power and current at the workload
     - 56 mW, 80 mA per rail
   * - budget at the workload, 2.4%
     - 16.8 mV
   * - largest resistance from the bumps to any cell, per rail
     - 16.8 mV / 80 mA = 0.21 ohm
   * - current per bump at the workload
     - about 13 mA

Every IR figure is an estimate, because the SRAM model is abstract. IR
figures from the routed runs follow in the run records.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL.
The model works at the ports. It keeps, for every pixel, the queue of pending
quads in ticket order and the kill, applies late-z results and completions as
they are accepted, and from that predicts every ``rel_data`` and
``sq_rsp_data``. Where *Lough-KSB interface* leaves the outcome free, it
accepts either. The self-checking testbench is written from this document
and the interface by someone other than the RTL's author, and compares the
block with the model.

Two small Murphi models check the protocol before its RTL is written. One
models the messages (intake, slot return, late-z results, completions,
kills, retires and their results), with an unexpected message as an error. It
checks order per pixel, no write from a dead quad, no deadlock with a full
reorder buffer, and events in either order and in one cycle. The other models
one bank's pipeline cycle by cycle, with its bypass, the stalled intake and
the combined kill and retire op. Both run at two pixels, a few slots and a
two-entry buffer, the smallest size at which requests collide. ``make model``
runs them. What they found, what they leave out and what had to be decided
will be added here once they have run, and each counterexample becomes a
testbench case.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - what it covers
     - figures (specification's limit)
   * - ``+test=peak_workload``
     - all opaque quads, intake every cycle, retires over every bank and no
       bank conflicts, which also gives the activity for power
     - ``intake_per_kcycle`` (at least 1000), ``retire_per_kcycle`` (at
       least 1000)
   * - ``+test=squash_rate``
     - a query offered every cycle, warps of 2x2, 1x4 and 4x1 quads
     - ``squash_per_kcycle`` (at least 500)
   * - ``+test=same_word``
     - updates to one word in consecutive cycles from intake, late-z and
       retire
     - ``same_word_per_kcycle`` (at least 1000)
   * - ``+test=release_latency``
     - quads at head with and without the record read, both events in one
       cycle, woken from the buffer and from a field, reverse-order
       completions at one word, a completion while its kill is queued
     - ``release_latency_max`` (at most 8), ``parked_release_latency_max``
       (recorded)
   * - ``+test=stall_order``
     - a pixel at 15 pending with younger quads at the same word and at
       other words of the bank, ticket wrap
     -
   * - ``+test=tiles_slots``
     - all 16 tiles busy, tile thrash, all 512 slots in flight, slot-group
       fallback
     -
   * - ``+test=reorder``
     - events in either order, in one cycle and one to three cycles apart, a
       full reorder buffer, fields and the parked vector, late-z results
       just ahead of an older quad's cached completion
     -
   * - ``+test=backpressure``
     - ready and valid held low on every link
     -
   * - ``+test=errors_regs``
     - protocol errors, every register, counters written while counting
     -
   * - ``+test=resets``
     - each reset alone in mid-traffic, both together, at minimum length
       from a random start state, in each cycle of a register transfer, and
       an access in the first cycle after each reset ends
     -

Each run prints its figures as ``FIGURE name value`` lines, which sign-off
reads as ``bench_name``. The run records of the peak and squash runs also
count the slot-table read conflicts.

Beyond the testbench, the sign-off command checks the testbench on the RTL
and the netlists, coverage and mutants, equivalence, the clock-domain
crossings, setup and hold in both modes at the slow and fast corners with
extracted parasitics and 5% OCV, port budgets, slew, capacitance and fanout,
placement, routing, the power grid and static IR drop, and DRC and LVS. The
targets are:

* setup and hold clean at SS, 0.63 V, 100 C with 5% OCV in both modes, and
  hold also at FF,
* SLVT cells at most 35% of all cells, with LVT unrestricted,
* static IR drop at most 2.4% per rail at the peak workload's power, and
* the testbench figures in the table above.

Short scripts of our own add a scan shift simulation through all nine chains,
a four-state simulation in which no control output is unknown after reset,
a check of the placed design against this floorplan (utilization, keep-outs,
pin sides, macro orientation, chains and routing layers), and a check of each
target that the sign-off command doesn't measure. Figures from these runs
follow in the run records.

Open items
----------

* A quad in the parked vector can wait far longer than 8 cycles after it
  reaches head, bounded only by the sweep. The worst case is measured by
  ``+test=release_latency`` and will be entered with its run.
* A burst of quads reaching head together is released one per cycle, which
  the interface's 8-cycle bound does not yet allow for.
* The interface's bound counts from the release of the last older quad, and
  has no start when that quad retires silently.
