First whole sign-off run
========================

Run: ``signoff run signoff/ksb.toml`` on the first routed database of the
RTL at df76156 (setup +21.1 ps and hold +28.6 / +12.1 ps at SS / FF in the
layout flow's own timing, no router DRC marker). The run was stopped after
37 minutes, once every check that could show a fault of this layout had
reported, because those faults needed a new layout.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  corners      11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      5 of 5 items passed
   PASS  macros       7 of 7 items passed
   PASS  grid         7 of 7 items passed
   FAIL  lvs          6 of 7 items passed
           fail wells: 372 n-wells reach no tap (fill every row)
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 49 ports meet logic with no buffer or pad between
   FAIL  parasitics   0 of 3 items passed
           fail SS: 345 of 115517 loaded nets have no or partial parasitics: scan_en_l0_0, ...
   ERROR equiv, rtl, structure, crossings, power, ir
           yosys: Cannot add cell `\scan_en_l0_0' because a signal with the same name was already created

Timing at both corners and both modes passed on sign-off's own extraction,
and so did DRC and routing. Four faults of the layout remained:

* The scan-enable tree gave each buffer the name of its output net, which a
  netlist reader refuses, so every check that reads the final netlist
  stopped, and the nets of that tree lost their parasitics. The buffers are
  now named apart from their nets (commit b230235).
* The hard strips beside the SRAM pin edges split each channel row, so the
  fillers in the middle of those rows had no tap in their n-well. A tap now
  opens the middle part of every channel row, 744 in all (eb8f0d2).
* 49 ports met logic with no buffer. The functional ports get buffers before
  global placement and the scan ports at stitching (89a70c5).
* A second run on a layout with the first two fixes also showed the
  reserved link bits as unread inputs, which are now allowed with their
  reason, and a shift-mode crossing entry that matched nothing, which is
  dropped.

The equivalence proof of the placed netlist in CI did not start at first,
because layout repair swaps cells to RVT and the job read no RVT Liberty;
it now reads every flavour (3527d1a). With them it runs, but reaches no
verdict within 1,980 s on the df76156 netlist, where the netlist of
1d92040 was proved in 45 s. That is listed as an open item.
