Scan links stitched along the clock tree
========================================

The hand-off layout (``build/pnr``, RTL ca459b2, flow 1c7e10f) carried
12,779 hold cells, and 10,060 of them fed nothing but a scan input. We
measured why, moved the chain order to the clock tree stage and ran the
flow again on the same netlist in ``build/r9``. The placement up to
``4_detail_place`` is identical in both runs (the DEF files compare equal),
so every difference below comes from the clock tree stage onwards.

Cause
-----

The nine chains (Lough-KSB specification, section Scan and clock gating)
were stitched by location right after global placement, before any clock
tree existed. A link therefore joined whichever flop lay next, and 61% of
the flop-to-flop links joined flops on two different clock leaves. The
tree has 1,396 leaf groups for 15,604 scan flops.

We timed every SI pin at FF on ``5_1_cts.odb``, before any hold repair,
with placement parasitics. A link's own wire is short (median 0.1 ps) and
the SI hold time is about 5.5 ps, so the whole question is the clock. Two
flops on one leaf share the tree down to the leaf buffer, and CRPR gives
back a median 39.1 ps of the 5% early and late derates. Two flops on
different leaves share less of the tree, the credit drops to a median
23.6 ps, and the real arrival difference between the leaves comes on top.
The timer's skew on a link (``clk_skew`` of the path end) is a median
8.1 ps on one leaf and 21.8 ps between leaves, at most 50.1 ps.

.. list-table:: SI hold at FF before repair, target +10 ps (``5_1_cts.odb``)
   :header-rows: 1

   * - links
     - hand-off count
     - median slack
     - worst slack
     - below +10 ps
     - after re-stitch count
     - median slack
     - worst slack
     - below +10 ps
   * - one leaf
     - 6,068
     - +19.3 ps
     - +14.5 ps
     - 0
     - 14,201
     - +19.7 ps
     - +14.3 ps
     - 0
   * - two leaves
     - 9,527
     - +7.4 ps
     - -26.5 ps
     - 5,897
     - 1,394
     - +18.6 ps
     - -16.2 ps
     - 66
   * - scan input port
     - 9
     - -36.3 ps
     - -42.5 ps
     - 9
     - 9
     - +35.7 ps
     - -40.9 ps
     - 3

No link on one leaf needs a hold cell at this stage, and 62% of the links between
leaves do. The repair then spent 7,674 cells after the tree, 3,141 after
global routing and 1,976 in the ECO, most of them chains of HB1 delay cells
in front of SI pins.

Fix
---

``flow/cts.tcl`` now stitches the chains a second time once the tree is
built and the SRAM clock buffers are hung, before the stage checkpoint is
written. It walks the tree of each clock from its port through buffers and
clock gates, takes the latest branch first and the flops of a leaf nearest
first, and cuts the walk into the same number of equal chains as before
(eight on ``clk``, one on ``reg_clk``). A chain end that falls on a
synchronizer's first stage is moved off it as in the placement stitch.
Each SI moves to its new predecessor's QN net, the scan port buffers move
beside the new chain ends, and ``scan_chains.txt`` is written again. The
stage reports the links per chain in ``reports/5_1_scan_links.txt``.

The scan ports stay on the west edge, but a chain now starts and ends
wherever its part of the tree lies, so a scan port net can run most of the
strip. Their input links take about 76 ps of wire and buffers instead of
14 ps, which also clears hold on six of the nine.

Branches that arrive within 15 ps of the latest one left are taken nearest
first. A strict order by arrival gave 72.0 mm of flop-to-flop link length
against 34.6 mm for the location stitch. With the tolerance it is 48.6 mm.
Tolerances of 15, 30 and 60 ps gave the same order, and 8 ps nearly the
same, because sibling branches arrive close together. The remaining long
links (79 over 50 um) sit inside gated register groups whose leaves are
spread along the strip, such as the reorder buffer entries, because the
walk keeps a gate's leaves together.

.. code-block:: text

   chain domain flops one_leaf between_leaves later_capture
       0 clk      1940     1768            171            93
       1 clk      1941     1795            145            73
       ...
       7 clk      1941     1796            144            72
       8 reg_clk    78       69              8             3

The number of links between leaves, 1,394, is close to the floor of one
per leaf group. In 714 of them the capture flop's clock arrives later than
the launch flop's, which the tolerance allows, and 66 links still fall
below the target before repair.

Results
-------

Cells and area count every core cell as the stage summary does. Hold cells
are the cells named ``hold*`` by the repair or built on an HB master. Power
is ``report_power`` at TT on ``8_final.odb`` with the flow's own
``final_slow.spef``, the functional constraints and the default activity,
the same script on both. It is a comparison only and much higher than the
workload figure of sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - hand-off (``build/pnr``)
     - re-stitched (``build/r9``)
   * - hold cells
     - 12,779
     - 3,251
   * - of which on scan links only
     - 10,060
     - 153
   * - of which on functional paths
     - 2,576 (143 more feed both)
     - 3,098
   * - hold cells after the tree, global route, ECO
     - 7,674, 3,141, 1,976
     - 1,663, 1,593, 0
   * - cells
     - 116,847
     - 106,651
   * - cell area
     - 15,584.5 um2
     - 14,870.4 um2
   * - hold cell area
     - 840.5 um2
     - 231.0 um2
   * - power at TT, default activity
     - 139.15 mW
     - 140.61 mW
   * - of which hold cells
     - 4.06 mW
     - 1.77 mW
   * - routed wire
     - 890,713 um
     - 887,955 um
   * - inverter pairs on scan links
     - 60
     - 165
   * - flow timing at the end, setup SS
     - +15.2 ps
     - +7.9 ps
   * - flow timing at the end, hold SS and FF
     - +20.8 and +12.0 ps
     - +30.9 and +11.2 ps
   * - sign-off slack, func setup SS, TT, FF
     - +19.5, +175.2, +248.9 ps
     - +16.4, +176.4, +248.7 ps
   * - sign-off slack, func hold SS, TT, FF
     - +20.2, +16.3, +11.4 ps
     - +29.9, +17.9, +11.1 ps
   * - sign-off slack, shift setup SS
     - +280.3 ps
     - +231.0 ps

The hold cells fell by 9,528 and the cell area by 4.6%, but the power
estimate rose by 1.46 mW (1.0%). The hold cells use 2.29 mW less. The scan
flops use 1.43 mW more, 0.75 mW of it as switching on their QN nets, which
now carry the longer links. The clock cells use 0.22 mW more, and the other
logic 2.10 mW more on slightly less area. We have not traced that last
part. The setup repair chose more SLVT cells in this run (6.3% against
5.0%), which is one likely share of it.

The worst setup path at the end of the flow is functional, from the read
data of bank 6's SRAM to ``result_word_q[44]``, and carries three HB cells
that the hold repair added for shorter paths through the same pins. The
worst setup slack fell from +15.2 to +7.9 ps in the flow and from +19.5 to
+16.4 ps in sign-off. We have not shown whether the re-stitch causes this
or the repair simply landed differently.

Checks
------

``make BUILD=build/r9 flow ir_grid picture`` ran to the end in 12.5 min.
The own checks passed on the final layout.

.. code-block:: text

   PASS chain 0 (clk): 1940 stages; 13 inverter pairs on links
   ...
   PASS chain 8 (reg_clk): 78 stages
   SCAN SHIFT PASS
   clock_tree: PASS (build/r9/pnr/8_final.odb)
   PASS utilization 0.618, target 0.530 within 0.120
   PASS SLVT share 6.3% of 107183 standard cells, limit 35.0%

Sign-off ran from a copy of ``signoff/ksb.toml`` whose files point at
``build/r9`` (``signoff run build/r9/ksb_r9.toml --only
slack,electrical,clocks,constrained -j 4 --out build/r9/so``).

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1890 s
   PASS  slack        39 of 39 items passed, 1892 s

The checks clocks and constrained were still running (their audits of
the func and shift modes at SS) when this record was written, so they have
no result here.

The worst setup path at SS in both sign-off and the flow is the bank 6 SRAM
read path above. The worst hold path at FF (+11.1 ps) is functional, from
``bank_sched.g_queue[5].queue.entries[1][25]`` to ``entries[0][25]``. The
worst setup path in shift mode (+231.0 ps) goes from the register port's
``regs.access_addr[2]`` to ``regs.counters[1].count[31]``, a crossing held
by its own maximum delay, as on the hand-off layout.

Not checked
-----------

Only the sign-off checks slack, electrical, clocks and constrained were run
on ``build/r9``, and the last two had not finished. Equivalence, gate simulation, DRC, LVS, IR drop and the
workload power of sign-off were not run on the new layout, so the power
above is the estimate with default activity and no more. The floorplan
check was not run again, because the placement is unchanged. The extra
link length inside the spread gated groups was measured but not reduced.
