Lough-KSB integration notes
===========================

Lough-KSB is one flat hard block, ``ksb``, placed as a 4:1 strip in each
raster output partition between the depth and blend partition (south, which
abuts) and the shader interface hub (north, farther away). The outline is
351.000 x 87.750 um, fixed at RTL freeze, and the hand-off LEF carries it.
The ports and their behaviour are specified in *Lough-KSB interface*.

Release 1.3 is the release 1.2 database with ECO 1, which upsizes the clock
buffers of slot-table SRAMs 2 and 3 on the routed database (*Lough-KSB
specification*, section ECO 1). Its sign-off covers two configurations:
``ksb``, the release 1.2 database as the flow rebuilds it, and ``ksb_eco1``,
the ECO's database. The hand-off views come from the ECO's database, so the
figures below are those of ``ksb_eco1`` unless a table says otherwise. Each
figure names its run, and the run records in ``runs/`` give the detail.

.. list-table::
   :header-rows: 1

   * - run
     - what it is
     - record
   * - release 1.3 sign-off (commit 2cfdd0e), ``ksb``
     - ``make signoff`` from a clean clone of the commit with an empty build
       folder: synthesis and the layout flow to GDS rebuild the release 1.2
       database, and ``signoff run signoff/ksb.toml -j 7 --record`` signs it
       off
     - *ECO 1*
   * - release 1.3 sign-off (commit 2cfdd0e), ``ksb_eco1``
     - the same ``make signoff``: the ECO stage on that routed database
       (``make eco1``), ``signoff run signoff/ksb_eco1.toml -j 7 --record``
       beside the ``ksb`` run (started again by hand in the same build after
       the machine ran out of memory, see *ECO 1*), then the
       project's own checks on both databases and ``make handoff`` from the
       ECO's database
     - *ECO 1*
   * - release 1.2 sign-off (commit 26a3abb)
     - ``make signoff`` from a clean clone of commit 26a3abb, which made the
       released database that ECO 1 starts from
     - *Release 1.2 sign-off*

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

.. list-table:: Insertion delay from the pin to the registers, release 1.3 sign-off (commit 2cfdd0e), ``ksb_eco1``
   :header-rows: 1

   * - clock, corner
     - mean (sign-off)
     - range and skew (clock-tree check)
     - port registers from the mean (sign-off)
   * - ``clk``, SS
     - 417.6 ps
     - 403.4 to 454.4 ps, 51.0 ps
     - within 19.7 ps (812 registers)
   * - ``clk``, TT
     - 322.0 ps
     - not measured
     - within 14.6 ps
   * - ``clk``, FF
     - 266.7 ps
     - 255.5 to 294.5 ps, 39.0 ps
     - within 11.7 ps
   * - ``reg_clk``, SS
     - 183.9 ps
     - 178.7 to 182.1 ps, 3.4 ps
     - within 2.3 ps (75 registers)
   * - ``reg_clk``, TT
     - 130.2 ps
     - not measured
     - within 3.6 ps
   * - ``reg_clk``, FF
     - 100.7 ps
     - 97.7 to 102.5 ps, 4.8 ps
     - within 3.5 ps

The specification allows each register to sit at most 55.6 ps (5% of the
period) from the mean. The clock-tree check found that met for every
register at SS and FF, and sign-off held the port registers to the same
bound (last column). The SRAM clock pins see the clock at 419.6 to
453.0 ps at SS and 268.6 to 286.1 ps at FF, at most 35.8 ps after the
register mean. ECO 1 moved the clocks of slot-table SRAMs 2 and 3 earlier
within that range. The worst clock-pin slew is 51.3 ps over SS and FF
(clock-tree check) and 35.3 ps at TT (sign-off), against 60 ps. The
``clk`` pin loads the chip's tree with 2.42 fF at SS and 2.88 fF at FF, and
``reg_clk`` with 7.96 fF and 8.42 fF (the hand-off Liberty views).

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

.. list-table:: Chains of the ECO's final DEF, release 1.3 sign-off (commit 2cfdd0e), from the scan shift check and ``scan_chains.txt``
   :header-rows: 1

   * - chain
     - clock
     - ports
     - flops
   * - 0, 1, 3, 4, 6
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 2,920 each
   * - 2, 5, 7
     - ``clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 2,921 each
   * - 8
     - ``reg_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 78
   * - all
     -
     -
     - 23,441

A full load therefore takes 2,921 shift cycles, 29.21 us at 10 ns. ECO 1
touches no chain, so the chains are those that the layout flow stitched for
release 1.2. In shift mode the ports are timed at 5 ns of the 10 ns period,
counted from the mean clock arrival at the registers. The ``ksb_eco1``
level of the release 1.3 sign-off (commit 2cfdd0e) gives a setup slack of
184.7 ps at SS and hold slacks of 39.4 ps and
15.1 ps at SS and FF in shift. The project's scan shift
simulation of the ECO's final DEF shifted through all nine chains and
passed. Layout repair drives 161 of the links through inverter pairs, which
keep the bit (the same check).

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

.. list-table:: Grid layers (flow/pdn.tcl), with the strap area per rail as a share of the core on the ECO's final database, release 1.3 sign-off (commit 2cfdd0e)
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

.. list-table:: Power on the peak workload, release 1.3 sign-off (commit 2cfdd0e), ``ksb_eco1`` (``+test=peak_workload``, func, TT, 655 to 9,543 ns of the run)
   :header-rows: 1

   * - group
     - power
   * - SRAMs, 12 at 1.5 mW, with 0.02 mW switching on the nets they drive
     - 18.02 mW
   * - clock tree and clock pins
     - 10.55 mW
   * - sequential logic
     - 8.41 mW
   * - combinational logic
     - 6.98 mW
   * - total
     - 43.95 mW
   * - of the total, leakage
     - 0.30 mW
   * - 1.25 times the total
     - 54.94 mW, 78.5 mA per rail at 0.7 V

Activity comes from a simulation without cell delays, so glitch power is left
out.

.. list-table:: Worst static drop per rail, release 1.3 sign-off (commit 2cfdd0e), ``ksb_eco1``, estimates against limits of 2.4% at 1.0 times and 3% at 1.25 times the power above
   :header-rows: 1

   * - rail
     - at 1.0 times
     - at 1.25 times (scaled)
     - where
   * - VDD
     - 7.37 mV, 1.05%
     - 9.21 mV, 1.32%
     - ``clkbuf_3_10__f_clk_tap_1``, (105.3, 54.27) um
   * - VSS
     - 7.24 mV, 1.03%
     - 9.05 mV, 1.29%
     - ``clk_tap_2_buffer``, (149.31, 35.64) um

Sign-off has no setting for the power scale, so its figures at 1.25 times
are those at 1.0 times scaled by 1.25, which is exact for a linear network.
With the cells' real load, the worst drop sits at clock buffers in the SRAM
row.

Sign-off feeds each rail at three points on each M9 strap under a bump's
16 um pad, centered on the die's bump rows, which makes 51 points on VDD and
45 on VSS (``signoff/ksb.toml`` and ``signoff/ksb_eco1.toml``, ``[power]``
sources, the same in both). A pad covers two or three straps, depending on
where the 6.4 um strap pitch falls under it, so VSS has two fewer straps fed
than VDD.

.. list-table:: Feed points of the release 1.3 sign-off (commit 2cfdd0e), per bump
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
  capacitance is the same at both, 144.9 pF in all in the ``ksb_eco1``
  level of the release 1.3 sign-off (commit 2cfdd0e).
* OCV is a flat 5% derate on cells and nets. No crosstalk analysis has been
  run.
* Timing at SS assumes 0.63 V at every cell, and the grid's drop is not
  added to it.

Sign-off
--------

The release 1.3 sign-off (commit 2cfdd0e) signs off both configurations
and ended with these verdict lines (the ``ksb_eco1`` run alone, after the
``ksb`` run, see *ECO 1*):

.. code-block:: text

   SIGNOFF PASS ksb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ksb_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The block is still not signed off, because three of the project's own checks
fail (see below).

.. list-table:: Checks of the release 1.3 sign-off (commit 2cfdd0e)
   :header-rows: 1

   * - group
     - checks
     - ``ksb``, the release 1.2 database
     - ``ksb_eco1``, the hand-off database
   * - function
     - design, bench, coverage, mutants, rtl, gatesim, equiv, structure,
       crossings
     - All 12 bench runs pass on the RTL, and on the synthesized and the final
       netlist from four start states each. Coverage is 100% of lines and 99.4%
       of branches. The mutants check catches 27 of 30 (90%, at least 85%) and
       proves one more equivalent, and 17 of 20 in control logic (85%, at least
       70%). The 23,447 registers and 97 outputs are proved equal to the
       synthesized netlist. All 2,128 crossings are listed.
     - The same 12 bench runs pass on the RTL and on both netlists from four
       start states each. Bench, coverage and mutants run on the same RTL and
       bench as for ``ksb``, and the mutants check leaves the same six
       survivors. The final netlist is proved equal to the synthesized netlist
       and to the RTL, and the crossings are listed.
   * - timing
     - slack, corners, parasitics, clocks, constrained, exceptions, sdc,
       electrical
     - Worst setup is +25.9 ps at SS in ``func``, from slot-table SRAM 3's read
       into the squash unit, and worst hold +39.4 ps at SS and +15.1 ps at FF,
       over both modes. The port registers sit within 19.7 ps of the mean
       ``clk`` arrival at SS. Each of the 23 timing exceptions has a reason. No
       slew or capacitance is over its limit, and every port is buffered.
     - Worst setup is +30.2 ps at SS in ``func``, from the input
       ``sq_data[27]`` into the squash unit, and worst hold +39.4 ps
       at SS and +15.1 ps at FF, over both modes. The port registers
       sit within 19.7 ps of the mean ``clk`` arrival at SS. Each of
       the 23 timing exceptions has a reason. No slew or capacitance is
       over its limit, and every port is buffered.
   * - layout
     - placement, macros, grid, routing, drc, lvs, size
     - DRC and LVS pass. The router's checker finds no violation, the trace no
       open or short, and no signal runs above M7, on 844,687 um of wire.
       Synthesis gives 108,288 cells, 107,694 of them with buffers and ties
       aside (at most 180,000), and 131,955 standard cells are placed.
     - DRC and LVS pass. The router's checker finds no violation, the trace no
       open or short, and no signal runs above M7, on 844,688 um of wire.
       Synthesis is that of ``ksb``, and 131,955 standard cells are placed.
   * - power
     - power, ir
     - 43.94 mW, and a worst drop of 1.05% on VDD and 1.03% on VSS (at most
       2.4%)
     - 43.95 mW, and a worst drop of 1.05% on VDD and
       1.03% on VSS (at most 2.4%)
   * - frozen
     - frozen
     - not applicable, since nothing is frozen
     - Pins, pin order, outline, placement and logic are unchanged from the
       release 1.2 routed DEF, but for the three buffers that the frozen table
       excepts by name. 4 cells are resized, 3 of them
       moved, and 6 nets rerouted.
   * - project
     - lock, goals
     - Intake and retire at 1000, squash at 685, same word at 1000, release
       latency at 8 and parked release latency at 5 meet their goals. The lock
       check had nothing to compare outside the project's workspace (N/A).
     - The same goals are met, and so are the ECO's own: setup of at least +29
       ps at SS in both modes (+30.2 and +184.7 ps), hold
       of at least +13.5 ps at SS and FF (+39.4 and +15.1
       ps), a clock-pin slew of at most 60 ps at TT (35.3 ps), and no
       router violation or DRC marker. The lock check had nothing to compare
       (N/A).

Sign-off's own notes say what it left out. These limits apply to both
databases.

* The SRAMs are black boxes with typical timing views, taken as their LEF
  pins in DRC and LVS.
* The kit has no LVS deck. Metal and vias were traced to the cells' pins,
  and no device was extracted.
* The DRC deck ran on 65 of the die's 324 windows, and markers in 17 rules
  that stock blocks break too were not judged (91,584 in ``ksb`` and
  91,591 in ``ksb_eco1``).
* In ``ksb_eco1`` the routing check held nets with a non-default rule to the
  LEF's spacing, not to that rule's.
* The kit has no antenna rules, so antennas were not checked (N/A).
* Equivalence was proved with ``scan_en`` and ``test_mode`` at 0, and the
  nine ``scan_out`` ports were not compared.
* The crossing check searched ``func`` only and judged structure, leaving
  Gray coding, pulse widths and data stability to the bench.
* Power and IR rest on the SRAM model, and glitch power is left out.
  Current density was not judged.
* The checks rebuilt, levels, faults and record had nothing to judge (N/A):
  no rebuilt view or hardened sub-block is listed, no seeded fault is
  listed, and the run's figures were written to ``runs/signoff.csv``
  without a comparison.

These of the project's own checks passed in the release 1.3 run. On the
release 1.2 database they are the four-state reset simulation of the RTL and
of the synthesized netlist, the scan shift simulation of all nine chains,
the density check (densest 10.8 um bin 91.9% at global route, at most 95%),
the SLVT share (10.7% of 131,955 placed standard cells, at most 35%), the
clock-tree check at SS and FF, the floorplan check (52.86% at RTL freeze,
every layer's routing reserve) and the wake-burst check (7 cycles for eight
quads woken in one cycle). On the ECO's database they are the scan shift
simulation, the SLVT share (10.7% of 131,955) and the clock-tree check.
``make handoff`` wrote the views from the ECO's database, and every check of
their read-back passed (see Hand-off views).

Three of the project's own checks failed in the same run, and all three are
listed as open in ``signoff/pending``. The bench's random run over seeds 3
to 202 failed on 15 of 200 seeds, with a worst release latency of 9 cycles
against a bound of 8. The conflict-case check failed 5 of its 8 cases, with
a worst release latency of 51 cycles (silent chains after a core reset). The
skewed squash check gave 331 queries per 1000 cycles against 500, with a
warp's slots two to one slot-table SRAM and both event links at full rate.

In ``ksb`` the worst setup slack, +25.9 ps at SS, is under the +29 ps that
release 1.2 aimed at. Its path starts at slot-table SRAM 3, whose clock
arrives about 85 ps after that of the squash registers that capture its read
(*Lough-KSB specification*, section ECO 1). ECO 1 moves the clocks of SRAMs
2 and 3 earlier. In ``ksb_eco1`` the worst setup slack at SS is then
+30.2 ps, on the input ``sq_data[27]`` into the squash unit, and the
reads of SRAMs 2 and 3 follow at about +33 ps (*ECO 1*). A chip team that times
the block flat with its own clock should expect the margin at the north
inputs and at these two SRAMs.

Hand-off views
--------------

``make handoff`` writes every view of the ECO's final database
(``$(BUILD)/eco1``) into ``$(BUILD)/handoff`` and reads each one back once.
The views are rebuilt only when that database, its SPEF, the merged GDS, the
constraints or the scripts change, so a second call only repeats the
read-back (about 40 s).

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made from
   * - ``ksb.gds``
     - layout merged with the ASAP7 cells. The twelve SRAMs are empty cells,
       because the kit has no layout for ``fakeregfile_128x64``.
     - the ECO's merged GDS of its final DEF
   * - ``ksb.lef``
     - abstract of 351 x 87.75 um with 343 signal pins, ``VDD`` and ``VSS``
       on M8 and M9, and obstructions over M1 to M9
     - the ECO's final database. The abstract writer gives the supplies on
       M9 only, so the M8 straps are added to the supply pins.
   * - ``ksb_slow.lib``, ``ksb_fast.lib``
     - timing models at SS and FF in ``func``
     - static timing of the ECO's final database with its SPEF, one session
       per corner
   * - ``ksb_views_slow.sdc``, ``ksb_views_fast.sdc``
     - the functional constraints without ``set_driving_cell``, from which
       the models were written
     - ``constraints/ksb_func.sdc``
   * - ``ksb.v``
     - netlist without the fill and tap cells. Tie cells stay, because they
       drive logic. The block has no decap cells.
     - the ECO's final database
   * - ``ksb_physical.v``
     - netlist with every instance, fill and taps included
     - the ECO's final database
   * - ``ksb_slow.spef``, ``ksb_fast.spef``
     - parasitics. The kit has one set of extraction rules, so the two files
       are equal, and each is read for its own corner.
     - the ECO's extraction of its final database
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
figures from the ``ksb_eco1`` sign-off's setup report at SS, one port for
each path group that a port heads. In the release 1.3 sign-off those are
``sq_data[27]`` and ``reg_rdata[0]``.

A figure must be within 10 ps of sign-off. Our SPEF leaves out the via
resistance that sign-off's extraction adds, so the netlist with our SPEF
reads the worst setup slack at SS 7.7 ps lower than sign-off does (table
below). The model also interpolates its tables at the top's own slews and
loads. 10 ps is about a third of the worst setup slack at SS, so a view that
is further off could hide a miss at the top.

The results below come from ``make handoff`` in the release 1.3 sign-off
(commit 2cfdd0e), which read the setup reports of the ``ksb_eco1`` level.
The views are in ``build/handoff`` and the read-back's logs in
``build/handoff/readback``, and every check passed. ``ksb_physical.v`` holds
295,279 instances, 157,252 of them fill and 6,060 taps.

.. list-table:: Read-back at SS in ``func``, release 1.3 sign-off (commit 2cfdd0e), ``ksb_eco1``
   :header-rows: 1

   * - figure
     - sign-off
     - netlist and SPEF
     - macro in the top
   * - ``sq_data[27]``, latest arrival after ``clk``
     - 1041.6 ps
     - 1038.5 ps (-3.1)
     - 1040.0 ps (-1.6)
   * - ``reg_rdata[0]``, arrival after ``reg_clk``
     - 529.8 ps
     - 528.7 ps (-1.1)
     - 532.4 ps (+2.6)
   * - worst setup slack, ``func``
     - 30.2 ps
     - 22.5 ps
     -
   * - worst hold slack, ``func``
     - 39.4 ps
     - 40.2 ps
     -
   * - worst setup slack, ``shift``
     - 184.7 ps
     - 168.3 ps
     -

The worst slacks are shown but not judged, because they depend on the
reference register, which sign-off picks before it reads parasitics. In the
top, ``reg_rdata[0]`` keeps 258.1 ps of hold slack at SS and 135.9 ps at FF.
``sq_data[27]`` misses hold in the top by 187.0 ps at SS and 153.9 ps at FF,
which the read-back reports without judging. Its launch register in the top
is clocked straight from the top's clock pin, against a library hold time of
257.7 ps at SS, which is the late hold described under Using the models.

``make check-handoff-bad`` damages a copy of the views twice and expects the
read-back of the macro at SS to fail on both. The release 1.3 sign-off does
not run it. Its steps, run by hand on the ECO's hand-off views and the
``ksb_eco1`` setup report at SS, gave:

.. code-block:: text

   FAIL LEF ports              342 of 343; missing {rel_valid}, wrong direction {}, extra {}
   FAIL macro SS reg_rdata[0]     584.9 ps, sign-off    529.8 ps, difference  +55.1 ps (tolerance 10)

The first copy has no ``rel_valid`` pin in its LEF. The second has every
value of the clock-to-output arcs of ``reg_rdata[0]`` raised by 50 ps.

Using the models
~~~~~~~~~~~~~~~~

Time the top with propagated clocks. With an ideal clock, the router's
timer takes the model's clock-tree path (``min_clock_tree_path``, 379.6 ps
at SS for a rising edge at zero input slew) as a clock network delay of minus
that at ``clk``, so a top timed that way asks for every input about one
insertion delay earlier than sign-off does.

Derate the block's delays like those of any other cell. The models' delay
arcs carry no derate, while their setup and hold arcs already include our
5%, and a cell derate leaves setup and hold arcs alone.

Our registers are clocked well after ``clk`` reaches the pin, so the inputs
need a late hold. At SS the hold arc of ``quad_valid`` runs from 263 to 348 ps
over its table, and a register clocked straight from the top's clock pin
misses hold at ``sq_data[27]`` as shown under Read-back. The chip's clock tree
must therefore balance its registers against our internal latency, which the
models give as ``min_clock_tree_path`` and ``max_clock_tree_path`` (379.6 and
449.4 ps for a rising edge at SS and zero input slew).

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
