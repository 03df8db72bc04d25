Closure run 3
=============

Run closure_3 builds the frozen RTL (commit d4eb6ae) from nothing in a fresh
checkout and an empty results folder, with the flow of commit 33bc1b2 for
synthesis through the tree stage and of commit 8e879ff from global route on.
Between the two, only the ECO stage, ``flow/clock_balance.tcl`` (new
procedures that the tree stage does not call) and the flow SDC's reset-port
input delay changed. The stages ran as separate commands so that detailed
routing could start with more threads once the ECO on closure_2 was done.

.. code-block:: text

   make -f flow/flow.mk synth floorplan place place-repair cts grt NUM_CORES=7
   make -f flow/flow.mk route finish eco NUM_CORES=8

Stages
------

=====================  ========  ==============================================
Stage                  Minutes   Result
=====================  ========  ==============================================
Synthesis              7.6       74,661 cells
Floorplan              2.2       grid with the SRAM straps of closure_2
Global placement       21.5      383 registers cloned (628 clones), 16 chains
                                 stitched (423 or 424 flops on ``clk``, 404
                                 on ``axi_clk``)
Placement repair       14.4      resize 4.2 and timing repair 10.2
Clock tree, repair     34.6      setup -108.2 to -30.1 ps at SS, hold -88.6
                                 to -16.9 ps at SS and -19.9 ps at FF;
                                 AXI chain of 11 buffers of 29.4 ps
Global route, repair   40.8      0 overflow, 22.59% usage, 646 hold buffers,
                                 setup -38.9 ps at SS (TNS -0.94 ns), hold
                                 +26.6 ps at SS and +15.0 ps at FF
Detailed route         138       0 violations after 7 iterations (22,315,
                                 3,218, 2,673, 93, 6, 6, 0), 384.5 mm, 831,553
                                 vias, peak 26.2 GB
Fill, final report     9         6_final.odb, 6_final.spef; GDS merged by
                                 ``make -f flow/flow.mk gds``
=====================  ========  ==============================================

Times are wall-clock minutes at seven threads beside the ECO on closure_2 at
eight, and at eight threads from detailed routing on, beside the sign-off of
release 1.0 and the views for part of it. The worst path after global route is inside ``clk``: the loop
filter's ``decision_stage6_high_sum[14]`` into ``decision_stage7_error[14]``
(clone 3), 16 cells deep and all SLVT, so it is logic and not wire. The
same estimate was 9 ps pessimistic on data paths in closure_2 (the plan,
Correlation and margins). Closure_2 had reached global route at 0.0 ps, so
this placement came out about 39 ps worse on that stage. We did not find why
before the stop.

ECO stage
---------

The ECO stage started on the routed database and timed it with the flow's
extracted parasitics:

.. code-block:: text

   eco.tcl before slow  setup WNS    -79.6 TNS    -5293.5  hold WNS     13.3 TNS        0.0
   eco.tcl before fast  setup WNS    209.6 TNS        0.0  hold WNS     -9.7 TNS      -61.7
   eco.tcl: setup -79.6 ps into clk, 167.8 ps out of clk, chain of 11 buffers of 29.8 ps, -3
   eco.tcl: 0 port registers early and 0 late by more than 33.0 ps against the mean clk latency of 465.3 ps

The crossing into ``clk`` misses by about the same amount as in closure_2,
for the same reason (the tree stage balanced the AXI chain on estimated
clock wires), and the stage again takes three buffers out of the chain. The
reset ports now meet hold at SS inside the flow (+13.3 ps), and no port
register is more than 33 ps off the mean. The ECO's detailed routing meets
the fault described in the record of the ECO on closure_2, so it was left
running at low priority and did not finish in this session.

Sign-off of the routed database
-------------------------------

.. code-block:: text

   signoff run -j 12 signoff/lobatse_tr.toml -D results=<closure_3 base results>

The run took 31 minutes beside the ECO stage at low priority, from the
sources of commit c28de22.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 370 s
   OPEN  slack        31 of 36 items passed, 375 s
   OPEN  rtl          4 of 6 items passed, 1611 s
   FAIL  clocks       16 of 17 items passed, 1843 s
           fail pending/*: nothing fails under the pending row lobatse_tr:clocks: remove the row
   FAIL  record       16 of 17 items passed, 0 s
           fail hold_slack_ns: -0.009661, recorded as -0.066519 (within 0.0178)
   SIGNOFF FAIL lobatse_tr (not signed off): 24 passed; failed: clocks, record; open: rtl, slack, electrical

=========================  ===============================  ===============================
Figure                     Run closure_2 (release 1.0)      Run closure_3
=========================  ===============================  ===============================
Setup, ``func`` SS         -84.2 ps, 147 endpoints          -79.6 ps, 136 endpoints, TNS
                                                            -5.29 ns (crossing into
                                                            ``band_edge_stage6_low_sum``)
Hold, ``func`` FF          -20.8 ps, 23 endpoints           -9.7 ps, 18 endpoints (into
                                                            ``s_axi_rdata``)
Hold, ``shift`` SS         -66.5 ps at ``s_axi_aresetn``    +7.8 ps
Port skew, ``clk`` SS      49.4 ps (limit 44.45)            44.1 ps
Clock slew, TT             38.8 ps                          33.0 ps
Slew, SS                   333 ps on 21 scan enable pins    348 ps on 15 scan enable pins
Placed cells               86,715                           86,672
Power, IR drop             101.6 mW, 1.10%                  101.5 mW, 1.10%
Routing, DRC, LVS          pass                             pass
=========================  ===============================  ===============================

The reset ports' hold in ``shift``, repaired inside the flow now, passes,
and so do the clocks. The two FAIL lines are of the bookkeeping kind: the
pending row for the clocks is not needed on this database, and the hold
figure moved from the recorded one by more than the record's tolerance. The
setup and hold misses on the crossings and the scan enable slew remain, and
they are the ECO stage's work.


Open
----

The ECO database and its sign-off are missing, for the reason above.
This run's database is not the release database, and the recorded figures (``signoff.csv``)
was not rewritten from it. The
grid, placement and tree of this run were not compared with those of
closure_2 beyond the figures above.
