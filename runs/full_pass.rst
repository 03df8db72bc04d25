First full pass
===============

This run took the full-size RTL (commit dc94742, ``BE_WIDTH`` = 4) from
synthesis to GDS with the committed flow, and put the routed database through
the whole ``signoff`` run. It decided the ECO stage and the RTL change to the
main reset synchronizer.

.. code-block:: text

    make -f flow/flow.mk layout NUM_CORES=8        (flow of commit e62e226)
    signoff run -j 10 signoff/lobatse_tr.toml --record

The flow's SDC now leaves ``scan_en`` free, so repair buffered the scan
enable (6,768 pins, a single net in the clock-tree trial) and repaired hold on
the shift paths at both corners.

Stages
------

=====================  ========  ==============================================
Stage                  Minutes   Result
=====================  ========  ==============================================
Synthesis              9         75,253 cells, 10,728 um2 with macros
Floorplan              2         54.05% start, 6,124 flops swapped to SDFHx1
Global placement       20        620 clones for 384 registers, 16 chains
Placement, repair      7         setup -133.5 to +0.6 ps at SS, 114 hold buffers
Clock tree, repair     19        setup +0.3 ps SS, hold +15.3 SS and +8.8 FF,
                                 4,843 hold buffers
Global route, repair   23        0 overflow, 22.0% usage, setup 0.0 ps SS,
                                 hold +10.7 SS and +10.0 FF
Detailed route         118       0 violations after 6 iterations (22,457 after
                                 the first), 377 mm, 810,771 vias
Fill, final report     9         6_final.odb, 6_final.gds
=====================  ========  ==============================================

Times are wall-clock minutes at eight threads. Slack up to global route uses
estimated parasitics and the flow's two corners in one session.

Sign-off
--------

The routed block passes placement, macros, grid, routing (0 router
violations, no opens or shorts), DRC (0 markers in the judged rules on the
44 windows that the deck ran on), LVS as ``signoff`` runs it on ASAP7,
parasitics, corners, equivalence with the synthesized netlist, the SDC
checks, mutants, coverage and the bench. These misses remained:

============================  ==========================================================
Check                         Figure and cause
============================  ==========================================================
Setup, ``func`` at SS         -77.3 ps, 145 endpoints, TNS -4.96 ns. The worst paths
                              cross from ``axi_clk`` into gated ``clk`` branches, for
                              example ``g_weight[0]`` into ``band_edge_stage6``, whose
                              branch sits 130 ps before the AXI register's.
Hold, ``func``                -24.4 ps at FF, -19.0 at TT, -4.1 at SS, on the reverse
                              crossing (``integrator`` into ``s_axi_rdata``).
Hold, ``shift``               -76.2 ps at SS from ``rst_n`` into the first synchronizer
                              stage, which the flow's SDC had excepted from hold.
Clock slew and port skew      98.7 ps slew at TT against 60 on the leaf that also
                              carries an SRAM's clock pins 27 um away, and port
                              registers up to 81 ps after the mean against 44.5.
Port buffers                  ``scan_in[10]`` to ``scan_in[13]`` met a flop with no
                              buffer between.
Crossings                     The first stage of the ``rst_n`` synchronizer also fed
                              ``in_ready`` (the look-ahead of the main reset).
RTL against the netlist       398 registers of the RTL found no partner, because
                              synthesis names a register that drives a module output
                              after that output (``u_sample_path.slip[0]``), and 3,575
                              next states then differ. Equivalence with the synthesized
                              netlist passes.
============================  ==========================================================

Gate simulation, power and IR drop did not give a valid result in that run.
The testbench vectors were regenerated for the new main reset while the run
was going, so the gate-level runs and the power workload compared the old
netlist with new vectors and failed at the first reset (``in_ready`` at cycle
9). These three checks were run again on the same database from a clean
checkout of commit 77b30da, whose RTL and vectors match the layout, with the
two ``[[allow]]`` entries of commit 90a97ca added to its configuration:

.. code-block:: text

    signoff run -j 6 signoff/lobatse_tr.toml --only gatesim,power,ir -D results=<base results>

Gate simulation then passed every run on the synthesized and the final
netlist from all start states, and power came to 99.7 mW with the workload.
Static IR drop missed its limit:

.. code-block:: text

    fail drop/VDD: 3.4539 % (at most 2), 24.2 mV at u_sample_path.u_input_window.u_sram_y.u_macro (6.34, 102.288)
    fail drop/VSS: 3.3393 % (at most 2), 23.4 mV at clkbuf_leaf_48_clk_regs (163.458, 98.28)
    note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 11 pin shapes on M9

The grid feeds the block over eleven M9 straps per rail, 16.2 um apart, and
the worst drop sits at the west SRAM and at a clock leaf in the east, far
from the M7 straps (21.6 um pitch). The grid needs denser upper straps or
more feed points, which was not tried in this session.

Fixes
-----

The ECO stage (``flow/eco.tcl``) answers the timing, clock and port-buffer
misses on the routed database, and is recorded in ``eco.rst``. The crossing
is fixed in the RTL with a third stage on the main reset synchronizer, so the
look-ahead for ``in_ready`` now comes from the second stage. That change, and
the register names for the RTL check (Yosys ``rename -wire`` on the flops
before ``dfflibmap``), need a new synthesis, which this run did not make.

Placement repair ran without the flow's dont-use list and placed 114
``HB4xp67`` delay cells, which the platform bars, on SRAM inputs. They routed
clean, and the own checks now trace through them.
