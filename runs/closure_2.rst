Closure run 2
=============

Run closure_2 continues run closure_1 from its clock-tree database with the
grid of commit b56acd7, which adds seven M5 straps per net over each SRAM to
the denser M7 to M9 mesh. The grid estimate on closure_1's clock tree
(``ir_estimate.rst``) gave 2.45% on VDD at ``u_sram_y`` for the grid without
those straps, with each SRAM at the 9.4 mW that sign-off counts, and 1.04%
with them. Placement does not change with straps over the macros, so the
grid was built again on the tree stage's database instead of placing the
block again.

.. code-block:: text

    cp -a <closure_1 flow folder> <closure_2 flow folder>      (results through 4_cts)
    make -f flow/flow.mk regrid FLOW_WORK=<closure_2 flow folder> NUM_CORES=10
    make -f flow/flow.mk grt route finish gds FLOW_WORK=<closure_2 flow folder> NUM_CORES=10
    (flow of commit 9905128)

A build from a clean checkout makes the same grid in the floorplan stage, so
its placement can differ slightly from this run's.

Stages
------

=====================  ========  ==============================================
Stage                  Minutes   Result
=====================  ========  ==============================================
Regrid                 1         5 SRAM grids, check_placement clean
Global route, repair   22        0 overflow, 22.75% usage, setup -16.5 ps SS
                                 (TNS -0.83 ns, 1,119 endpoints before repair,
                                 the worst 10% repaired), hold +30.1 SS and
                                 +20.0 FF, 63% utilization
Detailed route         122       0 violations after 7 iterations (22,643,
                                 3,193, 2,451, 94, 3, 3, 0), 385.5 mm, 833,705
                                 vias, peak 27.3 GB
Fill, final report     10        6_final.odb, 6_final.spef, 6_final.gds
=====================  ========  ==============================================

Times are wall-clock minutes at ten threads. Pin access took 6 minutes, and
the router peaked at 27 GB.

Sign-off of the routed database
-------------------------------

.. code-block:: text

    signoff run signoff/lobatse_tr.toml -j 8 --record -D results=<closure_2 base results>

The run took 28 minutes beside the ECO stage. It passes 22 checks: lock,
design, size, structure, bench, coverage, mutants, equivalence, gate
simulation, placement, macros, grid, routing (0 violations), DRC (0
markers), LVS as ``signoff`` runs it on ASAP7, parasitics, corners, power
(101.6 mW), the SDC checks, and IR drop, crossings and clock slew, which
run full_pass missed.

=========================  =========================  ===============================
Figure                     Run full_pass              Run closure_2, before the ECO
=========================  =========================  ===============================
Setup, ``func`` SS         -77.3 ps, 145 ends         -84.2 ps, 147 ends, TNS -6.12 ns
Hold, ``func`` FF          -24.4 ps                   -20.8 ps, 23 ends
Hold, ``shift`` SS         -76.2 ps (``rst_n``)       -66.5 ps (``s_axi_aresetn``)
Clock slew                 98.7 ps at TT              38.8 ps
Port skew, SS              81.1 ps                    49.4 ps (limit 44.45), one
                                                      of 929 port registers
Static IR drop             3.45% VDD                  1.10% (7.7 mV)
Crossings                  stage 1 fed ``in_ready``   pass
Scan input buffers         4 missing                  pass
Slew                       pass                       21 scan enable pins of clones
                                                      over 320 ps at SS (333 worst)
RTL comparison             398 without partner        3,508 next states differ
Power                      99.7 mW                    101.6 mW
Placed cells               81,476                     86,715 (cell area 11,086 um2,
                                                      63.0%)
=========================  =========================  ===============================

The setup miss is the crossing from ``axi_clk`` into ``clk`` again
(``g_weight[8]`` into ``band_edge_stage6_low_sum[15]``), and the hold misses
at FF are the reverse crossing (``integrator`` into ``s_axi_rdata``). With
extracted wires the ``clk`` registers sit at 449.3 ps at SS and the AXI
registers at 547.7 ps, 98 ps later, while the tree stage had balanced them
on estimated wires. The measurement behind this is in the plan (section
Correlation and margins).

The hold miss in ``shift`` moved from ``rst_n`` to ``s_axi_aresetn``. The
functional constraints give the reset ports no input delay, so the flow never
timed hold from them. The flow's SDC now sets a minimum input delay of zero
on both reset ports (commit after this run), which the next layout will
repair.

The RTL comparison passed on this run's floorplan database (before cloning)
and fails on the routed one. Its points list names 1,228 registers "only in
the final netlist", all of them clones (``..._clone1``), and 3,277 RTL
registers unmatched, while equivalence with the synthesized netlist passes.
We have not found whether the clone names or the checker keep it from pairing
the clones, so the row stays open.

ECO stage
---------

.. code-block:: text

    make -f flow/flow.mk eco FLOW_WORK=<closure_2 flow folder> NUM_CORES=6   (commit 1118ede)

Two attempts stopped early and were restarted. In the first, the walk along
the AXI delay chain never ended, because a chain net lists its own driver
among its pins (the walk now follows input pins only). In the second, the
crossing slack came from ``get_property``, which gives user units (ps), and
was mixed with times in seconds, so the stage took ten of the eleven chain
buffers out. Both attempts were stopped before routing. The third ran:

.. code-block:: text

    eco.tcl before slow  setup WNS    -84.2 TNS    -6120.2  hold WNS     -8.3 TNS      -22.8
    eco.tcl before fast  setup WNS    206.8 TNS        0.0  hold WNS    -20.8 TNS     -193.5
    eco.tcl: 86774 nets with guides in the database, 86774 in route.guide
    eco.tcl: setup -84.2 ps into clk, 191.9 ps out of clk, chain of 11 buffers of 29.8 ps, -3
    eco.tcl repaired slow  setup WNS      5.7 TNS        0.0  hold WNS     24.9 TNS        0.0
    eco.tcl repaired fast  setup WNS    206.8 TNS        0.0  hold WNS     13.6 TNS        0.0
    eco.tcl: 1 cells added, 2 resized or moved
    eco.tcl: 14 nets to route, 13 of them routed before

Taking three buffers out of the chain moved the AXI registers 89 ps earlier,
which cleared the crossings both ways. Setup repair then resized two cells,
and hold needed nothing at a 5 ps margin. One input port that met a cell
other than a buffer got a port buffer. The slack after repair is estimated on
the 14 changed nets and extracted on all others.

The router kept every other net's wires. Pin access took 12.5 minutes at six
threads, and the first pass over the whole block (about 45 minutes) ended
with 385 violations, against 22,643 after the first pass of the full route
and 818,905 at 30% of the first pass of the old stage. The second iteration
was running when this session stopped, so the stage's routing, final report,
GDS and sign-off are not done, and convergence is not yet shown. The shift hold from ``s_axi_aresetn`` and the scan enable slew are
not repaired by this stage, because its SDC did not yet time the reset ports
and it runs no slew repair.

Excerpts
--------

``closure_2_paths.txt`` holds the worst setup path at SS and the worst hold
path at FF of the base database as ``signoff`` reported them, and
``closure_2_correlation.txt`` the estimate against the extraction by path
class. ``routed.png`` is the layout of the base database.
