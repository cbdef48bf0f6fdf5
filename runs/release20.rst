Release 2.0
===========

Release 2.0 is a new layout of the release 1.3 RTL and bench. The outline,
pins and pin order are release 1.3's, and there is no ECO: the flow's own
database is handed off. The layout spends far fewer cells on hold, plans
the SRAM clocks against the registers on both sides, repairs hold to a
margin measured against sign-off, lets the larger clock gates drive their
registers, and carries spare cells for metal-only changes.

``make signoff`` ran from a clean clone of a3d70a6 with an empty build
folder. Synthesis and the layout flow ran to GDS, and then the own clock
tree check stopped the run: it still held the SRAM clock pins to within 5%
of the period of the registers' mean, while the new flow feeds them up to
99 ps ahead on purpose. Commit cb4779a lets them lead by up to 10% of the
period, and ``make signoff`` went on in the same build, where every flow
stage was found up to date. The sign-off command then ended with::

  SIGNOFF FAIL ksb (not signed off): 26 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  fail power_mw: 43.512 (at most 41.3)
  fail utilisation_pct: 77.499 (at most 77)

Both are release 2.0 goals (``signoff/ksb.toml``), and both are listed in
``signoff/pending`` with their figures and causes. The rows were written
while that run was going, and the command reads the list when it starts,
so the same command ran again in the same build with the rows in place
(``signoff run signoff/ksb.toml -j 8 --record --out build/signoff/ksb_open``),
which gives the verdict under Sign-off below. The lock check is not
applicable in a clone outside the project's own folder; ``signoff lock``
in the project gives LOCK PASS.

What changed
------------

.. list-table:: Flow settings, release 1.3 and release 2.0
   :header-rows: 1

   * - setting
     - release 1.3
     - release 2.0
   * - hold margin of repair (``flow/corners.tcl``)
     - 16 ps
     - 9 ps
   * - extra hold on the clk input ports while hold is repaired
     - 20 ps
     - 15 ps
   * - scan walk of the tree, arrival tolerance among siblings
     - 15 ps
     - 5 ps
   * - SRAM clock buffers
     - one a macro, fed beside the nearest leaf
     - one a clock pin; bank clocks and slot-table write clocks fed
       higher in the tree, 75 and 50 ps ahead of the registers' mean
   * - clock gates with more than four registers
     - ICGx1 with a tree buffer below (about 1,000 buffers)
     - ICGx5, driving the group itself (745 gates)
   * - tree leaves
     - the tree builder's own (five gates a leaf on average), 50 ps slew
       aim
     - up to 40 sinks within 70 um, 56 ps slew aim
   * - spare cells
     - none
     - 96 groups on a 20 by 6 grid, 163.8 um2 (``runs/spare_cells.txt``)

Hold cells
----------

The cells that hold repair put into the final layout, classed by the pins
their chains end on (``make check-hold-cells``, ``checks/hold_cells.tcl``).
Release 1.3's row is the same script on its final DEF.

.. list-table:: Hold cells by class
   :header-rows: 1

   * - class
     - release 1.3
     - release 2.0
     - release 2.0 limit
   * - scan inputs only
     - 6,525
     - 788
     - 1,000
   * - SRAM inputs
     - 1,288
     - 4
     - 100
   * - functional D pins
     - 1,355
     - 1,447
     -
   * - other logic and ports
     - 331
     - 221
     -
   * - total (on HB delay masters)
     - 9,499 (9,055)
     - 2,460 (2,427)
     - 3,000

Most of the scan cells came from the margin, not from the order. Two trial
layouts with the release 1.3 order of leaves flattened by position kept
6,511 scan-only cells at a 16 ps margin and 1,606 at 8 ps, because a link
inside one leaf has about 25 ps of hold at FF before the margin, and a link
between leaves that part high in the tree pays the 5% derate on both of
their separate paths, about 24 ps from a tap down. The release walk
finishes one branch of the tree before the next and takes siblings latest
first, so consecutive flops share as much of the tree as they can. The scan
link report (``reports/5_1_scan_links.txt``) gives 3,324 links between
leaves, 1,672 of them capturing later than they launch by the fast corner's
estimate after the tree and 34 by more than the 5 ps tolerance, against
3,623 and 1,828 in release 1.3. No lockup latch was needed.

The 1,447 functional D cells include the clk input ports' paths, which the
15 ps port offset pads. A trial with a 3 ps offset had 976 there.

SRAM clocks
-----------

The SRAMs ask 50 ps of hold on every input. Their write data come straight
from the bank's result register or the slot table's held record, so with
the SRAM clocked with those registers each bit needed one or two delay
cells. The flow now feeds the bank clocks and the slot-table write clocks
ahead of the registers. Figures are the flow's own final timing of each
release with its own parasitics (``final_slow.spef``, ``final_fast.spef``),
worst per group over the SRAMs of that group; the registers' mean clock
arrival at SS is 449 ps in release 1.3 and 428 ps in release 2.0.

.. list-table:: SRAM clock arrivals and the paths on both sides, flow final timing
   :header-rows: 1

   * - SRAMs
     - read clock at SS
     - read setup at SS
     - read address setup at SS
     - write setup at SS
     - worst input hold at FF
   * - banks, release 1.3
     - 448 to 484 ps
     - +33.8 ps
     - +292.6 ps
     - +113.0 ps
     - +20.6 ps, with 1,286 delay cells in front of SRAM inputs
   * - banks, release 2.0
     - 336 to 363 ps
     - +156.1 ps
     - +216.0 ps
     - +135.7 ps
     - +27.2 ps, with none
   * - slot table, release 1.3
     - 464 to 485 ps
     - +27.8 ps
     - +34.8 ps
     - +22.5 ps
     - +17.6 ps
   * - slot table, release 2.0
     - 474 to 480 ps (write clocks 370 to 379 ps)
     - +34.2 ps
     - +35.3 ps
     - +67.3 ps
     - +17.2 ps, with 4 delay cells

The bank clocks came out 75 to 99 ps ahead of the registers' mean at SS
(``reports/5_1_sram_clocks.txt``), since the feed points step one buffer
stage at a time and the lowest point that meets the 75 ps aim is the tap
for six of the eight banks.

Hold margin
-----------

``make check-hold-correlation`` compares the flow's final hold slack with
sign-off's, endpoint by endpoint. On the release 1.3 database the FF
endpoints within 5 ps of the flow's worst read at most 3.5 ps worse in
sign-off (2.5 ps at SS); a trial of this flow repaired to 6 ps read +6.4 ps
in its own final timing and +5.1 ps in sign-off at FF, on a ``reg_clk``
input port. The margin of 9 ps is sign-off's aim of +5 ps plus that gap.
The release 2.0 layout reads +12.7 ps in the flow and +12.3 ps in sign-off
at FF. The table of the release run is ``build/checks/hold_correlation/
table.txt``.

Clock power
-----------

Power on the peak workload at TT, from the sign-off command's power check,
with the SRAMs at their fixed 1.5 mW each. Release 1.3's parts come from
``make clock-power`` on its sign-off inputs.

.. list-table:: Power, release 1.3 and release 2.0, mW
   :header-rows: 1

   * - part
     - release 1.3
     - release 2.0
   * - SRAMs (fixed figure)
     - 18.02
     - 18.02
   * - clock tree and gates (sign-off's clock group)
     - 10.55
     - 10.39
   * - sequential
     - 8.41
     - 8.40
   * - combinational
     - 6.98
     - 6.71
   * - total
     - 43.95
     - 43.51

.. list-table:: Clock power by part, mW (``checks/clock_power.tcl``)
   :header-rows: 1

   * - part
     - release 1.3
     - release 2.0
   * - tree buffers, internal and leakage
     - 3.53 (2,368 buffers)
     - 3.36 (1,281 buffers)
   * - clock gates, internal and leakage
     - 0.90 (2,825)
     - 0.92 (2,825)
   * - clock wire
     - 1.20 (6,430 fF)
     - 1.18 (6,046 fF)
   * - register clock pins
     - 1.35
     - 1.35
   * - SRAM clock pins
     - 0.26
     - 0.26
   * - tree and gate input pins
     - 3.30
     - 3.31
   * - registers' own clock edges (inside sequential)
     - 6.89
     - 6.88

The target of 41.3 mW, 10% under release 1.3 outside the SRAMs, is not met.
The clock is about 17 mW of the 25.5 outside the SRAMs, and most of it
cannot move with the layout: the clock pins of the RTL's 2,825 per-entry
clock gates (2.06 fF each, whatever the gate's size) load the ungated tree
in every cycle, and the registers' clock edges are counted in sequential
power. Three trees were tried, each judged by the power of the ungated tree
and the gates on the tree-stage database (typical corner, placement
parasitics, default data activity): the tree builder's own leaves at a
56 ps slew aim (12.09 mW against 11.87 for release 1.3's tree), leaves of
30 sinks within 50 um (11.35), gates upsized to drive their registers
(11.46, and 1,000 fewer cells), both together (11.98), leaves of 40 within
70 um (10.90), and a smaller root buffer (11.80 to 12.06). On the routed
databases the same figure was 11.9 to 12.0 mW for every setting, and
sign-off's clock group fell only from 10.55 to 10.39 mW. Power recovery
(``repair_timing -recover_power``) on the globally routed release database
found no cell to size down at margins of 0 to 35 ps. The row stays open in
``signoff/pending``.

Cells and area
--------------

.. list-table:: Cells and use of the core
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
     - release 2.0 limit
   * - placed cells (sign-off)
     - 131,955
     - 125,077
     -
   * - placed cells without the 1,440 spares
     - 131,955
     - 123,637
     - 125,000
   * - standard-cell area
     - 20,128.7 um2
     - 19,591.5 um2
     -
   * - placed use of the core, spares included
     - 79.30%
     - 77.50%
     - under 77%
   * - global-route overflow with every layer's reserve
     - 0
     - 0
     - 0
   * - densest 10.8 um bin
     - 91.9%
     - 89.2%
     - 95%

Use misses its limit by the spares: without their 163.8 um2 the layout
fills 76.95%. The trials filled 77.2% to 77.5%. One trial (hold margin
8 ps) left one horizontal global-route edge over capacity under the south
edge of slot-table SRAM 2, the corner that release 1.1 met (*Lough-KSB
specification*, section Layout), and padding the cells around it only moved
the edge along the row; the release settings route with no edge over.

Timing
------

.. list-table:: Worst paths, sign-off, func mode
   :header-rows: 1

   * - check
     - release 1.3
     - release 2.0
   * - setup SS
     - +30.2 ps, ``sq_data[27]`` into ``events.squash.g_query[3].g_lane[2].slot[7]``
     - +43.6 ps, slot-table SRAM 2's ``rdata_out[8]`` into
       ``events.squash.port_op[118]``
   * - hold SS
     - +39.4 ps, scan link into ``key_table.g_entry[86].key[4]``
     - +32.7 ps, scan link ``key_table.held[291]`` into ``woken[311]``
   * - hold FF
     - +15.1 ps, scan link in bank 7's ``written_word_q``
     - +12.3 ps, the same scan link as at SS
   * - setup SS, shift mode
     - +184.7 ps
     - +407.5 ps
   * - clock-pin slew at TT
     - 35.3 ps
     - 32.7 ps

Sign-off
--------

The command's run with the two goals listed (in the same build, ``--out
build/signoff/ksb_open``, 26 checks with the same figures as the first
run) ended with::

  SIGNOFF OPEN ksb (not signed off): 26 passed; open: goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Both open items are the goals above. Every check of the design passed.

IR drop is 1.03% at 43.51 mW (7.18 mV, limit 2.4%), DRC and LVS pass with
no router violation on 820,927 um of wire, 27 of 30 mutants are caught (90%)
and 17 of 20 in control logic, and line and branch coverage are 100% and
99.4%. All figures of the power and IR checks rest on the abstract SRAM
model and are estimates.

The own checks ran in the same ``make signoff`` and passed, except the
three listed release-bound and squash rows: four-state reset on the RTL and
the netlist, scan shift through all nine chains of the final DEF (2,920 or
2,921 stages on ``clk``, 78 on ``reg_clk``), the density ceiling (densest
bin 89.2% at global route), the SLVT share (11.9% of 125,077 cells), the
clock tree (registers within 53.2 ps of the mean at SS, SRAM clocks up to
99.0 ps ahead by plan, slew 46.5 ps at SS), the floorplan, the frozen pins
against release 1.3, the hold cells, the hold correlation (near the flow's
worst, sign-off reads at most 1.7 ps worse at FF and 2.0 ps at SS), the clock
power by part (its parts add up to sign-off's 10.387 mW), the wake burst and
``make handoff`` with every view read back. ``make check-random-seeds``
fails 15 of 200 seeds (worst 9 cycles), ``make check-conflict-cases`` 5 of
8 (worst 51), and ``make check-squash-skewed`` gives 331 against 500, as in
release 1.3. ``make signoff`` took 18 minutes to the stop and 112 minutes
after it, on 8 cores with trial runs beside it.

Not run
-------

The flow's hold margin and port offset were judged on one release 1.3
database and one trial. Shift mode was not compared endpoint by endpoint.
The clock power parts of the trials were not measured at sign-off's
conditions, only the tree-stage estimate above.
