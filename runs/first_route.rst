First route to GDS
==================

Run: the placed database of *First placement* (RTL at 1d92040) taken
through the clock tree, post-tree repair at both corners, global route,
antenna repair, detailed route on M1 to M7 with eight threads, fill, the ECO
stage, the final database and the GDS merge. The whole chain from the clock
tree on took about 12.5 minutes with a peak of 3 GB.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS / FF
     - other
   * - clock tree
     - -169 ps
     - -71 / -47 ps
     - 1,638 buffers, skew 18.6 ps
   * - repair
     - +10.1 ps
     - +10.9 / +9.9 ps
     - 62% utilization
   * - global route
     - -2.1 ps
     - +12.0 / +10.1 ps
     - overflow 0
   * - detailed route
     - +19.5 ps
     - +12.5 / +5.1 ps
     - 0 DRC markers
   * - ECO and final
     - +19.5 ps
     - +25.1 / +11.9 ps
     - about 1,200 hold buffers, 0 DRC, 63.5% utilization

On the routed database the clock reaches the registers in 354 to 391 ps at
the slow corner with 37.3 ps of skew, and the SRAM clock pins lie within
26 ps of the register mean. The worst clock-pin slew is 52.3 ps.

Four problems decided the scripts. Hanging the SRAM clock pins straight on
leaf nets loaded one leaf with 112 fF and gave 369 ps of slew, so each SRAM
now has its own BUFx12f in its pin channel. The first global route
overflowed at the corners of the slot-table SRAMs on M4 and M6, which the
layer adjustments cleared. The first detailed route left 2,498 markers,
2,118 of them where vias from M5 met the ends of the SRAMs' M4 supply
stripes at their pin columns; an M5 blockage along every pin column and M2
as the lowest routing layer brought this to 0. Hold buffers, most of them
on scan paths from one flop to the next, took utilization from 62% to 63.5%.

Not checked here: the sign-off command's timing, DRC and LVS on this GDS.
The netlist is older than the RTL fixes of *Bench rates and the first design faults*.
