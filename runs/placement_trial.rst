Placement trial
===============

This is the first run of the ORFS flow on the full RTL, through detailed
placement, with scan swapped in and stitched and the high-fanout registers
cloned. It fixed the outline and checked the hooks at size. The RTL was still
changing during the run, so the netlist is the one synthesized from the
sources as they stood when the floorplan stage started.

Commands, from the project's root, one at a time with four threads:

.. code-block:: text

    make -f flow/flow.mk synth           #  8 min
    make -f flow/flow.mk floorplan       # 16 min, 8 of them in a new synthesis
    make -f flow/flow.mk place           # 20 min
    openroad -exit -no_init scripts/check_floorplan.tcl
    signoff run signoff/lobatse_tr.toml --early build/flow/results/asap7/lobatse_tr/base/3_3_place_gp.odb

Synthesis
---------

Synthesis gave 76,990 cells and 9,741 um2 of standard cells at
``BE_WIDTH`` = 8, against about 62,000 cells in the plan. Cells are counted by
unit in the synthesized database. Registers and named cells go by their
hierarchy, and every other cell goes with the cell that it drives.

==================================  ======  =========
Unit                                Cells   Area um2
==================================  ======  =========
Interpolator                        28,428  3,811.7
Band-edge detector                  16,751  2,081.6
Mueller-Muller detector             12,229  1,482.5
Sample window (2 SRAMs in area)      8,489  1,427.6
Loop filter                          6,023    749.4
Registers                            2,213    290.2
Phase accumulator                    1,201    141.5
Pass-through                           768    160.5
History (3 SRAMs in area)              439    898.8
Top level and synchronizers            367     17.7
==================================  ======  =========

The Mueller-Muller detector (12,229 against 3,000 planned), the loop filter
(6,023 against 3,500) and the interpolator (28,428 against 24,000) account
for most of the excess. 16% of the synthesized cells are SLVT and 2% LVT.

Floorplan
---------

The outline was sized from a first synthesis of 9,801 um2, as the comment in
``flow/config.mk`` derives. The die is 181.008 x 120.690 um with the core
2.16 um inside it, and the netlist above starts at 53.8%. The five macros
sit as the plan draws them:

.. code-block:: text

    floorplan: u_sample_path.u_input_window.u_sram_x.u_macro    MY  at (2.160, 2.160)-(10.520, 30.160)
    floorplan: u_sample_path.u_input_window.u_sram_y.u_macro    MY  at (2.160, 90.528)-(10.520, 118.528)
    floorplan: u_decision_path.u_history.u_history_x.u_macro    R0  at (155.034, 84.912)-(163.394, 118.512)
    floorplan: u_decision_path.u_history.u_history_y.u_macro    R0  at (155.034, 2.160)-(163.394, 35.760)
    floorplan: u_decision_path.u_history.u_history_band_edge.u_macro R0  at (134.676, 2.160)-(143.036, 35.760)
    scan_swap: 6359 flops swapped to SDFHx1, 0 with an output inverter, 4 synchronizer flops kept

The north macros stand 0.2 um below the core edge, because ``place_macro``
keeps their M4 pins on track. The floorplan stage's own repair brought the
wire-load slack from -99 ps to -45 ps.

Placement
---------

.. code-block:: text

    pins: 512 pass-through pins on M7 from x = 66.064 to 115.024 um, 0.192 um apart
    clone: 342 registers above 24 loads (worst 383), 1610 buffers taken out, 598 clones added and legalized
    scan_stitch: 6957 flops in 16 chains, clk chains of 436 to 437, axi chain of 404, 13 end inverters

Most clones are of the per-sample phases (``sample_stage4_mu``,
``sample_stage5_mu`` and the phase ``carry``), the band-edge differences and
the Mueller-Muller decisions and symbols. ``scripts/check_floorplan.tcl``
passes every item on the globally placed database.

Timing after detailed placement was taken at SS with the functional SDC
(scan flops, 5% derates, 27 ps uncertainty), ideal clocks and placement
parasitics:

==============================  ==================
Figure                          After placement
==============================  ==================
Cells (taps and fill aside)     87,458
Utilization (cells and macros)  61.2%
SLVT share                      11.4%
LVT share                       17.8%
Setup WNS                       -261.6 ps
Setup TNS                       -116.9 ns
Failing endpoints               1,379
Hold WNS                        +4.5 ps
==============================  ==================

The worst path runs from
``u_mueller_muller.decision_stage2_decision[0][2]`` to
``u_mueller_muller.decision_stage3_timing_real[0][14]``. Its SDFHx1 drives 20
loads with a 317 ps slew and takes 214 ps from clock to output, and the
product and sum after it take another 870 ps. The phase accumulator's
``carry`` to its clones comes next at -257 ps. Setup repair could not size
the scan flops in this run, because the platform's list of cells to avoid
names ``SDF*``. The flow now leaves that entry out.

What failed or went unchecked
-----------------------------

* The early sign-off run passes lock, placement, constrained and
  exceptions. Its ``sdc`` check fails on ``scan_in`` and ``scan_out`` in the
  ``func`` mode, where the SDC gives them a delay but no ``[[timing.port]]``
  entry gives them a budget. Without the delay, ``constrained`` fails instead.
* The placed cell count is 87,458 against the planned 50,000, so ``BE_WIDTH``
  and the Mueller-Muller and loop-filter sizes need review.
* A setup repair on the placed database (``make -f flow/flow.mk
  place-repair``, with the scan flops free to be sized) had not finished its
  first ten moves after 24 minutes and was stopped, so the slack that repair
  recovers at placement is not known.
* No clock tree, hold repair or routing was run, so the final SLVT share, hold
  and the SRAM clocking are not yet known.
