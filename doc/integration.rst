Lough-KSB integration notes
===========================

Lough-KSB is one flat hard block, ``ksb``, placed as a 4:1 strip in each
raster output partition between the depth and blend partition (south, which
abuts) and the shader interface hub (north, farther away). The outline is
351.000 x 87.750 um, fixed at RTL freeze, and the hand-off LEF carries it.
The ports and their behaviour are specified in *Lough-KSB interface*.

Release 2.3 mends one fault of the release 2.2 RTL that was seen at the
ports. A squash test or lookup that had waited 8 cycles took its bank's or
SRAM's cycle from an accepted event, so where event ops came one a cycle at
one bank, as the interface's conflict rule allows, the losses of successive
claims added up and releases came 9 cycles after their late-z results. Now a
test that has waited 4 cycles, or a lookup that has waited 6, makes the
late-z and completion links refuse one cycle (``kill_ready`` and
``cmpl_ready`` low for a cycle, from their registers), and the gap reaches
the bank or SRAM no later than the cycle that the 8-cycle limit would claim,
so the lookup or test takes it and accepted events keep their latency
(*Lough-KSB interface*, section Throughput and latency). The block is laid
out again by the same flow, in the same outline and with the same pins and
pin order, with two changes to the clock tree. Once the tree has hung the
SRAM clock buffers, the arrivals are estimated again, and a pin more than
20 ps after its aim moves one level up its feed chain, for at most two
rounds. The tree is also built to a skew limit of 55 ps, close to the
55.6 ps that sign-off allows between any register and the mean, where
release 2.2 built it to 30 ps. There is no ECO, so the hand-off views come
from the layout flow's own final database (``build/pnr``). Release 2.2 is
the previous release, and it rebuilds from commit 4646625, whose RTL, bench
and flow are those of its run. Every measured figure below comes from the
release 2.3 run and names it.

.. list-table::
   :header-rows: 1

   * - run
     - what it is
     - record
   * - release 2.3 run (make signoff at 3b10e95)
     - a clean clone: synthesis at commit a12f985 and the layout flow to GDS
       at 3b10e95 (the commits between change only the clock-tree script
       and the bench), then ``make signoff`` at 3b10e95 in the same build
       folder, which found every stage up to date and ran the clock-tree
       check, ``signoff run signoff/ksb.toml -j 8 --record``, the project's
       own checks and ``make handoff``
     - *Release 2.3*

Edges and pins
--------------

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - input and output delay
     - driver and load assumed
   * - south
     - ``quad_valid``, ``quad_ready``, ``quad_data``, ``quad_slot_valid``,
       ``quad_slot``, ``kill_valid``, ``kill_ready``, ``kill_data``,
       ``rel_valid``, ``rel_ready``, ``rel_data``
     - 176
     - 445 ps of 1111 ps
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - north
     - ``sq_valid``, ``sq_ready``, ``sq_data``, ``sq_rsp_valid``,
       ``sq_rsp_data``, ``cmpl_valid``, ``cmpl_ready``, ``cmpl_data``
     - 70
     - 555 ps of 1111 ps
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - west
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 75
     - 5 ns of the 10 ns ``reg_clk`` period
     - ``BUFx2_ASAP7_75t_R``, 4 fF
   * - west
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 22
     - 445 ps in ``func``, 5 ns in ``shift``
     - ``BUFx2_ASAP7_75t_R``, 10 fF
   * - east
     - none
     - 0
     -
     -

The delays are the neighbor's share of the cycle, given in the
specification's limits for each edge. Every output is driven from a register,
through the reset gating of readies, valids and the acknowledge.
``kill_ready`` and ``cmpl_ready`` fall for single cycles while squash
lookups or tests wait inside the block, also under a steady stream of
late-z results and completions (*Lough-KSB interface*, section Throughput
and latency). The south count includes the 52 reserved bits of
``quad_data``, which are ports and have pins. The block ignores them, so
they may be tied off.

Inside the block signals are routed on M2 to M7, and M8 and M9 carry only
the block's power mesh. The LEF obstructs M1 to M9 over the whole
outline, so the chip must not route any net across the block. Chip-level
power reaches the block only through the bumps above it (see Power).

Pin order
---------

Every signal pin is a 0.024 x 0.24 um shape at the block's edge, on M5 at the
south and north edges and on M4 at the west edge, centered on the 0.048 um
track grid. The hand-off LEF is the authority for layer and position. The
table *Lough-KSB pin order* lists every pin edge by edge, in order along the
edge, with its layer, position and pitch. ``make handoff`` generates it
with ``checks/pin_order.py`` from the hand-off LEF whenever the LEF changes,
so the two can't drift apart.

.. list-table:: Pins by edge, release 2.3 run (make signoff at 3b10e95), from ``build/pnr/pin_order.txt``
   :header-rows: 1

   * - edge
     - pins
     - layer
     - pitch
     - first and last pin center
   * - south
     - 176
     - M5
     - 0.288 um
     - x = 150.300 to 200.700 um
   * - north
     - 70
     - M5
     - 0.288 um
     - x = 165.564 to 185.436 um
   * - west
     - 97
     - M4
     - 0.384 um
     - y = 35.820 to 72.684 um
   * - east
     - 0
     -
     -
     -

Positions count from the block's south-west corner. Both pin groups sit at
the middle of their 351 um edges because the logic behind them sits there.
The center of the south band holds the intake, the late-z unit, the release
register and the bank scheduler, and the center of the north band holds the
squash unit and the reorder buffer (*Lough-KSB specification*, section
Floorplan). Every op reaches the banks from there, through the central grant
register and the buses along the strip, and the farthest bank is about
135 um away on either side. Pins at the center keep that distance the same
to the west and to the east, where pins at one end would double it for the
banks at the far end.

Since every op goes through the center, no bus is nearer to one bank than
another, and the order along an edge follows the life of a quad instead.
West to east on the south edge, the quad comes in, its slot goes back, its
late-z result comes in and its write leaves. On the north edge the squash
query comes first, then its response, then the completions.

.. list-table:: Pin groups, release 2.3 run (make signoff at 3b10e95), from ``build/pnr/pin_order.txt``
   :header-rows: 1

   * - edge
     - interface
     - pins, in order
     - first and last pin center (um)
   * - south
     - quad intake
     - ``quad_valid``, ``quad_ready``, ``quad_data[0]`` to ``[95]``
     - 150.300 to 178.236
   * - south
     - slot return
     - ``quad_slot_valid``, ``quad_slot[0]`` to ``[8]``
     - 178.524 to 181.116
   * - south
     - late-z results
     - ``kill_valid``, ``kill_ready``, ``kill_data[0]`` to ``[31]``
     - 181.404 to 190.908
   * - south
     - write release
     - ``rel_valid``, ``rel_ready``, ``rel_data[0]`` to ``[31]``
     - 191.196 to 200.700
   * - north
     - squash query
     - ``sq_valid``, ``sq_ready``, ``sq_data[0]`` to ``[39]``
     - 165.564 to 177.372
   * - north
     - squash response
     - ``sq_rsp_valid``, ``sq_rsp_data[0]`` to ``[15]``
     - 177.660 to 182.268
   * - north
     - completions
     - ``cmpl_valid``, ``cmpl_ready``, ``cmpl_data[0]`` to ``[8]``
     - 182.556 to 185.436
   * - west
     - scan, test, reset and clocks
     - ``scan_in[0]`` to ``[8]``, ``scan_out[0]`` to ``[8]``, ``scan_en``,
       ``test_mode``, ``rst_n``, ``clk``, ``reg_clk``, ``reg_rst_n``
     - 35.820 to 44.652
   * - west
     - register port
     - ``reg_req``, ``reg_write``, ``reg_addr[0]`` to ``[5]``,
       ``reg_wdata[0]`` to ``[31]``, ``reg_ack``, ``reg_rdata[0]`` to ``[31]``
     - 45.036 to 72.684

Each link keeps its valid and ready next to bit 0 of its data, and the bits
rise from west to east, so a handshake and its data leave the block as one
bundle. On the west edge the bits rise from south to north, and ``clk`` sits
at mid-height (y = 43.884 um), where the clock spine starts.

The depth and blend partition abuts our south edge, so its north-edge pins
must sit at exactly the x positions of the table, on M5 and in the same
order. Each pair then joins across the shared edge with no routing between
the blocks. For example, ``quad_data[0]`` is at x = 150.876 um from our
south-west corner, and the partition's ``quad_data[0]`` must be at the same
x in chip coordinates. The shader interface hub is farther away, so the
north pins only fix where the chip's route leaves our block. The 70 north
pins span 19.9 um, so that route can run as one bus in table order, and the
hub can keep its own pitch at its end.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 1111 ps (900 MHz)
     - 10 ns from the tester
     - all ports except the register port
   * - ``reg_clk``
     - 10 ns (100 MHz)
     - 10 ns from the tester
     - register port only, asynchronous to ``clk``

Both clocks enter at the west edge on M4, ``clk`` at y = 43.884 um and
``reg_clk`` at y = 44.268 um, and both have 33 ps setup and 8 ps hold
uncertainty. Inside, ``clk`` runs from the pin along a spine over the SRAM
row, with taps at x = 30.1, 88.4, 175.5, 262.7 and 320.8 um, one per bank
pair and one at the center (``build/pnr/reports/5_1_clock_spine.txt`` of
the release 2.3 run). The south and north port registers sit near the
center tap. ``reg_clk`` has a small tree of its own at the west end.

.. list-table:: Insertion delay from the pin to the registers, release 2.3 run (make signoff at 3b10e95)
   :header-rows: 1

   * - clock, corner
     - mean (sign-off)
     - range and skew (clock-tree check)
     - port registers from the mean (sign-off)
   * - ``clk``, SS
     - 403.2 ps
     - 371.4 to 437.1 ps, 65.7 ps
     - within 28.0 ps (820 registers)
   * - ``clk``, TT
     - 311.0 ps
     - not measured
     - within 25.3 ps
   * - ``clk``, FF
     - 257.7 ps
     - 232.3 to 278.8 ps, 46.5 ps
     - within 23.4 ps
   * - ``reg_clk``, SS
     - 119.6 ps
     - 118.4 to 120.9 ps, 2.5 ps
     - within 0.7 ps (75 registers)
   * - ``reg_clk``, TT
     - 87.0 ps
     - not measured
     - within 0.9 ps
   * - ``reg_clk``, FF
     - 68.6 ps
     - 68.0 to 69.4 ps, 1.3 ps
     - within 1.0 ps

The specification allows each register to sit at most 55.6 ps (5% of the
period) from the mean. The clock-tree check found that met for all 23,423
registers of ``clk`` and the 80 of ``reg_clk`` at SS and FF, clock gates
aside, and sign-off held the port registers to the same bound (last
column). The worst clock-pin slew is 49.8 ps on ``clk`` and 26.6 ps on
``reg_clk`` over SS and FF (clock-tree check), and 35.2 ps at TT
(sign-off), against 60 ps. The ``clk`` pin loads the chip's tree with
2.45 fF at SS and 2.91 fF at FF, and ``reg_clk`` with 3.48 fF and 3.94 fF
(the hand-off Liberty views).

The SRAM clocks are not balanced with the registers. Every SRAM asks for
50 ps of hold on its inputs, so an SRAM clocked with the registers that
drive it would need delay cells on every address and data bit. Each SRAM
clock pin therefore has a buffer of its own beside the macro, fed from
higher up the tree so that it arrives a set time ahead of the registers'
mean at SS. The SRAM's reads gain the same time. The bank SRAMs aim at
75 ps ahead on both clocks and the slot-table write clocks at 50 ps. The
slot-table read clocks stay with the registers, because the read address
comes through the wake-up pick with little setup margin, and they pay for
their hold with delay cells instead.

.. list-table:: SRAM clock pins at the clock-tree stage, SS with placement estimates, register mean 425.9 ps, release 2.3 run (make signoff at 3b10e95), from ``build/pnr/reports/5_1_sram_clocks.txt``
   :header-rows: 1

   * - pins
     - aim
     - arrival
     - from the register mean
   * - banks 0 to 7, ``rclk`` and ``wclk``
     - 75 ps ahead
     - 333.5 to 369.1 ps
     - 56.8 to 92.4 ps ahead
   * - slot table 0 to 3, ``wclk``
     - 50 ps ahead
     - 357.7 to 364.6 ps
     - 61.3 to 68.2 ps ahead
   * - slot table 0 to 3, ``rclk``
     - with the registers
     - 420.1 to 452.0 ps
     - 5.8 ps ahead to 26.1 ps behind

On the final database with extracted parasitics, the clock-tree check times
the twelve read clocks (``rclk``) of the eight bank and four slot-table
SRAMs, which are the SRAM pins that the timer takes as register clock pins.
At SS they arrive from 84.1 ps ahead of the register mean (401.0 ps) to
19.1 ps behind it, and at FF from 44.2 ps ahead of the mean (255.0 ps) to
5.8 ps behind it. At both corners the earliest is bank 1's read clock and
the latest slot-table SRAM 2's. The check allows SRAM clock pins to lead
the mean by at most 111.1 ps (10% of the period) and to trail it by at most
55.6 ps. The write clocks (``wclk``) are planned and reported only at the
clock-tree stage, with placement estimates (table above).

The port budgets of Edges and pins count from the mean arrival of ``clk`` at
the block's registers, not from the pin. The chip's tree should therefore
deliver ``clk`` to the block's pin about one insertion delay ahead of the
neighbors' registers, as for any hard macro. The timing models carry the
insertion delay inside their arcs (see Hand-off views, section Using the
models).

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously inside the block, so the chip needs no reset synchronizer of
its own for them. Each may be asserted alone, both may overlap in any order,
and either may fall or rise in any cycle of a register access. In ``func``
each pin reaches only the asynchronous clears of its reset synchronizers,
under a maximum delay of one core period (1.111 ns). They have no port budget, so
the chip times nothing on them beyond a clean, glitch-free level.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what the neighbors see
   * - ``rst_n``
     - 8 cycles of ``clk``
     - Readies and valids fall at the second or third ``clk`` edge after
       the fall. After the rise the block clears its scoreboard, and
       readies come back about 133 cycles later (4 or 5 cycles of reset
       release and a 128-cycle sweep).
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - ``reg_ack`` falls within 3 cycles of ``reg_clk`` and stays low, and an
       access in progress is dropped. The core keeps running and keeps its
       state.

A core reset alone leaves an access in progress on the register port to be
answered after the sweep. No port accepts a transfer while the logic behind
it is in reset. A transfer that a neighbor completes between the pin's fall
and the fall of the ready is taken by running logic and then cleared with it.

``test_mode`` bypasses the reset synchronizers, so in test mode the pins act
on the block directly. Hold ``rst_n`` and ``reg_rst_n`` high during scan
shift. The shift constraints assume exactly that.

Register port
-------------

The register port is a four-phase request and acknowledge on ``reg_clk``
(see *Lough-KSB interface*, Register port). The master must hold
``reg_addr``, ``reg_write`` and ``reg_wdata`` steady while ``reg_req`` is
high, and may raise the next request only once ``reg_ack`` is low. An access
takes about 8 cycles of ``reg_clk``.

Inside, the request crosses into ``clk`` and the acknowledge back into
``reg_clk`` through two-flop synchronizers. The held address, write data and
read data cross without synchronizers, under a maximum delay of one core
period (1.111 ns). The chip needs no constraint of its own for this crossing,
because it lies wholly inside the block. At the boundary the register port is
timed against ``reg_clk`` with the 5 ns budgets above.

Scan
----

.. list-table::
   :header-rows: 1

   * - port
     - ``func``
     - ``shift``
   * - ``test_mode``
     - 0
     - 1, static
   * - ``scan_en``
     - 0
     - 1
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``scan_in`` held at 0, ``scan_out`` ignored
     - chains 0 to 7, on ``clk``
   * - ``scan_in[8]``, ``scan_out[8]``
     - as above
     - chain 8, on ``reg_clk``

In shift the tester holds ``test_mode``, ``scan_en``, ``rst_n`` and
``reg_rst_n`` high and drives ``clk`` and ``reg_clk`` at 10 ns. Each chain
stays in its own clock domain, and every clock gate is open while
``scan_en`` or ``test_mode`` is high. Every register is on a chain except
the six asynchronously cleared flops of the reset synchronizers, and the
spare flops (see Spare cells). The chains are stitched during layout once
the clock tree is built, along the tree of each clock, so that most links
join two flops on one leaf of the tree. The scan ports sit on the west edge,
and each chain starts and ends wherever its part of the tree lies.

.. list-table:: Chains of the final DEF, release 2.3 run (make signoff at 3b10e95), from ``build/pnr/scan_chains.txt``
   :header-rows: 1

   * - chain
     - clock
     - flops
     - first flop (at ``scan_in[n]``)
     - last flop (at ``scan_out[n]``)
   * - 0
     - ``clk``
     - 2,927
     - ``regs.counters[1].count[8]``
     - ``intake.second_q[43]``
   * - 1
     - ``clk``
     - 2,927
     - ``intake.second_q[33]``
     - ``events.squash.g_query[7].g_lane[2].tickets[6]``
   * - 2
     - ``clk``
     - 2,928
     - ``events.squash.g_query[7].g_lane[2].tickets[9]``
     - ``events.retire.pairs[127]``
   * - 3
     - ``clk``
     - 2,927
     - ``events.retire.pairs[188]``
     - ``events.retire.key_table.held[422]``
   * - 4
     - ``clk``
     - 2,927
     - ``events.retire.key_table.woken[422]``
     - ``events.retire.key_table.g_entry[444].key[3]``
   * - 5
     - ``clk``
     - 2,928
     - ``events.retire.key_table.g_entry[415].key[13]``
     - ``events.retire.key_table.g_entry[105].key[1]``
   * - 6
     - ``clk``
     - 2,927
     - ``events.retire.key_table.g_entry[105].key[3]``
     - ``intake.g_bank[4].queue.entries[46]``
   * - 7
     - ``clk``
     - 2,928
     - ``intake.g_bank[4].queue.entries[48]``
     - ``events.retire.key_table.g_entry[477].key[13]``
   * - 8
     - ``reg_clk``
     - 78
     - ``regs.ack_sync.q``
     - ``regs.access_wdata[25]``
   * - all
     -
     - 23,497
     -
     -

The flops are named by their register, without the cell suffix that
synthesis adds (``$_DFF_P_`` and the like). A full load takes 2,928 shift
cycles, 29.28 us at 10 ns. Of the 23,488 links, 20,310 join two flops on
one leaf of the tree and 3,178 run between leaves. Of those, 1,599 capture
on a later clock than they launch, 65 of them by more than 5 ps at FF when
the chains were stitched (``build/pnr/reports/5_1_scan_links.txt``).

In shift mode the ports are timed at 5 ns of the 10 ns period, counted from
the mean clock arrival at the registers. Sign-off in the release 2.3 run
gives a setup slack of 330.4 ps at SS and hold slacks of 33.2 ps and
12.2 ps at SS and FF in shift. The project's scan shift simulation of the
final DEF shifted through all nine chains, 23,497 flops, and passed.
Layout repair drives 215 of the links through inverter pairs, which keep
the bit (the same check).

Only the functional and shift modes are timed. A capture cycle, with
``test_mode`` high and ``scan_en`` low, runs functional paths under
constants that neither mode sets, so its timing has not been checked. No
test patterns or fault coverage have been produced for the chains.

Power
-----

The block has one supply, VDD at 0.7 V, and its ground VSS. Both come from
the package's bump array at 50 um pitch, VDD and VSS alternating in both
directions. Over the die that is two rows of seven bumps, at y = 18.875 and
68.875 um and x = 25.5 + 50k um (k = 0 to 6). The south row starts with VDD
at x = 25.5 um and the north row with VSS, so each rail has seven bumps. The
block's own mesh on M8 and M9 lies under the bumps and reaches down to the
cells and the SRAMs.

The supply pins in the hand-off LEF are the straps of the mesh's two top
layers, each 1.6 um wide. On M9, VDD has 54 straps centered at x = 5.88 +
6.4k um and VSS 55 at x = 2.68 + 6.4k um, running the full core height. On
M8, VDD has 13 straps centered at y = 5.88 + 6.4k um and VSS 14 at y = 2.68 +
6.4k um (``build/pnr/final.def`` of the release 2.3 run). The chip must
connect the bumps to the M9 straps and route nothing else over the block.

.. list-table:: Grid layers (flow/pdn.tcl), with the strap area per rail as a share of the core, measured on ``build/pnr/final.def`` of the release 2.3 run (make signoff at 3b10e95)
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch per rail
     - share VDD / VSS
   * - M1, M2
     - rails along the rows
     - 0.018 um
     - 0.54 um
     - 2.8% / 2.8%
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um, and 2.16 um over the SRAMs
     - 2.6% / 2.6%
   * - M6
     - horizontal
     - 0.288 um
     - 10.8 um
     - 2.7% / 2.7%
   * - M7
     - vertical
     - 0.544 um
     - 5.4 um
     - 9.5% / 10.1%
   * - M8
     - horizontal
     - 1.6 um
     - 6.4 um
     - 23.8% / 26.0%
   * - M9
     - vertical
     - 1.6 um
     - 6.4 um
     - 24.8% / 25.2%

The specification allows 3% static drop per rail at 1.25 times the peak
workload's power, locked as 2.4% at the workload's own power because static
drop is linear in current. That share covers the block's grid from the bump
down. Any drop in the package, the bumps or a chip-level grid above them must
come out of the chip's own budget. Every power and IR figure below is an
estimate, because the SRAM model is abstract and each SRAM is simply counted
at 1.5 mW.

.. list-table:: Power on the peak workload, release 2.3 run (make signoff at 3b10e95), sign-off (``+test=peak_workload``, func, TT, 655 to 9,543 ns of the run)
   :header-rows: 1

   * - group
     - power
   * - SRAMs, 12 at 1.5 mW, with 0.02 mW switching on the nets they drive
     - 18.02 mW
   * - clock tree and clock pins
     - 9.22 mW
   * - sequential logic
     - 8.50 mW
   * - combinational logic
     - 6.74 mW
   * - total
     - 42.48 mW
   * - of the total, leakage
     - 0.20 mW
   * - 1.25 times the total
     - 53.10 mW, 75.9 mA per rail at 0.7 V

Activity comes from a simulation without cell delays, so glitch power is left
out. The total misses the release's own goal of at most 41.3 mW
(``signoff/ksb.toml``), which stands open in sign-off (see Sign-off).
Outside the SRAMs the block takes 24.46 mW.

.. list-table:: Clock power on the peak workload by part, release 2.3 run (make signoff at 3b10e95), the project's clock-power check at sign-off's conditions (``build/checks/clock_power/table.txt``)
   :header-rows: 1

   * - part
     - power
     - count
   * - tree buffers
     - 2.42 mW
     - 962 cells
   * - clock gates
     - 0.94 mW
     - 2,825 cells
   * - clock wire
     - 1.09 mW
     - 3,789 nets, 5,504.8 fF
   * - register clock pins
     - 1.36 mW
     - 23,503 pins
   * - SRAM clock pins
     - 0.26 mW
     - 24 pins
   * - tree and gate inputs
     - 3.14 mW
     - 3,787 pins
   * - sum
     - 9.22 mW
     -

The parts add up to sign-off's clock figure of 9.22 mW, of which
0.0013 mW lies on the nets of the two clock ports. Clock edges also cost
6.98 mW inside the registers (of their 8.18 mW), which sign-off counts as
sequential power.

.. list-table:: Worst static drop per rail, release 2.3 run (make signoff at 3b10e95), sign-off, estimates against limits of 2.4% at 1.0 times and 3% at 1.25 times the power above
   :header-rows: 1

   * - rail
     - at 1.0 times
     - at 1.25 times (scaled)
     - where
   * - VDD
     - 6.63 mV, 0.95%
     - 8.29 mV, 1.18%
     - ``events.retire.silent_mark[56][5]``, (9.963, 86.13) um
   * - VSS
     - 7.20 mV, 1.03%
     - 9.00 mV, 1.29%
     - ``_134240_``, (245.403, 39.42) um

Sign-off has no setting for the power scale, so its figures at 1.25 times
are those at 1.0 times scaled by 1.25, which is exact for a linear network.
The worst point on VDD is a scan flop of the retire unit in the top row of
the core at its west end, and the worst point on VSS is an ``AO332x1`` at
mid-height just west of bank 4's SRAM, between it and slot-table SRAM 3.

Sign-off feeds each rail at three points on each M9 strap under a bump's
16 um pad, centered on the die's bump rows, which makes 51 points on VDD and
45 on VSS (``signoff/ksb.toml``, ``[power]`` sources). A pad covers two or
three straps, depending on where the 6.4 um strap pitch falls under it, so
VSS has two fewer straps fed than VDD.

.. list-table:: Feed points of the release 2.3 run (make signoff at 3b10e95), per bump, from ``signoff/ksb.toml`` at 3b10e95
   :header-rows: 1

   * - rail
     - bump center (x, y) um
     - M9 straps at x (um)
     - y of the points (um)
   * - VDD
     - (25.5, 18.875)
     - 18.68, 25.08, 31.48
     - 11.875, 18.875, 25.875
   * - VDD
     - (125.5, 18.875)
     - 121.08, 127.48
     - 11.875, 18.875, 25.875
   * - VDD
     - (225.5, 18.875)
     - 223.48, 229.88
     - 11.875, 18.875, 25.875
   * - VDD
     - (325.5, 18.875)
     - 319.48, 325.88, 332.28
     - 11.875, 18.875, 25.875
   * - VDD
     - (75.5, 68.875)
     - 69.88, 76.28, 82.68
     - 61.875, 68.875, 75.875
   * - VDD
     - (175.5, 68.875)
     - 172.28, 178.68
     - 61.875, 68.875, 75.875
   * - VDD
     - (275.5, 68.875)
     - 274.68, 281.08
     - 61.875, 68.875, 75.875
   * - VSS
     - (75.5, 18.875)
     - 73.08, 79.48
     - 11.875, 18.875, 25.875
   * - VSS
     - (175.5, 18.875)
     - 169.08, 175.48, 181.88
     - 11.875, 18.875, 25.875
   * - VSS
     - (275.5, 18.875)
     - 271.48, 277.88
     - 11.875, 18.875, 25.875
   * - VSS
     - (25.5, 68.875)
     - 21.88, 28.28
     - 61.875, 68.875, 75.875
   * - VSS
     - (125.5, 68.875)
     - 124.28, 130.68
     - 61.875, 68.875, 75.875
   * - VSS
     - (225.5, 68.875)
     - 220.28, 226.68
     - 61.875, 68.875, 75.875
   * - VSS
     - (325.5, 68.875)
     - 322.68, 329.08
     - 61.875, 68.875, 75.875

The analysis took the bumps as ideal sources at 0.7 V and 0 V, so the package,
the bumps and any chip-level grid are outside these figures.

Timing limits
-------------

The timing models and what they leave out are described under Hand-off
views. The chief limit is the SRAM. The kit's ``fakeregfile_128x64`` has a
typical timing view only, which serves at SS, TT and FF, and the
constraints derate its cell delays by 10% early and late in both modes,
twice the 5% of the standard cells. Every timing figure of a path through an
SRAM is therefore an estimate. The block's own timing has further limits.

* One set of RC rules serves the slow and the fast corner, so the wire
  capacitance is the same at both, 135.5 pF in all in the release 2.3 run
  (make signoff at 3b10e95).
* OCV is a flat 5% derate on cells and nets. No crosstalk analysis has been
  run.
* Timing at SS assumes 0.63 V at every cell, and the grid's drop is not
  added to it.

Sign-off
--------

In the release 2.3 run (make signoff at 3b10e95) the sign-off command
ended with:

.. code-block:: text

   SIGNOFF OPEN ksb (not signed off): 26 passed; open: frozen, goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Every other check passed or had nothing to judge, and the two open ones
stand in ``signoff/pending``. Three of the release's own goals in
``signoff/ksb.toml`` are missed: the power on the peak workload (42.48 mW
against 41.3), the placed cells without the spares (125,389 against
125,000) and the placed use (77.93% against under 77%). The frozen check
should hold the pins, pin order and outline to release 1.3's, but it turns
its start (``signoff/release13_pins.def``, which holds only the die, rows
and pins) into a netlist and stops because that netlist has no cell. It is
listed as a fault of the command, and the project's own pin check holds
the same three in its place (see below). The goals are the release's, not
the specification's, and the block is not signed off.

.. list-table:: Checks of the release 2.3 run (make signoff at 3b10e95), sign-off
   :header-rows: 1

   * - group
     - checks
     - result
   * - function
     - design, bench, coverage, mutants, rtl, gatesim, equiv, structure,
       crossings
     - All 12 bench runs pass on the RTL, and on the synthesized and the final
       netlist from four start states each. Coverage is 99.7% of lines (1,381
       of 1,385) and 98.8% of branches (490 of 496). The mutants check catches
       26 of 30 (86.7%, at least 85%) and proves one more equivalent, and 16
       of 20 in control logic (80%, at least 70%). The final netlist's 23,503
       registers and 97 outputs are proved equal to the synthesized netlist.
       Against the RTL, 23,501 registers are proved, and the next states of
       ``intake.tile_table.busy_tiles[1]`` and ``[2]`` rest on 64 random runs
       of 20,000 cycles with no difference. All 2,128 crossings are listed.
   * - timing
     - slack, corners, parasitics, clocks, constrained, exceptions, sdc,
       electrical
     - Worst setup is +34.3 ps at SS in ``func``, from the north input
       ``cmpl_data[7]`` into a register of the completion link, and worst
       hold +33.2 ps at SS and +12.2 ps at FF over both modes, on scan links
       in the retire unit's key table at both corners. The port registers
       sit within 28.0 ps of the mean ``clk`` arrival at SS.
       Each of the 23 timing exceptions has a reason. No slew or capacitance
       is over its limit, and every port is buffered.
   * - layout
     - placement, macros, grid, routing, drc, lvs, size
     - DRC and LVS pass. The router's checker finds no violation, the trace no
       open or short, and no signal runs above M7, on 813,978 um of wire.
       Synthesis gives 110,615 cells, 109,779 of them with buffers and ties
       aside (at most 180,000), and 126,829 standard cells are placed,
       125,389 of them without the spare cells.
   * - power
     - power, ir
     - 42.48 mW, and a worst drop of 0.95% on VDD and 1.03% on VSS (at most
       2.4%)
   * - frozen
     - frozen
     - open, listed as a fault of the command, which stops on a start that
       holds no cell. The project's own pin check compares the pins with
       release 1.3 in its place (see below).
   * - project
     - lock, goals
     - Intake and retire at 1000, squash at 685, same word at 1000, release
       latency at 8 and parked release latency at 5 meet their goals, and so
       do setup of at least +29 ps at SS in both modes (+34.3 and
       +330.4 ps), hold of at least +5 ps at SS and FF (+33.2 and +12.2 ps),
       a clock-pin slew of at most 60 ps at TT (35.2 ps), and no router
       violation or DRC marker. The power of 42.48 mW misses its goal of at
       most 41.3 mW, the 125,389 placed cells without the spares their goal
       of at most 125,000, and the utilization of 77.93% its goal of at most
       77%. The lock check had nothing to compare outside the project's
       workspace (N/A).

Sign-off's own notes say what it left out.

* The SRAMs are black boxes with typical timing views, taken as their LEF
  pins in DRC and LVS.
* The kit has no LVS deck. Metal and vias were traced to the cells' pins,
  and no device was extracted.
* The DRC deck ran on 65 of the die's 324 windows, and 94,152 markers in
  16 rules that stock blocks break too were not judged.
* The routing check held nets with a non-default rule to the LEF's spacing,
  not to that rule's.
* The kit has no antenna rules, so antennas were not checked (N/A).
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, and the
  nine ``scan_out`` ports were not compared. Two of the 72,358 compare
  points against the RTL rest on random simulation (see the table).
* The crossing check searched ``func`` only and judged structure, leaving
  Gray coding, pulse widths and data stability to the bench.
* Power and IR rest on the SRAM model, and glitch power is left out. The
  drop is static, with ideal supplies at the feed points, and current
  density is not judged.
* The checks rebuilt, levels, faults and record had nothing to judge
  (N/A): no rebuilt view or hardened sub-block is listed, no seeded fault
  is listed, and the run's 28 figures were written to ``runs/signoff.csv``
  without a comparison.

The project's own checks ran after sign-off on the same build, and these
passed:

* the four-state reset simulation of the RTL and of the synthesized
  netlist, with no unknown control output after reset,
* the scan shift simulation through all nine chains of the final DEF (see
  Scan),
* the density check, whose densest 10.8 um bin of the placement that
  global route judged is at 90.6%, at (162.0, 75.6) um, against a ceiling
  of 95%,
* the SLVT share, 6.0% of 126,829 placed standard cells (at most 35%),
* the clock-tree check at SS and FF (see Clocks),
* the floorplan check (52.86% of the core at RTL freeze, every layer's
  routing reserve, macro row and order, pins, chains and ``scan_en``),
* the pin check (``make check-frozen-pins``), which found the outline, the
  core, all 345 pins and the order along every edge unchanged from
  release 1.3 (``signoff/release13_pins.def``),
* the hold-cell count of the final DEF, 2,355 cells (2,290 of them on HB
  delay masters): 851 on scan links only, 30 on SRAM inputs, 1,218 on
  functional D pins and 256 elsewhere, against limits of 3,000 in all,
  1,000 on scan links and 100 on SRAM inputs
  (``build/checks/hold_cells/table.txt``),
* the hold correlation between the flow's final timing and sign-off,
  endpoint by endpoint. Near the flow's worst endpoints sign-off reads at
  most 3.2 ps less hold slack at FF and 2.3 ps at SS, and the check derives
  a hold margin of 12 ps for the flow, against the 9 ps that this layout
  was repaired to (``build/checks/hold_correlation/table.txt``),
* the clock power by part, whose parts add up to sign-off's clock figure
  (see Power),
* the wake-burst check, eight quads woken in one cycle at two words, whose
  worst variant releases in 7 cycles against the bound of 8,
* ``make handoff``, whose views and read-back are described under Hand-off
  views.

Four of the project's own checks failed in the same run, and all four stand
in ``signoff/pending`` as open items of the RTL. The bench's random run over
seeds 3 to 202 failed on 15 of 200 seeds, 5 of them on a release latency of
9 cycles against the bound of 8 and 10 on the STATUS window. The
conflict-case check failed 5 of its 9 cases, with a worst release latency of
51 cycles (silent chains after a core reset). Its case of squash tests at a
bank that event ops keep busy in every cycle passes, with all 240 releases
within 7 cycles, 59 cycles refused at the links and every query answered
within 288 cycles. The skewed squash check gave 331 queries per 1000 cycles
against 500, with a warp's slots two to one slot-table SRAM and both event
links at full rate. The release bound counted from the acceptance of the
completion, as the requirements state it, was missed by 12 of the 6,599
releases of the peak workload that it covers, with a worst of 17 cycles, all
in one burst of releases offered in cycles 14050 to 14072 of the run (``make
check-release-from-completion``). The interface counts the bound from a
later start cycle and with its conflict rule, and in that measure the same
run passes, since the reference model checks the bound on every release it
covers.

Of the eight worst setup endpoints at SS, two are registers of the
completion link, reached from the north input ``cmpl_data[7]`` (+34.3 and
+41.8 ps), and two are in the squash unit, reached from ``sq_data``
(+40.9 and +41.0 ps). Three are bits of the bank scheduler's grant
register, reached from a read of slot-table SRAM 2 (+43.8 to +47.8 ps), so
they rest on the SRAM's typical timing view, and the eighth is a squash
response register, reached from bank 1's result register (+48.6 ps). At TT
the worst setup path starts at ``cmpl_data[7]`` and at FF at the north
input ``sq_valid``. A chip team that times the block flat with its own
clock should expect the least margin at the north inputs and at the
slot-table SRAMs.

Spare cells
-----------

The layout holds 96 groups of spare cells for metal-only changes, 1,440
cells and 163.8 um2 in all (``build/pnr/logs/3_place.log`` of the release
2.3 run). The groups are placed on a grid of 20 columns and 6 rows over the
core, 17.4 um apart along the strip and 14.3 um across it, at the 96 points
that are clear of the SRAMs and their halo. Placement legalizes them with
the other cells, so the cells of a group end up around its point. In the
release 2.3 run the high tie and the logic spares of a group lie at most
3.5 um apart, while the low tie and the two flops, which connect only to
each other, lie up to 32.4 um from them (group 57). Each group contains
these cells:

.. list-table::
   :header-rows: 1

   * - cells
     - in a group
     - inputs
   * - ``TIEHIx1_ASAP7_75t_L``, ``TIELOx1_ASAP7_75t_L``
     - 1 each
     -
   * - ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1`` (``_ASAP7_75t_L``)
     - 2 each
     - on the group's high tie
   * - ``AOI22x1``, ``OAI22x1``, ``AO22x1`` (``_ASAP7_75t_L``)
     - 1 each
     - on the group's high tie
   * - ``DFFHQNx1_ASAP7_75t_R``
     - 2
     - clock and data on the group's low tie

The library has no 2:1 multiplexer, so an AO22 and an inverter of one
group make one. The logic spares are marked dont_touch. The spare flops are
not, because the tree builder stops on a dont_touch flop. No spare flop is
on a scan chain or on the clock tree, so a change that uses one must
connect its clock as well.

The flow's final stage (``flow/final.tcl``) lists every spare cell with its
master and the lower-left corner of its place in um, as
``build/pnr/reports/spare_cells.txt`` on every run, and a metal-only change
takes its cells from the nearest groups there. ``runs/spare_cells.txt`` holds
that table from the release 2.3 run (make signoff at 3b10e95).

Hand-off views
--------------

``make handoff`` writes every view of the flow's final database
(``$(BUILD)/pnr``) into ``$(BUILD)/handoff`` and reads each one back once.
The views are rebuilt only when that database, its SPEF, the merged GDS, the
constraints or the scripts change, so a second call only repeats the
read-back.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made from
   * - ``ksb.gds``
     - layout merged with the ASAP7 cells. The twelve SRAMs are empty cells,
       because the kit has no layout for ``fakeregfile_128x64``.
     - the flow's merged GDS of the final DEF (``final.gds``)
   * - ``ksb.lef``
     - abstract of 351 x 87.75 um with 343 signal pins, ``VDD`` and ``VSS``
       on M8 and M9, and obstructions over M1 to M9
     - the final database (``8_final.odb``). The abstract writer gives the
       supplies on M9 only, so the M8 straps are added to the supply pins.
   * - ``ksb_slow.lib``, ``ksb_fast.lib``
     - timing models at SS and FF in ``func``
     - static timing of the final database with its SPEF, one session per
       corner
   * - ``ksb_views_slow.sdc``, ``ksb_views_fast.sdc``
     - the functional constraints without ``set_driving_cell``, from which
       the models were written
     - ``constraints/ksb_func.sdc``
   * - ``ksb.v``
     - netlist without the fill and tap cells. Tie cells stay, because they
       drive logic. The block has no decap cells.
     - the final database
   * - ``ksb_physical.v``
     - netlist with every instance, fill and taps included
     - the final database
   * - ``ksb_slow.spef``, ``ksb_fast.spef``
     - parasitics. The kit has one set of extraction rules, so the two files
       are equal, and each is read for its own corner.
     - the flow's extraction of the final database (``final_slow.spef``,
       ``final_fast.spef``)
   * - ``ksb_func.sdc``, ``ksb_shift.sdc``
     - constraints of each mode
     - copies of ``constraints/``

The models were written from constraints without a driving cell, since
one on the clock port would be counted into every arc. The SDC files source
the sign-off command's procedure ``at_mean_arrival``, and they expect
``::clock_tree_built`` to be 1, as it is behind the clock tree.

Read-back
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - view
     - read in
     - checked
   * - ``ksb.gds``
     - KLayout
     - top cell ``ksb``, outline equal to the LEF, twelve SRAMs, and a label
       inside every LEF pin
   * - ``ksb.lef`` with ``ksb_slow.lib`` or ``ksb_fast.lib``
     - the router's timer, as the macro of a small top (``ksb_top``),
       placed in a floorplan 10.8 um larger on every side
     - pins of both views equal to the netlist's ports in name and
       direction, ``VDD`` and ``VSS`` on M8 and M9, and at SS the port
       figures below
   * - ``ksb.v`` with ``ksb_slow.spef`` and ``ksb_func.sdc`` or
       ``ksb_shift.sdc``
     - the router's timer
     - 343 ports, and in ``func`` the port figures below
   * - ``ksb_physical.v``
     - the router, linked to the LEF views
     - 343 ports, fill and taps present

In the top, a compared input is driven from a register through a
``BUFx2_ASAP7_75t_R``, which is the driver our constraints assume, and a
compared output goes to a register with 4 fF on its net, the load our
constraints assume. The top's clocks are propagated and its cells derated
by 5% as in our constraints. Each port figure is a time at the pin after the
clock edge at the block's clock pin. For an input it is the latest arrival
that still meets setup, and for an output it is the arrival. Neither depends
on the reference register that our port budgets count from, which the
timers pick differently. The read-back takes its ports and their sign-off
figures from the sign-off's setup report at SS, which lists the worst paths
of each path group, and compares the first input and the first output that
the report names. In the release 2.3 run these are ``cmpl_data[7]``, which
starts the worst path of ``clk``, and ``reg_rdata[27]``, which ends the
worst path of ``reg_clk``.

A figure must be within 10 ps of sign-off. Our SPEF leaves out the via
resistance that sign-off's extraction adds, and the model interpolates its
tables at the top's own slews and loads. 10 ps is under a third of the
worst setup slack at SS, so a view that is further off could hide a miss at
the top.

The results below come from ``make handoff`` in the release 2.3 run (make
signoff at 3b10e95), which read the setup report of its sign-off at SS. The
views are in ``build/handoff`` and the read-back's logs in
``build/handoff/readback``, and every check passed. The hand-off LEF and
Liberty views are the same files that the flow wrote into
``build/pnr/views``. ``ksb_physical.v`` holds 305,054 instances, 172,153 of
them fill and 6,060 taps.

.. list-table:: Read-back at SS in ``func``, release 2.3 run (make signoff at 3b10e95), from ``build/handoff/readback/summary.txt``
   :header-rows: 1

   * - figure
     - sign-off
     - netlist and SPEF
     - macro in the top
   * - ``cmpl_data[7]``, latest arrival after ``clk``
     - 1027.7 ps
     - 1023.8 ps (-3.9)
     - 1025.4 ps (-2.3)
   * - ``reg_rdata[27]``, arrival after ``reg_clk``
     - 469.8 ps
     - 473.1 ps (+3.3)
     - 476.2 ps (+6.4)
   * - worst setup slack, ``func``
     - 34.3 ps
     - 17.5 ps
     -
   * - worst hold slack, ``func``
     - 33.2 ps
     - 34.0 ps
     -
   * - worst setup slack, ``shift``
     - 330.4 ps
     - 322.8 ps
     -
   * - worst hold slack, ``shift``
     - 33.2 ps
     - 34.0 ps
     -

The worst slacks are shown but not judged, because they depend on the
reference register, which sign-off picks before it reads parasitics. In the
top, ``reg_rdata[27]`` keeps 170.3 ps of hold slack at SS and 92.5 ps at
FF. ``cmpl_data[7]`` misses hold by 158.4 ps at SS and 146.2 ps at FF,
because the top's register that drives it is clocked straight from the
top's clock pin. That is the late input hold described under Using the
models, and the read-back shows it without judging it.

``make check-handoff-bad`` damages a copy of the views twice and expects the
read-back of the macro at SS to fail on both. The first copy has no
``rel_valid`` pin in its LEF, and the second has every value of the
clock-to-output arcs of ``reg_rdata[0]`` raised by 50 ps. ``make signoff``
does not run it, and it has not been run on the views of the release 2.3
run.

Using the models
~~~~~~~~~~~~~~~~

Time the top with propagated clocks. With an ideal clock, the router's
timer takes the model's clock-tree path (``min_clock_tree_path``, 298.1 ps
at SS for a rising edge at zero input slew) as a clock network delay of minus
that at ``clk``, so a top timed that way asks for every input about one
insertion delay earlier than sign-off does.

Derate the block's delays like those of any other cell. The models' delay
arcs carry no derate, while their setup and hold arcs already include our
5%, and a cell derate leaves setup and hold arcs alone.

Our registers are clocked well after ``clk`` reaches the pin, so the inputs
need a late hold. At SS the hold arc of ``quad_valid`` runs from 226.5 to
318.4 ps over its table, so a register clocked straight from the top's clock
pin would miss hold at our inputs. The chip's clock tree must therefore
balance its registers against our internal latency, which the models give
as ``min_clock_tree_path`` and ``max_clock_tree_path`` (298.1 and 432.7 ps
for a rising edge at SS and zero input slew). Note that the minimum lies
well below the registers' arrivals (371.4 to 437.1 ps at SS, see Clocks)
and below the earliest SRAM read clock (316.9 ps). The SRAM clock pins lead
the registers by plan, and the pin that sets the model's minimum was not
traced.

The figures of this section are read from the hand-off ``ksb_slow.lib`` of
the release 2.3 run (make signoff at 3b10e95).

What the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~

The kit gives the SRAM a typical Liberty view only, and we use it at every
corner. Our constraints give the SRAMs twice the cells' derate (10% instead
of 5%) to cover that, so every path through an SRAM rests on that estimate
rather than on a real SS or FF figure. Every port is registered, so no arc
of the models runs through an SRAM, and the estimate stays inside the block,
where sign-off judged it at SS and FF. The SRAMs also appear as empty cells
in the GDS.

There are no models at TT, and the models hold no power. Each SRAM counts at
1.5 mW in power figures, since its Liberty is used without internal power
tables. The models leave out the path exceptions with ``-to``. Those are
the bounds on the register-port crossings and the 1111 ps bound from
``rst_n`` and ``reg_rst_n`` to their reset synchronizers. Both lie inside
the block and were met in sign-off, so the chip only has to treat the two
reset pins as asynchronous.

At FF the read-back checks the pins and that every compared port has a hold
path, but compares no figure with sign-off, because it takes the sign-off
figures from the setup report at SS only.
