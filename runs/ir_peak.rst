IR drop at the peak workload
============================

Run: static IR analyses of the hand-off layout (RTL ca459b2, flow 1c7e10f)
at 1.0 and 1.25 times the peak workload's power, on two threads.

* Sign-off's ir check again, ``signoff run build/ir/ksb_handoff_bumps.toml
  --only ir -j 2 --out build/ir/so``. The configuration is a copy of
  ``signoff/ksb.toml`` with its ``[power]`` sources replaced by the feed
  points that the hand-off run wrote for its own die (``bump_sources.toml``
  of the grid-only stage), and it stays in the build folder. The check took 1,730 s, the gate-level
  activity run and the power analysis included.
* The grid alone (``flow/ir_grid.tcl``) on the hand-off grid, at 35.68 mW
  with each SRAM at 1.5 mW, and at 44.60 mW with each SRAM at 1.875 mW. The
  script takes both figures from ``flow/settings.tcl`` (56 mW and 1.5 mW),
  so a copy of it in the build folder read them from the environment.

The specification sets the IR limit at 3% per rail at 1.25 times the peak
workload's power. Sign-off measures the drop only at the workload's own
power, 35.68 mW in the hand-off sign-off, and has no setting for a scale.
The limit is locked there as 2.4%, since static drop is linear in current.
The hand-off needs the drop at both scales, so we measured what could be
measured and scaled the rest.

We also checked sign-off's feed points. ``signoff/ksb.toml`` holds 48
points per rail that the grid-only stage wrote for an earlier die of 349.92
x 87.48 um. On the hand-off die of 351.000 x 87.750 um the bump centers move
0.54 um east and 0.135 um north, and at four of the 14 bumps the 16 um pad
covers one M9 strap more or fewer. The hand-off die's own list has 51 VDD
points and 45 VSS points.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1730 s
           note: static, with ideal supplies: VDD at the 51 points of power.sources; VSS at the 45 points of power.sources
   drop/VDD  pass  0.98786 % (at most 2.4), 6.92 mV at clk_tap_0_buffer (70.578, 41.31)
   drop/VSS  pass  0.81214 % (at most 2.4), 5.68 mV at clkbuf_bank_sched_g_bank_2__bank_sram_macro (86.832, 59.94)

   # grid alone, 44.6 mW at 0.70 V, 14 bumps
   Load: 22.1 mW over 22983 um2 of rows, 12 SRAMs at 1.9 mW
   ## VDD
   Worstcase IR drop: 5.50e-03 V
   Percentage drop  : 0.79 %
   ## VSS
   Worstcase IR drop: 5.61e-03 V
   Percentage drop  : 0.80 %

.. list-table:: Worst static drop per rail (estimates)
   :header-rows: 1

   * - analysis
     - power
     - VDD
     - VSS
   * - hand-off sign-off, 48 + 48 points of the earlier die
     - 35.68 mW
     - 6.97 mV, 1.00%, at ``clk_tap_0_buffer``
     - 5.36 mV, 0.77%, at ``clk_tap_1_buffer``
   * - this run, 51 + 45 points of the hand-off die
     - 35.68 mW
     - 6.92 mV, 0.99%, at ``clk_tap_0_buffer``
     - 5.68 mV, 0.81%, at the clock buffer of bank 2's SRAM
   * - worse of the two, scaled by 1.25
     - 44.60 mW
     - 8.71 mV, 1.24%
     - 7.11 mV, 1.02%
   * - grid alone, uniform load (hand-off flow, plan's power)
     - 56 mW
     - 7.05 mV, 1.01%
     - 6.08 mV, 0.87%
   * - grid alone, uniform load
     - 35.68 mW
     - 4.40 mV, 0.63%, at bank 5's SRAM
     - 4.49 mV, 0.64%, at bank 0's SRAM
   * - grid alone, uniform load
     - 44.60 mW
     - 5.50 mV, 0.79%, at bank 5's SRAM
     - 5.61 mV, 0.80%, at bank 0's SRAM

The feed points move the worst drop by -0.05 mV on VDD and +0.32 mV on VSS.
The VSS rise comes with the north VSS bump at x = 125.5 um, which the
hand-off die's list feeds on two straps instead of three. Either way the
worst rail stays at 1.24% at 1.25 times peak, well under 3%. The grid-only
drop grew by exactly 1.25 between the two scales, which is what
justifies scaling the sign-off figures.

The sign-off configuration should take the hand-off die's feed points, so
that its figure belongs to the die it judges. That file is not changed here.

Not done: no sign-off analysis at 1.25 times (scaled from 1.0 times), no
dynamic drop, no current-density judgment, and no package or bump
resistance (the bumps are ideal sources). Power comes from a simulation
without cell delays and counts each SRAM at 1.5 mW, so every figure here is
an estimate.
