Lough-KSB integration notes
===========================

Lough-KSB is one flat hard block, ``ksb``, placed as a 4:1 strip in each
raster output partition between the depth and blend partition (south, which
abuts) and the shader interface hub (north, farther away). The planned
outline is 272 x 68 um. The layout run sets the final outline from the trial
synthesis, and the hand-off LEF carries it. The ports and their behaviour are
specified in *Lough-KSB interface*. The notes below cover what the chip team
needs to place, connect and time the block.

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

Signals use M1 to M7 inside the block. M8 and M9 carry only the block's
power mesh, so chip-level signal routing may not cross the block on those
layers.

Pin order
---------

The south pins sit at the center of the south edge and the north pins at the
center of the north edge, each bus in bit order, so that both neighbors can
route straight across. The west pins gather the register port, the clock,
the resets and the scan ports at the west end.

The exact order and positions come from the layout run. They are written
into the hand-off LEF, which is the authority for pin layer and position, and
the run record of that run lists the order edge by edge. Both neighbors set
their own pin order from that list.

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

Both clocks enter at the west edge, and both have 33 ps setup and 8 ps hold
uncertainty. Inside, ``clk`` runs along a spine to taps at each bank pair and
at the center, where the south and north port registers sit. The latency
from the ``clk`` pin to those registers is part of the block's timing model,
so the chip team sees it in the Liberty view rather than as a separate
number. Figures from the clock-tree run follow in the run records.

Resets
------

Both resets are active low, asserted asynchronously and released
synchronously inside the block. Each may be asserted alone, both may overlap
in any order, and either may fall or rise in any cycle of a register access.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what the neighbors see
   * - ``rst_n``
     - 8 cycles of ``clk``
     - Readies and valids fall within 3 cycles of the fall. After the rise
       the block clears its scoreboard, and readies come back about 133
       cycles later (4 or 5 cycles of reset release and a 128-cycle sweep).
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - ``reg_ack`` stays low, and an access in progress is dropped. The core
       keeps running and keeps its state.

A core reset alone leaves an access in progress on the register port to be
answered after the sweep. No port accepts a transfer while the logic behind
it is in reset. A transfer that a neighbor completes between the pin's fall
and the fall of the ready is taken by running logic and then cleared with it.

``test_mode`` bypasses the reset synchronizers, so in test mode the pins act
on the block directly. Hold ``rst_n`` and ``reg_rst_n`` high during scan
shift.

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

Only two modes are timed, functional and scan shift. In shift the tester
drives ``clk`` and ``reg_clk`` at 10 ns, and each chain stays in its own
clock domain. Every clock gate is open while ``scan_en`` or ``test_mode`` is
high. The chains are stitched by location during layout, so their lengths
and order come from the layout run and are listed in its run record.

Power
-----

The block's supply comes from the package's bump array at 50 um pitch, VDD
and VSS alternating in both directions, which over the strip is two rows and
six bumps per rail. The block's own mesh on M8 and M9 lies under the bumps
and reaches down to the cells and the SRAMs. The LEF gives the supply pins on
the mesh's top layer, under the bumps.

The specification allows 3% static drop per rail at 1.25 times the peak
workload's power, locked as 2.4% at the workload's own power. That share
covers the block's grid from the bump down. Any drop in the package, the
bumps or a chip-level grid above them must come out of the chip's own budget.
The plan estimates 70 mW at 1.25 times peak. Every IR figure is an estimate,
because the SRAM model is abstract.

IR figures from the sign-off run on the routed database follow in the run
records.

Hand-off views
--------------

``make views`` builds every hand-off view from a clean checkout, running the
flow to the routed database first if it is not there. The views are written
to ``build/views/``.

.. list-table::
   :header-rows: 1

   * - view
     - contents
     - made from
   * - GDS
     - the block's layout merged with the ASAP7 cells. The kit ships the
       SRAM as an abstract, so the macros appear as references without
       layout.
     - the routed database
   * - LEF
     - abstract with outline, pins, supply pins and blockages over M1 to M9
     - the routed database
   * - Liberty
     - timing model at the slow, typical and fast corners, in ``func``
     - static timing of the routed netlist with extracted parasitics
   * - netlist
     - final Verilog netlist with scan chains and clock tree
     - the routed database
   * - SPEF
     - extracted parasitics
     - the routed database
   * - SDC
     - the constraints of each mode, ``func`` and ``shift``
     - the constraints in the repository

Each SRAM counts at 1.5 mW in power figures, since its Liberty is used
without internal power tables. Timing of paths through the SRAMs rests on
the kit's abstract model and is an estimate as well.
