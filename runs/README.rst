Runs
====

One row per run that decided something. Setup and hold are the worst slack
at the slow corner (hold also at the fast corner after the clock tree), in
ps. Placement rows use estimated wires and ideal clocks; routed rows use
extracted parasitics from the layout flow's own timing. Area is standard
cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - :doc:`trial_synthesis`
     - 1d92040
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 13,751
   * - :doc:`grid_ir`
     - 1d92040
     - grid on the floorplan
     -
     -
     -
     -
     -
     -
   * - :doc:`first_placement`
     - 1d92040
     - detailed placement
     - -38.2
     - -265.6
     - -7.9
     - 611 tracks
     -
     - 15,537
   * - :doc:`first_route`
     - 1d92040
     - routed, GDS
     - +19.5
     - 0
     - +25.1 SS, +11.9 FF
     - 0
     - 0
     - 16,663
   * - :doc:`bench_rates`
     - 1d92040 to 58c32b4
     - bench
     -
     -
     -
     -
     -
     -
   * - :doc:`timing_depth`
     - 14ce5d7
     - detailed placement
     - -696.2
     - -651,160
     - -10.2
     - 736 tracks
     -
     - 17,625
