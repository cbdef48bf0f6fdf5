Lough-KSB integration notes
===========================

Lough-KSB is one flat hard block, ``ksb``, placed as a 4:1 strip in each
raster output partition between the depth and blend partition (south, which
abuts) and the shader interface hub (north, farther away). The outline is
351.000 x 87.750 um, fixed at RTL freeze, and the hand-off LEF carries it.
The ports and their behaviour are specified in *Lough-KSB interface*.

The figures below come from the runs in this table. Each figure names its
run, and the run records in ``runs/`` give the detail.

.. list-table::
   :header-rows: 1

   * - run
     - what it is
     - record
   * - release 1.2 sign-off (commit 26a3abb)
     - ``make signoff`` from a clean clone of commit 26a3abb with an empty
       build folder: synthesis, the layout flow to GDS and its timing views,
       ``signoff run signoff/ksb.toml -j 8 --record`` (SIGNOFF PASS), and
       then the project's own checks and ``make handoff``
     - *Release 1.2 sign-off*
   * - release 1.1 sign-off (commit eb5cba5)
     - ``make signoff`` from a clean clone of commit eb5cba5 with an empty
       build folder: synthesis, the layout flow to GDS and its timing views,
       ``signoff run signoff/ksb.toml -j 8 --record`` on that layout in both
       modes at SS, TT and FF (SIGNOFF FAIL on the mutants and goals items),
       and then the project's own checks, the clock tree, scan chains,
       floorplan and ``make handoff`` among them
     - *Release 1.1 sign-off*
   * - release 1.0 flow
     - synthesis and the layout flow to GDS from a clean checkout of commit
       61f28cb (RTL 61f28cb), with the flow's own checks of the clock tree,
       scan chains and floorplan
     - *Release 1.0 sign-off*
   * - release 1.0 sign-off
     - ``signoff run signoff/ksb.toml -j 8 --record`` on that layout, both
       modes at SS, TT and FF, SIGNOFF OPEN with the goals open, and the
       project's own checks after it, ``make handoff`` among them
     - *Release 1.0 sign-off*
   * - IR run
     - sign-off's ir check on the earlier hand-off layout (RTL ca459b2, flow
       1c7e10f) with that die's own feed points, and the grid alone at 1.0
       and 1.25 times the workload's power
     - *IR drop at the peak workload*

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
through the reset gating of readies, valids and the acknowledge. The south
count includes the 52 reserved bits of ``quad_data``, which are ports and have
pins. The block ignores them, so they may be tied off.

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

.. list-table::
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

.. list-table::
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
uncertainty. Inside, ``clk`` runs from the pin to a driver at the center of
the strip and from there along a spine over the SRAM row, with taps at x =
30.1, 88.4, 175.5, 262.7 and 320.8 um (one per bank pair and one at the
center). The south and north port registers sit near the center tap.
``reg_clk`` has a small tree of its own at the west end.

.. list-table:: Insertion delay from the pin to the registers (release 1.1 sign-off, commit eb5cba5)
   :header-rows: 1

   * - clock, corner
     - mean (sign-off)
     - range and skew (clock-tree check)
     - port registers from the mean (sign-off)
   * - ``clk``, SS
     - 424.1 ps
     - 408.0 to 447.4 ps, 39.4 ps
     - within 22.4 ps (3,255 registers)
   * - ``clk``, TT
     - 326.9 ps
     - not measured
     - within 15.1 ps
   * - ``clk``, FF
     - 270.7 ps
     - 256.2 to 283.2 ps, 27.0 ps
     - within 14.3 ps
   * - ``reg_clk``, SS
     - 137.4 ps
     - 135.2 to 139.7 ps, 4.5 ps
     - within 1.2 ps (74 registers)
   * - ``reg_clk``, TT
     - 98.1 ps
     - not measured
     - within 3.2 ps
   * - ``reg_clk``, FF
     - 76.8 ps
     - 75.1 to 80.6 ps, 5.5 ps
     - within 4.0 ps

The specification allows each register to sit at most 55.6 ps (5% of the
period) from the mean, which the clock-tree check of the release 1.1
sign-off (commit eb5cba5) found met for every register at SS and FF. Sign-off
measured a spread of 37.0 ps between the earliest and the latest ``clk``
register, and held the port registers to the same bound (last column). The
SRAM clock pins see the clock at 422.7 to 458.7 ps at SS and 276.5 to
291.1 ps at FF, at most 35.2 ps after the register mean. The worst clock-pin
slew is 51.3 ps over SS and FF (clock-tree check) and 31.1 ps at TT
(sign-off), against 60 ps. The ``clk`` pin loads the chip's tree with
2.57 fF at SS and 3.03 fF at FF, and ``reg_clk`` with 4.22 fF and 4.68 fF
(the layout flow's Liberty views in the same run).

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
     - Readies and valids fall within 4 cycles of the fall. After the rise
       the block clears its scoreboard, and readies come back about 133
       cycles later (4 or 5 cycles of reset release and a 128-cycle sweep).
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
the six asynchronously cleared flops of the reset synchronizers. The chains
are stitched during layout once the clock tree is built, along the tree of
each clock, so that most links join two flops on one leaf of the tree. The
scan ports sit on the west edge, and each chain starts and ends wherever its
part of the tree lies.

.. list-table:: Chains of the release 1.1 layout (release 1.1 sign-off, commit eb5cba5, build/pnr/scan_chains.txt)
   :header-rows: 1

   * - chain
     - clock
     - ports
     - flops
   * - 0 to 6
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 2,914 each
   * - 7
     - ``clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 2,915
   * - 8
     - ``reg_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 78
   * - all
     -
     -
     - 23,391

A full load therefore takes 2,915 shift cycles, 29.15 us at 10 ns. In shift
mode the ports are timed at 5 ns of the 10 ns period, counted from the mean
clock arrival at the registers. The release 1.1 sign-off (commit eb5cba5)
gives +177.2 ps of setup slack at SS and +38.1 ps and +14.4 ps of hold slack
at SS and FF in shift. The project's scan shift simulation of that run's
netlist shifted through all nine chains and passed (own checks of the
release 1.1 sign-off). Layout repair drives 212 of the links through
inverter pairs, which keep the bit (the same check).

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
6.4k um. The chip must connect the bumps to the M9 straps and route nothing
else over the block.

.. list-table:: Grid layers (flow/pdn.tcl, the same in the hand-off layout and the release 1.0 and 1.1 layouts, shares per rail from the IR run's grid-only analysis)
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
     -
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

.. list-table:: Power on the peak workload (release 1.1 sign-off, commit eb5cba5, ``+test=peak_workload``, func, TT, 655 to 9,543 ns of the run)
   :header-rows: 1

   * - group
     - power
   * - SRAMs, 12 at 1.5 mW, with 0.02 mW switching on the nets they drive
     - 18.02 mW
   * - clock tree and clock pins
     - 10.83 mW
   * - sequential logic
     - 8.37 mW
   * - combinational logic
     - 6.92 mW
   * - total
     - 44.14 mW
   * - of the total, leakage
     - 0.24 mW
   * - 1.25 times the total
     - 55.17 mW, 78.8 mA per rail at 0.7 V

Activity comes from a simulation without cell delays, so glitch power is left
out.

.. list-table:: Worst static drop per rail, estimates against limits of 2.4% at 1.0 times and 3% at 1.25 times (1.0 times is 43.94 mW in the release 1.2 sign-off, 44.14 mW in the release 1.1 sign-off and 35.68 mW in the IR run)
   :header-rows: 1

   * - run
     - rail
     - at 1.0 times
     - at 1.25 times
     - where
   * - release 1.2 sign-off (commit 26a3abb)
     - VDD
     - 7.37 mV, 1.05%
     - 9.21 mV, 1.32% (scaled)
     - ``clkbuf_3_10__f_clk_tap_1``, (105.3, 54.27) um
   * - release 1.2 sign-off (commit 26a3abb)
     - VSS
     - 7.24 mV, 1.03%
     - 9.05 mV, 1.29% (scaled)
     - ``clk_tap_2_buffer``, (149.31, 35.64) um
   * - release 1.1 sign-off (commit eb5cba5)
     - VDD
     - 9.52 mV, 1.36%
     - 11.90 mV, 1.70% (scaled)
     - ``clk_tap_1_buffer``, (105.84, 44.55) um
   * - release 1.1 sign-off (commit eb5cba5)
     - VSS
     - 9.52 mV, 1.36%
     - 11.90 mV, 1.70% (scaled)
     - ``clk_tap_1_buffer``, (105.84, 44.82) um
   * - IR run, hand-off layout, sign-off ir with that die's feed points
     - VDD
     - 6.92 mV, 0.99%
     - 8.64 mV, 1.23% (scaled)
     - ``clk_tap_0_buffer``, (70.6, 41.3) um
   * - IR run, hand-off layout, sign-off ir with that die's feed points
     - VSS
     - 5.68 mV, 0.81%
     - 7.11 mV, 1.02% (scaled)
     - ``clkbuf_bank_sched_g_bank_2__bank_sram_macro``, (86.8, 59.9) um
   * - IR run, hand-off layout, grid alone, uniform load
     - VDD
     - 4.40 mV, 0.63%
     - 5.50 mV, 0.79%
     - supply pins of bank 5's SRAM, (273.7, 45.0) um
   * - IR run, hand-off layout, grid alone, uniform load
     - VSS
     - 4.49 mV, 0.64%
     - 5.61 mV, 0.80%
     - supply pins of bank 0's SRAM, (18.9, 44.6) um

Sign-off has no setting for the power scale, so its figures at 1.25 times
are those at 1.0 times scaled by 1.25. The grid-only run was made at both
scales and its drop grew by exactly 1.25, as a linear network must. With the
cells' real load, the worst drop sits at clock buffers in the SRAM row, and
with a uniform load at the SRAMs' own supply pins.

The release 1.0 and 1.1 sign-offs fed each rail at three points on each M9
strap under a bump's 16 um pad, centered on the die's bump rows, which makes
51 points on VDD and 45 on VSS (``signoff/ksb.toml``, ``[power]`` sources,
unchanged between commits 61f28cb and eb5cba5). These are the points of the
IR run's analysis with the die's own feed points. The sign-off
of the hand-off layout still used points written for an earlier 349.92 x
87.48 um die, and on that layout the die's own points changed the worst drop
by -0.05 mV on VDD and +0.32 mV on VSS (IR run). The VSS figure rises because
the die's own points feed the north VSS bump at x = 125.5 um on two straps
instead of three. In the release 1.1 sign-off (commit eb5cba5) the block
drops at most 1.36% on VDD and 1.36% on VSS at the workload's power, and
1.70% on each at 1.25 times, against 2.4% and 3%.

.. list-table:: Feed points of the release 1.0 and 1.1 sign-offs, per bump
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
  capacitance is the same at both (150.6 pF in all, release 1.1 sign-off,
  commit eb5cba5).
* OCV is a flat 5% derate on cells and nets. No crosstalk analysis has been
  run.
* Timing at SS assumes 0.63 V at every cell, and the grid's drop is not
  added to it.

Sign-off
--------

The release 1.2 sign-off (commit 26a3abb) ended ``SIGNOFF PASS ksb: 27
passed``, with lock, frozen, antenna, rebuilt, levels, faults and record not
applicable. The block is still not signed off, because two of the project's
own checks fail (see below).

.. list-table:: Checks of the release 1.2 sign-off (commit 26a3abb)
   :header-rows: 1

   * - group
     - checks
     - main figures
   * - function
     - design, bench, coverage, mutants, rtl, gatesim, equiv, structure,
       crossings
     - All 12 bench runs pass on the RTL, and on the synthesized and the
       final netlist from four start states each. Coverage is 100% of
       lines and 99.4% of branches. The mutants check catches 27 of 30
       (90%, at least 85%) and proves one more equivalent, and 16 of 20 in
       control logic (at least 70%). The 23,447 registers and 97 outputs
       are proved equal to the synthesized netlist. All 2,128 crossings are
       listed.
   * - timing
     - slack, corners, parasitics, clocks, constrained, exceptions, sdc,
       electrical
     - Worst setup is +25.9 ps at SS in ``func``, from slot-table SRAM 3's
       read into the squash unit, and worst hold +39.4 ps at SS and +15.1
       ps at FF, over both modes. The port registers sit within 19.7 ps of
       the mean ``clk`` arrival at SS. Each of the 23 timing exceptions has
       a reason. No slew or capacitance is over its limit, and every port is
       buffered.
   * - layout
     - placement, macros, grid, routing, drc, lvs, size
     - DRC and LVS pass. The router's checker finds no violation, the trace
       no open or short, and no signal runs above M7, on 844,687 um of
       wire. Synthesis gives 108,288 cells, 107,690 of them with buffers
       and ties aside (at most 180,000), and 131,955 standard cells are
       placed.
   * - power
     - power, ir
     - 43.94 mW, and a worst drop of 1.05% on VDD and 1.03% on VSS (at
       most 2.4%)
   * - project
     - lock, goals
     - Intake and retire at 1000, squash at 685, same word at 1000, release
       latency at 8 and parked release latency at 5 meet their goals. The
       lock check had nothing to compare outside the project's workspace
       (N/A).

Sign-off's own notes say what it left out. These limits apply to the
release 1.2 layout.

* The SRAMs are black boxes with typical timing views, taken as their LEF
  pins in DRC and LVS.
* The kit has no LVS deck. Metal and vias were traced to the cells' pins,
  and no device was extracted.
* The DRC deck ran on 65 of the die's 324 windows, and 91,584 markers in 17
  rules that stock blocks break too were not judged.
* The kit has no antenna rules, so antennas were not checked (N/A).
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, and the
  nine ``scan_out`` ports were not compared.
* The crossing check searched ``func`` only and judged structure, leaving
  Gray coding, pulse widths and data stability to the bench.
* Power and IR rest on the SRAM model, and glitch power is left out.
  Current density was not judged.
* The checks frozen, rebuilt, levels, faults and record had nothing to judge
  (N/A): nothing is frozen, no rebuilt view or hardened sub-block is listed,
  no seeded fault is listed, and the run's figures were written to
  ``runs/signoff.csv`` without a comparison.

These of the project's own checks passed in the release 1.2 run: the
four-state reset simulation of the RTL and of the synthesized netlist, the
scan shift simulation of all nine chains, the density check (densest 10.8 um
bin 91.9% at global route, at most 95%), the SLVT share (10.7% of 131,955
placed standard cells, at most 35%), the clock-tree check at SS and FF, the
floorplan check (52.86% at RTL freeze, every layer's routing reserve) and
the wake-burst check (7 cycles for eight quads woken in one cycle). ``make
handoff`` wrote the views and every check of their read-back passed (see
Hand-off views).

Two of the project's own checks failed in the same run, and both are listed
as open in ``signoff/pending``. The bench's random run over seeds 3 to 202
failed on 15 of 200 seeds, with a worst release latency of 9 cycles against
a bound of 8. The conflict-case check failed 5 of its 8 cases, with a worst
release latency of 51 cycles (silent chains after a core reset).

The worst setup slack, +25.9 ps at SS, is under the +29 ps that release 1.2
aimed at. Its path starts at slot-table SRAM 3, whose clock arrives 84 ps
after that of the squash registers that capture its read at SS, and the
SRAM's address side has +51.9 ps (*Release 1.2 sign-off*). A chip team that
times the block flat with its own clock should expect the margin at this
path.

Hand-off views
--------------

``make handoff`` writes every view of the final database into
``$(BUILD)/handoff`` and reads each one back once. The views are rebuilt
only when the final database, its SPEF, the merged GDS, the constraints or
the scripts change, so a second call only repeats the read-back (about
40 s).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made from
   * - ``ksb.gds``
     - layout merged with the ASAP7 cells. The twelve SRAMs are empty cells,
       because the kit has no layout for ``fakeregfile_128x64``.
     - the flow's merged GDS of the final DEF
   * - ``ksb.lef``
     - abstract of 351 x 87.75 um with 343 signal pins, ``VDD`` and ``VSS``
       on M8 and M9, and obstructions over M1 to M9
     - the final database. The abstract writer gives the supplies on M9
       only, so the M8 straps are added to the supply pins.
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
     - extraction of the final database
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
figures from the sign-off run's setup report at SS, one port for each path
group that a port heads. In the release 1.1 sign-off (commit eb5cba5) those
were ``rel_ready`` and ``reg_rdata[29]``.

A figure must be within 10 ps of sign-off. Our SPEF leaves out the via
resistance that sign-off's extraction adds. Timed the same way on the
hand-off netlist, the worst setup slack at SS read 15.2 ps with our SPEF and
20.2 ps with sign-off's. The model also interpolates its tables at the top's
own slews and loads. 10 ps was about half of the worst setup slack at SS
(19.5 ps on the hand-off layout, 29.0 ps in the release 1.0 sign-off), so a
view that is further off could hide a miss at the top. Note that the release
1.1 sign-off leaves only 8.7 ps at SS, less than the tolerance.

The results below come from ``make handoff`` in the release 1.1 sign-off
(commit eb5cba5), which read that run's setup report. The views are in
``build/handoff`` and the read-back's logs in ``build/handoff/readback``, and
every check passed. The views' LEF and Liberty files are the same as those
the layout flow wrote in the same run.

.. list-table::
   :header-rows: 1

   * - figure at SS, ``func``
     - sign-off
     - netlist and SPEF
     - macro in the top
   * - ``rel_ready``, latest arrival after ``clk``
     - 921.2 ps
     - 921.0 ps (-0.2)
     - 922.5 ps (+1.3)
   * - ``reg_rdata[29]``, arrival after ``reg_clk``
     - 484.5 ps
     - 486.2 ps (+1.7)
     - 489.4 ps (+4.9)
   * - worst setup slack, ``func``
     - 8.7 ps
     - 8.2 ps
     -
   * - worst hold slack, ``func``
     - 38.1 ps
     - 37.7 ps
     -
   * - worst setup slack, ``shift``
     - 177.2 ps
     - 163.3 ps
     -

The worst slacks are shown but not judged, because they depend on the
reference register, which sign-off picks before it reads parasitics. In the
top, ``reg_rdata[29]`` keeps 177.1 ps of hold slack at SS and 95.2 ps at FF.
``rel_ready`` misses hold in the top by 194.2 ps at SS and 141.7 ps at FF,
which the read-back reports without judging. Its launch register in the top
is clocked straight from the top's clock pin, against a library hold time of
268.3 ps at SS, which is the late hold described under Using the models.

``make check-handoff-bad`` damages a copy of the views twice and expects the
read-back of the macro at SS to fail on both. Neither release run ran it.
On the hand-off views (sign-off run ``build/signoff/full4`` of *Whole
sign-off of the hand-off layout*), whose setup report named ``quad_valid``,
it gave:

.. code-block:: text

   FAIL LEF ports              342 of 343; missing {rel_valid}, wrong direction {}, extra {}
   FAIL macro SS quad_valid       911.0 ps, sign-off    954.7 ps, difference  -43.7 ps (tolerance 10)
   FAILED AS EXPECTED: hand-off read-back

The first copy has no ``rel_valid`` pin in its LEF. The second has every
value of the setup arc of ``quad_valid`` raised by 50 ps.

Using the models
~~~~~~~~~~~~~~~~

Time the top with propagated clocks. With an ideal clock, the router's
timer takes the model's clock-tree path (``min_clock_tree_path``, 401.4 ps
at SS in the release 1.0 views) as a clock network delay of -401.4 ps at
``clk``. Our first top, on the hand-off views, was timed that way, and it
asked for ``quad_valid`` about 400 ps earlier than sign-off does.

Derate the block's delays like those of any other cell. The models' delay
arcs carry no derate, while their setup and hold arcs already include our
5%, and a cell derate leaves setup and hold arcs alone. On the hand-off
views without the 5% at the top, ``reg_rdata[25]`` read 483.4 ps, 17.0 ps
short of sign-off, and ``quad_valid`` hardly moved (961.5 ps).

Our registers are clocked well after ``clk`` reaches the pin, so the inputs
need a late hold. At SS the hold arc of ``quad_valid`` is about 270 to
290 ps in the release 1.0 views. On the hand-off views, a register clocked
straight from the top's clock pin missed hold there by 223.5 ps at SS and
172.8 ps at FF. The chip's clock tree must therefore balance its registers
against our internal latency, which the models give as
``min_clock_tree_path`` and ``max_clock_tree_path`` (384.1 and 452.1 ps for
a rising edge at SS and zero input slew in the views of the release 1.1
sign-off, commit eb5cba5, and 401.4 and 467.5 ps in the release 1.0 views).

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
path, but compares no figure with sign-off, because the sign-off reports at
FF list no port path.
