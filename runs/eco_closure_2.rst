ECO on run closure_2
====================

The ECO stage ran on the routed database of run closure_2 with the flow of
commit 71d1d6c (``make -f flow/flow.mk eco``, eight threads). Its repair met
every target of the flow before routing. Its detailed routing did not
converge, and the run was stopped in the router's second iteration after a
restart, so it left no routed database and no sign-off.

Edits and repair
----------------

Three new steps ran for the first time. ``repair_design`` on the extracted
wires fixed the slew that sign-off had found on the scan enable tree, the
port-register step gave the one early south pass-through register a clock
buffer of its own, and hold repair now included the reset ports, which the
flow SDC of this run timed from the clock source.

.. code-block:: text

   eco.tcl before slow  setup WNS    -84.2 TNS    -6120.2  hold WNS   -578.4 TNS    -1059.4
   eco.tcl: setup -84.2 ps into clk, 191.9 ps out of clk, chain of 11 buffers of 29.8 ps, -3
   eco.tcl: port_clock_delay_0 ahead of u_pass_through.south_stage[1]$_DFF_P_/CLK
   [INFO RSZ-0038] Inserted 9 buffers in 6 nets.
   [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
   [INFO RSZ-0032] Inserted 45 hold buffers.
   eco.tcl repaired slow  setup WNS      5.7 TNS        0.0  hold WNS     24.9 TNS        0.0
   eco.tcl repaired fast  setup WNS    206.8 TNS        0.0  hold WNS      7.8 TNS        0.0
   eco.tcl: 56 cells added, 2 resized or moved
   eco.tcl: 80 nets to route, 24 of them routed before

The 45 hold buffers all went to the two reset synchronizers' first stages.
The flow SDC gave the reset ports a minimum input delay of 0 from the clock
source, so hold asked for the whole tree latency (-578.4 ps). Sign-off counts
the shift-mode input delays from the mean register latency, where closure_2
missed by only 66.5 ps. The flow SDC now does the same (commit 8e879ff), and
at the clock tree of closure_2 the two paths then need -56.5 and -88.3 ps.

Routing
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Violations
     - Time
   * - pin access
     -
     - 8.1 min
   * - iteration 0
     - 625 (M1 spacing 117, M2 spacing 208)
     - 30.0 min
   * - iteration 1
     - 346 (M1 spacing 117, M2 spacing 206)
     - 26.3 min
   * - iteration 2
     - stopped by DRT-1231 on ``decision_stage8_integral_sum[6]/D``
     -
   * - restart: pin access
     -
     - 9.9 min
   * - restart: iteration 0
     - 971 (M1 spacing 234, M2 spacing 414)
     - 26.0 min
   * - restart: iteration 1
     - 692 (M1 spacing 234, M2 spacing 412)
     - 25.7 min

The M1 and M2 spacing violations stayed the same through every iteration and
exactly doubled when the router started again in the same session. They do
not depend on the edits. A separate session that read closure_2's routed
database, removed the fillers and ran ``detailed_route`` with no edit at all
(six threads) ended iteration 0 with the same markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 321.
   Viol/Layer          M1     M2
   Metal Spacing      116    205

So routing a routed database again in a new session finds these markers on
wires that the flow's own router had left clean, and sign-off's DRC passes
the same layout. Each iteration covered the whole die at about 26 minutes
and 28 GB. That session was stopped by its one-hour time limit in
iteration 1, before it wrote its marker report, so the shapes involved are
not known yet. The previous ECO record's stand-in blocks did not show this.

Open
----

* The ECO stage has not produced a routed database on the full block. The
  next step is a run that stops after iteration 0 and writes its markers
  (``-droute_end_iter 0``), to find the shapes involved before any change to
  the stage.
* Restarting after DRT-1231 in the same session doubles these markers and
  costs about 36 minutes of pin access and a first iteration.
* The repair figures above are from global-route estimates on the changed
  nets and extracted parasitics elsewhere. They were not checked by
  sign-off.
