Release faults at the slot-table read ports
===========================================

A study of directed wake-ups for parked quads worked the release path cycle
by cycle and found three ways in which a quad at head could miss the
8-cycle bound with fewer than 48 quads waiting. Each was reproduced by a
directed case in the bench on the RTL of the RTL freeze (ca459b2), in the
simulator, with the reference model checking the bound:

.. code-block:: text

   ERROR cycle 372: release of quad 0 (slot 0 at 48,16 coverage 1111) offered in cycle 372 took 68 cycles from its start in cycle 304 (second event 304), bound is 8
   ERROR cycle 372: release of quad 1 (slot 0 at 48,16 coverage 1111) offered in cycle 372 took 61 cycles from its start in cycle 311 (second event 279), bound is 8
   ERROR cycle 1002: release of quad 79 (slot 5 at 54,23 coverage 1000) offered in cycle 1002 took 11 cycles from its start in cycle 991 (second event 958), bound is 8

The first two have one cause. The event stage gave the late-z read
priority over the completion read at a shared slot-table SRAM in every
cycle, and both event reads priority over the field retest, so a stream of
late-z results for one SRAM held the other readers back for as long as it
lasted. The third is the wake port: eight quads woken by two retire results
in one cycle leave it one a cycle, and silent retires ahead of a quad take
bank cycles that the interface's start does not count.

Fix
---

The first attempt decided in the same cycle: when the completion was older
than the late-z head, the late-z head was not taken. That put the flag
lookups (a 512-way select on the late-z slot) in front of the late-z link's
take and shift, and the flow's global route read -45.2 ps (TNS -452 ps) with
two gcell edges over at the corners of the slot-table SRAMs, and -24.3 ps
(one edge over) with M2 given its whole capacity. The worst path ran from
the late-z link's data through the flag lookup into the link's own data
register.

The second attempt keeps the decision in registers. A completion that lost
its SRAM to a late-z read holds a younger late-z head in the next cycle, and
a field retest that lost its SRAM to an event read holds the event stage in
the next cycle. Each reader then waits at most one cycle. The wake burst is
not fixed (see *Lough-KSB design review*, later findings).

.. list-table::
   :header-rows: 1

   * - figure
     - RTL freeze (ca459b2), hand-off run
     - fixed RTL, trial run
   * - starved completion, directed case
     - 68 cycles
     - 8 cycles
   * - starved field retest, directed case
     - 61 cycles
     - 7 cycles
   * - eight woken quads, directed case
     - 11 cycles
     - 11 cycles
   * - synthesized cells
     - 91,873
     - 91,685
   * - utilization in the frozen outline
     - 52.86%
     - 52.72%
   * - detailed placement before repair, setup at SS
     - -18.8 ps (TNS -29.3 ps)
     - -26.7 ps (TNS -68.1 ps)
   * - global route, setup at SS, overflow
     - +22.4 ps, 0
     - +11.8 ps, 0
   * - routed (flow), setup SS, hold SS and FF
     - +15.2, +20.8, +12.0 ps
     - +14.3, +27.5, +12.1 ps
   * - placed cells after the ECO stage
     - 116,847
     - 114,380
   * - register clock skew at SS (own check)
     - 57.4 ps
     - 50.9 ps

The trial run is the flow at 61fa5d1 with the fixed RTL, from synthesis to
the final database, in a folder of its own. All twelve bench runs passed on
the fixed RTL in the simulator with unchanged figures (intake and retire
1000, squash 685, same word 1000, release 7). The placed netlist of the
trial run proved equal to the fixed RTL. Sign-off was not run on the trial
run; the whole sign-off of the layout from a clean checkout is recorded
separately.
