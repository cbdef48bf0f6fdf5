Placed timing of the restructured RTL
=====================================

Run: the RTL at ca459b2, synthesized (91,873 cells, 15,610 registers), then
the whole flow to GDS with four threads (eight for detailed routing), twice:
first with the tree builder's own clock tree (flow at ca459b2), then with
the clock spine of commit 53413b3. The second is the hand-off layout.

Before the change
-----------------

Detailed placement of the df76156 RTL, before any timing repair, missed the
1111 ps clock by 386 ps with a TNS of -585 ns (*Logic depth after the bench
fixes*). A list of every failing endpoint, one path each, showed that 2,575
endpoints missed and nearly all of them sat behind one start point, the
intake's skid read pointer:

.. code-block:: text

   worst   count  endpoints
   -386.0    123  intake.tile_table.g_tile[*].pending_q[*]
   -385.5      5  intake.ring_count[*]
   -382.0    512  intake.free_slots.free[*][*]
   -330.0      6  intake.free_slots.in_flight[*]
   -301.7     32  intake.g_bank[*].queue.write_ptr[*]
   -267.7    144  intake.g_ring[*].slot_q[*]
   -248.8     21  regs.counters[*].count[*]
   -244.5    720  intake.g_bank[*].queue.entries[*][*]
   -177.7      9  events.retire.field_queue[*]
   -152.8     39  events.squash.port_op[*]

The worst path ran from the skid read pointer (fanout 16) through the head
quad's multiplexer, the tile tag compare, the move decision and the tile
choice into a ten-bit ripple adder for the pending count: about 440 ps of
multiplexing and buffering, 250 ps of decision and 350 ps of carry chain.
Three other paths had causes of their own: a 32-bit event counter built as a
ripple carry (25 levels of OR2), the field-slot queue whose shift and insert
position followed the slot table's read grant, which follows the kill link,
and the squash port loading, which follows the scheduler's grants and so
the intake replay queues.

The change (commit ca459b2)
---------------------------

* The oldest buffered quad sits in a head register, so the lookup starts
  from flops.
* The move of the head quad no longer waits for the tile and slot lookups.
  The ready rule only admits a quad when a tile and a slot are left for it,
  so both lookups always succeed for the head quad; an assertion in the RTL
  holds this in every simulation run.
* The pending, in-flight and ring counts are formed from their registers,
  and the late move only selects the new value.
* The event counters use incrementers whose carries are ANDs of the bits
  below (depth log2 of the width).
* The field-slot queue is a ring, so its read only moves the head. A slot
  offered to a full queue in the cycle that it is read now goes to the
  parked vector.
* The squash port plan is formed for each of the eight grant values and the
  grants select one.

All twelve bench runs pass with the same figures as before (intake and
retire 1000, squash 685, same word 1000, release latency 7, parked release
latency 29 in this run).

Result
------

.. list-table:: Layout flow figures of the hand-off layout (slow corner SS, fast corner FF)
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS / FF
     - other
   * - detailed placement, no timing repair
     - -33.7 ps (TNS -0.39 ns)
     - +11.7 ps
     - 60% utilization; first global route 721 tracks over, 0.9% of the
       die above 100%
   * - clock spine and trees, before repair
     - -75.1 ps
     - -59.4 / -43.7 ps
     - 102,253 cells
   * - repair after the tree
     - +8.6 ps
     - +12.3 / +10.0 ps
     - 109,623 cells, 7.2% SLVT
   * - global route and its repair
     - +19.7 ps
     - +21.6 / +10.2 ps
     - overflow 0, no antenna nets
   * - detailed route
     - +19.5 ps
     - +16.7 / +7.4 ps
     - 0 DRC markers
   * - ECO and final
     - +19.5 ps
     - +27.3 / +12.0 ps
     - 114,716 cells, 3.7% SLVT, 64% utilization, 0 DRC markers

The worst placed path is now inside the squash unit (query slot to lane
state, -33.7 ps), within the 56 ps (5% of the period) allowed before repair.

The outline follows from the synthesized area at 53%: a die of
351.000 x 87.750 um (30,800.25 um2), a core of 348.840 x 85.590 um
(29,857.2 um2). The grid-only IR estimate at 56 mW gives 1.01% on VDD and
0.87% on VSS.

Clock
-----

.. list-table:: Own clock tree check on the final database
   :header-rows: 1

   * - figure
     - tree builder alone (ca459b2 flow)
     - spine (53413b3, hand-off)
   * - register insertion at SS
     - 331.6 to 380.1 ps, skew 48.5 ps
     - 417.0 to 480.3 ps, skew 63.3 ps
   * - register insertion at FF
     - 199.5 to 238.3 ps, skew 38.8 ps
     - 261.7 to 312.0 ps, skew 50.2 ps
   * - SRAM clock pins from the register mean (SS)
     - +23.2 ps
     - +27.8 ps
   * - worst clock-pin slew
     - 51.0 ps
     - 51.5 ps
   * - routed setup / hold SS / hold FF
     - +21.2 / +29.7 / +11.8 ps
     - +19.5 / +27.3 / +12.0 ps

The spine puts about 250 ps of trunk and spine ahead of the taps, so the
insertion delay grows by about 90 ps and the skew by 15 ps, each register
still within 55.6 ps (5% of the period) of the mean. The spine is what the floorplan plans for: the clock crosses the
strip once, along the SRAM row, and each bank pair is fed from its own
channel.

Scan
----

The own scan check on the routed netlist first failed on five chains with
"inverters between stages". Layout repair drives some long scan links
through inverter pairs, which keep the bit; the shift simulation of the
same netlist passed. The check now fails on a link with an odd number of
inverters (its bad input gained one) and reports pairs: 55 pairs on the
hand-off layout, all nine chains pass and shift.
