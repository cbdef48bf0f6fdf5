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
   * - *Trial synthesis and the bank count*
     - 1d92040
     - synthesis
     - estimate met
     -
     -
     -
     -
     - 13,751
   * - *Grid-only IR estimate on the first floorplan*
     - 1d92040
     - grid on the floorplan
     -
     -
     -
     -
     -
     -
   * - *First placement*
     - 1d92040
     - detailed placement
     - -38.2
     - -265.6
     - -7.9
     - 611 tracks
     -
     - 15,537
   * - *First route to GDS*
     - 1d92040
     - routed, GDS
     - +19.5
     - 0
     - +25.1 SS, +11.9 FF
     - 0
     - 0
     - 16,663
   * - *Bench rates and the first design faults*
     - 1d92040 to 58c32b4
     - bench
     -
     -
     -
     -
     -
     -
   * - *Logic depth after the bench fixes*
     - 14ce5d7
     - detailed placement
     - -696.2
     - -651,160
     - -10.2
     - 736 tracks
     -
     - 17,625
   * - *Route to GDS of the timing-closed RTL* (first layout)
     - df76156
     - routed, GDS, sign-off
     - +21.1
     - 0
     - +28.6 SS, +12.1 FF
     - 0
     - 0
     - 18,653
   * - *Route to GDS of the timing-closed RTL* (port buffers, channel taps)
     - df76156
     - routed, GDS, sign-off (partial)
     - +19.8
     - 0
     - +25.6 SS, +11.8 FF
     - 0
     - 0
     - 18,621
   * - *First whole sign-off run*
     - df76156
     - sign-off of the first layout
     - slack PASS
     -
     - slack PASS
     - 0
     - DRC PASS
     - 18,653
   * - *Placed timing of the restructured RTL* (placement)
     - ca459b2
     - detailed placement
     - -33.7
     - -394.6
     - +11.7
     - 721 tracks
     -
     - 17,771
   * - *Placed timing of the restructured RTL* (tree builder's clock)
     - ca459b2
     - routed, GDS
     - +21.2
     - 0
     - +29.7 SS, +11.8 FF
     - 0
     - 0
     - 19,002
   * - *Placed timing of the restructured RTL* (clock spine)
     - ca459b2, flow 53413b3
     - routed, GDS, sign-off (hold, slew, port buffer fail)
     - +19.5
     - 0
     - +27.3 SS, +12.0 FF
     - 0
     - 0
     - 18,991
   * - *Placed timing of the restructured RTL* (hand-off)
     - ca459b2, flow 1c7e10f
     - routed, GDS, sign-off
     - +15.2
     - 0
     - +20.8 SS, +12.0 FF
     - 0
     - 0
     - 19,155
   * - *Whole sign-off of the hand-off layout*
     - ca459b2, flow 1c7e10f
     - sign-off, SIGNOFF PASS
     - +19.5
     - 0
     - +20.2 SS, +11.4 FF
     - 0
     - 0
     - 15,608 cells, 3,371 SRAM
   * - *Release faults at the slot-table read ports* (decision from the flag lookups)
     - ca459b2 with the first fix, flow 61fa5d1
     - global route (stopped on overflow)
     - -45.2
     - -451.8
     - +10.3 SS, -2.8 FF
     - 2 edges
     -
     - 19,050
   * - *Release faults at the slot-table read ports* (holds from registers, trial run)
     - e442dc1, flow 61fa5d1
     - routed, GDS
     - +14.3
     - 0
     - +27.5 SS, +12.1 FF
     - 0
     - 0
     - 18,843
   * - *Scan links stitched along the clock tree*
     - ca459b2, flow with the re-stitch
     - routed, GDS, sign-off slack and electrical
     - +7.9 (sign-off +16.4)
     - 0
     - +29.9 SS, +11.1 FF (sign-off)
     - 0
     - 0
     - 18,441
   * - *Whole sign-off from a clean checkout*
     - e442dc1, flow and bench 09fb9cc
     - make signoff from empty, SIGNOFF OPEN (parked goal)
     - +13.3 (sign-off +32.5)
     - 0
     - +36.1 SS, +12.6 FF (sign-off)
     - 0
     - 0
     - 14,774 cells, 3,371 SRAM
   * - *Release bound in the random run over many seeds*
     - e442dc1 and 61f28cb
     - bench only (random run, seeds 1 to 96)
     -
     -
     -
     -
     -
     -
   * - *Release 1.0 sign-off*
     - 61f28cb
     - make signoff from empty, SIGNOFF OPEN (parked goal)
     - +13.8 (sign-off +29.0)
     - 0
     - +32.4 SS, +13.5 FF (sign-off)
     - 0
     - 0
     - 15,101 cells, 3,371 SRAM
   * - *Key table* (a551a32)
     - a551a32
     - make flow, routed
     - +37.5
     - 0
     - +13.2 FF
     - 0
     - 0
     - 78% utilization
   * - *Key table* (1528707, per-entry clock gates)
     - 1528707
     - make flow, routed
     - +36.9
     - 0
     - +12.4 FF
     - 0
     - 0
     - 76% utilization
   * - *Key table* (d4fd9bf, hold repaired to 16 ps)
     - d4fd9bf
     - make flow, routed
     - +17.5
     - 0
     - +16.1 FF
     - 0
     - 0
     - 76% utilization
   * - *Key table* (af1e17b, direct grant)
     - af1e17b
     - make flow, global route failed
     - +4.1
     - 0
     - +3.4 FF
     - 1 edge
     -
     - 76% utilization
   * - *Key table* (af1e17b, M2 without reserve at global route)
     - af1e17b
     - make flow, routed
     - +23.3
     - 0
     - +38.6 SS, +16.3 FF
     - 0
     - 0
     - 80% utilization
   * - *Release 1.1 sign-off*
     - eb5cba5
     - make signoff from empty, SIGNOFF FAIL (mutants, a stale pending row)
     - +8.2 (sign-off +8.7)
     - 0
     - +38.1 SS, +14.4 FF (sign-off)
     - 0
     - 0
     - 20,220 cells, 3,371 SRAM

   * - *Release 1.2 sign-off* (ECO as in release 1.1)
     - aab02fd
     - make flow, routed, sign-off timing
     - +17.0 (sign-off +26.5)
     - 0
     - +40.2 SS, +15.9 FF (sign-off +15.1 FF)
     - 0
     - 0
     - 79% utilization
   * - *Release 1.2 sign-off* (setup repaired to 30 ps before routing)
     - aab02fd
     - make flow, global route failed
     - -1.0 after the tree repair
     -
     -
     - 1 edge
     -
     - 79% utilization
   * - *Release 1.2 sign-off* (ECO repairs setup to 30 ps)
     - aab02fd
     - make flow, routed, sign-off timing
     - +21.8 (sign-off +25.9)
     - 0
     - +40.2 SS, +15.9 FF (sign-off +15.1 FF)
     - 0
     - 0
     - 79% utilization
   * - *Release 1.2 sign-off*
     - 26a3abb
     - make signoff from empty, SIGNOFF PASS from the command, two own checks open
     - +21.8 (sign-off +25.9)
     - 0
     - +39.4 SS, +15.1 FF (sign-off)
     - 0
     - 0
     - 20,128 cells, 3,371 SRAM
   * - *ECO 1* (trial on the release 1.2 build)
     - 26a3abb database, ECO of 7eb1269
     - ECO stage, routed, sign-off timing and frozen check
     - +22.5 (sign-off +30.2)
     - 0
     - +40.2 SS, +15.9 FF (sign-off +39.4 SS, +15.1 FF)
     - 0
     - 0
     - 20,129 cells, 3,371 SRAM
   * - *ECO 1*
     - 2cfdd0e
     - make signoff from empty, SIGNOFF PASS at both levels (the ECO's run
       alone after an out-of-memory stop), three own checks open
     - +22.5 (sign-off +30.2)
     - 0
     - +39.4 SS, +15.1 FF (sign-off)
     - 0
     - 0
     - 20,129 cells, 3,371 SRAM
   * - *Release 2.0* (trial: leaves flattened by position, hold margin 16 ps)
     - 42ba8b8 RTL, flow under change
     - make flow, routed
     - +23.3
     - 0
     - +38.6 SS, +16.3 FF; 8,093 hold cells, 6,511 on scan links
     - 0
     - 0
     - 77% utilization
   * - *Release 2.0* (trial: flattened leaves, margin 8 ps)
     - 42ba8b8 RTL, flow under change
     - make flow, routed
     - +19.4
     - 0
     - +32.4 SS, +11.6 FF; 3,068 hold cells, 1,606 on scan links
     - 0
     - 0
     - 78% utilization
   * - *Release 2.0* (trial: walk of the tree, gates that drive their
       registers, margin 8 ps)
     - 42ba8b8 RTL, flow under change
     - make flow, global route failed
     - +14.1 at global route
     -
     -
     - 1 edge
     -
     - 77% utilization
   * - *Release 2.0* (trial: as above, margin 6 ps, sign-off power and
       timing only)
     - 42ba8b8 RTL, flow under change
     - make flow, routed, sign-off timing and power
     - +31.3 (sign-off +46.4)
     - 0
     - +25.6 SS, +6.4 FF (sign-off +24.8 SS, +5.1 FF); 1,307 hold cells
     - 0
     - 0
     - 77.2% utilization
   * - *Release 2.0*
     - a3d70a6 (clock-tree check of cb4779a)
     - make signoff from empty; the command OPEN on two listed goals
     - +34.2 (sign-off +43.6)
     - 0
     - +33.7 SS, +12.7 FF (sign-off +32.7 SS, +12.3 FF); 2,460 hold cells
     - 0
     - 0
     - 19,592 cells, 3,371 SRAM, 77.5% of the core
   * - *Release 2.1*
     - 3a120fd (sign-off at eab47b4)
     - make signoff from empty; the command OPEN on three listed goals and
       the frozen check's tool fault
     - +30.9 (sign-off +37.2)
     - 0
     - +34.0 SS, +12.7 FF (sign-off +33.2 SS, +12.3 FF); 2,100 hold cells
     - 0
     - 0
     - 19,892 cells, 3,371 SRAM, 78.5% of the core
   * - *Release 2.2* (first route of the new netlist)
     - 7114b00 RTL, flow of dd9b3ab
     - make flow, detailed route left 213 markers, extraction refused
     -
     -
     -
     - 0
     - 213
     - 78% utilization
   * - *Release 2.2* (trial: one M6 supply pair over each SRAM)
     - 7114b00 RTL, flow of 2cc9012
     - make flow, detailed route left 411 markers
     -
     -
     -
     - 0
     - 411
     - 78% utilization
   * - *Release 2.2*
     - 063df84 (sign-off at 7e4f762)
     - make signoff from empty; the command OPEN on three listed goals and
       the frozen check's tool fault
     - +27.4 (sign-off +29.7)
     - 0
     - +33.4 SS, +12.5 FF (sign-off +33.2 SS, +12.4 FF); 2,701 hold cells
     - 0
     - 0
     - 19,783 cells, 3,371 SRAM, 78.1% of the core
   * - *Release 2.3* (first layout of the new netlist)
     - a12f985 RTL, flow of 063df84
     - make flow; hold repair put 108 cells on SRAM inputs against 100
     - +29.4
     - 0
     - +33.7 SS, +10.9 FF; 2,321 hold cells
     - 0
     - 0
     - 78% utilization
   * - *Release 2.3* (tree balanced to 30 ps)
     - 4ad0d52 (sign-off at 445f931)
     - make signoff; the command OPEN, power 44.00 mW with 1,664 clock
       buffers
     - +30.5 (sign-off +37.5)
     - 0
     - +31.3 SS, +11.4 FF (sign-off +30.8 SS, +11.1 FF); 2,092 hold cells
     - 0
     - 0
     - 19,782 cells, 3,371 SRAM, 78.1% of the core
   * - *Release 2.3*
     - 3b10e95 (synthesis at a12f985)
     - make signoff from empty; the command OPEN on three listed goals and
       the frozen check's tool fault
     - +31.5 (sign-off +34.3)
     - 0
     - +34.0 SS, +12.7 FF (sign-off +33.2 SS, +12.2 FF); 2,355 hold cells
     - 0
     - 0
     - 19,720 cells, 3,371 SRAM, 77.9% of the core
