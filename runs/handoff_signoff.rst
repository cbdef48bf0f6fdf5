Whole sign-off of the hand-off layout
=====================================

Run: ``signoff run signoff/ksb.toml -j 8 --record`` on the hand-off layout
(RTL ca459b2, flow 1c7e10f, *Placed timing of the restructured RTL*), both
modes (func, shift) at SS, TT and FF. It took 7,493 s, most of it in the
constraint audits (constrained, clocks, exceptions, sdc). Its figures are in
``runs/signoff.csv``, which the command wrote.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  crossings    5 of 5 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  routing      5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          23 of 23 items passed
   PASS  goals        5 of 5 items passed
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ksb: 28 passed

Main figures of the run:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - worst setup, func SS / TT / FF
     - +19.5 / +175.2 / +248.9 ps (quad_valid to intake.head_q at SS)
   * - worst hold, func SS / TT / FF
     - +20.2 / +16.3 / +11.4 ps (scan links)
   * - worst setup, shift SS
     - +280.3 ps
   * - clock arrival at the registers, func SS
     - mean 453.1 ps, skew 56.2 ps; port registers within 18.0 ps of the
       mean (at most 55.6); clock-pin slew 32.2 ps at TT
   * - power on ``+test=peak_workload`` (TT)
     - 35.68 mW, of which SRAMs 18.02 mW, clock 5.52 mW, leakage 0.16 mW
   * - static IR drop
     - VDD 1.00% (6.97 mV at clk_tap_0_buffer), VSS 0.77% (5.36 mV)
   * - mutants
     - 26 of 30 caught (86.7%, at least 85%), control set 20 of 20
   * - coverage
     - lines 99.9% (1,276 of 1,277), branches 98.6% (476 of 483)
   * - placed cells, utilization
     - 117,379 cells with taps, 64.2% of the core
   * - wire length, vias
     - 891,933 um, 1,305,626
   * - router violations, judged DRC markers
     - 0, 0 (89,566 markers in the 15 rules that stock blocks break too are
       not judged; the deck ran on a sample of the die's windows)

What it leaves out, from its own notes: the SRAMs are black boxes with
typical timing views, taken as their LEF pins in DRC and LVS; the kit has no
LVS deck, so metal and vias were traced to the cells' pins; activity comes
from a run without cell delays, so glitch power is left out; power and IR
drop rest on the SRAM model and are estimates.
