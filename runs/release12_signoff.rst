Release 1.2 sign-off
====================

``make signoff`` ran from a clean clone of commit 26a3abb with an empty
build folder: synthesis, the layout flow to GDS with its ECO stage and the
hand-off views, ``signoff run signoff/ksb.toml -j 8 --record`` and then every
own check. The command ended with this line::

  SIGNOFF PASS ksb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every check of the command that had something to judge passed, the mutants
check among them (27 of 30 drawn mutants caught, 90%, one more proved
equivalent; control logic 16 of 20). The whole run took 107 minutes on 8
threads. Of the project's own checks, the four-state reset simulation of the
RTL and the netlist, the scan shift through all nine chains, the density
check (``check-util``), the SLVT share, the clock tree at SS and FF, the
floorplan check, the wake burst (7 cycles) and ``make handoff`` with its
read-back passed. The random run over seeds 3 to 202 failed on 15 seeds,
worst 9 cycles, and the conflict cases on 5 of 8, worst 51 cycles, as listed
in ``signoff/pending``. So ``make signoff`` ended with an error, and the
block is not signed off.

.. list-table:: Main figures
   :header-rows: 1

   * - item
     - release 1.1 (eb5cba5)
     - release 1.2 (26a3abb)
   * - synthesized cells
     - 109,617
     - 108,288
   * - placed standard cells
     - 133,692 (SLVT 7.6%)
     - 131,955 (SLVT 10.7%)
   * - cell area
     - 20,220 um2
     - 20,128 um2
   * - setup, func SS
     - +8.7 ps (``rel_ready`` to ``rel_data``)
     - +25.9 ps (slot-table SRAM 3 to ``events.squash.port_op``)
   * - hold, func SS and FF
     - +38.1 ps, +14.4 ps
     - +39.4 ps, +15.1 ps
   * - setup, shift SS
     - +177.2 ps
     - +184.7 ps
   * - port registers from the mean, clk SS
     - 22.4 ps
     - 19.7 ps
   * - clock-pin slew at TT
     - 31.1 ps
     - 35.3 ps (51.3 ps at SS, at most 60)
   * - register spread, own clock check at SS
     - 39.4 ps
     - 51.0 ps (each within 55.6 ps of the mean)
   * - power, peak workload (estimate)
     - 44.14 mW
     - 43.94 mW
   * - IR drop, VDD and VSS (estimate)
     - 1.36%, 1.36%
     - 1.05%, 1.03% (at most 2.4)
   * - wire length
     - 883,011 um
     - 844,687 um
   * - global route, edges over
     - 0, with no M2 reserve
     - 0 at the first route and after repair, every layer's reserve
   * - densest 10.8 um bin at global route
     - 95.0%
     - 91.9% (at most 95)
   * - line and branch coverage
     - 99.8%, 98.9%
     - 100%, 99.4%
   * - mutants, all and control
     - 24 of 30, 15 of 20
     - 27 of 30, 16 of 20
   * - ``bench_release_latency_max``, parked
     - 8, 5
     - 8, 5
   * - random seeds 3 to 202, conflict cases
     - 18 of 200 miss (worst 9), 5 of 8 (worst 51)
     - 15 of 200 miss (worst 9), 5 of 8 (worst 51)

Setup margin
------------

The worst setup path of release 1.1 ran from the ``rel_ready`` input through
the release queue's pop and its 32-place read into ``rel_data`` (+8.7 ps at
SS). A timing report of that database with every endpoint under +45 ps
(OpenSTA on the sign-off command's own database, SPEF and constraints,
which read 12.5 ps lower than the command there) showed the next group
behind it: the ``rel_ready`` paths into the slot-free lanes
(``retire_slot``), then ``sq_valid``, ``cmpl_valid``, ``quad_valid`` and
``kill_valid`` into their link buffers and the squash unit, and slot-table
SRAM reads into the squash unit's ``port_op``.

The RTL change (commit aab02fd) writes every release into the queue, reads
the head a cycle ahead into a register, and lets ``rel_ready`` only select.
The slot of an accepted release is freed a cycle later from a copy, which
takes ``rel_ready`` off the slot-free lanes. The link buffers of the other
valid inputs were left as they are: their data registers feed the
slot-table read and write addresses, and a register or a bypass mux there
would lengthen the next worst path or add a cycle to the release path.

Three layouts of the new RTL were timed before the release, in a scratch
build of the same flow.

.. list-table:: Layouts of the release 1.2 RTL (scratch builds)
   :header-rows: 1

   * - run
     - flow setup at SS
     - sign-off setup, func SS
     - hold, FF
     - notes
   * - ECO as in release 1.1
     - +17.0 ps (``kill`` link data into slot-table SRAM 2's write address,
       through three hold buffers of 163 ps)
     - +26.5 ps (slot-table SRAM 3 read into ``events.squash.port_op``)
     - +15.1 ps
     - electrical failed: one pin at 0.330 ns against 0.32, on a net that
       the ECO's hold buffers had loaded
   * - setup repaired to 30 ps after the tree and at global route
     - -1.0 ps after the tree repair (-0.5 with no margin)
     - not timed
     -
     - global route ended one edge over after repair, so the run stopped
   * - ECO repairs setup to 30 ps and ends with the slew repair
     - +21.8 ps
     - +25.9 ps (the same SRAM 3 path)
     - +15.1 ps
     - electrical passed

The margin at the stages before routing bought nothing and cost routing, so
it was dropped. The ECO stage keeps it. The worst path that is left starts
at slot-table SRAM 3, whose clock buffer hangs in the tree under the center
tap, and ends at squash registers on the west tap. The SRAM's clock arrives
84 ps after the capturing registers' at SS with the derates (0.473 against
0.389 ns), and its read data then passes 29 cells of lookup and port
selection. The same timing of the sign-off database gives these slacks at
the four slot-table SRAMs:

.. list-table:: Worst setup slack at the slot-table SRAMs, func SS (scratch build, ECO with the margin)
   :header-rows: 1

   * - SRAM
     - into its pins
     - out of its read data
   * - 0
     - +75.8 ps
     - +35.8 ps
   * - 1
     - +74.9 ps
     - +35.0 ps
   * - 2
     - +44.1 ps
     - +27.4 ps
   * - 3
     - +51.9 ps
     - +25.9 ps

Clocking SRAMs 2 and 3 about 13 ps earlier would balance both sides above
+29 ps. The tree script feeds each SRAM's buffer from the net above its
nearest register leaf, and a feed one level higher moves it by about 30 ps,
too far for SRAM 2's address side. This was not done in the release.

The release run gave the same +25.9 ps on the same path. Hold is +15.1 ps at
FF, over the +13.5 ps that the release asked for. The release therefore
misses its setup aim of +29 ps by 3.1 ps, and the item is open.

.. list-table:: Worst setup path at func SS, before and after
   :header-rows: 1

   * - release
     - start
     - end
     - slack
   * - 1.1
     - ``rel_ready`` (input, 445 ps)
     - ``events.retire.rel_data[5]``
     - +8.7 ps
   * - 1.2
     - ``events.slot_table.g_group[3].sram.macro`` (read clock at 473 ps)
     - ``events.squash.port_op[61]`` (clock at 389 ps)
     - +25.9 ps

The worst hold path is at FF in both releases, between two registers of one
bank's pipeline (``result_word_q`` to ``written_word_q`` of bank 4 at +14.4
ps in 1.1, ``written_word_q`` bit 24 to bit 25 of bank 7, at
+15.1 ps in 1.2).

Routing reserve
---------------

Global route of the release 1.1 placement was repeated with its
reserves on every layer, before and after the repair at global route
(scratch runs of the router on the release 1.1 databases, 4 s each):

.. list-table:: Global route of the release 1.1 placement
   :header-rows: 1

   * - placement
     - reserves M2, M3, M4, M5, M6, M7
     - edges over
   * - before repair
     - 0.05, 0.05, 0, 0.10, 0, 0.10
     - 1, M2 at the south-east corner of slot-table SRAM 1 (x = 161.3 to 161.9 um, y = 27.9 to 28.5 um), reported at 13 tracks used of 13
   * - before repair
     - 0.05, 0.05, 0.05, 0.10, 0.05, 0.10
     - 3, all at the east edge of slot-table SRAM 1
   * - after repair
     - 0.05, 0.05, 0, 0.10, 0, 0.10
     - 0
   * - after repair
     - 0.05, 0.05, 0.05, 0.10, 0.05, 0.10
     - 1, at the same corner
   * - after repair
     - 0.10 on every layer
     - 2, at the same corner and the west edge of slot-table SRAM 2

The nets through the edge were the scheduler's grant-op nets between the
gaps either side of the first slot-table pair, not the key table's. The
layer reserves of the specification (section Layout) are the third row.
In the release run the first route and the route after repair both ended
with no edge over at those reserves.

Not checked here: the lock against the specification's limits (the clone
has no copy of them, as the command says), flat timing across a hierarchy,
which a flat block does not have, and antennas, for which the kit has no
rules.
