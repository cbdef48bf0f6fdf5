Grid-only IR estimate on the first floorplan
============================================

Run: the grid stage on the first floorplan (die 329.4 x 82.35 um), then a
static IR analysis of the grid alone with 56 mW spread evenly over the rows,
each SRAM at 1.5 mW, fed under a 16 um pad at each bump. 56 mW is the plan's
estimate of 70 mW at 1.25 times peak power divided by 1.25, so the limit is
the specification's 2.4% per rail. The die fits seven bump columns at 50 um,
so each rail has seven bumps.

The strap shares were set from this run. M6 links the M5 straps to the
upper layers and moves the drop most, while M7 can be thinned with little
loss, which keeps M6 and M7 tracks for the buses.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD drop
     - VSS drop
   * - chosen
     - 0.87% (6.08 mV)
     - 1.07% (7.51 mV)
   * - M6 at half density
     - 1.60%
     - 2.85%
   * - M6 at double density
     - 0.72%
     - 0.66%
   * - M7 at half density
     - 0.95%
     - 1.27%
   * - M5 at half density
     - 1.30%
     - 1.28%
   * - M8/M9 at half width
     - 1.34%
     - 1.56%

.. list-table:: Chosen straps (share of core area per rail)
   :header-rows: 1

   * - layer
     - straps
     - share
   * - M5
     - 0.12 um every 5.4 um, more over each SRAM
     - 2.7%
   * - M6
     - 0.288 um every 10.8 um
     - 2.9%
   * - M7
     - 0.544 um every 5.4 um
     - 9.4 to 10.0%
   * - M8, M9
     - 1.6 um every 6.4 um
     - about 25%

These figures are estimates: the load is uniform and the SRAM model is
abstract. The sign-off drop at the workload's own power replaces them once
the block is routed.
