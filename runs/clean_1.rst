One-command run clean_1
=======================

Run clean_1 is the first ``make signoff`` in one command from a clean
checkout: commit a1105fe cloned into a new folder, ``build`` a link to an
empty folder, and

.. code-block:: text

   make signoff FLOW_CORES=14 SIGNOFF_JOBS=14

from 05:22:58 to 11:12:14 UTC on 2026-12-21, 5 hours 49 minutes in all, with nothing
run by hand in between. The scan-enable routing test (run record ECO
routing with the scan-enable nets routed again) ran beside its first stages
at eight threads, at low priority.

Commit a1105fe did not land: the machine that held it was shut down while
its hand-in was checked, and its changes came back on a new machine as
uncommitted files. Its flow change (``flow/eco_route.tcl``,
``flow/flow.mk``, ``Makefile``) is commit fec8406. Run clean_2 repeats this
run from a clean checkout of fec8406 on the new machine.

Stages
------

=====================  ========  ==============================================
Stage                  Minutes   Result
=====================  ========  ==============================================
Synthesis              8.4       74,661 cells
Floorplan              3.2
Global placement       26.2      with cloning and scan stitching
Placement repair       15.7      resize 4.0, legalization 3.7, repair 8.0
Clock tree, repair     35.7      setup -30.1 ps at SS, hold -16.9 ps at SS and
                                 -19.9 ps at FF (as closure_3)
Global route, repair   31.7      setup -38.9 ps at SS, hold +26.6 ps at SS and
                                 +15.0 ps at FF (as closure_3)
Detailed route         84.2      0 violations after 7 passes (22,315, 3,218,
                                 2,673, 93, 6, 6, 0), peak 29.1 GB
Fill, final report     9.0
ECO repair             5         setup -79.6 to +5.6 ps, hold at FF -9.7 to
                                 +7.6 ps on the flow's extracted parasitics
ECO routing            64        one attempt, 163 of 177 scan-enable nets
                                 routed again, 0 violations after four passes
                                 (4,413, 752, 521, 4, 0), no DRT-1231
ECO final report, GDS  9.5
signoff --record       25.4      SIGNOFF OPEN, only ``rtl`` open
Own checks             10        all pass
Views and read-back    21        every view, seven read-back checks pass
=====================  ========  ==============================================

Minutes are wall-clock at 14 threads (the ORFS logs' elapsed times and the
files' times for the last four steps). make exited with 0.

Repeatability
-------------

The routed database of the base variant (``5_2_route.odb``, ``6_final.odb``)
is bit for bit that of closure_3, which ran its first stages at seven
threads and its detailed routing at eight: both files have the same SHA-1
(``6_final.odb`` 4bee3f7e5a42...). The tree stage's database is the same
too. The ECO's routed database (``6_1_fill.odb``, SHA-1 680a14063054...) is
the same as that of the scan-enable routing test at eight threads. The
detailed router gave the same result at 8 and 14 threads on this block.

Sign-off
--------

``signoff run -j 14 signoff/lobatse_tr.toml --record``, the step of
``make signoff``, took 25 minutes:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 1174 s
   PASS  exceptions   3 of 3 items passed, 1519 s
   PASS  clocks       16 of 16 items passed, 1520 s
   PASS  constrained  19 of 19 items passed, 1520 s
   PASS  sdc          21 of 21 items passed, 1522 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lobatse_tr (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` fails as on eco_closure_3 (3,529 of 6,909 registers, 14 of 726
SRAM inputs), the fault of the tool on the pending list.

=====================================  ========================  ========================
Sign-off figure                        eco_closure_3             clean_1
=====================================  ========================  ========================
setup at SS / TT / FF, ``func``        +5.2 / +158.8 / +223.2    +4.7 / +158.9 / +223.3
hold at SS / TT / FF, both modes       +8.4 / +6.7 / +5.7 ps     +5.3 / +6.6 / +5.6 ps
clock slew, port skew                  31.8 ps, 43.8 ps          31.9 ps, 44.0 ps
placed cells, utilization              86,672, 62.9%             86,672, 62.9%
wire length, vias                      384,522 um, 831,646       384,491 um, 831,337
router violations, DRC markers         0, 0                      0, 0
power, static IR drop                  101.6 mW, 1.10%           101.6 mW, 1.10%
=====================================  ========================  ========================

The two databases differ only in the wires of the scan-enable nets and
what the router moved around them. Hold at SS is now the input port path
``scan_in[9]`` into ``u_pass_through.south_stage[232]`` in ``func``
(+5.3 ps). The worst paths are in ``clean_1_paths.txt``
(``scripts/worst_paths.sh``).

Own checks
----------

``make routed-checks``, the next step, passed every item on the same
database:

.. code-block:: text

   PASS  chain_coverage         6752 of 6752 scan flops on a chain
   scan_shift_tb: 488 cycles at 10.0 ns, 0 chains failed
   PASS  register_fanout        worst 24 loads (u_sample_path.u_input_window.sample_stage3_count\[4\]$_SDFF_PP0__clone1), 0 registers above 24, largest direct net 24 pins
   PASS  clone_identity         628 clones, 0 differ from their originals in function or input sources
   PASS  slvt_share             9587 SLVT of 86672 standard cells, 11.06%, at most 25% (LVT 6596, 7.61%)
   PASS  clock_slvt             clk, 1809 cells on clock nets (28 clock gates, 1781 others), 0 SLVT
   PASS  clock_slvt             s_axi_aclk, 155 cells on clock nets (25 clock gates, 130 others), 0 SLVT
   PASS  pin_sides              1055 signal pins, 0 off their interface's edge, third or layer
   PASS  scan_balance           clk chains of 423 to 424 flops
   STAGE BALANCE PASS           sample path within 1.5%, decision path within 8.4% (SS, extracted)

Views
-----

``make views``, the last step, built every view from the ECO's database at
two threads in 21 minutes, and the seven read-back checks passed: ``gds``
11 s, ``block`` 5 s, ``pg`` 20 s, ``func`` 73 s, ``shift`` 54 s, ``arcs``
236 s and ``sram`` 111 s. In the arcs check 716 arcs of 240 ports were
compared with none missing, and the worst difference was -52.6 ps (36.0 ps
without derates), within the allowance. The ``sram`` check gives setup into
the SRAMs +40.9 ps, hold into them 86.8 ps, setup from them 7.1 ps and hold
from them 177.6 ps at SS, estimates on the typical SRAM model. Without the
clock port drivers, as the timing views are written, setup into the SRAMs
is -26.9 ps (integration notes, Open items).

``signoff run -j 10 signoff/lobatse_tr.toml --release`` on the same
checkout and database, started beside the own checks and the views, gave
SIGNOFF FAIL with 28 checks passing (``record`` among them, 17 of 17
figures within 2% of ``runs/signoff.csv``) and ``rtl`` alone failing
(run record Release 1.2).
