ECO 1
=====

ECO 1 is the first change to the released block. It starts from the routed
release 1.2 database as ``make flow`` rebuilds it at commit 2cfdd0e, and it
is one stage, ``make eco1`` (``eco/eco1.tcl``), that writes its own final
database, DEF, netlist, parasitics and GDS into ``build/eco1``. Release 1.3
is that database.

``make signoff`` ran from a clean clone of commit 2cfdd0e with an empty
build folder and took 118 minutes. It rebuilt synthesis and the release 1.2
database, whose DEF came out byte for byte the one of the release 1.2 run,
ran the ECO stage, and started the two sign-off runs side by side, as that
commit's Makefile did. The ``ksb`` run ended with::

  SIGNOFF PASS ksb: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The ``ksb_eco1`` run did not survive beside it. The main process of each
run holds 9 to 11 GB, and the kernel's out-of-memory killer stopped the
``ksb_eco1`` run three minutes in, while a trial run of the same
configuration was still going on the machine, and again when it was
started by hand beside the ``ksb`` run. It was then run alone in the same
build, with the same command and ``-j 8``, once the ``ksb`` run had ended,
and that run gives the ``ksb_eco1`` figures below. It ended with::

  SIGNOFF PASS ksb_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Commit f83b968 makes ``make signoff`` run the two configurations one after
the other. ``make handoff`` inside the run failed its read-back, because it
read the timing reports of the ``ksb_eco1`` run while that run was writing
them; it passed when run again after that run (see Hand-off).

What the ECO changed
--------------------

In release 1.2 the worst setup path ran from slot-table SRAM 3's read data
into ``events.squash.port_op`` (+25.9 ps at SS), because the SRAM's clock
arrived 84 ps after the capturing register's, while the SRAM's address side
had +51.7 ps. SRAM 2 was much the same (+27.3 ps read, +44.1 ps address).
The ECO upsizes the two buffers above each of these SRAMs' clock pins and
leaves every other cell alone:

.. list-table:: Cells changed (``9_eco1`` stage log)
   :header-rows: 1

   * - cell
     - release 1.2
     - ECO 1
     - moved (x plus y)
   * - ``clkbuf_leaf_228_clk_tap_2`` (leaf above SRAM 3)
     - BUFx6f
     - BUFx12f
     - 3.7 um
   * - ``clkbuf_events_slot_table_g_group_3__sram_macro``
     - BUFx12f
     - BUFx16f
     - no
   * - ``clkbuf_leaf_229_clk_tap_2`` (leaf above SRAM 2)
     - BUFx6f
     - BUFx12f
     - 1.5 um
   * - ``clkbuf_events_slot_table_g_group_2__sram_macro``
     - BUFx12f
     - BUFx16f
     - 3.7 um

The stage removes the fillers, legalizes the resized cells with every other
cell locked, destroys the wires of the six nets on their pins, routes them
incrementally, and fills again. The router reported no violation and the
wiring check no fault. The sizes were chosen on the release 1.2 database
with that run's parasitics (*Lough-KSB specification*, section ECO 1).

The frozen check of ``ksb_eco1`` compares the ECO's DEF with the release 1.2
DEF:

.. list-table:: Frozen check (release 1.3 sign-off of ``ksb_eco1``)
   :header-rows: 1

   * - figure
     - value
   * - cells_added
     - 0
   * - cells_removed
     - 0
   * - cells_resized
     - 4
   * - cells_moved
     - 3 (the three excepted buffers)
   * - nets_rerouted
     - 6

Pins, pin order, outline and logic are unchanged, and placement is
unchanged but for the three buffers that the configuration excepts by name.

Timing before and after
-----------------------

.. list-table:: Slot-table SRAM 2 and 3 at SS, OpenSTA in a layout session with the sign-off command's SPEF of each run (ps)
   :header-rows: 1

   * - SRAM
     - clock at the pin, 1.2 / 1.3
     - read data, 1.2 / 1.3
     - address and write data, 1.2 / 1.3
   * - 2
     - 477.2 / 471.3
     - +27.3 / +33.2
     - +44.1 / +39.6
   * - 3
     - 473.1 / 465.4
     - +25.8 / +33.5
     - +51.7 / +45.3

The SRAM reads now sit at +33 ps. The worst setup path is elsewhere:

.. list-table:: Worst paths, sign-off (release 1.2 run and release 1.3 run)
   :header-rows: 1

   * - check
     - release 1.2
     - release 1.3 (ECO 1)
   * - setup, func SS
     - +25.9 ps, SRAM 3 (clock 473.1 ps) to ``events.squash.port_op[61]``
       (clock 388.8 ps)
     - +30.2 ps, ``sq_data[27]`` to
       ``events.squash.g_query[3].g_lane[2].slot[7]``
   * - setup, shift SS
     - +184.7 ps, ``regs.access_addr[5]`` to ``regs.counters[1].count[31]``
     - +184.7 ps, the same path
   * - hold, func SS
     - +39.4 ps, ``events.retire.key_table.woken[196]`` to
       ``g_entry[86].key[4]``
     - +39.4 ps, the same path
   * - hold, func FF
     - +15.1 ps, ``bank_sched.g_bank[7].bank.written_word_q[24]`` to
       ``written_word_q[25]``; next +15.5 ps,
       ``events.slot_table.held_record[192]`` into SRAM 3
     - +15.1 ps, the same path; SRAM 3's input no longer among the worst

The new worst path is an input port. Its budget of 555 ps counts from the
clock arrival of the register nearest the mean arrival, which sign-off
picks for itself. The ECO moved the clocks under the two leaf buffers
about 3 ps earlier, and that choice went from ``events.retire.hold[19]`` (447.6 ps late at SS) to
``regs.counters[4].count[8]`` (450.7 ps), and the same path went from
+33.3 to +30.2 ps (sign-off's timing script of each run with a report of
that port added). The path holds four hold delay cells (360 ps), which the
FF corner needs. It meets the +29 ps target, so it was left alone.

Main figures
------------

.. list-table:: Main figures (release 1.2 sign-off at 26a3abb; ``ksb_eco1`` of the release 1.3 run)
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3 (ECO 1)
   * - verdict of the command
     - PASS, 27 passed
     - PASS, 28 passed (frozen among them)
   * - placed standard cells
     - 131,955 (SLVT 10.7%)
     - 131,955 (SLVT 10.7%)
   * - cell area
     - 20,128.3 um2
     - 20,128.7 um2
   * - setup, func SS
     - +25.9 ps
     - +30.2 ps (goal at least +29)
   * - setup, shift SS
     - +184.7 ps
     - +184.7 ps
   * - hold, func SS and FF
     - +39.4 ps, +15.1 ps
     - +39.4 ps, +15.1 ps (goal at least +13.5)
   * - port registers from the mean, clk SS
     - 19.7 ps
     - 19.7 ps
   * - clock-pin slew at TT
     - 35.3 ps
     - 35.3 ps (goal at most 60)
   * - own clock check at SS, register spread
     - 51.0 ps
     - 51.0 ps (each within 55.6 ps of the mean)
   * - power, peak workload (estimate)
     - 43.94 mW
     - 43.95 mW (clock tree 10.55 mW, from 10.54)
   * - IR drop, VDD and VSS (estimate)
     - 1.05%, 1.03%
     - 1.05%, 1.03% (at most 2.4)
   * - wire length, vias
     - 844,687 um, 1,399,091
     - 844,688 um, 1,399,109
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - mutants, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 17 of 20 (the same at the ``ksb`` level of this run)
   * - random seeds 3 to 202, conflict cases, skewed squash
     - 15 of 200 miss (worst 9), 5 of 8 (worst 51), not checked
     - 15 of 200 miss (worst 9), 5 of 8 (worst 51), 331 per 1000 cycles

The own checks of the run passed on both databases except the three that
``signoff/pending`` lists: the four-state simulations of the RTL and the
synthesized netlist, the scan shift through all nine chains on each final
DEF, the density ceiling at global route (91.9%), the SLVT share on each
(10.7%), the clock tree check at SS and FF on each, the floorplan check and
the wake burst (7 cycles).

Hand-off
--------

``make handoff`` writes its views from the ECO's database. Run again after
the ``ksb_eco1`` sign-off (51 s, the views were already built), its
read-back passed: the GDS, LEF and both Liberty views carry all 343 ports,
the Liberty model matches sign-off within 2.6 ps at the two ports it
compares (``sq_data[27]`` and ``reg_rdata[0]``), and the netlist with its
SPEF within 3.1 ps.

Not checked here: the lock against the specification's limits (the clone
has no copy of them, as the command says), flat timing across a hierarchy,
which a flat block does not have, and antennas, for which the kit has no
rules.
