Logic depth after the bench fixes
=================================

Run: synthesis of the RTL at 14ce5d7 (after the fixes of
*Bench rates and the first design faults*), then floorplan, grid, scan and placement.

Synthesis gave 89,935 cells, 15,439 of them registers, and its estimate
missed the 1111 ps clock by 585 ps. Placement confirmed it: WNS -696.2 ps,
TNS -651 ns, against -38.2 ps for the RTL at 1d92040.

.. code-block:: text

   Startpoint: events.squash.head[2]$_DFFE_PP_
   Endpoint: bank_sched.grant_op_q[8]$_DFF_P_
                               -696.2   slack (VIOLATED)

The squash unit now chooses its test ops from the four oldest of eight
queries onto three ports, and that choice feeds the scheduler's grant in the
same cycle, whose park grant in turn reaches the retire unit's context
enables: about 60 logic levels. The second path runs from the core reset
synchronizer, whose output drives every synchronous reset, straight into the
gating of the output valids (-525 ps in the estimate).

The fix (commit df76156) registers every request into the scheduler, makes
the squash pick in parallel from a one-hot head, and gates the ports from a
flop of their own. Seven synthesis runs took the estimate from -585 ps to
+11 ps, at 91,788 cells. The squash rate fell from 792 to 685 queries per
1000 cycles, because each test now spends a cycle in its port register.

.. list-table::
   :header-rows: 1

   * - figure
     - 14ce5d7
     - df76156
   * - synthesis estimate
     - -585 ps
     - +11 ps
   * - detailed placement, before timing repair
     - -696.2 ps
     - -163.0 ps (first layout), -386.0 ps (with port buffers)
   * - after the clock tree and repair
     -
     - +4.8 ps, +5.8 ps
   * - routed
     -
     - +21.1 ps, +19.8 ps

Placement before timing repair still misses by 163 to 386 ps, on paths from
the intake's skid buffer into the tile table's pending counts and from a
bank result into the sweeper's parked vector. Timing repair after the tree
closes both, but these paths are the first to shorten in the RTL.
