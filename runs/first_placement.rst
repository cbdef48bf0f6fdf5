First placement
===============

Run: synthesis at commit 1d92040, then floorplan, grid, scan swap, global
placement, scan stitching and detailed placement with four threads. Timing
at the slow corner (SS libraries, the derates of the functional constraints,
33 ps setup uncertainty, estimated wires, ideal clocks).

The outline follows from the synthesized area: 10,449 um2 of standard cells
and 3,371 um2 of SRAM at 53% give a core of 26,075 um2, so the die is
329.4 x 82.35 um at 4:1. The plan's 272 x 68 um assumed 48,000 cells.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS
     - -38.2 ps / -265.6 ps
   * - hold (before the tree)
     - -7.9 ps
   * - utilization after scan and repair
     - 59%
   * - scan flops, chains
     - 14,036; eight of 1,744 or 1,745 on clk, one of 77 on reg_clk
   * - first global route, busiest layers
     - M6 59.3%, M4 52.7%, M7 22.7%
   * - overflow
     - 611 tracks, 1.0% of the die above 100%

The worst paths are logic depth, not wire: the intake free-slot search feeds
the tile table's pending counts through an adder chain. WNS is within the 56
ps (5% of the period) allowed at this stage. The channel between each SRAM
pair first filled with logic and emptied again once a 60% density cap held
during global placement was lifted before legalization. The densest channel
then stood at 40%.

Not checked here: clock tree, hold after the tree, routing.
