One-command run clean_4
=======================

Run clean_4 is ``make signoff FLOW_CORES=14 SIGNOFF_JOBS=14`` from a clean
checkout of commit f1396cf, the first routed database of the mended AXI port
that passes sign-off apart from the ``rtl`` tool fault. It ran from 15:59 to
19:40 UTC on 2026-12-22 on a machine whose build cache was empty. Commit
f1396cf carries the two flow fixes of run clean_3 (dont_touch cleared before
``global_connect``, and a 10% slew margin in the ECO's ``repair_design``) and
the corrected crossing entry.

=====================  ==============================================================
Stage                  Result
=====================  ==============================================================
Synthesis              75,130 cells
Global route           -2.29 ps at SS (TNS -13.6 ps), 0 overflow, as clean_3
Detailed route         0 violations after 6 passes (22,310, 3,223, 2,369, 103, 9, 0),
                       46 minutes, the same counts as clean_3
ECO repair             setup -63.0 to +5.5 ps at SS, hold at FF -19.6 to +11.1 ps,
                       8 slew violations repaired with 13 buffers
ECO routing            3 attempts, DRT-1231 on the SI pins of
                       ``decision_stage2_band_edge[9]`` and ``[10]`` (nets
                       ``_002043_``, ``_002045_``) as in clean_3, then 0 violations
signoff --record       SIGNOFF OPEN: 27 checks pass, ``rtl`` open
Own checks             scan shift (16 chains), cloning, SLVT, floorplan, stage balance pass
Views                  built, and six of seven read-back checks pass; ``arcs``
                       fails (see below) and passes with the corrected check
=====================  ==============================================================

.. code-block:: text

   SIGNOFF OPEN lobatse_tr (not signed off): 27 passed; open: rtl;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off figures
----------------

====================================  =============================================
Figure                                Value
====================================  =============================================
setup, ``func``, SS / TT / FF         +5.7 / +46.9 / +67.5 ps (TT and FF at ``s_axi_awready``)
hold, ``func``                        +11.6 ps at SS, +9.8 ps at TT, +5.0 ps at FF
hold, ``shift``                       +8.5 ps at SS, +4.2 ps at TT, +0.8 ps at FF
                                      (``rst_n`` into the first synchronizer stage)
``scan_en`` in ``shift``              setup +3,246.7 ps at SS, hold +17.5 ps at FF
clock slew, port skew                 38.0 ps, 40.8 ps at SS (limits 60 ps, 44.45 ps)
signal slew                           281.4 ps at most (limit 320 ps)
placed cells, utilization             84,993, 62.2%
power, static IR drop                 100.7 mW, 1.10% (7.7 mV)
router violations, DRC markers        0, 0 in the judged rules
wire length, vias                     378,712 um, 823,473
supply pins on no net                 0 (3,754 in clean_3)
rtl (tool fault)                      3,589 of 6,910 registers, 14 of 726 SRAM
                                      inputs unmatched
====================================  =============================================

``clean_4_paths.txt`` holds the worst setup path at SS and the worst hold
paths of ``func`` at FF and TT and of ``shift`` at FF, taken from the
``--record`` run's reports by ``scripts/worst_paths.sh``. ``clean_4.png`` is
the routed layout (``scripts/layout_picture.py``).

The own checks give 24 loads at most per register, 617 clones equal to their
originals, 11.71% SLVT (9,949 of 84,993 cells, none on the clock nets), and
stage balance within 3.4% of the slowest stage on the sample path and 2.8%
on the decision path.

``scan_en`` is measured by ``make scan-en-timing`` on the same database
with sign-off's parasitics. Its first run gave hold -361.5 ps, because the
script read the constraints before it marked the clocks propagated, so the
4 ns budget started from the clock source. With ``clock_tree_built`` set
first, as the views and sign-off do, setup at SS matches sign-off's own
``scan_en`` path (3,246.7 ps) and hold is +51.6 ps at SS and +17.5 ps at FF.

Views ``arcs``
--------------

The check still read the arc from ``clk`` to ``s_axi_awready`` one ``clk``
period long (1,391.6 ps flat against 488.9 ps in the view). Timing launches
that path at the ``clk`` edge at 889 ps, the one before the ``s_axi_aclk``
capture at 1,778 ps, and the check subtracted the edge at 0. It now takes the
launch offset from the path (data arrival less the path's own arrival) and
stops if the offset is not whole periods of the launch clock. Rerun on the
same views (``make -f flow/views.mk build/views/checks/arcs.ok``), it passes:
718 arcs compared, the ``awready`` arc at 490.2 ps in the view against
502.5 ps flat (allowance 27.1 ps), and the worst difference -53.3 ps on
``scan_in[2]`` within its allowance.

Not done
--------

Hold in ``shift`` at FF has 0.8 ps of margin and the functional hold at FF
5.0 ps. Release 1.2 measured a 4 to 6 ps loss in flat timing at the top, so
the chip's own hold check may find these two paths short. DRT-1231 on the
same two scan-in pins cost two extra routing attempts (about 35 minutes),
and its cause is still not known.
