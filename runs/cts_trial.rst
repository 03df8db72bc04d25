Clock tree trial
================

This run built the clock trees on the repaired placement of the retimed RTL
(``placement_retimed.rst``) and repaired setup and hold at SS and FF with
placement parasitics. It decided how the two clock trees are balanced. Global
routing was started after it and had not finished when the record was
written.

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

What failed or was not checked
------------------------------

The unbuffered ``scan_en`` net still shows about 83 ns of slew at the scan
enable pins, which is among 6,769 slew violations that repair has not touched
because case analysis holds the net constant in the functional mode. It must be
buffered before routing. Global routing, routed parasitics, the shift mode and
every sign-off check were not run. The figures above rest on placement
parasitics and on SRAM views that are typical-only, derated by 10%, so they
are estimates.
