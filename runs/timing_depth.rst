Logic depth after the bench fixes
=================================

Run: synthesis of the RTL at 14ce5d7 (after the fixes of
:doc:`bench_rates`), then floorplan, grid, scan and placement.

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

The fix registers every request into the scheduler and gates the ports from
a flop of their own; the run that follows it is recorded below it.
