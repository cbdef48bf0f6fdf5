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
key table for quads that fail their head test, and the squash unit.

The block is one flat level in ASAP7 at 900 MHz, a strip of 351.000 x
87.750 um with twelve 128x64 1R1W SRAMs. The frozen RTL synthesizes to 91,861
standard cells, and the release layout (RTL 61f28cb) holds 109,826 (see
Floorplan). What is seen at the ports and registers is specified in
*Lough-KSB interface*. This document describes how the block does it.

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
     - ``TILES`` = 2 x ``BANKS`` = 16, 512 slots in 4 groups of 128 and 2
       halves of 256, 512 key-table entries, 20 retire contexts, 128 words
       per SRAM

The units are:

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - SRAMs
   * - ``ksb_intake``
     - input buffer, tile table, free slot lists, intake ops in order per
       bank, record write, slot return
     -
   * - ``ksb_slot_table``
     - four SRAM wrappers with read and write arbitration and one held
       record per SRAM
     - 4
   * - ``ksb_bank_sched``
     - grant of at most one op per bank per cycle, per-bank event queues,
       transport to and from the banks, clearing sweep
     -
   * - ``ksb_bank`` (x8)
     - read-modify-write pipeline with same-word bypass, ticket rules
     - 8
   * - ``ksb_kill``
     - late-z link, kill op forming
     -
   * - ``ksb_retire``
     - event stage with the per-slot flags, retire contexts, key table,
       wake-up, release, slot free
     -
   * - ``ksb_squash``
     - up to eight queries, four record lookups and four dead tests per
       query, responses in order
     -
   * - ``ksb_regs``
     - register port, handshake synchronizers, control, counters, error
       flags
     -

Their sizes are given under Floorplan, section Cell count.
``ksb_slot_table``, ``ksb_kill``, ``ksb_retire`` and ``ksb_squash`` sit
inside ``ksb_events``. Every SRAM, clock gate, synchronizer and reset
synchronizer sits behind its own wrapper (``sram_1r1w_128x64``,
``ksb_clock_gate``, ``ksb_sync``, ``ksb_reset_sync``).

A quad's life
-------------

Here is one quad from intake to release, before the details.

Quad A arrives on ``quad_data`` at quad position (37, 18) with coverage
``1111`` and warp slot ``0x0012``. Masks are written with pixel 3 on the
left, so ``0011`` covers pixels 0 and 1. Its tile tag is
``{18 >> 3, 37 >> 3}`` = ``{2, 4}``, and we find it resident at tile index 6.
Its offset in the tile is qx = 5, qy = 2, so it lives in bank 1, word 50.
All four of its pixels have head = tail = 3, so A takes ticket 3 at each and
the tails become 4. Bank 1 is in half 0 of the banks (banks 0 to 3), so A
takes a slot of half 0, from group 2 (its warp slot's two low bits). It gets
slot 162, its record goes to slot-table SRAM 2, word 40, and slot 162 leaves
on ``quad_slot``.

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
     - spare
     - written 0

A word of all zeros is a position with no pending quad and no kill. The
clearing sweep after a core reset writes exactly that.

Slot table
~~~~~~~~~~

A slot is ``{half, index, group}`` with a 1-bit half, a 6-bit index and a
2-bit group. The group selects one of the four slot-table SRAMs and bits 8:2
are the word, so slot 162 (``0b0_101000_10``) is word 40 of SRAM 2. Bit 8 is
the half of the banks that holds the quad's position, bit 2 of its bank, so
half 0 is banks 0 to 3 and half 1 banks 4 to 7. Each group keeps a free list
of 64 slots in each half.

A quad takes a slot of its own half, from group ``warp[1:0]`` (its place in
its warp's group of four) first and from the other groups of that half only
when that list is empty. The four quads of one squash query then sit in four
different SRAMs. The slots are split by half so that each half of the key
table sees only the retire results of its own half of the banks (see Waiting
quads). A half has 256 slots, and a quad whose half has all of them in
flight waits at intake (see Intake).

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

Three 512-bit vectors in flops (``ksb_slot_flags``) live in the event stage
of ``ksb_retire``. Keeping a quad's first event here means neither the slot
table nor the key table has to remember it. Each flag of each slot has a
clock gate of its own.

.. list-table::
   :header-rows: 1

   * - flag
     - set when
     - cleared when
   * - ``in_flight``
     - the slot leaves on ``quad_slot``
     - the quad retires
   * - ``latez_done``
     - its late-z result is taken by the event stage
     - the quad retires
   * - ``completed``
     - its completion is taken by the event stage
     - the quad retires

A retire clears the flags at once, but the slot itself is freed later (see
Release), so a slot is never returned while its flags still hold an old
quad's events.

Key-table entry
~~~~~~~~~~~~~~~

The key table has one entry per slot, 512 in flops, and holds every quad that
failed its head test and still waits. An entry is in the half of its slot
(bit 8), which is the half of its quad's bank.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``held``
     - 1
     - the slot's quad waits for head
   * - ``woken``
     - 1
     - a retire has made the key pixel head, and the quad waits for its
       retest
   * - ``bank``
     - 3
     - the quad's bank
   * - ``word``
     - 7
     - the quad's word
   * - ``pixel``
     - 2
     - the lowest covered pixel that was not at head in the failing test
   * - ``ticket``
     - 4
     - the quad's ticket at that pixel

The last four fields are the 16-bit key. The bank works out ``pixel`` and
``ticket`` in the pass that fails the head test and returns them with the
result (``wait_pixel``, ``wait_ticket``).

Sixteen bits are enough because the entry only has to recognize the retire
that may have brought its quad to head. A pixel never has more than 15
pending quads, so their tickets all differ and exactly one of them holds the
head ticket. A retire result carries its word and the word's four new heads,
and an entry whose ticket equals the new head at its key pixel belongs to the
oldest quad at that pixel. One retire therefore wakes at most four entries,
one per pixel. The woken quad may still be behind an older quad at another
pixel, so it is retested in full from its record, and the entry needs none
of the record's fields.

Each entry has two clock gates, one for ``held`` and ``woken`` and one for
the key. The number of entries in use, which ``STATUS`` reports, is kept in
a counter that adds the inserts (up to two a cycle) and subtracts the woken
entries taken for their retest (up to two). A sum over 512 flags would give
the same value with a much deeper adder tree.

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

Accepted quads enter a two-entry input buffer, which lets ``quad_ready``
come from a register and still take a quad every cycle. The oldest quad
always sits in the buffer's head register, so its fields come straight from
flops. The quad at the head of the buffer looks its tag up in the 16-entry
tile table. A miss takes the lowest-numbered tile whose pending count is
zero. The quad then takes a slot of its half from group ``warp[1:0]``, or
from the next group of that half that has one, and leaves the buffer. Its
tile's pending count is incremented at that point and decremented when its
slot is freed (up to two a cycle, see Release), so a tile stays busy until
the release of its last quad has been accepted.

``quad_ready`` for the next cycle is high only if every quad already in the
input buffer, and the one being accepted, can still get a slot and an idle
tile. Slots are counted exactly (slots in flight plus buffered quads against
512). Tiles are counted as if every buffered quad needed an idle tile of its
own. When no idle tile is left over, a quad waiting on the port whose tag is
already resident may still come in, because nothing ahead of it can take
that tile away. We only let it in from a cycle in which ``quad_ready`` is low
and the buffer is empty or holds one quad of the same tag, so quads of one
tag come one per two cycles, and quads whose tag changes from one to the next
one per three cycles, since each of them waits for an empty buffer. For
example, with all 16 tiles busy, a stream of quads that all hit one resident
tile is accepted in every other cycle, and a stream that alternates between
two resident tiles in every third cycle.

Because of this rule the head quad always finds a tile and some free slot.
The slot must be in the quad's own half, though, and ``quad_ready`` still
counts all 512 slots. A quad whose half has 256 slots in flight therefore
waits at the head of the buffer until a slot of its half is freed, and the
quads behind it wait too, whatever their half. Whether the head quad leaves
the buffer depends on a slot in its half and on room in the ring and in its
bank's replay queue. Each half keeps a count of its slots in flight, so the
slot check comes from a register. An assertion in the RTL holds the tile
rule in every simulation. The tile lookup and the slot choice only steer
where the quad goes, and each count that the move changes (pending quads per
tile, slots in flight, ring fill) is formed from its register alone, with
the move only selecting the new value.

Each quad that leaves the buffer becomes one intake op at its bank, and
takes a place in a 16-entry ring that keeps acceptance order for the slot
return. Intake ops for one bank wait in a replay queue of six places and are
sent in acceptance order, which must never be broken, because it is the
per-pixel ticket order. An op keeps its place from the push until its result
is back at intake, which is five cycles, so six places let one bank take an
intake op in every cycle.

A stalled op is the one case that could break the order, so the rule is
this. Once an intake op stalls, every younger intake op for that bank,
whether queued or already granted, writes nothing and is sent again after it
in acceptance order. The bank does this with an epoch bit carried in the
op's tag. A stall flips the bank's epoch, and the bank drops every intake op
of the old epoch. When the stall comes back, intake flips its own copy of the
epoch, rewinds that bank's queue to the stalled op and holds it. The stalled
op has left the pipeline, so retires at its word still reach the bank. It is
sent again after the next successful retire at its word, or at the next tick
of a free-running 64-cycle timer when none comes.

The queue may grant its next op in the same cycle as the rewind. That op
still carries the old epoch and is dropped at the bank. The rewind takes
precedence over the grant's advance of the queue, which leaves the stalled
op as the next one sent. The bank model found the opposite order in the
plan (see Protocol models).

When an intake op's result returns the quad's tickets, its ring entry is
complete. The ring head writes its record to the slot table, and the slot
leaves on ``quad_slot`` in the cycle after the slot table accepts the write,
so slots leave in acceptance order. The scheduler grants at most one intake
op per half of the banks each cycle, so intake collects at most two ticket
results a cycle. A quad with no coverage sends no intake op, but still takes
a slot and a tile and keeps its place in the ring.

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
     - wake: the retest of a woken quad, one port for each half of the banks
     - 2
   * - 2
     - event ops (kill, retire, kill and retire), from an in-order queue of
       two places per bank
     - 2 push lanes
   * - 3
     - intake, from the per-bank replay queues
     - 1 per bank
   * - 4
     - squash dead tests
     - 2
   * - 5
     - spare test port, a third squash test
     - 1

On top of this, each half of the banks (0 to 3 and 4 to 7) takes at most one
intake op and at most one retire-kind op (``OP_RETIRE``, ``OP_KILL_RETIRE``)
per cycle. A wake op counts as the retire-kind op of its half and goes
first. Otherwise the half grants the oldest retire-kind head of its event
queues. The age is the number of cycles since the op was pushed, in 3 bits
that stop at 7, and a start point that rotates every cycle breaks ties. The
intake op of a half is picked from the same rotating start. So the retire
unit sees at most one retire result a cycle from each half and intake at
most two ticket results. Kill ops and tests have no such cap, but a kill op
waits behind a retire-kind op ahead of it in its bank's queue. The spare
port also gives way at a bank that either test port names that cycle.

A squash test is never held off for longer than 8 cycles. Each test port in
``ksb_squash`` counts the cycles its op has waited without a grant, and the
count moves with an op that moves from the spare port to a test port. When
the count reaches 2 (``TEST_AHEAD_LIMIT``), the port's bank is set in the
registered mask ``test_ahead``, and the scheduler strikes that bank out of
the intake requests, so the test takes the next cycle that no wake or event
op wants. Intake is on no release path, so this only slows the intake of
that bank. When the count reaches 4 (``TEST_REFUSE_AT``), the late-z and
completion links refuse one cycle (see Event path). No event op then
reaches any bank three cycles later if it would have gone straight from its
record, or four cycles later through its bank's queue, which is no later
than the test's eighth cycle, so a test that event ops keep waiting takes
that cycle. When the count reaches 8 (``TEST_WAIT_LIMIT``), the bank is also
set in ``test_urgent``, and in the next cycle the scheduler strikes it out
of the wake and event requests as well, so the test takes it. The wake op
of that bank then waits a cycle as it does behind an urgent event op, and
an event op stays in its queue or goes into it. A test only gets that far
when a wake op or an op already queued at the bank took the refused cycle,
so the cycle it claims stands in for that one, and the accepted ops behind
it wait no longer than they would with no test at the bank. The three
ports always name different banks, so the test is the only one at its
bank. The masks are registers, and each enters a request as one more term,
so the arbitration chain gets no deeper. Without them, a stream that keeps
a bank's intake op or event queue busy in every cycle would hold the tests
off for as long as it lasts, and every later query behind them.

Lane 0 of the event queues carries late-z ops and lane 1 completion ops.
When both name one bank in one cycle, lane 0 goes in first and lane 1 needs
two free places.

Every bank's result register is broadcast to ``ksb_intake``, ``ksb_retire``
and ``ksb_squash``, and each picks out its own results by op kind and tag.

A *bank conflict* is a cycle in which two requesters want the same bank. All
but the highest-priority one wait. The throughput figures hold for traffic
in which the intake op, the event ops and the squash tests of each cycle name
different banks.

Event path
----------

Late-z results and completions each pass a two-entry link buffer and then
one event stage in ``ksb_retire``, which owns the per-slot flags. The stage
takes the two buffers in port acceptance order. Each buffered completion
carries a count of the late-z results accepted no later than itself that are
still buffered, and it may leave only with the last of them. Two events of
one slot, in the same cycle or close together, meet in this stage and are
handled once. When both arrive in one cycle, the late-z result counts as the
first.

.. list-table::
   :header-rows: 1

   * - event
     - the other event already seen
     - action
   * - late-z result
     - no
     - write ``pass`` into the record. If the result is opaque with a
       passing pixel, read the record and send ``OP_KILL`` with the kill
       mask (covered, passed and opaque), unless that mask is empty.
   * - completion
     - no
     - set ``completed``
   * - late-z result
     - yes, or in the same cycle
     - write ``pass`` into the record, read the record, send
       ``OP_KILL_RETIRE`` with the pass mask from the message
   * - completion
     - yes
     - read the record and send ``OP_RETIRE``

A message is judged against the quad that held its slot when the port
accepted it. Each buffer entry carries a stale bit, set when the entry's slot
is returned on ``quad_slot`` while the entry waits or in the cycle it is
pushed. The stage drops a stale message without touching the flags and sets
``ERROR[0]`` or ``ERROR[2]``, because the quad it named has retired or never
existed. Without the bit, a message for a free slot that waits behind a full
release queue would be taken as an event of the quad that gets the slot next.

Every late-z result writes its pass mask into the record, whichever event
comes first, because a quad that later waits in the key table is retested from
its record. The late-z read and the completion read use the read ports of
their own slot-table SRAMs, ahead of the woken reads and the squash lookups.
When both fall on one SRAM in one cycle, the late-z read goes first and the
completion waits. In the next cycle the late-z head is held back, unless it
was accepted before the completion, so the completion reads then. A completion
therefore waits one cycle for its read (with one exception, given under
Release, section Latency), and never goes ahead of an older late-z result,
whose kill must reach the bank first. The hold comes from a register (the
completion lost its SRAM in the last cycle), so the take signals of the two
links do not wait for the flag lookups.

A woken quad also reads its record, and the event reads come before it at the
SRAM. When a woken read loses its SRAM to an event read, the event stage takes
no events in the next cycle, so the woken read gets the SRAM then, unless the
other half's woken read has its turn there. Without these two holds a stream
of late-z results for one SRAM kept a completion waiting for 68 cycles, and a
retest for 61, in release 1.0 (see *Lough-KSB design review*). A squash
lookup that has waited 8 cycles for its SRAM holds back, for one cycle, the
link head whose slot lies in that SRAM, and a completion whose older late-z
result is that head (see Squash queries). Events for the other SRAMs go on.

Both links refuse a message for one cycle when ``ksb_squash`` asks for it,
which it does once for each lookup that has waited 6 cycles
(``READ_REFUSE_AT``) and each test that has waited 4. The request enters the
links' ready registers, so ``kill_ready`` and ``cmpl_ready`` stay driven from
registers. Behind a stream of one message a cycle, the refused cycle reaches
the event stage two cycles later, which is the cycle that such a lookup's
limit claims, so the held link head is normally empty and no accepted event
waits for the lookup. Every claim of a lookup or test is preceded by one
refused cycle in this way. A stream at one SRAM or bank therefore loses
about one message in nine at the ports, and the messages it accepts keep
their latency.

The read address is registered at the next edge, the record comes out of
the SRAM in the cycle after it, and the op is formed from it in that same
cycle. Ops of one cycle travel as a pair (late-z op on lane 0, completion op
on lane 1) into the bank event queues. A pair that can't be placed because a
queue is full or no retire context is free waits in a two-pair queue, and
when that is full the event stage stops taking events. Every retire-kind op
holds a retire context from its push until its result comes back. There are
20 contexts: six for lane 0, six for lane 1 and four for each wake port. A
kill op takes none.

A late-z result counts as done once it is accepted. We don't wait for its
kill op to come back from the bank, and there is no kill return path. What
makes that safe is the per-bank event queue. The kill op of quad K and any
later event op of a quad Q that shares a pixel with K go to the same bank and
word, through the same queue, in the order the event stage took them. So K's
kill is applied before Q's retire whenever K's late-z result was taken before
Q's later event or in the same cycle, and Q's release sees it. The same holds
for a quad's own kill and its own retire.

This only works if the event stage takes events in the order their messages
were accepted at the ports, which the completion's count of older late-z
results ensures across the two links. Inside a pair the same holds at the
bank queues: lane 1 waits while lane 0 is short of a retire context, so an
older quad's retire on lane 1 can't enter a bank queue ahead of a kill that
lane 0 still holds. Both faults were found by reading the RTL and fixed in
commit 4c07c64.

A completion that arrives while its own quad's kill op is still queued sends
its retire at once, behind the kill in the same queue. With a kill return it
would have waited for the return and missed the 8-cycle release.

Waiting quads
-------------

A retire-kind op that finds its quad not yet at head leaves the quad in the
key table. This is the only place a quad waits. The failing result carries
the key pixel and the ticket there, and the entry of the op's slot takes
them, with ``held`` set, at the edge after the result. A woken quad that
fails its retest is inserted again in the same way, with a higher key pixel,
because the covered pixels that were at head stay at head.

Each half of the table takes one insert or one check a cycle, since its
half of the banks returns at most one retire result a cycle. A successful retire
result of half h is checked against every key of half h in the cycle that
its result register holds it. An entry whose bank and word match and whose
ticket equals the new head at its key pixel is marked woken at the next
edge. A woken entry stays held until it is taken for its retest.

Each half has its own wake path, and the two work alike.

#. The half picks one woken entry a cycle, the lowest slot in the first row
   of 16 slots at or after a start row that moves past each pick. The pick
   is registered one-hot, and the entry clears at the next edge and is
   masked from the pick meanwhile, so the pick does not reach the entries'
   clock gates.
#. The picked slot reads its record on the half's wake read of the
   slot-table SRAMs. Event reads go first, and when both halves want one
   SRAM they take turns (see Event path for the hold that bounds the wait).
#. The record leaves the SRAM in the next cycle and goes to the half's wake
   port in that cycle if the two-place wake queue is empty, or waits in the
   queue. A read is only sent while the queue is sure to have room, because
   the SRAM output is good for one cycle only.
#. The wake port has the highest priority at its bank and takes its half's
   retire-kind grant for the cycle. Its op is a full head test, ``OP_RETIRE``
   with the quad's tickets.

Since the key pixel only moves up, a quad fails at most four head tests, one
per covered pixel.

An insert and a broadcast at the same word can race. Say quad X fails its
head test at word W because quad P, older at pixel 0, has not retired, and
P's retire is the next op at that bank. Both results come from one
bank and leave it in grant order. The failing result's key is written at the
edge after that result, and the next result at that bank, one cycle later at
the earliest, is already checked against it. If P's retire was granted ahead
of X's test instead, its new heads reached X's test through the bank's
bypass, so pixel 0 was at head for X and is not its key pixel. Either way P's
retire cannot slip between X's test and X's insert. The RTL asserts that no
half inserts and checks in one cycle, and that an inserted slot belongs to
its half and is not already held.

Release
-------

A successful retire result carries the live pixels. The write mask is live &
pass, formed from the result and the pass mask that the retire context
keeps with the op. A nonzero mask is a release, and a zero mask retires
silently. Every release is written into a release queue of 32 places, and
the release register, which drives ``rel_data`` and ``rel_valid``, takes the
oldest entry whenever it is empty or its release is being accepted. When
the queue is empty the result goes straight into the register in the same
edge, so a release with nothing ahead of it loses no cycle in the queue.
Each place keeps the release's own data (slot, warp, write mask and tile),
so the retire context is free as soon as the result is back. Releases leave
in result order. The two results of one cycle come from different banks, so
they share no pixel.

The queue's head is read a cycle ahead into a register of its own. At each
edge ``rel_ready`` then only decides whether the release register loads and
whether the read pointer and the head register move on, and the choice
between the head and an incoming result is made from registers. Before
release 1.2 ``rel_ready`` also chose between the queue's read and the two
results, which put the 32-place read behind the input port on the worst
setup path of the block (+8.7 ps at SS in *Release 1.1 sign-off*).

A retired quad keeps its slot and its place in the tile's pending count
until its release has been accepted on ``rel_data``, because intake may hand
a freed slot to a new quad at once. The slot of an accepted release is freed
one cycle after the accepting edge, from a copy of the slot and tile taken
at that edge, so ``rel_ready`` stays off the slot-free lanes too. A silent
retire frees its slot at once only when no release is queued or in the
release register. Otherwise it waits with its slot and tile in a silent queue
of 64 places, and its context is free at once. Each entry carries the count
of releases taken before it (7-bit counters), and it frees its slot once that
many releases have been accepted. Freeing it earlier would let intake reuse
the slot before an older quad at a shared pixel has released.
Silent retires never enter the release queue, so a release behind them
loads the release register in the cycle after the release ahead of it is
accepted. (When they shared one queue, each took a cycle of the release
register once ``rel_ready`` rose, and a release behind eight of them came 9
cycles after its start.) Up to two slots are freed a cycle. A release
accepted in the cycle before takes the first lane, then queued silent
retires, then silent retires that free at once. A silent retire that finds
no lane left goes into the silent queue.

Every retire-kind op in flight may end as a release or as a silent retire,
and neither queue can refuse one. A new retire-kind op, from an event lane or
a wake port, is therefore issued only while the release queue holds fewer
than 12 entries and the silent queue fewer than 44, which leaves a place in
each for all 20 contexts. When ``rel_ready`` is low for long, the release queue reaches 12,
new retire ops wait, the pair queue fills, the event stage stops taking
events and the late-z and completion links close. A release is never
dropped.

Latency
~~~~~~~

*Lough-KSB interface* bounds the release latency at 8 cycles, counted from a
start cycle that it defines at the ports, for every quad at head except under
its conflict rule. Inside the block a quad reaches the release register on
one of two paths. The second event's path starts at the edge that accepts
that event. A woken quad's path starts at edge E, which loads the result
register of the older quad's successful retire.

.. list-table:: Stages without contention, in edges from the start of each path
   :header-rows: 1

   * - step
     - second event
     - woken quad
   * - event in the link buffer, or older quad's result register
     - 0
     - E
   * - entry marked woken
     -
     - E + 1
   * - slot-table read address taken, record out in the next cycle
     - 1
     - E + 2
   * - op in the bank's event queue
     - 2 (skipped when the queue is empty)
     -
   * - grant register
     - 3, or 2 straight from the record
     - E + 3
   * - bank op register and bank SRAM read
     - 4, or 3
     - E + 4
   * - rules into the result register
     - 5, or 4
     - E + 5
   * - release register, ``rel_valid`` high
     - 6, or 5
     - E + 6

A retire-kind op whose bank has an empty event queue and no intake request
takes part in its half's arbitration in the cycle its record leaves the
SRAM, and goes into the queue only when it loses. The table counts edges up
to the load of the release register. The interface counts to the first
cycle in which ``rel_valid`` is high, one more, so such a second event is
offered 6 cycles after its acceptance, and one that goes through the queue
7, which leaves 2 or 1 cycles for contention (every direct sample of
``+test=release_latency`` at 42ba8b8 gave 6). Intake keeps the queued
path at a bank with an intake request, because letting the retire op go
first there cost the same-word run 13 of every 1000 updates. A woken quad's record goes from the SRAM to the
wake port in the cycle it is read, so it needs no event-queue edge. The
interface's start S of a woken quad is at least E + 1. When the older quad
releases, S is no earlier than the acceptance of that release, which is
E + 2 at the earliest. When the older quad retires silently, S is no earlier
than that quad's start plus 8, and the quad's result register loaded by its
start plus 7 if it met its own bound. The woken quad releases at E + 6, so
at most 5 cycles after S, which leaves 3. The grant register drives the bank
SRAM's address and the bank's result register drives the central release
register directly. Each of these strip crossings must fit in one cycle.

The shared resources on these paths are these.

.. list-table:: Contention
   :header-rows: 1

   * - resource
     - most it costs
     - case
   * - slot-table read, event read
     - 1 cycle, 2 in a chain
     - A completion whose SRAM goes to a younger late-z read in the same
       cycle reads in the next, and keeps that claim through a cycle in
       which the event stage is held. The event stage is held for a cycle
       after a woken read lost its SRAM to an event read. A completion also
       waits while two late-z results accepted up to its own cycle are
       buffered, and such a wait can follow a read lost on the other link,
       so one completion can lose 2 cycles (``+test=resets +seed=8``).
   * - slot-table read, woken read
     - 1 cycle for each event read or woken read of the other half that
       goes first at its SRAM
     - After losing to an event read the event stage is held for a cycle.
       Two woken reads that meet in one SRAM take turns, also when both
       lost to event reads. The wait grows with the number of woken quads
       of one slot group, which share one read port.
   * - slot-table read, squash lookup
     - 1 cycle for a woken read for each urgent lookup at the SRAM while
       it waits, and for an event only after a hold of the first row
     - A lookup that event and woken reads kept off its SRAM for 8 cycles
       takes the next one, and the link head that reads that SRAM, with a
       completion behind it, is held for that cycle. The links refused a
       message two cycles before, so behind a stream the head is empty
       then, unless the event stage was held in between.
   * - wake pick, one a cycle in each half
     - 1 cycle for each woken entry picked ahead of it in its half
     - Up to four quads woken by one retire, one per pixel, and more when
       retires of the half wake quads in consecutive cycles. The pick goes
       by slot from the rotating start row, not by age.
   * - retire-kind grant, one a cycle in each half
     - 1 cycle for each older retire-kind op still queued in the half, and
       1 for each wake op of the half ahead of it
     - Second events of the half that come faster than one a cycle. A wake
       op goes first, unless an event retire head of the half has waited
       two cycles, then the oldest queued op.
   * - bank, one op a cycle
     - 1 cycle for each older op ahead in the bank's event queue, and 1 for
       each wake op at the bank ahead of it
     - Second events and first-event kill ops at one bank. Intake never
       holds up an event or wake op, and a squash test only when it is
       urgent (next row).
   * - bank, squash test
     - none for an accepted event op
     - A test that wake and event ops kept off its bank from its third
       cycle to its eighth takes the next cycle there. The links refused a
       message four cycles before, so the test claims its cycle only when a
       wake op or an op already queued at the bank took the refused one,
       and the claimed cycle stands in for it.
   * - the bank's two-place event queue
     - up to 3 cycles
     - When wake ops hold back the retire ops in a bank's event queue, the
       queue fills, a kill op waits for a place, the pair queue fills and the
       event stage stops (``+test=pixel_limit`` with ``rel_ready`` toggled,
       where every quad of the stream maps to bank 0).
   * - retire contexts, six for each lane and four for each wake port
     - none of its own
     - A lane runs out only while its ops queue at the banks, which the two
       rows above count.
   * - room in the release and silent queues
     - none
     - New retire ops wait while the release queue holds 12 of its 32
       entries or the silent queue 44 of its 64. The release queue fills
       only with releases that leave ahead of the quad and move its start,
       and the silent queue only behind releases that ``rel_ready`` holds.
   * - release register, one release a cycle
     - none
     - The interface starts the count at the acceptance of the release just
       ahead, so a queued release moves the start.

The ports take a late-z result and a completion in every cycle before the
block knows the bank of their quad, while each half of the banks retires one
quad a cycle and each bank does one op a cycle. When second events for one
half, or ops for one bank, arrive faster than that, they queue at the two
grants in the table, and a quad behind two of them can take 9 or 10
cycles. The interface's conflict rule exempts a quad when either of these
queues holds more than one op at its start, so the sum can be at most 8
only while that rule holds.

The rule limits each queue to one op ahead, and it does not count wake ops
or read waits, so a quad can still lose more than the spare cycles with the
rule met. A completion that waits a cycle for its read and then finds a wake
op and one older retire op of its half ahead of it at the grant loses 3
cycles. Woken quads are the second case. A half picks one woken quad a cycle
and retires one quad a cycle, and the woken quads of one slot group share
one SRAM read port, so a burst of woken silent quads holds up the one that
writes. The figures are under Verification, and both cases are listed under
Open items. Squash lookups and tests add nothing here, because each cycle
that one claims at a busy SRAM or bank follows a cycle that the links
refused (see Event path).

Squash queries
--------------

A query names up to four slots. ``ksb_squash`` holds up to eight queries at
once. Each lane reads its record on the read port of its slot's SRAM in a
cycle that no higher reader takes, oldest query first. From the record it
forms an ``OP_TEST`` and collects its live mask from the bank results by tag.
Tests leave from three port registers: the two test ports and the spare port.
Each port register holds its op until the scheduler grants it, and a port that
is idle or granted in a cycle loads a new pick at the next edge, so every
request the scheduler sees comes straight from a register. The picks are made
in parallel from the lanes of the four oldest queries, which are found through
a one-hot copy of the query head. Each pick takes the oldest lane left once
the earlier picks and their banks are struck out, so the picks name different
banks, and a pick at the bank of a port that is still waiting stays where it
is. An op on the spare port that is not granted moves to a test port that
frees up, instead of waiting there behind the test ports at its bank. The
scheduler's grants arrive late in the cycle, so the port plan (which ports
load, from which pick, and which op moves) is formed for each of the eight
grant values in parallel and the grants select one.

The oldest query answers on ``sq_rsp_data`` at the edge after its last result
arrives, so responses leave in query order. The in-flight check of a new
query's slots takes a cycle, and its lanes may already have won a record read
by then. A lane whose slot is not in flight drops that read at the grant
register, gets no test, answers 0 and sets the error flag. The read port it
won is lost for that cycle. A slot returned on ``quad_slot`` in the query's
acceptance cycle already reads as in flight in the next one, so each lane
also registers whether its slot was being returned as the query came in, and
such a lane counts as not in flight, since the query named the slot's
earlier owner.

Four tests over two ports would give one query every two cycles with no slack
for bank conflicts. Before commit 133e486 the unit held four queries and used
two test ports, and ``+test=squash_rate`` gave 445 queries per 1000 cycles
against the limit of 500. Eight queries and the third port raised this to 792
at commit 58c32b4, but there the picks fed the scheduler's grant in the same
cycle, which made the longest path in synthesis. The port registers were
added in commit df76156 to cut that path. They cost a cycle between a pick
and its grant, and the run fell to 685, still above the limit (see
Verification).

The rate holds for warps whose four slots lie in four SRAMs. The slot-group
fallback can put two quads of one warp in one slot-table SRAM, and a query
for that warp then needs two reads there. At one query every two cycles the
lookups alone ask one read per cycle of that SRAM, which is its whole read
port. The late-z and completion links add up to one read each per cycle,
spread over the four SRAMs, so another half read per cycle lands on every
SRAM and the shared one is asked for 1.5 reads a cycle. ``ksb_slot_table``
gives the port to the late-z read first, then the completion read, then a
woken retest, and a squash lookup gets a cycle that none of these takes or,
after 8 cycles of waiting, the cycle that its age limit claims (see below).
The lookups are therefore left about half a read per cycle, which is 250
queries per 1000 cycles at four lanes each. No priority reaches 500 with
both links at full rate, because the lookups would need the whole port, and
the event stage, which takes events in order, would then stop both links
behind the reads it could not make.

``+test=squash_rate +paired=1 +events=1`` gives every warp two slots in SRAM
0 and two in SRAM 2 and runs both event links at 1000 per 1000 cycles. Every
late-z result there reads its record, but only the half of the completions
that come second do, so event reads take 0.375 of each port. One query in
five has a lane switched off, so a query needs 1.9 reads at each of the two
SRAMs on average. The lookups get the other 0.625 reads per cycle, which
predicts 0.625 / 1.9 = 329 queries per 1000 cycles, and the run gives 331.
With the event links idle the same warps give 529, close to the 1 / 1.9 =
526 of the bare port. ``make check-squash-skewed`` fails under 500, so the
figure stands in ``signoff/pending``.

Other traffic can slow a lookup or a test but can't hold it off. Each SRAM's
lookup counts the cycles it has waited (``READ_WAIT_LIMIT``, one count per
SRAM, because the pick of an SRAM changes only at its grant). When the count
reaches 8, a register marks the lookup urgent, and in the next cycle the
slot table gives it the port ahead of the woken reads, while ``ksb_retire``
holds back the link head that would read that SRAM. Tests have the same
limit at their bank, and go ahead of intake after 2 cycles (see Scheduler).
A lane therefore waits at most 9 cycles for its read and 9 for its test once
its turn has come, and the stream cases are answered within the bound of
*Lough-KSB interface*, section Throughput and latency. Two cycles before a
lookup's limit and four before a test's, the links refuse one message, so a
lookup or test behind a stream of events takes the cycle that the refused
message would have used (see Event path).

The fallback that causes this is rare in the bench's workloads. Every run
prints the count of quads whose slot lies outside their warp's group and of
warps with two slots in one SRAM on its ``INFO slot_fallback`` line. In
``+test=peak_workload`` no quad of 13,433 took a slot outside its group and
no warp of 3,374 had two slots in one SRAM, and the random runs (seeds 1 and
2) show none either (bench of commit 7eb1269). The fallback fires only where
a group's free list runs dry: in ``+test=capacity`` (644 of 5,253 quads),
``+test=release_latency`` (68 of 2,086), ``+test=parking`` and
``+test=resets``. The skewed warps of ``+paired=1`` are formed by their warp
slots, not by the fallback.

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
     - 1 if second, or first and opaque with a passing pixel
     - 1
   * - completion as the second event
     - 1
     - 1
   * - completion as the first event
     - 0
     - 0
   * - squash query
     - up to 4
     - 2
   * - woken quad's retest
     - 1
     - ahead of the squash lookups
   * - total
     -
     - 4 of 4

At full late-z, completion and squash rates together the read ports are fully
used, with nothing left for retests or for two readers that want the same
SRAM. The ports go to the event reads first, then the woken reads, and last
the squash lookups, so under that load it is the squash lookups that wait,
each for at most 8 cycles (see Squash queries). The
locked rate goals are each met in a run of their own. ``+test=peak_workload``
runs intake, late-z results and completions at full rate with no squash
queries. ``+test=squash_rate`` sends queries with no intake. Both meet their
goals (see Verification). With ``+events=1`` the squash run also keeps both
event links at full rate, and then takes 533 queries per 1000 cycles (see
Squash queries for warps whose slots share an SRAM).

Writes are one intake record and one pass mask per cycle, 2 of the 4 write
ports, but both can fall on one SRAM. The pass write then goes first, and
the intake record waits in that SRAM's held record and is written in the
next cycle without a pass write to that SRAM. Reads of the held slot return
the held record, and a pass write to the held slot is merged into it. While
a record is held, the next record for the same SRAM waits. Before commit
58c32b4 the intake record simply waited behind the pass write, and
``+test=peak_workload`` gave 857 quads per 1000 cycles.

.. list-table:: Bank ops, 8 banks
   :header-rows: 1

   * - user
     - ops per cycle
   * - intake
     - 1 sustained, up to 2 (one per half)
   * - kill (first-event late-z)
     - up to 1
   * - retire, kill and retire
     - 1 sustained, up to 2 (one per half)
   * - squash tests
     - 2 sustained, up to 3
   * - total
     - 5 sustained of 8

Wake ops come on top, one per failed head test, and take their half's
retire-kind grant for the cycle.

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

The core side of the handshake is the acknowledge flop, which is reset by
``reg_reset_core`` and not by the core reset. The synchronizer flops and the
read-data register have no reset. The synchronizers empty while their inputs
are held low in reset, and read data is only used while the acknowledge is
high. The core performs an access only while neither
``core_reset`` nor ``reg_reset_core`` is asserted and ``core_ready`` is
high. A read acknowledged before a core reset therefore returns its data,
and a request made during a core reset waits for ``core_ready`` and is
answered after the clearing sweep.

Resets
------

Each reset pin is asserted asynchronously and enters the block only through
its reset synchronizer, ``ksb_reset_sync``. It has two flops with an
asynchronous clear, which catch the pin's fall even with the clock stopped,
and then two plain flops, so that the internal reset both asserts and
releases at a clock edge. ``test_mode`` selects the inverted pin itself
instead. Every other register resets synchronously from the synchronizer's
output, because ASAP7 has no scan flop with an asynchronous reset.

The plain flops are there because a reset that reached running logic at an
arbitrary phase would change live flops' inputs inside their setup window,
for example during a register write when ``reg_rst_n`` falls just before a
``clk`` edge. With them, the internal reset asserts at the second edge after
the pin falls, or the third when the fall lands in the first plain flop's
setup window. It releases at the fourth edge after the pin rises, or the
fifth when the rise lands in the recovery window of the first clearing flop.
A pulse on the pin shorter than a cycle is therefore still stretched to a
reset of at least two edges.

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
       event queues, key table, retire contexts, release and silent queues,
       ``CONTROL``, ``ERROR``, counters
     - the core side of the register handshake
     - 8 cycles of ``clk``
   * - ``reg_rst_n``
     - the register handshake on both clocks
     - all core state and the registers' contents
     - 4 cycles of ``reg_clk``

Every ready, valid and acknowledge output is gated by a port enable in a
flop of its own beside the ports, not by the reset net, which fans out to
every register. On ``clk`` the enable is ``port_open``, loaded at each edge
with the values that ``core_ready`` and ``core_reset`` will take at that edge,
so it is high exactly while the core is out of reset and ``core_ready`` is
high. ``core_ready`` rises when the clearing sweep ends. On ``reg_clk`` the
enable is ``reg_open``, loaded in the same way from ``reg_reset``, and it gates
``reg_ack``. A port therefore refuses transfers from the edge at which the
internal reset asserts, which is at most 3 edges after the pin falls. A
transfer taken between the pin's fall and that edge was taken by running
logic and is then cleared with it. Clock gates are forced on while their
domain is in reset, so gated registers see the reset too.

In ``test_mode`` the internal reset follows the pin without a flop, but the
enables still change only at an edge. The ports then close at the first edge
after the pin falls, which is the edge at which the logic clears, so a quad
or message accepted at that edge is cleared with the rest.

After ``core_reset`` releases, every bank writes zero to its 128 words, one a
cycle, all banks together. Then ``core_ready`` rises, the readies follow and
``STATUS.ready`` reads 1. From the pin's rise that is 4 or 5 cycles of
synchronizer and then 128 cycles of sweep.

The minimum lengths are set as follows.

* ``rst_n``, 8 cycles of ``clk``. Every register that ``rst_n`` clears does
  so at the first edge at which it sees ``core_reset`` high. That includes
  gated registers, because their gate enables are ORed with the reset and
  the gate's latch passes the enable in the low phase before that edge.
  Nothing in the core needs more than that one edge, since the scoreboard
  words are cleared by the sweep after the release and not during the reset.
  With the pin low for 8 cycles, the logic sees the internal reset at no
  fewer than (8 - 3) + 4 = 9 edges in normal mode (asserted at the third
  edge at worst, released at the fourth edge after the rise at best). In
  ``test_mode`` the pin drives the reset directly and the logic sees it at 8
  edges. Either way the margin over the single edge needed is wide.
* ``reg_rst_n``, 4 cycles of ``reg_clk`` (40 ns). This length is set by the
  request crossing. The register side's request flop clears at the edge
  after ``reg_reset`` asserts, which is at most about 30 ns after the fall
  (the fourth ``reg_clk`` edge when the fall lands in the setup window). The
  cleared request then needs two ``clk`` edges, about 2.2 ns, to pass its
  synchronizer, so the core side sees it low by about 33 ns after the fall.
  ``reg_reset_core`` releases at the fourth or fifth ``clk`` edge after the
  pin rises, which with a 40 ns pulse is at least 40 + 3 x 1.111 = 43 ns
  after the fall, about 10 ns after the request is seen low. The other
  direction has more room. The core acknowledge clears within 4 ``clk``
  edges (4.4 ns) of the fall and passes the two ``reg_clk`` flops of its
  synchronizer within 20 ns more, while ``reg_reset`` releases at least
  40 + 30 = 70 ns after the fall. Neither side therefore leaves reset with a
  stale request or acknowledge in a synchronizer, so a cut access is never
  performed twice. In ``test_mode`` both sides clear at their first edge and
  the synchronizers empty within 20 ns, well inside the 40 ns.
  ``reg_reset_core`` stays high for at least 36 ``clk`` cycles, far more
  than the core side's own registers need.

Each reset alone behaves as the table says. A core reset alone leaves an
access in progress to finish after the sweep. A register-port reset alone
drops the access in progress, which has written its register or not, and the
register side waits for the acknowledge to fall before its next request. The
two resets may overlap in any order, and either may fall or rise in any cycle
of a register access. No port accepts a transfer while the logic behind it is
in reset.

Scan and clock gating
---------------------

Every register is on a scan chain except the first two flops of each reset
synchronizer, six flops in all. They have an asynchronous clear, which no
ASAP7 scan flop has, and ``test_mode`` bypasses the synchronizers so that the
tester drives the internal resets from the pins. The two plain flops of each
synchronizer are scanned like any other register. There are nine chains.
Chains 0 to 7 are on ``clk``, and chain 8 is on ``reg_clk`` and holds the
register side of the port. Each chain stays in its own clock domain, so
shifting never crosses domains.

Synthesis uses plain flops. The layout flow swaps them for scan flops after
the floorplan and stitches the chains by location after global placement,
balancing the eight ``clk`` chains. Each domain is cut into bands of equal
count from south to north, and a chain runs east along the lower half of its
band and back west along the upper half, so that both of its ends lie near
the scan ports on the west edge. Once the clock tree is built, the flow
stitches the chains a second time along the tree of each clock, so that most
links join two flops on one leaf (*Scan links stitched along the clock
tree*). The walk finishes a branch of the tree before it takes the next, and
takes sibling branches latest first, within 5 ps at the fast corner and
nearest first inside that. A link between two leaves that part high in the
tree pays the 5% derate on both of their separate paths, about 24 ps at FF
from a tap down, while sibling leaves pay 2 to 5 ps, so the walk keeps
consecutive flops as close in the tree as it can. No lockup latch is used,
so the structure and equivalence checks meet none. In the release layout (commit 61f28cb, *Release 1.0 sign-off*) the
15,759 scan flops form seven chains of 1,960 flops and one of 1,961 on
``clk`` and one of 78 on ``reg_clk``. The chains' lengths, ports and shift timing are
listed in *Lough-KSB integration notes*, section Scan. The RTL ties
``scan_out`` to 0. In ``shift`` the tester holds ``scan_en`` and
``test_mode`` high and drives both clocks at 10 ns.

Clock gates are ICG cells (``ICGx1_ASAP7_75t_R``) behind ``ksb_clock_gate``.
The layout flow upsizes the 745 gates that drive more than four registers to
``ICGx5_ASAP7_75t_R`` before the tree is built, so that each drives its group
without a buffer (below, Layout).
The test enable is ``scan_en | test_mode``, so every gated register shifts.
Registers with an enable get a clock gate per entry rather than a feedback
mux: each key-table entry (two gates, one for ``held`` and ``woken`` and one
for the key), each squash lane, each per-slot flag, each entry of the replay
and event queues, the intake ring, the tile table, the counters, the retire
contexts, and the grant, bank op and result registers.

A gate in front of registers that reset ORs its domain's reset into the
enable, so those registers see the reset. Gates on registers without a reset
(the keys, the queue entries and the ring's quad fields) leave the reset out
of their enable. The gates of the grant, bank op, result and write-back
registers and of the retire contexts still OR it in, which only clocks those
registers during reset.

The frozen netlist had 219 clock gates and kept a feedback mux on every
smaller enabled group. Going to a gate per entry took the synthesized netlist
from 1,167 clock gates and 6,419 feedback muxes (RTL a551a32) to 2,825 gates
and 2,028 muxes (RTL 1528707).

Floorplan
---------

The block is a 4:1 strip between the depth and blend partition to the south
and the shader interface hub to the north. Its outline was derived from the
synthesized cell area at RTL freeze and has been fixed since.

Cell count
~~~~~~~~~~

The plan estimated 48,000 cells. The frozen RTL (ca459b2) synthesizes to
91,861 standard cells, 1.9 times that. The release RTL (61f28cb) synthesizes
to 93,915, and the release layout holds 109,826.
The estimate counted logic, but most of the difference is state that we keep
in flip-flops and the cells that each flip-flop brings along.

.. list-table:: Cells per unit: plan, trial synthesis (1d92040) and frozen RTL (ca459b2), each synthesis run with the units kept as modules
   :header-rows: 1

   * - unit
     - planned
     - 1d92040
     - ca459b2
     - registers at ca459b2
   * - ``ksb_retire``
     - 10,000
     - 37,616
     - 37,659
     - 6,862
   * - ``ksb_squash``
     - 3,000
     - 8,151
     - 18,402
     - 1,705
   * - ``ksb_intake``
     - 7,000
     - 15,257
     - 16,810
     - 3,218
   * - ``ksb_bank`` (8)
     - 10,400
     - 7,944
     - 8,032
     - 1,920
   * - ``ksb_bank_sched``
     - 6,000
     - 6,025
     - 6,026
     - 1,227
   * - ``ksb_regs``
     - 2,500
     - 1,578
     - 2,316
     - 341
   * - ``ksb_slot_table``
     - 3,000
     - 463
     - 1,719
     - 292
   * - ``ksb_kill``
     - 2,000
     - 121
     - 127
     - 32
   * - top, ``ksb_events``, reset synchronizers
     -
     - 50
     - 113
     - 13
   * - total
     - 43,900
     - 77,205
     - 91,204
     - 15,610

The per-unit runs keep each unit as a module of its own, so their totals sit a
little above or below the flat netlists (76,237 cells at 1d92040, 91,861 at
ca459b2). The registers are counted by name in the flat netlist of ca459b2.
The plan's units add up to 43,900, and it allowed about 48,000 in all.

The registers are where the estimate went wrong. Most of them hold per-slot
or per-entry state. In the frozen netlist the reorder buffer (since replaced
by the key table) took 2,994 flops, the three per-slot flag vectors 1,536,
the parked vector with its sweeper (since removed) 528, the retire contexts
1,008, the squash unit's eight query lanes 1,376, the intake ring 896, the
per-bank replay queues 816 and the free-slot bits 522. Each register then brings cells of its own.

* The ASAP7 flop (``DFFHQNx1``) has only an inverted output, and 11,819 of
  the 17,770 ``INVx1`` cells sit directly on a flop's QN.
* A register with an enable and no clock gate takes its old value back
  through a mux. In the frozen netlist 6,964 flops take their D from an
  ``AO32x1``, and the netlist holds 16,970 of these cells in all. Most of
  these groups now have a clock gate per entry (see Scan and clock gating).
* The bench fixes and the timing work after the trial synthesis added about
  15,600 cells and 1,570 registers (76,237 cells at 1d92040, 89,935 at
  14ce5d7, 91,788 at df76156, *Bench rates and the first design faults* and
  *Logic depth after the bench fixes*). Most of it went into the squash
  unit, whose eight queries, third test port and port plans for each grant
  value took it from 8,151 to 18,402 cells, and the rest into the held
  slot-table records, the port registers and the counters.

Layout adds 15,911 cells to the 93,915 that the release RTL synthesizes to
(final netlist of *Release 1.0 sign-off*, cells counted by instance name
and master, taps, fill and SRAMs not counted). Of the 109,826 placed cells,
91,031 keep their synthesized names, 3,263 are hold cells, 12,587 come from
timing and slew repair (10,819 buffers and inverters, 1,449 logic cells that
the repair remapped, and 319 port and slew buffers), 2,082 are clock-tree
buffers, 331 buffer the scan enable and scan ports, and 532 are tie cells.
Only 379 of the hold cells feed nothing but scan inputs, because the flow
stitches the chains along the clock tree and most links join two flops on
one leaf. In the hand-off layout the chains were stitched by location before
the clock tree existed, and 10,053 of its 12,769 hold cells fed only scan
inputs (*Scan links stitched along the clock tree*).

The key table was added after release 1.0. A synthesis of the table alone
(RTL cf23db2) gives 31,016 cells and 9,280 registers, 5,450 um2 of cell area
at SS, and its worst path has 26 ps to spare at SS. The plan allowed about
12,000 cells for the table at the first estimate's density and put the block
at about 60,000. The locked limits allow 120,000 synthesized cells, twice
that plan, where they allowed 96,000 up to release 1.0.

Outline
~~~~~~~

The outline follows from the cell and SRAM area at 53% utilization, for a
die four times as wide as it is tall with a 1.08 um margin to the core. The
figures are those of the floorplan stage of the hand-off run (*Placed timing
of the restructured RTL*).

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - step
     - value
   * - standard cells, 91,861 at ca459b2
     - 12,412.7 um2
   * - SRAMs, 12 at 8.36 x 33.6 um
     - 3,370.8 um2
   * - core area at 53%, (12,412.7 + 3,370.8) / 0.53
     - 29,780.1 um2
   * - die height H, from (4H - 2.16)(H - 2.16) = 29,780.1
     - 87.64 um
   * - core height, rounded up to whole rows of 0.27 um
     - 317 rows, 85.590 um
   * - die, 4 x 87.750 um wide
     - 351.000 x 87.750 um (30,800.25 um2)
   * - core, 6,460 sites of 0.054 um
     - 348.840 x 85.590 um (29,857.2 um2)
   * - utilization, (12,412.7 + 3,370.8) / 29,857.2
     - 52.86%

The plan's first outline was 272 x 68 um for 48,000 cells, with six bumps
per rail, and the trial synthesis at 1d92040 gave 329.4 x 82.35 um (*First
placement*). Both are history.

The outline stays fixed from the freeze on, because the strip's width is set
by the pitch of the raster output column. The floorplan stage takes 351.000 x
87.750 um as set figures and reports the utilization that a netlist gives,
which is (cell area + 3,370.8 um2) / 29,857.2 um2. A netlist with 13,000 um2
of cells, for example, gives 54.8%. After placement and routing the release
layout fills 62.5% of the core with cells, taps and SRAMs (placement check
of *Release 1.0 sign-off*).

Layout
~~~~~~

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
     - squash unit and retire unit
   * - eastern half, both bands
     - key table, placed by the placer
   * - west end
     - register port, reset synchronizers, clock entry, scan ports

The macros have their signal pins on one vertical edge, on M4. They are
placed in facing pairs, the western macro of each pair mirrored (MY), so that
the two share one pin channel. That gives six pairs, centered every 58.14 um
(a sixth of the core width), each with a channel of about 14 um between its
two macros. The twelve macros take 100.3 um of the 348.84 um core width. The
row spans y = 28.08 to 61.68 um, which leaves a south band of 27.0 um and a
north band of 25.0 um. The slot-table SRAMs sit at the center, next to the
scheduler and the event stage that read them in the release path.

The floorplan sets no region for the key table, and the placer puts it in
the eastern half, in both bands. In the layout of the release 1.2 flow run
(RTL of this release, ``make flow``) 80% of its 10,579 cells sit between
x = 227 and 340 um, with the median at x = 284 um. The place follows from
the data flow. The table has two partners, the retire unit's result lanes,
which broadcast each successful retire and insert each failing one, and the
slot-table SRAMs, which take each picked entry as a wake read address. Both
are at the center. The 512 entries do not talk to each other, so any room
at about the same distance from the center serves them equally. The western
half is taken by the units that the intake and event paths cross every
cycle: the intake with its free-slot lists and tile table (register median
at x = 75 um), the retire contexts (82 um) and the banks' event queues
(103 um). The eastern half holds only the pipelines of banks 4 to 7 in their
channels, so the table takes the room there. Each entry then sees two wires
of at most about 150 um, the broadcast out and the pick back, which is one
strip crossing like the bank buses and fits a cycle.

The table took most of the room that the frozen outline had left. The
outline was set at 52.86% utilization with the RTL of ca459b2, and the table
alone adds 31,016 cells and about 5,450 um2. The release 1.3 layout filled
79.3% of the core with cells, taps and macros at the end. The release 2.0
layout fills 77.5% with its spare cells, 76.95% without them (release 2.0
run, sign-off's placement figures). The 53% is therefore held at RTL freeze, where it
set the outline, and the current layout is held to what routing needs: every
layer's routing reserve below, with no overflow after global route, and a
density ceiling.

.. list-table:: SRAM placement in the hand-off and the release layout, lower-left corners at y = 28.08 um
   :header-rows: 1

   * - pair
     - west macro (MY), x
     - east macro (R0), x
   * - 0
     - bank 0, 14.688 um
     - bank 1, 37.152 um
   * - 1
     - bank 2, 73.008 um
     - bank 3, 95.472 um
   * - 2
     - slot-table SRAM 0, 130.896 um
     - slot-table SRAM 1, 153.360 um
   * - 3
     - slot-table SRAM 2, 189.216 um
     - slot-table SRAM 3, 211.680 um
   * - 4
     - bank 4, 247.536 um
     - bank 5, 269.568 um
   * - 5
     - bank 6, 305.424 um
     - bank 7, 327.888 um

The channels of the end pairs are about 145 um from the center. Request and
return buses run along the strip with one register at each end (the grant
register at the center and the op and result registers at the bank), so each
crossing must fit in one cycle.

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
bus order. At a 0.288 um pitch the 176 south pins take 50.4 um in the middle
of the 351 um edge, and the 70 north pins take 19.9 um. The south count
includes the 52 reserved bits of ``quad_data``, which are ports and get pins
like the rest. The order is agreed with both neighbors and written by the
layout run.

Signals are routed on M2 to M7, within the M1 to M7 that the specification
allows, and M8 and M9 carry power only. M4 and M6 run
along the strip, and M5 and M7 across it. Over the SRAM row, where the macros
block M1 to M4, the buses along the strip have only M6. In the bands they use
M4 and M6.

Global route keeps a reserve of tracks on each layer for the detailed
router. The reserve follows from what each layer carries.

.. list-table:: Routing reserves
   :header-rows: 1

   * - layer
     - reserve
     - reason
   * - M2, M3
     - 5%
     - Pin access and short nets between neighboring cells. The detailed
       router needs spare tracks here for its detours around pins, and the
       release 1.1 global route used 21% of M2 and 31% of M3 over the die.
   * - M4, M6
     - none
     - The buses along the strip. M6 is the only layer along the strip over
       the SRAM row. With 5% on both, global route of the release 1.1
       placement left a gcell edge over capacity at the south-east corner
       of slot-table SRAM 1.
   * - M5, M7
     - 10%
     - Across the strip. They were at 25% and 18% of their capacity in
       release 1.1, so the reserve costs nothing.

Release 1.1 routed with no reserve on M2. With 5% there, global route of
that placement before its repair left one horizontal gcell edge over, at
x = 161.3 to 161.9 um and y = 27.9 to 28.5 um. This is the south-east corner
of slot-table SRAM 1, not the key table. The SRAM's lower edge at
y = 28.08 um cuts that gcell, so only its lowest 0.15 um carries tracks on
M2 to M4, and the nets that wanted it were the scheduler's grant-op nets
between the gaps either side of pair 2 (slot-table SRAMs 0 and 1). The
repaired placement of release 1.1 routed with no overflow at these
reserves, and so does the flow of release 2.0, first route and repair
alike (no edge over at either, release 2.0 run). One trial of the release
2.0 flow, with a hold margin of 8 ps, left the same kind of edge at the
south-west corner of slot-table SRAM 2, and padding the cells around it
moved the edge along the row rather than clearing it.

Over the SRAMs M6 needs a reserve of its own. There the SRAM blocks M4, so
every east-west wire through the row crosses on M6, and with no reserve
global route filled up to 456 of the 525 M6 tracks over slot-table SRAM 1,
which the detailed router could not close (213 markers, mostly M6 shorts,
netlist of commit 7114b00). While global route runs, every eighth M6 track
over each SRAM is blocked, starting one gcell in from the SRAM's sides, so
the gcells that the SRAM's edge cuts keep their full capacity. The
blockages are removed before the routed database is written. The same
netlist then uses at most 386 tracks there and routes with no marker
(release 2.2 run). A region adjustment of global route was tried first,
but it cut the capacity at the region's own edges to one track.

The density ceiling is 95% of the free area in every bin of 10.8 x 10.8 um
(40 rows), macros left out. It is taken from the congestion map of the
release 1.1 placement after global route. There the median bin was at 76%
and the densest at 95%, at x = 172.8 um and y = 32.4 um under the center of
the SRAM row. The route guides in that bin used about a third of the M2
tracks and 61% of M3 on average. The one gcell edge that went over at the
reserves above sat at an SRAM corner, in a bin at 50 to 70%. The map
therefore shows bins up to 95% routing within every reserve, and none above.
``make check-util`` holds the placement that global route judged to the
ceiling, and CI's placement step holds the global placement to it. In
release 2.0 the densest bin is at 89.2% at global route, at x = 118.8 um and
y = 21.6 um in the south band (``make check-util``, release 2.0 run). In
release 2.3 it is at 90.6%, at x = 162.0 um and y = 75.6 um in the north
band (release 2.3 run).

The clock enters at the middle of the west edge. A trunk, with one repeater
in the pin channel of banks 2 and 3, takes it to a driver at the center of
the strip, just north of the SRAM row. From there a horizontal spine runs
along the SRAM row to the west and to the east, with a repeater in the
channel of each slot-table pair and one in the channel of each inner bank
pair. The spine has five taps: one in the pin channel of each bank pair and
one at the center, whose two extra repeaters match the delay of the bank
pair taps. Every register and clock gate of ``clk`` hangs on the tap
nearest to it, and the tree builder builds and balances the trees under the
taps and behind the clock gates, with the spine kept as placed. Repeaters
stand at most 1.5 pair pitches (about 87 um) apart. ``reg_clk`` feeds
only the register port at the west end and has a tree of its own.

Leaves of the tree take up to 40 sinks within 70 um, and the tree aims at
about 45 ps of slew at the registers at SS, under the 60 ps limit. Its skew
limit is 55 ps, the spread that sign-off allows each register around the
mean (5% of the period). On the release 2.3 netlist a limit of 30 ps made
the tree builder balance with 1,664 buffers and 10.70 mW of clock power,
against 909 buffers and 9.22 mW at 55 ps, where the tree stops at the
46 ps that its clusters give. Of the
2,825 clock gates, 1,536 gate one register and 512 two, and the 745 that
gate more than four are ``ICGx5``. ``ICGx1`` gives 86 ps of slew into
11 fF at SS, so in release 1.3 the tree builder hung a buffer under each
such gate, about 1,000 in all. ``ICGx5`` drives a group of 16 itself with
the same 2.06 fF clock pin, so the tree above the gates sees the same load.

The SRAMs' clock pins are planned against the registers on both sides. An
SRAM asks 50 ps of hold on every input at every corner, and its inputs come
straight from registers (the bank's result register for write data, the
grant register for the read address). Clocked with those registers, each
data bit then needs one or two delay cells, 1,286 in release 1.3, most of
them on write data. Each SRAM clock pin therefore gets a buffer of its own
beside the macro, and the flow feeds it from the lowest tree net whose
arrival, plus one buffer stage, lies the planned lead ahead of the mean
register arrival at SS. That choice is made before the new buffer and its
wire exist, so the flow estimates the arrivals again once every buffer is
hung, and moves a pin that is more than 20 ps after its aim one level up
its feed chain, for at most two rounds. On the netlist of commit a12f985
the first choice left bank SRAMs 5 to 7 only 29 ps ahead, with 108 delay
cells on SRAM inputs, and the second look brought them to 63 to 75 ps
ahead and the count to 50.

.. list-table:: SRAM clock leads at SS, ahead of the registers' mean arrival
   :header-rows: 1

   * - clock pin
     - lead
     - reason
   * - bank read and write
     - 75 ps
     - Write data and address come from the bank's own result register,
       with over 100 ps of setup to spare. The read address has over
       290 ps, and the read data gains the lead.
   * - slot-table write
     - 50 ps
     - Write data come from the held record. The write address and enable
       come from the late-z link through the write arbitration, with about
       20 to 60 ps of setup at SS in release 1.3.
   * - slot-table read
     - none
     - The read address comes through the wake-up pick and the read data
       go on into the release path, both with about 30 ps at SS, so
       neither side can give time to the other.

The flow's feed points move an arrival by one buffer stage at a time, about
25 to 30 ps, and ``reports/5_1_sram_clocks.txt`` gives each pin's feed and
arrival.

The flow repairs hold to 9 ps at both corners, and the clk input ports to
15 ps more. Sign-off asks +5 ps. On the release 1.3 database the FF
endpoints within 5 ps of the flow's worst read up to 3.5 ps worse in
sign-off, and 2.5 ps at SS, and a trial of this flow repaired to 6 ps read
+6.4 ps in its own final timing and +5.1 ps in sign-off at FF (``make
check-hold-correlation`` gives the table for any routed database). The
port offset covers the reference register: sign-off takes the register
nearest the mean arrival on its own extraction, which read 15 ps earlier
than the flow's choice on one earlier layout and 5 to 7 ps later on release
1.3. Release 1.3 repaired to 16 ps with a 20 ps port offset, and its 9,499
delay cells followed mostly from that margin.

Spare cells
~~~~~~~~~~~

Metal-only changes need cells to rewire. The flow places 96 spare groups
after global placement, one on each point of a 20 by 6 grid over the core
that lies clear of the SRAMs, 163.8 um2 in all, about 1% of the standard-cell
area. Each group holds two each of ``INVx2``, ``BUFx2``, ``NAND2x1``,
``NOR2x1`` and ``DFFHQNx1``, one each of ``AOI22x1``, ``OAI22x1`` and
``AO22x1``, and a high and a low tie cell, all LVT. The library has no 2:1
mux, so the ``AO22`` with an inverter of the group makes one. Every logic
input sits on the group's high tie. The flops' clock and data sit on the low
tie. Logic spares are dont_touch, so that no repair removes or resizes them.
Spare flops are not, because the tree builder stops on a dont_touch flop.
They are plain flops, on no scan chain, and never clocked. The final stage
writes each spare's name, master and place to ``reports/spare_cells.txt``,
and ``runs/spare_cells.txt`` keeps that table from the release run. The
sign-off command's structure check passed with the spares in place (tie
outputs and unread spare outputs need no entry), its equivalence check
proved the netlist with them, and its power check counts only their leakage.

The insertion delay and skew of the release layout are given in *Lough-KSB
integration notes*, section Clocks.

Power grid
----------

The supply comes from the package's bump array at 50 um pitch, VDD and VSS
alternating in both directions. Over the 351.000 x 87.750 um die that is two
rows 50 um apart, at y = 18.875 and 68.875 um, and seven columns from x =
25.5 um, so 14 bumps and seven per rail. The south row starts with VDD at the
west end and the north row with VSS. Sign-off feeds each bump at several
points on the M9 straps under its 16 um pad.

M8 (horizontal) and M9 (vertical) form a mesh under the bumps, and give each
rail about a quarter of their area. Vertical M5 straps at a fine pitch reach
the M1 and M2 cell rails, and denser M5 straps over each SRAM cross its M4
supply pins. M6 and M7 carry straps too. M7 takes the larger share, since the
buses need M6 over the SRAM row. The strap shares were set from a static IR
run of the grid alone on the first floorplan, before any bus was routed
(*Grid-only IR estimate on the first floorplan*). The rails reach M5 through
stacked vias from M2, and the SRAMs' M4 pins reach M5 directly. The widths,
pitches and shares of every layer are listed in *Lough-KSB integration
notes*, section Power, together with the supply pins.

The specification allows 3% static drop per rail at 1.25 times the peak
workload's power. Static drop is linear in current, so that is 3% / 1.25 =
2.4% at the workload's own power, which is how the limit is locked. Each SRAM
counts at 1.5 mW at the workload's power.

.. list-table:: IR budget at the release layout's workload power (estimates)
   :header-rows: 1

   * - item
     - value
   * - power at the workload (*Release 1.0 sign-off*, TT)
     - 36.13 mW, 51.6 mA per rail at 0.7 V
   * - power at 1.25 times
     - 45.16 mW, 64.5 mA per rail
   * - power density at 1.25 times, over 351.000 x 87.750 um
     - 1.47 W/mm2
   * - budget at 1.25 times, 3% of 0.7 V
     - 21 mV
   * - budget at the workload, 2.4%
     - 16.8 mV
   * - current per bump at 1.25 times, seven per rail
     - about 9.2 mA

Every IR and power figure is an estimate, because the SRAM model is
abstract. The drops of the release layout, well inside this budget, are
listed in *Lough-KSB integration notes*, section Power.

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

Two small Murphi models check the ordering rules, one at the level of the
messages and one for a bank's pipeline (see Protocol models).

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - what it covers
     - figures (specification's limit)
   * - ``+test=peak_workload``
     - all-opaque quads at full intake over every bank, late-z results and
       completions one to three cycles later, no squash queries, which also
       gives the activity for power; after that window, every link busy at
       once (full intake, all-opaque late-z results and completions, retires
       on every bank and a squash query every second cycle)
     - ``intake_per_kcycle`` (at least 1000), ``retire_per_kcycle`` (at
       least 1000), ``intake_per_kcycle_all_links``,
       ``retire_per_kcycle_all_links``, ``squash_per_kcycle_all_links``
       (recorded)
   * - ``+test=squash_rate``
     - a query offered every cycle over warps of 2x2, 1x4 and 4x1 quads with
       occluders, no intake while it is measured; then two queries for five
       heads at bank 1 while a stream of quads keeps that bank busy in every
       cycle, and again with the stream's event reads filling the heads'
       slot-table SRAM; then 32 rounds of a stream of quads at bank 4 with
       no events, queried four lanes at a time, beside quads at their own
       words of bank 4 whose releases are all held to the bound; then one
       query for four heads of bank 4 while 240 quads there get both events
       one quad a cycle, answered within 8 + 4 x 9 + 4 x 9 = 80 cycles;
       then late-z results one a cycle as second events, most of them
       silent, first over 120 quads of slot group 1 while lookups wait at
       its SRAM, then over 240 quads at bank 6 while tests wait there, with
       every release held to the bound and each query answered within 80
       cycles of its turn
     - ``squash_per_kcycle`` (at least 500), ``squash_wait_max`` (at most
       98)
   * - ``+test=same_word``
     - one word updated in consecutive cycles by intake, late-z results and
       retires, bursts of kill-and-retire and of retire ops, a burst past 15
       pending
     - ``same_word_per_kcycle`` (at least 1000)
   * - ``+test=release_latency``
     - both events in either order, zero to eight cycles apart, late-z result
       second at head alone and in the completion's cycle, woken quads (four
       at once among them), reverse-order completions at one word, more than
       48 quads waiting at once, a completion and a retest behind a
       stream of late-z reads at their slot-table SRAM, and completions
       beside late-z results of another SRAM while a lookup waits at each
       of the two, each released at most 7 cycles after it is accepted, and
       a completion older than a late-z head that a lookup holds, released
       exactly 8 cycles after it is accepted
     - ``release_latency_max`` (at most 8), ``parked_release_latency_max``
       (at most 8)
   * - ``+test=parking``
     - many waiting quads, failed head tests against a retire at the same
       word, waiting quads at one bank while squash queries need that bank
     - ``squash_sweep_per_kcycle`` (recorded)
   * - ``+test=pixel_limit``
     - a pixel at 15 pending with younger quads at the same word and at
       other words of the bank, ticket wrap and stalls under backpressure
     -
   * - ``+test=capacity``
     - all 512 slots in flight, slot groups and their fallback, all 16 tiles
       busy and tile thrash
     -
   * - ``+test=random`` (seeds 1 and 2)
     - 100 rounds of two retire results in one cycle under ``rel_ready``
       duty cycles of 10% to 90%, a younger quad's late-z result three cycles
       before to three cycles after an older quad's completion at one pixel,
       then random traffic with backpressure on every link and quads with no
       coverage
     -
   * - ``+test=errors``
     - every error case of the interface and clearing ``ERROR``
     -
   * - ``+test=registers``
     - every register and unused addresses, ``CONTROL`` holding intake off,
       counters written while they count and wrapping
     -
   * - ``+test=resets``
     - the edge at which the readies fall after ``rst_n`` falls, each reset
       alone in mid-traffic at its minimum length, in each cycle of a
       register transfer, both together and overlapping, and an access in
       the first cycle after each reset ends; through every reset
       ``rel_ready`` is toggled every one, two or three cycles or held at a
       random duty of 20 to 80%, in turn (``+release_pattern=N`` fixes one
       pattern for any run)
     -

The bench also holds ``+test=wake_burst``, which is not among the runs that
sign-off reads. It wakes eight quads in one cycle, four at a word in each
half, with seven of them silent, and fails when the release bound is missed
(``make check-wake-burst``). ``make check-random-seeds`` runs the random run
at seeds 3 to 202, and ``make check-conflict-cases`` runs nine cases. Eight
come from the review of the key table (*Lough-KSB design review*, section
Key table): woken bursts in one half and in one slot-table SRAM, silent
chains, a long ``rel_ready`` stall behind silent retires, a core reset in
mid-cascade and the slot-group fallback inside a half. The ninth,
``+test=squash_dense_bank``, sends one bank-op message a cycle to bank 4 for
480 cycles, over quads that are each at head, while four-lane queries at
that bank follow one another, and passes with every release within 7 cycles
(release 2.3 run).

Each run prints its figures as ``FIGURE name value`` lines, which sign-off
reads as ``bench_name``. In every run the reference model checks each
release against the interface's latency bound, except for a quad that the
interface's conflict rule exempts, or that follows an exempt silent quad at
a shared pixel. The stream of ``+test=squash_rate`` that fills one SRAM with
event reads is not held to the bound either, because the rule does not
count read conflicts between the links (see Open items). The model no longer
exempts quads while ``rel_ready`` is low or while 48 quads wait. The figures below are from the bench runs in the
simulator on the RTL after release 1.0. Each latency row names the commit
that measured it, the rates are unchanged on that RTL, and the commits that
followed kept all twelve runs passing. Commit 1528707 changes no register
value in any cycle of the twelve runs (compared cycle by cycle).
For release 1.0 (61f28cb), sign-off's own simulator gave
``parked_release_latency_max`` 34 (*Release 1.0 sign-off*).

.. list-table:: Bench figures
   :header-rows: 1

   * - figure
     - value
     - run
     - limit
   * - ``intake_per_kcycle``
     - 1000
     - +test=peak_workload
     - at least 1000
   * - ``retire_per_kcycle``
     - 1000
     - +test=peak_workload
     - at least 1000
   * - ``squash_per_kcycle``
     - 685
     - +test=squash_rate
     - at least 500
   * - ``squash_wait_max``
     - 52 (3b10e95)
     - +test=squash_rate
     - at most 98
   * - ``same_word_per_kcycle``
     - 1000
     - +test=same_word
     - at least 1000
   * - ``release_latency_max``
     - 7 (3b10e95)
     - +test=release_latency
     - at most 8
   * - ``parked_release_latency_max``
     - 5 (57d3a72)
     - +test=release_latency
     - at most 8
   * - ``wake_burst_latency_max``
     - 7 (57d3a72)
     - +test=wake_burst
     - at most 8
   * - failing seeds of the random run
     - 15 of 200, worst 9 cycles (3b10e95)
     - ``make check-random-seeds``, seeds 3 to 202
     - 0
   * - failing conflict cases
     - 5 of 9, worst 51 cycles (3b10e95)
     - ``make check-conflict-cases``
     - 0
   * - ``intake_per_kcycle_all_links``
     - 1000
     - +test=peak_workload
     - recorded
   * - ``retire_per_kcycle_all_links``
     - 1000
     - +test=peak_workload
     - recorded
   * - ``squash_per_kcycle_all_links``
     - 500 (offered 500)
     - +test=peak_workload
     - recorded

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

Mutants
~~~~~~~

Sign-off's mutants check inverts or sticks one bit at a time in the RTL and
runs every bench run on each mutant. The draw follows each expression's own
text, so it moves little from one release to the next.

*Release 1.1 sign-off* (RTL eb5cba5) caught 24 of 30 and left six
survivors. Three of them were answered with new phases of existing runs in
release 1.2, written from this specification and the interface:

.. list-table:: Survivors of release 1.1 and their tests
   :header-rows: 1

   * - place
     - change
     - outcome in release 1.2
   * - ``ksb_replay_queue.sv``, line 74
     - bit 2 of bank 2's replay-queue write pointer stuck at 1 in entry 5's
       write enable, so a write at index 1 also overwrites entry 5
     - caught by ``+test=pixel_limit``. Its phase ``replay_wrap`` holds a
       pixel at 15 pending at each bank in turn, fills the replay queue
       with younger ops at other words of that bank, keeps it more than half
       full across a wrap of its pointers, and checks every op on the way
       out against the reference model.
   * - ``ksb_key_table.sv``, line 148
     - ``held`` of key-table entry 213 stuck at 1, so the entry keeps its old
       key and wakes its slot whenever a retire at that word reaches the old
       ticket again
     - caught by ``+test=capacity``. Its phase ``key_table_reset`` makes
       every slot wait in the key table, resets the core with the entries
       held, then reuses every slot and cycles each word through a ticket
       wrap, checking STATUS and every release.
   * - ``ksb_bank_sched.sv``, line 102
     - one bit of the ``OP_KILL_RETIRE`` compare in the direct grant stuck
     - survives, and is equivalent. The bit that is stuck leaves the compare
       true for ``OP_TEST`` as well, and no event op carries that kind. A
       new phase ``direct_latency`` of ``+test=release_latency`` holds an
       uncontended second event to the 5 edges of the table in Latency at
       every bank, which a grant through the queue would miss by one.
   * - ``ksb_slot_flags.sv``, line 75
     - one slot's in-flight flag never reset or cleared
     - caught by ``+test=capacity`` since release 1.1
   * - ``ksb_slot_table.sv``, line 139
     - bit 51 of a merged record inverted
     - survives. Bit 51 is above the 50 bits that a record uses, and no
       reader looks at it.
   * - ``ksb_bank_sched.sv``, line 261
     - ``core_ready_q`` stuck at 1 in the third test port's take
     - survives, for the reason given below for the second test port in
       release 1.0: ``test_valid`` is low whenever ``core_ready_q`` is low.

With these phases a mutants-only run of the command on the RTL of release
1.2 caught 27 of 30 drawn mutants and 16 of 20 in control logic, the same
draw as in release 1.1. The figures of the release run are in *Release 1.2
sign-off*. In release 1.3 the backpressure through resets of
``+test=resets`` also catches control mutant 93 (the reset value of
``bank_sched.second_age`` at line 145 of ``ksb_bank_sched.sv`` with bit 0
inverted), so 17 of 20 control mutants are caught at both levels of the
release 1.3 run (*ECO 1*).

The tables below are those of release 1.0.

.. list-table:: Survivors of the hand-off sign-off
   :header-rows: 1

   * - place
     - change
     - outcome
   * - ``ksb_retire.sv``, line 832
     - bit 1 of the tag stuck at 0 in context 0's tag compare, so context 0
       stores the other result's write mask when the first result belongs
       to context 2
     - caught by ``+test=random``
   * - ``ksb_reset_sync.sv``, line 30
     - ``test_mode`` inverted in the core synchronizer's ``reset_next``, so
       ``port_open`` falls one edge after ``rst_n`` falls, before the core
       is in reset
     - caught by ``+test=resets``
   * - ``ksb_events.sv``, line 235
     - bit 4 of the retest op's tag inverted on the park port
     - equivalent
   * - ``ksb_bank_sched.sv``, line 184
     - ``core_ready_q`` stuck at 1 in ``test_take[1]``
     - equivalent

The context 0 mutant needs two retire results in one cycle, context 2's from
a bank of the low half and context 0's from the high half, with context 0's
release going into the release queue. The random run therefore starts with
100 rounds of late-z results second on lane 0 and completions second on
lane 1, one a cycle each. Each round draws its banks and a ``rel_ready``
duty between 10% and 90%, and each released write mask is compared with the
reference model.

The reset mutant closes the ports at the first edge after ``rst_n`` falls,
which the interface's bound of 4 cycles allows. The resets run checks the
tighter rule of the section Resets above. From idle, with ``rst_n`` falling
between two edges, every ready must still be high after the first edge and
low after the second, where the internal reset asserts.

The retest op on the park port is built by ``retire_op_of``. Its kind is
always ``OP_RETIRE`` and its tag is the park context, 15, so bit 4 is a
constant 0. The tag passes unchanged through the grant register and the
bank into ``bank_result.tag``, and nothing else in the op or the result
depends on it. The bank and ``ksb_intake`` read bit 4 (``TAG_EPOCH_BIT``)
only for ops and results of kind ``OP_INTAKE``. ``ksb_retire`` reads bits
3:0 only, and ``ksb_squash`` compares whole tags only on results of kind
``OP_TEST``. A retire op with bit 4 set therefore behaves exactly like one
with bit 4 clear. The park port and its retest were removed after release
1.0, so this mutant has no counterpart in the current RTL.

The ``core_ready_q`` mutant differs only in a cycle where ``test_valid[1]``
is high and ``core_ready_q`` is low. ``core_ready_q`` is low from the edge
at which ``core_reset`` is first seen until the clearing sweep ends. At that
edge ``ksb_squash`` clears ``port_valid``, which drives
``test_valid``, and all its queries. It takes a new query only through
``sq_ready``, which ``port_open`` gates, and ``port_open`` is loaded with
``core_ready_next``, the value that ``core_ready_q`` takes at the same edge.
``test_valid`` is therefore low whenever ``core_ready_q`` is low, and the
term never decides ``test_take[1]``. The same holds for ``test_take[0]``.
From an all-zero start with no reset, no query is ever taken, because
``port_open`` stays low until the first sweep ends. A probe in a copy of
the RTL that reported any cycle with ``test_valid[1]`` high and
``core_ready_q`` low stayed silent in the runs random (seeds 1 and 2),
resets and the every-link window of peak_workload.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the ordering rules at the smallest sizes at which
requests collide. The protocol model follows the messages at one scoreboard
word. It covers intake with tickets in acceptance order and the pending
limit, late-z results and completions in either order or in one cycle, the
per-slot flags of the event stage, the record read, the bank's in-order
event queue, retire results and the key table. A retire that fails its head
test inserts the key (the lowest covered pixel not at head and the quad's
ticket there) when its result is taken. Every successful result wakes the
entries whose ticket equals its new head at their key pixel. A woken entry
is picked in any order, cleared, and retested in full from the quad's
record. The bank
model follows one bank's pipeline cycle by cycle, with the bypass from the
result and write-back registers, the stalled intake rule, the combined kill
and retire op and the key table: the insert at the edge after a failing
retire, the check of every successful retire against the keys, and the
pick and retest of a woken entry. It compares every result with a copy of
the word to which the same ops are applied one at a time in grant order,
and checks that no wake-up is lost, that no entry is woken twice for one
insert and that a quad at head releases within 12 edges of its grant.

Both models treat a message that its receiver does not expect as an error
and check ticket order at every release. The protocol model also checks each
release's write mask against the late-z results accepted before the quad's
later event. Liveness is checked as "from every reachable state all slots can
become free again". The protocol model also checks that every waiting quad has exactly
one held entry and no op in flight, that an entry names only a pending quad
with both events in and carries that quad's own ticket at a covered pixel,
and that no key at head and no quad at head with both events in is left
waiting without a successful retire still to be taken. ``make model`` runs
the eight configurations below, and ``make model-seeded`` runs the seeded
faults, each of which must give a counterexample. The sizes were cut so that every run ends within five
minutes on four threads. Each run's log gives its state count and time.

.. list-table:: Model configurations
   :header-rows: 1

   * - run
     - model
     - size
     - what it covers
   * - ``protocol``
     - protocol
     - 3 slots, 2 pixels, tickets modulo 3, 2 pending
     - ticket wrap, the stall, kills at one or both pixels, order, two
       entries woken by one retire, a failed retest and its new key
       (1,701,882 states, 84 s)
   * - ``protocol_keys``
     - protocol
     - 4 slots, 1 pixel, tickets modulo 5, 4 pending
     - three waiting quads woken one after another (962,670 states, 60 s)
   * - ``protocol_stall``
     - protocol
     - 4 slots, 1 pixel, tickets modulo 4, 3 pending
     - the stall with up to three quads waiting (195,304 states, 9 s)
   * - ``protocol_squash``
     - protocol
     - 3 slots, 1 pixel, tickets modulo 4, 3 pending
     - translucent late-z results and squash queries next to waiting quads
       (1,334,868 states, 57 s)
   * - ``bank_kill``
     - bank
     - 3 slots, 1 word, 2 pixels, 2 pending
     - bypass, kills, combined ops, key table, release within 12 edges
       (1,071,612 states, 51 s)
   * - ``bank_live``
     - bank
     - 2 slots, 1 word, 2 pixels, 2 pending
     - as ``bank_kill``, with liveness
   * - ``bank_words``
     - bank
     - 3 slots, 2 words, 1 pixel
     - keys at two words
   * - ``bank_stall``
     - bank
     - 3 slots, 2 words, 2 pixels, 1 pending
     - bypass across words, the stall and resending of younger intake ops,
       safety only (every retire is at head here, so no key is held)

.. list-table:: Seeded faults
   :header-rows: 1

   * - run
     - fault
     - failing check
   * - ``protocol_bug1``
     - a second-event completion sends its retire ahead of older late-z
       reads
     - slot freed while a message still names it
   * - ``protocol_bug3``
     - the check compares the keys with the heads before the retire
     - no lost wake-up
   * - ``protocol_bug4``
     - the key is written after the next retire result has been checked
     - no lost wake-up
   * - ``protocol_bug5``
     - the pick leaves its entry woken
     - waiting quad has exactly one held entry and no op in flight
   * - ``protocol_bug6``
     - a late-z result that is the second event does not write its pass
       mask into the record
     - release drops a pixel no younger quad killed
   * - ``bank_bug1``
     - no bypass from the write-back register
     - pipelined result differs from one op at a time
   * - ``bank_bug2``
     - younger intake ops are not held back after a stall
     - stall of a quad that is not the oldest
   * - ``bank_bug3``
     - a kill op granted after its own retire, without the pending guard
     - kill ticket is pending
   * - ``bank_bug5``
     - the key is written one edge late
     - no lost wake-up
   * - ``bank_bug6``
     - the check also matches entries already woken
     - entry woken twice for one insert
   * - ``bank_bug7``
     - the picked entry is not masked from the next pick
     - pick of an entry that is not waiting

The models found two faults in the planned pipeline.

* Result-path deadlock (protocol model). The plan let a receiver hold back a
  bank's result while it had no room for it, and with results held back the
  model found a deadlock on the result path. As built, bank results are
  never back-pressured. The result register has no ready, and an op is
  granted only once its result has a place: a retire-kind op holds a retire
  context from the push to its result, an intake op keeps its replay-queue
  place and ring entry, and a squash test keeps its lane. A kill returns
  nothing. A low ``rel_ready`` is absorbed ahead of the grant
  instead, by retire contexts that stay busy (see Release).
* Intake rewind lost to a same-cycle grant (bank model). In the plan, a grant
  of a bank's next intake op in the cycle in which the stall came back
  advanced the queue after the rewind, so the stalled op was not the next
  one sent and a younger op could take tickets ahead of it. As built, the
  replay queue's rewind takes precedence over a grant in the same cycle,
  and the op granted in that cycle is dropped at the bank by its old epoch
  (see Intake).

In the RTL both cases are exercised by ``+test=pixel_limit``, which stalls
intake at a pixel with 15 pending while younger quads wait at the same bank
and ``rel_ready`` is held low for part of the time.

With the key table in place of the reorder buffer, the word's field and the
parked vector of release 1.0, the protocol model finds no counterexample on
the design as modeled (``make model`` on the models of release 1.2), so it
adds no bench case. Each of its five seeded faults gives one.

The models leave some things out. The protocol model has one bank and one
word, so it has no bank conflicts, no tile reuse, no second retire lane and
one half of the key table. Wake picks, wake ops and event ops come in any
order rather than by priority, and a wake read never loses to an event read.
Its main run uses opaque late-z results only and no squash queries, because
with both it ran past ten minutes, so ``protocol_squash`` checks them at one
pixel only. Five slots at one pixel also ran past five minutes. A late-z
result and a completion for different slots in one cycle are covered only
as the two orders in sequence, with the late-z result first. Release
back-pressure, retire contexts, the register port and resets are not
modeled. A key chosen at a pixel already at head is still woken by the next
retire at its word, so such a fault passes the liveness check and is caught
only by the key-table invariants. The bank model leaves out squash tests
(again behind a constant), partial kill masks, the other half of the key
table, release back-pressure and the rotating pick order, which is any order
here. Liveness runs at two slots only, because at three it ran past five
minutes. The liveness check allows the environment to
help, so it shows that all slots can become free, not that they must.

RTL freeze
----------

The RTL is frozen at commit ca459b2. Its synthesis, 91,873 cells with the
twelve SRAMs and 15,610 registers, set the outline of 351.000 x 87.750 um
(see Floorplan, sections Cell count and Outline). A later change to the RTL
needs a reason from a report, a review or a failing test, and is recorded in
the run records with the utilization that it gives in the fixed outline.

ECO 1
-----

ECO 1 made release 1.3, and its stage and configuration were taken out of
the build for release 2.0, which is a new layout of the same RTL; commit
42ba8b8 still rebuilds release 1.3 with them. This section keeps what the
ECO did.

Release 1.2 (commit 26a3abb) was the released database. From there the block
changed by ECO. The RTL, constraints and layout flow stay as released, so
``make flow`` still rebuilds the release 1.2 database, and an ECO is one
scripted stage on that routed database (``make eco1``, ``eco/eco1.tcl``,
results in ``build/eco1``). It has its own sign-off configuration
(``signoff/ksb_eco1.toml``) with the block's limits, the ECO's own targets as
goals and a frozen table whose start is the release 1.2 routed DEF. Pins,
pin order, outline, placement and logic are held. Any RTL or test change
would be a patch in ``eco/`` applied to a copy.

ECO 1 moves the clocks of slot-table SRAMs 2 and 3 earlier. In release 1.2
their read data bound setup, because their clocks arrive about 85 ps after
the squash registers that capture it, while their address and write data
had room to spare.

.. list-table:: Slot-table SRAMs at SS, release 1.2 sign-off (ps)
   :header-rows: 1

   * - SRAM
     - clock at the pin
     - read data
     - address and write data
   * - 0
     - 485.4
     - +35.6
     - +75.8
   * - 1
     - 484.4
     - +34.7
     - +74.9
   * - 2
     - 477.2
     - +27.3
     - +44.1
   * - 3
     - 473.1
     - +25.8
     - +51.7

Each SRAM's two clock pins hang on a BUFx12f of their own, fed by a BUFx6f
leaf buffer that also drives other branches. Feeding the SRAM buffer one
level higher moves it about 30 ps, more than SRAM 2's address side can give.
Sizes move it by less. We tried them on the release 1.2 database with that
run's parasitics, before any rerouting:

.. list-table:: Sizes of the leaf and SRAM buffers, worst setup at SS (ps)
   :header-rows: 1

   * - leaf / SRAM buffer
     - worst setup
     - SRAM 2 read / address
     - SRAM 3 read / address
   * - BUFx6f / BUFx12f (release 1.2)
     - +25.8
     - +27.3 / +44.1
     - +25.8 / +51.7
   * - BUFx6f / BUFx16f
     - +27.4
     - +28.9 / +42.3
     - +27.4 / +50.0
   * - BUFx12f / BUFx12f
     - +30.9
     - +32.5 / +40.4
     - +30.9 / +47.7
   * - BUFx12f / BUFx16f
     - +32.8
     - +34.5 / +38.4
     - +32.8 / +45.8
   * - BUFx12f / BUFx24
     - +32.0
     - +33.5 / +39.3
     - +32.0 / +46.6

One size up at both buffers gives the most, because the larger SRAM buffer
also sharpens the edge at the SRAM pins, and a BUFx24 loads the leaf more
than it gains. On the routed ECO the SRAM clocks arrive 5.9 and 7.7 ps
earlier, with a slew at SS of 47.7 and 40.2 ps in place of 51.0 and
48.4 ps. The leaf buffers' other sinks (four leaf buffers and four key-table
clock gates) move 2.5 to 3.3 ps earlier, and hold at FF stays at +15.1 ps
(OpenSTA with the sign-off command's parasitics of the ECO's layout, the
same DEF in a trial on the release 1.2 build and in the release 1.3 run). The stage then removes the fillers,
legalizes the four resized cells with every other cell locked, reroutes
their six nets incrementally and fills again. Three of the cells had no
room where they stood and moved by at most 3.7 um, so they are excepted
from the frozen placement by name. What the ECO gave at sign-off is in the
run record *ECO 1*.

Open items
----------

* Skewed squash queries. With a warp's slots two to one slot-table SRAM
  and both event links at full rate, squash queries run at 331 per 1000
  cycles against 500 (``make check-squash-skewed``, listed in
  ``signoff/pending``). The shared SRAM's one read port is asked for 1.5
  reads a cycle and the event reads go first (see Squash queries), so no
  arbitration reaches 500 there without stopping the event links. Warps
  spread over the four SRAMs meet the rate (533 with every reader at full
  rate, ``+test=squash_rate +events=1``).
* The release bound holds only while the interface's conflict rule holds,
  and not in every case under it (see Release, section Latency). The random
  run fails 15 of seeds 3 to 202. Five miss the bound at 9 cycles, from
  wake ops at the quad's bank and read conflicts between the links, which
  the rule does not count. Ten fail the STATUS window check, whose expected
  slot and tile counts assume that silent quads retire within the bound
  (``make check-random-seeds``, release 2.3 run, the same seeds as in releases 2.1 and 2.2). A lookup's
  claim can add its cycle to such read waits. When the event stage was held
  between the refused cycle and the claim, a link head is there to hold: a
  probe of the case of ``+test=release_latency`` that reaches the lookup
  hold, offered one cycle off its directed timing, gave a completion
  9 cycles with the rule met (bench of c3c6336, outside the standard runs). The bound for
  every quad would need the event stage to take a second event only when its op can reach
  the bank within the spare cycles, which the ports cannot know.
* Woken quads of one half retire one a cycle and woken quads of one slot
  group read one a cycle, so a burst of woken silent quads holds up the one
  that writes: 16 cycles with sixteen woken in one half, 11 with eight
  woken in one slot group (19 with late-z reads of that SRAM in every
  cycle), 51 in silent chains after a core reset (``make
  check-conflict-cases``, these five of its nine cases fail, release 2.3
  run, as in releases 1.2 to 2.2).
* Two runs outside the bench's standard set miss the release bound, and in
  both the RTL is slower than the interface allows in cases that its
  conflict rule does not exempt. ``+test=resets +seed=8`` gives quad 4657
  (slot 148) 9 cycles: its completion waits 2 cycles for its record read,
  behind two buffered late-z results and then a lost SRAM, long after the
  last reset. ``+test=pixel_limit`` with ``rel_ready`` toggled every two or
  three cycles or at a random duty (``+release_pattern=2`` to ``4``) gives
  five quads 9 to 11 cycles. Its stream maps every quad to bank 0, and
  wake ops there hold back the queued retire ops until the bank's event
  queue and the event stage stop. Toggling ``rel_ready`` only shifts the
  stream's timing, and the bench leaves every ``rel_ready`` wait out of its
  count. These are the read waits and wake ops of the random run's misses,
  plus the full event queue, which the contention table now lists. Letting
  a queued retire op pass wake ops sooner (tried on a copy of the RTL) moved
  the misses to other quads and runs, so no ECO patch is proposed. The
  diagnosis used only the bench's existing options and a waveform dump, at
  42ba8b8.
* The release bound in the requirements' own measure, from the acceptance
  of the completion of a quad at head whose late-z result came first, with
  no conflict rule and no wait for the release ahead on ``rel_data``: 12 of
  6,599 such releases in ``+test=peak_workload`` take more than 8 cycles,
  worst 17 (``make check-release-from-completion``, listed in
  ``signoff/pending``). All 12 are in the burst at the end of the all-links
  stream, where completions come one a cycle and the releases leave about
  one every two cycles. The interface's start cycle and conflict rule relax
  the requirement, and the block holds the bound only in that measure.
* The reference model's slot-group check is conservative since release
  1.3: while an earlier quad may still release, a silently retired slot is
  not counted as free.
