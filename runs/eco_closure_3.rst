ECO on run closure_3
====================

The ECO stage ran on the routed database of run closure_3 (base variant,
flow of commit 8e879ff), with the stage of commits 417e5d4 and 5902cff
(``make -f flow/flow.mk eco-repair`` at four threads, then ``eco-route``).
Closure_3 had routed clean. Sign-off of that database before the ECO missed
setup on the crossings into ``clk`` (-79.6 ps at SS), hold at FF (-9.7 ps)
and the scan enable slew (348 ps on 15 pins).

Repair
------

The first repair of this database (the stage of commit 8e879ff, routing
stopped at the end of the last session) used every move of
``repair_timing``. It took the worst setup slack from -13.0 ps after slew
repair to -23.2 ps. Each pin swap and each buffer gives its nets estimated
wires in place of extracted ones, and on this block the estimate was off
by more than the move gained. Twenty pin swaps took the slack to -46.8 ps
on the way, and the command kept its last state.

The stage now repairs setup with threshold-voltage swaps and sizing only.
An ASAP7 cell and its LVT and SLVT variants have the same pins and differ
only in their implant layers, so a swapped cell keeps its wires and its
extracted parasitics, and the stage no longer routes its nets again. That
reached -7.0 ps. The path left was 23 SLVT cells deep and ended on an RVT
register with 43 ps of setup time (``decision_stage7_error[14]`` clone 3,
launched from ``decision_stage6_low_sum[6]``). ``repair_timing`` does not
swap the register at the end of a path, so a new step tries the faster
variants of each failing endpoint's register and keeps one only where the
endpoint's slack and the worst slack both improve.

.. code-block:: text

   eco.tcl before slow  setup WNS    -79.6 TNS    -5293.5  hold WNS     13.3 TNS        0.0
   eco.tcl before fast  setup WNS    209.6 TNS        0.0  hold WNS     -9.7 TNS      -61.7
   eco.tcl: setup -79.6 ps into clk, 167.8 ps out of clk, chain of 11 buffers of 29.8 ps, -3
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
   eco.tcl after repair_design slow  setup WNS    -13.0 TNS      -41.9  hold WNS     23.8 TNS        0.0
   [INFO RSZ-0051] Resized 17 instances: 5 up, 0 up match, 0 down, 12 VT
   eco.tcl: u_decision_path.u_loop_filter.decision_stage7_error\[14\]$_DFF_P__clone3 SDFHx3_ASAP7_75t_R to SDFHx3_ASAP7_75t_SL, slack -7.0 to 8.5 ps
   eco.tcl: 10 capture registers swapped to a faster threshold voltage
   eco.tcl repaired slow  setup WNS      5.6 TNS        0.0  hold WNS     11.6 TNS        0.0
   eco.tcl repaired fast  setup WNS    209.6 TNS        0.0  hold WNS      7.6 TNS        0.0
   eco.tcl: 3 cells added, 3 resized or moved, 20 swapped to a master with the same pins
   eco.tcl: 93 nets to route, 90 of them routed before

===========================  ==============  ================  ===============
Repair (flow timing, ps)     Setup SS        Hold FF           Nets to route
===========================  ==============  ================  ===============
before                       -79.6           -9.7              0
every move (8e879ff)         -23.2           +11.0             117
VT and size only             -7.0            +11.0             62
with capture registers       +5.6            +7.6              93
===========================  ==============  ================  ===============

The figures are the stage's own timing, extracted parasitics on unchanged
nets and estimates on the few changed ones. The ten registers went to SLVT,
which adds ten cells to the SLVT share.

Routing
-------

Detailed routing took three attempts, each a new process from
``6_0_eco.odb``, at 14 threads and with at most four passes after the first
(``-droute_end_iter 4``).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Passes
     - Violations after each pass
     - Time
   * - first, stage of 417e5d4
     - 0, stopped by DRT-1231 at ``decision_stage3_band_edge[0]/SE``;
       a second ``detailed_route`` in the same session
     - 1540, then 1176 at 60% of pass 1, stopped
     - 1 h 20 min
   * - second, ``net17679`` routed again from the start
     - 0, 1, stopped by DRT-1231 at ``integrator[19]/SE`` in pass 2
     - 1056, 357
     - 46 min
   * - third, ``net17679`` and ``net17592`` routed again
     - 0, 1, 2, 3, guide tiles
     - 1079, 357, 344, 4, 0
     - 47 min (pin access 5.2 min)

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 344.
   [INFO DRT-0195] Start 3rd optimization iteration.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.

After the first pass, 125 M1 and about 210 M2 spacing markers were those
that the router finds on the unmodified routed database in a new session
(run record ECO on run closure_2). They stayed through passes 1 and 2 and
went in pass 3, together with the real violations around the new and
rerouted nets. Earlier runs had stopped before pass 3, so the markers had
looked permanent.

Both DRT-1231 stops were on scan enable pins of scan flops, in leaf nets of
the scan enable tree (``net17679`` has 56 pins), and the first happens on
the unmodified database too: a separate session on closure_3's ``5_2_route.odb`` with no edit
stopped on the same ``decision_stage3_band_edge[0]/SE`` in its first pass,
with and without ``-no_pin_access``. The access points that the router
stored with the database are there (one preferred point on that pin), so
the cause lies in how the router treats a routed net that it rips up, and
it was not found. The stage now writes the net's name, exits, and make
starts the routing again in a new process with that net unrouted from the
start. A second ``detailed_route`` in the same session doubled the markers
on closure_2 and did so again here (1540 against 1056 after pass 0), which
is why the restart is a new process. A run of the whole stage from the
start would stop once more on the first pin before it reaches the third
attempt above, about 25 minutes more.

Sign-off
--------

``signoff run signoff/lobatse_tr.toml --record`` on the ECO's database
(``build`` of the closure_3 folder, sources of commit 8dff79b, ten jobs,
24 minutes) passed every check of the layout and its timing. It failed on
the rows of the pending list that nothing failed under any more (slack,
clocks and electrical), which then left the list, and on ``rtl``, the
fault of the tool that stays on it.

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1188 s
   PASS  drc          3 of 3 items passed, 1279 s
   FAIL  electrical   13 of 14 items passed, 304 s
           fail pending/*: nothing fails under the pending row lobatse_tr:electrical: remove the row
   FAIL  slack        36 of 37 items passed, 307 s
           fail pending/*: nothing fails under the pending row lobatse_tr:slack: remove the row
   FAIL  clocks       16 of 17 items passed, 1463 s
           fail pending/*: nothing fails under the pending row lobatse_tr:clocks: remove the row
   OPEN  rtl          4 of 6 items passed, 1469 s
           fail registers: 3529 of 6909 registers' next states differ from the RTL: ...

=====================================  ============================  ========================
Sign-off figure                        closure_3, before the ECO     eco_closure_3
=====================================  ============================  ========================
setup at SS, ``func``                  -79.6 ps, 136 endpoints       +5.2 ps
hold at FF                             -9.7 ps, 18 endpoints         +5.7 ps
hold at TT                             -2.2 ps, 1 endpoint           +6.7 ps
hold at SS, ``shift``                  +7.8 ps                       +8.4 ps
slew on scan enable pins               348 ps on 15 pins             within 320 ps
clock slew, port skew                  33.0 ps, 44.1 ps              31.8 ps, 43.8 ps
placed cells                           86,672                        86,672
router violations, DRC markers         0, 0                          0, 0
power, static IR drop                  101.5 mW, 1.10%               101.6 mW, 1.10%
=====================================  ============================  ========================

The own checks ran on the same database with the commands of ``make
routed-checks`` (stage balance with sign-off's SS parasitics): scan shift on
all 16 chains, cloning (24 loads at most, 628 clones equal to their
originals), SLVT 11.06% (9,587 of 86,672, none in the clock trees),
floorplan and pins, and stage balance (sample path within 1.3%, decision
path within 8.1%). All passed.

Open and unchecked
------------------

* The repair figures above the routing are the stage's own timing. Only
  sign-off's figures count.
* The DRT-1231 stops on scan enable pins were not explained. The restart
  in a new process works around them, at about 20 to 40 minutes each.
* The routing ran at 14 threads and the repair at four, while ``make
  signoff`` runs the flow at eight. The router was not run again at eight
  threads to see whether it gives the same result.
* The ten SLVT capture registers lower the setup time of the paths into
  them and raise the risk on hold at those registers. Hold passes at every
  corner in sign-off, but the margin at FF is only 5.7 ps.
