Clock tree trial
================

This run built the clock trees on the repaired placement of the retimed RTL
(``placement_retimed.rst``) and repaired setup and hold at SS and FF with
placement parasitics. It decided how the two clock trees are balanced. Global
routing then ran on the result with eight threads and no overflow.

.. code-block:: text

    make -f flow/backend.mk cts FLOW_WORK=<copy of build/flow> SKIP_REPORT_METRICS=1 TNS_END_PERCENT=10
    make -f flow/backend.mk grt FLOW_WORK=<copy of build/flow> SKIP_REPORT_METRICS=1 SKIP_INCREMENTAL_REPAIR=1

The setup repair ran with ``TNS_END_PERCENT`` at 10 instead of the flow's 100,
because a run at 100 had not ended after ten minutes of repair. The tree stage
took 26 minutes, 18 of them in ``repair_timing``.

Cause and fix
-------------

The stock tree built the ``s_axi_aclk`` tree 282 ps shorter than the ``clk``
tree, because it holds 406 registers against 6,312. Paths between the two
domains, which the constraints time as synchronous, then failed by 177.9 ps
of setup and 268.2 ps of hold at SS. ``flow/post_cts.tcl`` now puts ten
BUFx8 in series at the root of ``s_axi_aclk`` after the tree is built, which
leaves ``axi_clk`` 7.2 ps short of ``clk`` at SS. The SRAM clock pins are taken
off the tree before it is built and hung on the nearest register leaf after
it, so the macros are clocked with their registers.

Results
-------

========================  ===========  ===========  ===========  ===========
Step                      Setup SS     Hold SS      Setup FF     Hold FF
========================  ===========  ===========  ===========  ===========
Stock tree                -177.9 ps    -268.2 ps    +229.1 ps    -144.4 ps
Trees balanced            -80.6 ps     -98.3 ps     +229.1 ps    -55.4 ps
After repair              0.0 ps       +13.8 ps     +215.7 ps    +9.9 ps
========================  ===========  ===========  ===========  ===========

==============  =========================  ============================  ==============
Clock           Buffers (all RVT)          Insertion at SS, min to max    Spread at SS
==============  =========================  ============================  ==============
``clk``         1,425 and 28 clock gates   481.8 to 582.7 ps              100.9 ps
``axi_clk``     129 and 25 clock gates     515.1 to 540.3 ps              25.2 ps
==============  =========================  ============================  ==============

No SLVT cell is in either tree. Setup repair changed 502 cells (481 of them
threshold swaps), and hold repair added 4,454 buffers for 1,739 endpoints, so
the cell area grew to 12,014 um2 and utilization to 61%.

Global route
------------

.. code-block:: text

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              507196        235685           46.47%             0 /  0 /  0
    M3              679202        243761           35.89%             0 /  0 /  0
    M4              522500         89511           17.13%             0 /  0 /  0
    M5              515829         47842            9.27%             0 /  0 /  0
    M6              342800         17477            5.10%             0 /  0 /  0
    M7              365162          2076            0.57%             0 /  0 /  0
    Total          2932689        636352           21.70%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 493129 um

The largest net has 6,768 pins, which is the unbuffered ``scan_en``. The
antenna step that follows global routing was still running when the record
was written (the platform has no diode cell), so timing with global-route
parasitics was not reported.

What failed or was not checked
------------------------------

The unbuffered ``scan_en`` net still shows about 83 ns of slew at the scan
enable pins, which is among 6,769 slew violations that repair has not touched
because case analysis holds the net constant in the functional mode. It must be
buffered before detailed routing. Timing with global-route parasitics,
detailed routing, the shift mode and every sign-off check were not run. The figures above rest on placement
parasitics and on SRAM views that are typical-only, derated by 10%, so they
are estimates.
