One-command run clean_3
=======================

Run clean_3 is ``make signoff FLOW_CORES=14 SIGNOFF_JOBS=14`` from a clean
checkout of commit 5c1da6b, the first layout of the mended AXI port to reach
a routed database. It ran from 06:50 to about 10:00 UTC on 2026-12-22.

=====================  ==============================================================
Stage                  Result
=====================  ==============================================================
Synthesis              75,130 cells
Global route           -2.29 ps at SS (TNS -13.6 ps), 0 overflow, as run 31ca687
Detailed route         0 violations after 6 passes (22,310, 3,223, 2,369, 103, 9, 0),
                       about 30 minutes
ECO repair             setup -63.0 to +5.5 ps at SS, hold at FF -19.6 to +11.1 ps,
                       AXI delay chain 3 buffers shorter, 5 cells added
ECO routing            3 attempts, DRT-1231 on the SI pins of
                       ``decision_stage2_band_edge[9]`` and ``[10]`` (nets
                       ``_002043_``, ``_002045_``), then 0 violations
signoff --record       SIGNOFF FAIL: crossings, grid, ir, electrical fail, rtl open
Views                  the ``pg`` and ``arcs`` read-back checks fail
=====================  ==============================================================

Sign-off figures: setup +2.9 ps, hold +1.2 ps, 100.75 mW, 378,720 um of
wire, 23 checks pass.

Failures and their causes
-------------------------

* ``grid`` and ``ir``: 3,754 supply pins of 1,877 clock-tree cells are on
  no net. Commit 31ca687 marks the tree's cells dont_touch before the
  post-tree repair, and ``global_connect`` passes over dont_touch cells
  without a message. The ``pg`` check of the views fails the same way.
  ``flow/eco_route.tcl`` now clears dont_touch on every cell before fill and
  ``global_connect``. Not yet run.
* ``crossings``: the new entry for ``s_axi_aresetn`` named ``bvalid*`` and
  ``rvalid*``, but the registers are ``s_axi_bvalid`` and ``s_axi_rvalid``,
  so the reset entry took them and failed them as synchronizers. With the
  names corrected, ``signoff run --only crossings`` on the same database
  passes (6 of 6 items).
* ``electrical``: six SE pins of the interpolator's ``sample_stage4_mu``
  clones reach 323.1 ps of slew against 320 ps, after the ECO routed the
  scan-enable nets again from their guides. The ECO's ``repair_design``
  now runs with a slew margin of 10% in place of 3%. Not yet run.
* Views ``arcs``: the new arc from ``clk`` to ``s_axi_awready`` (through the
  main reset look-ahead) reads 488.9 ps in the view against 1,391.6 ps in
  the flat session, 902.8 ps apart, about one ``clk`` period. The check
  does not yet allow for an output timed against ``axi_clk`` and launched
  by ``clk``. Not yet diagnosed further.

Not done
--------

The ECO was not run again with the two flow fixes, so there is no routed
database of the mended RTL that passes sign-off. ``make scan-en-timing``
(new) was not run, so ``scan_en`` has no routed figure yet. The worst
paths and the layout picture of this run were not committed.
