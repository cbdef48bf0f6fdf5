Placed timing of the restructured RTL
=====================================

Run: the RTL at ca459b2, synthesized (91,873 cells, 15,610 registers), then
the whole flow to GDS with four threads (eight for detailed routing), three
times: with the tree builder's own clock tree (flow at ca459b2), with the
clock spine (flow at 53413b3), and with the spine and the fixes of the
sign-off run on the second layout (flow at 1c7e10f). The third is the
hand-off layout.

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

.. list-table:: Layout flow figures of the hand-off layout (flow 1c7e10f; slow corner SS, fast corner FF)
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS / FF
     - other
   * - detailed placement, no timing repair
     - -18.8 ps (TNS -29.3 ps)
     - +7.1 ps
     - 60% utilization; first global route 833 tracks over, 0.9% of the
       die above 100%
   * - clock spine and trees, before repair
     - -70.5 ps
     - -55.4 / -40.3 ps
     - 102,673 cells
   * - repair after the tree
     - -0.4 ps
     - +14.9 / +10.0 ps
     - 110,978 cells, 8.7% SLVT
   * - global route and its repair
     - +22.4 ps
     - +13.8 / +10.2 ps
     - overflow 0, no antenna nets
   * - detailed route
     - +15.1 ps
     - +8.0 / +1.5 ps
     - 0 DRC markers
   * - ECO (hold below its 10 ps margin at FF) and final
     - +15.2 ps
     - +20.8 / +12.0 ps
     - 3,947 nets rerouted; 116,847 cells, 5.0% SLVT, 64% utilization,
       0 DRC markers, no slew violation with the test inputs free

On the first routed layout of ca459b2 (tree builder's clock) detailed
placement read -33.7 ps (TNS -394.6 ps), the worst path inside the squash
unit (query slot to lane state); on the hand-off run -18.8 ps. Both are
within the 56 ps (5% of the period) allowed before repair.

The outline follows from the synthesized area at 53%: a die of
351.000 x 87.750 um (30,800.25 um2), a core of 348.840 x 85.590 um
(29,857.2 um2). The grid-only IR estimate at 56 mW gives 1.01% on VDD and
0.87% on VSS.

Clock
-----

.. list-table:: Own clock tree check on the final database
   :header-rows: 1

   * - figure
     - tree builder alone (flow ca459b2)
     - spine (flow 53413b3)
     - spine, hand-off (flow 1c7e10f)
   * - register insertion at SS
     - 331.6 to 380.1 ps, skew 48.5 ps
     - 417.0 to 480.3 ps, skew 63.3 ps
     - 426.8 to 484.2 ps, skew 57.4 ps
   * - register insertion at FF
     - 199.5 to 238.3 ps, skew 38.8 ps
     - 261.7 to 312.0 ps, skew 50.2 ps
     - 268.5 to 313.2 ps, skew 44.7 ps
   * - SRAM clock pins from the register mean (SS)
     - +23.2 ps
     - +27.8 ps
     - +30.0 ps
   * - worst clock-pin slew
     - 51.0 ps
     - 51.5 ps
     - 51.2 ps
   * - routed setup / hold SS / hold FF
     - +21.2 / +29.7 / +11.8 ps
     - +19.5 / +27.3 / +12.0 ps
     - +15.2 / +20.8 / +12.0 ps

The spine puts its trunk and repeaters ahead of the taps, so the insertion
delay grows by about 90 ps and the skew by up to 15 ps, each register still
within 55.6 ps (5% of the period) of the mean. The spine is what the floorplan plans for: the clock crosses the
strip once, along the SRAM row, and each bank pair is fed from its own
channel.

Scan
----

The own scan check on the routed netlist first failed on five chains with
"inverters between stages". Layout repair drives some long scan links
through inverter pairs, which keep the bit; the shift simulation of the
same netlist passed. The check now fails on a link with an odd number of
inverters (its bad input gained one) and reports pairs: 60 pairs on the
hand-off layout, all nine chains pass and shift.

Sign-off of the spine layout (flow 53413b3)
-------------------------------------------

``signoff run signoff/ksb.toml`` on the second layout (8 cores, 105
minutes) passed 25 checks, clocks, sdc, constrained and exceptions among
them, and failed four:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
         fail slew/func/SS: 10 pins over; worst load_slew24035/A 0.4458 ns (at most 0.32)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: sq_valid
   FAIL  slack        37 of 39 items passed
         fail hold/func/FF: -0.003336 ns (at least 0), sq_data[9] to events.squash.lane_state[12]$_DFF_P_/D;
              11 of 32596 endpoints miss
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FAIL  record       nothing fails under the pending row ksb:record

The slew misses sat on nets behind ``test_mode`` and ``scan_en`` (the
reset bypass and the clock-gate test enables), which both modes' constraints
hold constant, so the flow's repair never saw them. ``sq_valid`` had lost
its port buffer in placement and again in the repair behind the tree. The
hold misses were input ports whose budget counts from the register nearest
the mean arrival: sign-off picked that register 15 ps earlier than the flow
did. The mutant survivor that the bench could catch was a carry of the park
counter. Each has its fix in the flow (commit 1c7e10f) or the bench (commit
30a1ad5), and the hand-off run above carries them.
