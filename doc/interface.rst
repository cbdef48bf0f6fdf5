Lough-KSB interface
===================

Lough-KSB sits between the raster output partition's depth and blend unit
(south) and the shader interface hub (north). Raster hands it quads on their
way to shading, the depth unit returns late-z results, the hub sends squash
queries and completions, and the block releases each surviving quad's color
write to blend in per-pixel order. This document specifies everything that
can be seen at the ports and registers. It is written so that a testbench can
be built from it alone.

Terms
-----

A *quad* is a 2x2 group of pixels. Pixel ``i`` of a quad is at column
``i[0]`` and row ``i[1]``, so pixel 0 is the top-left and pixel 3 the
bottom-right. Every four-bit mask in this document has bit ``i`` for pixel
``i``.

A *tile* is 16x16 pixels, or 8x8 quad positions. The block keeps 16 tiles
resident (``TILES`` = 2 x ``BANKS``, with ``BANKS`` = 8).

A *slot* (0 to 511) names one quad in flight, from its acceptance until it
retires.

A *ticket* is a 4-bit number, counted modulo 16, that each covered pixel
gives a quad in acceptance order. At most 15 quads can be pending at one
pixel.

A quad is *pending* from acceptance until it retires. It *retires* once it
has both its late-z result and its completion and every older quad at its
covered pixels has retired. A retiring quad releases a write for its
covered pixels that passed depth and are not dead, or retires silently when
there are none.

A pixel of a quad is *dead* when a younger quad that covers the same pixel
has reported an opaque late-z pass there.

Ports
-----

All ports except the register port are synchronous to ``clk``. The register
port is synchronous to ``reg_clk``. Outputs are driven from registers, through
at most the gate that holds them low in reset.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 900 MHz (1111 ps)
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``quad_valid``
     - in
     - 1
     - clk
     - south
     - quad offered
   * - ``quad_ready``
     - out
     - 1
     - clk
     - south
     - quad accepted when both are high
   * - ``quad_data``
     - in
     - 96
     - clk
     - south
     - quad, see below
   * - ``quad_slot_valid``
     - out
     - 1
     - clk
     - south
     - slot return, one cycle a quad, no backpressure
   * - ``quad_slot``
     - out
     - 9
     - clk
     - south
     - slot of the oldest accepted quad whose slot is not yet returned
   * - ``kill_valid``, ``kill_ready``
     - in, out
     - 1
     - clk
     - south
     - late-z result handshake
   * - ``kill_data``
     - in
     - 32
     - clk
     - south
     - late-z result
   * - ``rel_valid``
     - out
     - 1
     - clk
     - south
     - write release offered
   * - ``rel_ready``
     - in
     - 1
     - clk
     - south
     - write release taken when both are high
   * - ``rel_data``
     - out
     - 32
     - clk
     - south
     - write release
   * - ``sq_valid``, ``sq_ready``
     - in, out
     - 1
     - clk
     - north
     - squash query handshake
   * - ``sq_data``
     - in
     - 40
     - clk
     - north
     - four slots, each with a valid bit
   * - ``sq_rsp_valid``
     - out
     - 1
     - clk
     - north
     - squash response, one cycle, no backpressure
   * - ``sq_rsp_data``
     - out
     - 16
     - clk
     - north
     - four live masks
   * - ``cmpl_valid``, ``cmpl_ready``
     - in, out
     - 1
     - clk
     - north
     - completion handshake
   * - ``cmpl_data``
     - in
     - 9
     - clk
     - north
     - slot of the completed quad
   * - ``reg_clk``
     - in
     - 1
     -
     - west
     - register-port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - west
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - west
     - access request
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - west
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 6
     - reg_clk
     - west
     - register number (word address)
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - west
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - west
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - west
     - read data, valid while ``reg_ack`` is high
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - 0 in use; 1 bypasses the reset synchronizers for test
   * - ``scan_en``
     - in
     - 1
     - clk, reg_clk
     - west
     - scan shift enable for all nine chains, 0 in use
   * - ``scan_in``
     - in
     - 9
     - clk, reg_clk
     - west
     - chain inputs (chain 8 is on ``reg_clk``)
   * - ``scan_out``
     - out
     - 9
     - clk, reg_clk
     - west
     - chain outputs

Handshakes
~~~~~~~~~~

``quad``, ``kill``, ``cmpl``, ``sq`` and ``rel`` are valid/ready links. A
transfer happens at a rising edge of ``clk`` where valid and ready are both
high. The sender holds valid and data steady until the transfer. The block
never lowers a valid it has raised before the transfer, except in reset. The
block's readies may be high or low whatever the valid is, and a sender must
not wait for ready before raising valid.

``quad_slot_valid`` and ``sq_rsp_valid`` have no ready. The receiver must
take every pulse.

Quad intake
-----------

.. list-table:: ``quad_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 11:0
     - ``qx``
     - quad column on the screen (pixel x / 2)
   * - 23:12
     - ``qy``
     - quad row on the screen (pixel y / 2)
   * - 27:24
     - ``cover``
     - coverage mask
   * - 43:28
     - ``warp``
     - warp slot; bits 1:0 give the quad's place in its warp's group of four
   * - 95:44
     - reserved
     - ignored

The quad's tile tag is ``{qy[11:3], qx[11:3]}`` and its offset in the tile is
``qy[2:0]`` and ``qx[2:0]``. A quad whose tag is resident uses that tile.
Otherwise the block takes a tile with no pending quad. If there is none, or
all 512 slots are in flight or promised to quads already accepted,
``quad_ready`` stays low until a tile or slot is freed. A quad also needs a
slot of its own half of the banks (see Slot return). When its half has 256
slots in flight, it is still accepted while the 512 allow, and then waits
inside the block, with every quad accepted after it, until a slot of its half
is freed.

On acceptance the quad gets a slot and, at each covered pixel, the next
ticket of that pixel. When a covered pixel already has 15 pending quads, the
quad waits until a quad at that pixel retires. Younger quads at other pixels
and other tiles keep flowing, but per-pixel ticket order always equals
acceptance order.

A quad with an empty coverage mask is legal. It takes a slot and a tile, gets
no ticket, and retires silently once it has both events.

Slot return
~~~~~~~~~~~

Each accepted quad's slot is returned once on ``quad_slot`` with
``quad_slot_valid`` high for one cycle, in acceptance order, after its
tickets are assigned. Its neighbors learn of a slot only from this port. A
slot returned in cycle t belongs to its new quad for every late-z result,
completion and squash query accepted from cycle t + 1 on, and each message
is judged against the quad that held its slot when the message was
accepted. A message for a slot that is not in flight is ignored and flagged
(see Errors), unless a quad accepted before the message takes that slot
after it, which breaks the protocol.

A slot number is ``{half, index, group}``, with the half in bit 8, a 6-bit
index in bits 7:2 and the group in bits 1:0. The half is the half of the
banks that holds the quad's position:

- bank = (``qx[2:0]`` + 2 ``qy[2:0]``) mod 8,
- half = bank / 4, so banks 0 to 3 are half 0 and banks 4 to 7 half 1.

Each half has 256 slots, 64 in each of the four groups. A quad takes a slot
of its own half, from group ``warp[1:0]`` first and from the other groups of
that half only when that one has no free slot. Which free slot of a group
is taken, and which of the other groups, is free. A quad whose half has 256
slots in flight waits, as described under Quad intake. A squash query for a
warp whose four quads have four different ``warp[1:0]`` names slots in four
groups whenever those groups of the quads' halves are not empty.

For example, a quad at ``qx`` = 37 and ``qy`` = 18 has the offset (5, 2)
and is in bank (5 + 4) mod 8 = 1, so it takes a slot of half 0. With
``warp[1:0]`` = 2 and group 2 of half 0 not empty, its slot is
``0b0_iiiiii_10`` for some index, such as 162.

Late-z results
--------------

.. list-table:: ``kill_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - ``slot``
     - the quad
   * - 12:9
     - ``pass``
     - pixels that passed the depth test
   * - 13
     - ``opaque``
     - the quad is opaque and writes depth
   * - 31:14
     - reserved
     - ignored

Every quad gets exactly one late-z result and one completion, in either
order, in the same cycle or in any cycles apart.

An opaque result kills, at each pixel that is covered and passed, every
older pending quad at that pixel. Pixels that did not pass are never written.
A translucent result (``opaque`` = 0) kills nothing.

Completions
-----------

``cmpl_data[8:0]`` is the slot of a quad whose shading has finished.

Squash queries
--------------

.. list-table:: ``sq_data`` and ``sq_rsp_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - ``sq_data[10*i+8 : 10*i]``
     - ``slot`` of lane ``i``
     - a quad of the warp (i = 0 to 3)
   * - ``sq_data[10*i+9]``
     - ``valid`` of lane ``i``
     - the lane names a quad
   * - ``sq_rsp_data[4*i+3 : 4*i]``
     - ``live`` of lane ``i``
     - live mask of lane ``i``'s quad, 0 for an unused lane

A live pixel is covered and not dead. Pixels that failed depth are still
live here, because a squash query asks only about occlusion by younger
quads. Responses come in query order, one ``sq_rsp_valid`` pulse a query.
A query with no valid lane gets a response of all zeros.

Write release
-------------

.. list-table:: ``rel_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - ``slot``
     - the retiring quad
   * - 12:9
     - ``write``
     - pixels to write: covered, passed and not dead, never zero
   * - 28:13
     - ``warp``
     - the quad's warp slot as given at intake
   * - 31:29
     - reserved
     - driven 0

Releases of quads that share a pixel leave in ticket order at that pixel.
Releases of quads with no pixel in common leave in any order. A slot is free
for reuse once its quad's release has been accepted on ``rel_data``, or, for
a quad that retires silently, once every release offered ahead of it has been
accepted, so a slot is never returned again on
``quad_slot`` while its earlier quad's release is still offered.

Outcomes where requests meet
----------------------------

Every rule below is stated at the ports. *Accepted* means the cycle of the
transfer.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two quads at one pixel
     - tickets follow acceptance order, also across a wait at 15 pending
   * - late-z result and completion of one slot in one cycle
     - the late-z result counts as the earlier one; the quad retires with
       its own pass mask and kill applied
   * - late-z result of a younger quad K accepted before, or in the same
       cycle as, the later event of an older quad Q at a shared pixel
     - K's kill acts on Q's release
   * - late-z result of K accepted after Q's later event
     - free: it may or may not act on Q's release
   * - squash query and a late-z result in flight
     - free; a query accepted after 32 cycles in which no link transferred
       anything and ``rel_valid`` was low reflects every accepted late-z
       result
   * - squash query naming a slot whose completion was accepted before
       the query's response
     - the lane's mask is unspecified
   * - squash query while other traffic keeps one of its lanes' banks or
       slot-table SRAMs busy in every cycle
     - answered in query order; each lane waits at most 9 cycles for its
       record and 9 for its test once no older lane is ahead of it (see
       Throughput and latency)
   * - intake, late-z, retire and squash work on one word in one cycle or
       back to back
     - applied one at a time in an order the block chooses, each seeing the
       effect of every earlier one; the rows above bound that order
   * - late-z result or completion naming a slot that is not in flight
     - ignored; sets an error flag
   * - second late-z result or second completion for a slot
     - ignored; sets an error flag
   * - late-z result or completion for a slot whose quad has both events
     - ignored; sets ``ERROR[0]`` or ``[2]`` (not in flight) once the quad
       has retired and ``ERROR[1]`` or ``[3]`` (second) before. The retire
       is not seen at the ports, so either bit may be set for a message
       accepted between the quad's second event and the offer of its
       release
   * - squash lane naming a slot that is not in flight
     - live mask 0; sets an error flag
   * - register write to a counter in a cycle where it counts
     - the written value is kept and that cycle's count is lost
   * - register write of 1 to an ``ERROR`` bit in the cycle in which a new
       error of that bit is recorded
     - the bit stays set
   * - register access during a core reset
     - answered after the reset and the clearing sweep end

Throughput and latency
----------------------

The block accepts one quad per cycle and retires one quad per cycle when the
quads spread over the banks (bank conflicts are defined in the
specification), and answers one squash query every two cycles. Updates to
one scoreboard word from intake, late-z and retire can follow each other in
consecutive cycles.

These rates hold together. The bench run ``+test=peak_workload``, after its
power window, loads every link at once for a window of 4000 cycles. A quad is offered in every cycle,
walking the tiles in raster order so that its retires reach every bank. Each
quad gets an opaque late-z result that passes at every pixel and a
completion, one of them 2 cycles after its slot is returned and the other 30
cycles after, with the order changing from one warp to the next.
``rel_ready`` stays high, and a squash query is offered every second cycle,
naming the four quads of a recent warp that have not completed. With the RTL
of commit e442dc1 the block sustains:

.. list-table:: Every link busy (``+test=peak_workload``, second window)
   :header-rows: 1

   * - figure
     - per 1000 cycles
     - offered
   * - ``intake_per_kcycle_all_links``
     - 1000
     - 1000
   * - ``retire_per_kcycle_all_links``
     - 1000
     - 1000
   * - ``squash_per_kcycle_all_links``
     - 500
     - 500

``quad_ready`` was never low in the window while a quad was offered, and no
query was left waiting at its end, so no port limits this load. The squash
figure equals the offered rate and shows no margin above it. Margin is
measured by ``+test=squash_rate``, which offers a query every cycle.

Other traffic can delay a squash response but never holds it off. A lane's
record lookup or dead test that other traffic has kept waiting for 8 cycles
goes ahead of that traffic in the next cycle. A few cycles before that, the
block lowers ``kill_ready`` and ``cmpl_ready`` for one cycle, so the cycle
that the lane takes is one that no accepted late-z result or completion
needs, and the release bound below holds beside squash traffic. An unhindered query with one
lane is answered 8 cycles after it is accepted. For example, four heads at
one bank in one query and a fifth in the next, all with slots in one group,
are answered within 8 + 5 x 9 + 5 x 9 = 98 cycles of acceptance while a
stream of quads at that bank, and the record reads of their events, keep
the bank and the group busy in every cycle. The five lookups and the five
tests then take their turns, each within 9 cycles.

A quad is *at head* once every older quad at its covered pixels has
retired. The release latency of a quad Q runs from its start cycle to the
first cycle in which ``rel_valid`` is high with Q's release. The start cycle
is the latest of:

- the cycle in which Q's second event was accepted;
- for each older quad P at Q's pixels that releases a write, the cycle in
  which P's release was accepted;
- for each older quad P at Q's pixels that retires silently, P's own start
  cycle plus 8, the latest cycle in which P could have retired;
- the cycle in which the release just ahead of Q on ``rel_data`` was
  accepted, because the link carries one release a cycle.

The latency is at most 8 cycles for every quad at head, except under
conflicts. For quad Q with start cycle S, two counts are kept over the
messages accepted up to and including S, leaving out Q's own:

a. the second events of other quads whose bank is in Q's half of the banks,
   and
b. the bank ops of other quads at Q's bank. A bank op is a second event, or
   a late-z result that comes first and is opaque with a pass at a covered
   pixel.

Each count is a queue. A message enters it in the cycle it is accepted, and
one message leaves it in each later cycle while it is not empty. The bound
holds for Q while neither queue holds more than one message at S. It does
not hold for Q either when an older quad at one of Q's pixels retired
silently with the bound not holding for it, because that quad's retire
cycle, and with it Q's start, is not known at the ports.

The reason is that the ports take a late-z result and a completion in every
cycle, before the bank of their quad is known, while each half of the banks
retires one quad a cycle and each bank does one op a cycle. That is what the
sustained rate assumes by "absent bank conflicts". When second events for
one half, or ops for one bank, come faster than that, they queue in the
block, and a quad behind two of them can take 9 or 10 cycles.

For example, quads A at bank 4 and B at bank 6, both in half 1, have their
second events accepted in cycle 99, A's late-z result and B's completion.
Quad Q at bank 5 is at head, with no release waiting ahead of it, and its
completion, its second event, is accepted in cycle 100. At S = 100 count (a)
holds one of A and B, since the other left in cycle 100, and count (b) holds
nothing, because A and B are at other banks. The bound holds, so Q's release
must be offered by cycle 108. Had the second event of quad C at bank 7 been
accepted on the late-z link in cycle 100, count (a) would hold two at S =
100 and the bound would not apply to Q. Had the first late-z result of an
opaque quad K at bank 5, with a pass at a covered pixel, been accepted in
cycle 100 instead, count (b) would hold one and the bound would still apply.

The block misses this bound in a few cases that meet the rule. The
specification lists them with their figures under Open items.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The master drives
``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``. The
block performs the access, drives ``reg_rdata`` for a read, and raises
``reg_ack``. The master then lowers ``reg_req``, and the block lowers
``reg_ack``. Address, write flag and write data must be steady while
``reg_req`` is high, and ``reg_rdata`` is steady while ``reg_ack`` is high.
The next request may be raised once ``reg_ack`` is low. An access takes
about 8 cycles of ``reg_clk``.

.. list-table:: Registers
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - R
     - 0x4B53_4201
     - block identifier and version
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x1
     - [0] ``intake_enable``: 0 holds ``quad_ready`` low; other bits read 0
   * - 0x02
     - ``STATUS``
     - R
     - 
     - [0] ``ready``: clearing sweep done (an access waits for the sweep, so
       a read returns 1); [10:1] slots taken, each counted from the cycle
       its quad leaves the input buffer with a slot until the slot is freed
       (see Write release), so a quad still in the input buffer is not
       counted and a retired quad whose release waits is; [16:11] quads
       waiting for head in the key table, saturating at 63; [21:17] tiles
       that hold a quad counted in [10:1]
   * - 0x03
     - ``ERROR``
     - R, write 1 to clear
     - 0
     - [0] late-z result for a slot not in flight; [1] second late-z result;
       [2] completion for a slot not in flight; [3] second completion; [4]
       squash lane for a slot not in flight
   * - 0x04
     - ``QUAD_COUNT``
     - RW
     - 0
     - quads accepted
   * - 0x05
     - ``RETIRE_COUNT``
     - RW
     - 0
     - quads retired, with or without a release, each counted between its
       second event and the offer of its release
   * - 0x06
     - ``RELEASE_COUNT``
     - RW
     - 0
     - write releases sent
   * - 0x07
     - ``LATEZ_COUNT``
     - RW
     - 0
     - late-z results accepted, ignored ones included
   * - 0x08
     - ``SQUASH_COUNT``
     - RW
     - 0
     - squash queries accepted
   * - 0x09
     - ``STALL_COUNT``
     - RW
     - 0
     - cycles in which an intake op was held back at a pixel with 15 pending
       quads (the cycles in which a held op is resent are not counted)
   * - 0x0A
     - ``PARK_COUNT``
     - RW
     - 0
     - failed head tests, each of which puts a quad into the key table (a
       quad can be counted up to four times, once per covered pixel)

Counters are 32 bits and wrap. ``QUAD_COUNT``, ``RELEASE_COUNT``,
``LATEZ_COUNT`` and ``SQUASH_COUNT`` trail the port transfer that they count
by up to 8 cycles of ``clk``, and the fields of ``STATUS`` trail the port
transfers that change them by as much. ``RETIRE_COUNT`` counts a quad
between its second event and the offer of its release. ``STALL_COUNT`` and
``PARK_COUNT`` follow the block's internal timing and are not fixed by the
ports. An error flag is set within 8 cycles of the message's acceptance, or
later while the late-z and completion links are held closed behind a full
release queue, since the message then waits in its input buffer. Other
addresses read 0 and ignore writes.

Resets
------

Each reset is asserted asynchronously at its pin and released synchronously
inside the block.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_n``
     - 8 cycles of ``clk``
     - all core state: tiles, slots, tickets, events, waiting quads,
       control and status registers, counters, error flags
     - the register handshake's core side, so an access in progress is
       answered
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - the register handshake on both clocks
     - all core state and the registers' contents

The core readies and valids fall at the second ``clk`` edge after ``rst_n``
falls (the third when the fall comes too close to the first edge for its
synchronizer flop) and stay low until the clearing sweep after the reset has
ended. A
transfer accepted in the cycles between the fall of ``rst_n`` and the fall of
a ready is lost. After
``rst_n`` rises, the block clears every scoreboard word in 128 cycles, and
only then raises its readies: ``kill_ready``, ``cmpl_ready`` and
``sq_ready`` in the cycle the sweep ends and ``quad_ready`` one cycle later.
The first transfer on each link can be in the cycle where its ready is first
seen high. ``STATUS.ready`` tells the same.

``reg_ack`` falls within 3 cycles of ``reg_clk`` after ``reg_rst_n`` falls
and stays low while it is low, and no access is taken. An
access cut by ``reg_rst_n`` is dropped, and has written its register or not.
After ``reg_rst_n`` rises, a new request may be raised once ``reg_ack`` is
seen low, and is answered.

Both resets may be asserted together or in any order, and either may fall
or rise in any cycle of a register access.

Errors
------

The block ignores a message that names a slot that is not in flight when
the message is accepted, and a second late-z result or completion for a
slot, and records the case in ``ERROR``. This holds however long the message
waits inside the block, also when its slot is returned to a new quad
meanwhile. A message that names a slot which was taken but not yet returned
on ``quad_slot`` breaks the protocol, and its effect is undefined.
