Lobatse-TR plan
===============

Lobatse-TR is hardened once as a flat ASAP7 block and placed sixteen times on
the chip, one copy per digital subcarrier. It contains five two-port SRAMs and
runs from one 889 ps main clock (``clk``) with the AXI4-Lite registers on
``s_axi_aclk``, which is ``clk`` divided by two. Data flows west to east.
Samples enter on the west edge, pass through the window, the interpolator and
the band-edge detector, and leave on the east edge towards the equalizer. The
equalizer's output and carrier recovery's decisions come back on the east
edge, wait in the history macros and drive the Mueller-Muller detector, the
loop filter and the phase accumulator, which closes the loop back into the
interpolator. The 256-bit soft-decision bus to the FEC crosses the block from
south to north and takes no part in the function.

The specification is the contract for behavior. This plan adds the pipeline,
the sizes and margins behind it, the floorplan and the clocking. Edge numbers
below are the specification's.

Size
----

The block was planned at about 50,000 placed cells. The first synthesis, at
``BE_WIDTH`` = 8, gave 76,990 cells and 9,741 um2 of standard cells, and the
first placement gave 87,458 cells (placement trial, sections Synthesis and
Placement). The units compare with their estimates as follows.

===========================  ============================  ==========  ===========  ========
Unit                         Memories                      Estimate    Synthesized  Excess
===========================  ============================  ==========  ===========  ========
Interpolator (16 lanes)                                    24,000      28,428       +4,428
Band-edge detector                                         22,000      16,751       -5,249
Mueller-Muller detector                                    3,000       12,229       +9,229
Sample window                2 x ``fakeregfile_64x64``     4,000       8,489        +4,489
Blend and loop filter                                      3,500       6,023        +2,523
Registers and crossing                                     3,000       2,213        -787
Phase accumulator                                          1,500       1,201        -299
Pass-through                                               600         768          +168
History                      3 x ``fakeregfile_128x64``    1,000       439          -561
Top level and synchronizers                                            367          +367
Total                                                      62,600      76,990       +14,390
===========================  ============================  ==========  ===========  ========

The unit rows add up to 76,908, and the record gives 76,990 for the whole
netlist. Both columns are at ``BE_WIDTH`` = 8.

The block is built with ``BE_WIDTH`` = 4, the even width that comes nearest
the planned 50,000 placed cells. The synthesis at 4, after the stages were
retimed, gave 75,253 cells and 9,399 um2 of standard cells, and placement with
setup repair gave 74,484 standard cells (placement of the retimed RTL, in the
runs records). The retiming added prefix adders and carry-save registers that
took back most of what the narrower detector saved. The count lies about 50%
above the plan. No width of the band-edge detector can close that gap,
because the excess sits in the Mueller-Muller detector (four times its
estimate), the window, the interpolator and the loop filter. Those units must
be reviewed before the block size can be taken as planned.

Outline
-------

The outline is a 3:2 rectangle, long east-west, sized for 54% utilization of
the synthesized cells and macros. With ``A`` the synthesized cell area plus
the macro area, the core is ``A / 0.54``. The macro area is 1,311 um2
(2 x 8.36 x 28 plus 3 x 8.36 x 33.6). The floorplan check holds the current
netlist to 54 +- 1%.

=================================  ======================  ===========================  ===========================
Quantity                           Plan estimate           Placement trial              Retimed RTL (frozen outline)
=================================  ======================  ===========================  ===========================
``BE_WIDTH``                       8                       8                            4
Synthesized cells                  about 62,000            76,990                       75,253
Synthesized cell area              6,100 um2               9,741 um2                    9,399 um2
Macro area                         1,311 um2               1,311 um2 (LEF)              1,311 um2 (LEF)
Core area                          13,700 um2              20,561 um2                   19,816 um2
Core width x height                144 x 96 um             176.688 x 116.370 um         173.502 x 114.210 um
Die width x height                                         181.008 x 120.690 um         177.822 x 118.530 um
Utilization at floorplan           54%                     53.8%                        54.05%
Placed standard cells              about 66,000            87,458                       74,484
Utilization after placement                                61.2%                        57.1%
=================================  ======================  ===========================  ===========================

The outline in the last column is fixed from the synthesis at ``BE_WIDTH`` =
4, as the comment in the flow configuration derives it.

The first full pass (run full_pass) grew the retimed netlist to 74,526 cells
after placement repair and to 81,476 after the clock tree, about 5,000 hold
buffers and the repair at global route, at 61.0% utilization.
The frozen RTL, with its third main reset stage, synthesizes to 74,661 cells
(10,619 um2 of chip area in the synthesis report), which fill 53.7% of the
fixed core at the floorplan, and places at 76,561
cells after setup repair (placement of the frozen RTL at four threads). The
synthesis maps some cones differently from the retimed RTL's, which is why the
count fell by 592 although the RTL gained one flop.

Floorplan
---------

.. code-block:: text

    north    AXI pins          pt_out pins (M7)             scan_out
          +----------------------------------------------------------+
          |WIN Y|           pass-through stage 2           |H0|      |
          |     |                                          |  |      |
    west  | in  | window    interpolator  band-edge      MM      out |  east
    in_*  | reg | steering  16 lanes      detector    detector  ret |  out_*
          |     |           phase acc     loop filter           dec |  ret_*
          |     |                                    |  |  |  |      |  dec_*
          |WIN X|           pass-through stage 1     |H2|  |H1|      |
          +----------------------------------------------------------+
    south    scan_in, scan_en, test_mode,   pt_in pins (M7)
             clk, rst_n

The two window macros (``fakeregfile_64x64``, 8.36 x 28 um) sit flush with
the west core edge in the north-west and south-west corners. Their pins lie
on the west side in R0, so both are placed MY to turn the pins towards the
logic. The input register sits between them at the sample pins.

The three history macros (``fakeregfile_128x64``, 8.36 x 33.6 um) sit in the
east quarter, west of the output, return and decision registers. Macros 0 and
1 share the eastern column, flush with the north and south edges, and macro 2
stands in a second column to the west, against the south edge, with a routing
channel between the columns. This leaves about 49 um of the eastern column
open between macros 0 and 1 for the port registers. All three are placed R0,
which keeps their pins on the west side facing the Mueller-Muller detector,
whose first stage is placed at their pins. No macro is rotated by 90 degrees.
Halos are 2 um, because a halo keeps cells out and the hold buffers of the
macro inputs belong just outside it. The platform's 10 um halos would take
about 3,800 um2 (estimate).

The phase accumulator sits at the centroid of the interpolator lanes, and the
loop filter between it and the Mueller-Muller detector.

==================================  ======  ===========  ================
Pins                                Edge    Layers       Position
==================================  ======  ===========  ================
``in_*``                            west    M4, M6       between the window macros
``out_*``, ``ret_*``, ``dec_*``     east    M4, M6       whole edge
``pt_in``                           south   M7           middle third
``pt_out``                          north   M7           middle third
``s_axi_*``                         north   M5, M7       west third
``clk``, ``rst_n``                  south   M5, M7       west third
``scan_in``, ``scan_en``,           south   M5, M7       west third
``test_mode``
``scan_out``                        north   M5, M7       east third
==================================  ======  ===========  ================

The pass-through pins spread over the middle third of the south and north
edges, so that the 256 wires cross the datapath spread out rather than in one
bundle. The two register bands sit just inside those edges, and the
vertical run between them stays on M7 where the router allows.

Power grid
----------

Signals route on M2 to M7. The grid uses the layers below, and the block's
supply pins are its M9 straps.

=========  ==========  ==========================================
Layer      Direction   Use
=========  ==========  ==========================================
M1, M2     rows        followpins on every row
M5         vertical    straps over the whole core and the macros
M6         horizontal  straps over the whole core and the macros
M7         vertical    sparse straps
M8         horizontal  power only
M9         vertical    power only, supply pins
=========  ==========  ==========================================

The macros bring their supply as M4 stripes, which the M5 straps pick up.
Static IR drop must stay within 2% per rail, taking 3 mW in each SRAM and the
switching activity of the workload run for the logic. In a hierarchy this 2%
is only the block's share, because the chip's drop to our M9 pins adds to
ours.

Clocking
--------

===========  ==============  ========  ===========================================
Clock        Port            Period    Definition
===========  ==============  ========  ===========================================
``clk``      ``clk``         889 ps    primary clock
``axi_clk``  ``s_axi_aclk``  1778 ps   generated from ``clk`` divided by 2
===========  ==============  ========  ===========================================

``axi_clk`` arrives on its own port from the chip's divider and is declared
with ``create_generated_clock -divide_by 2 -source [get_ports clk]``, so the
crossing is timed as synchronous in both directions. The chip delivers
``s_axi_aclk`` with at most 20 ps of skew against ``clk`` at our pins. That
figure is an estimate. Each clock reaches us through about 200 ps of its own
branch, and 5% OCV on that is 10 ps per clock. Both modes' constraints add it
to the uncertainty between ``clk`` and ``axi_clk`` in both directions, which
gives 47 ps for setup and 28 ps for hold.

The clock tree is built from the ``clk`` pin with clock wires estimated on M5
and no SLVT cells in the tree. The SRAM clock pins (``rclk`` and ``wclk``) are
ordinary sinks of the register tree. ``axi_clk`` drives the register block
through its own small tree, balanced to ``clk`` at the crossing registers.

A write to ``FREQ_OFFSET`` or a clear of the underflow bit lasts one AXI
cycle, which spans two ``clk`` edges. We pass it as a toggle, so the ``clk``
side acts once, at its first edge.

Modes and scan
--------------

=========  ==========================================  ===========================
Mode       Clocks                                      Ports
=========  ==========================================  ===========================
``func``   ``clk`` 889 ps, ``axi_clk`` 1778 ps         budgets of the interface
``shift``  both clock ports at 10 ns (100 MHz)         4 ns in and out
=========  ==========================================  ===========================

In ``shift`` the chip's clock controller bypasses its divider, so both clock
ports carry the test clock. Every flop is scanned except the synchronizers.
Fifteen chains run in the ``clk`` domain and one in the ``axi_clk`` domain,
which fills the 16 ``scan_in`` and ``scan_out`` pairs. The chains are stitched
by placement, the two domains stay on separate chains, and no chain ends on a
synchronizer.

Resets
------

``rst_n`` and ``s_axi_aresetn`` each enter their own domain through a
synchronizer (three stages for ``rst_n``, two for ``s_axi_aresetn``) and are
then used synchronously, because the ASAP7 scan flops have no asynchronous
reset. ``test_mode`` selects the port instead of the synchronizer output, so
the resets are controllable in test. The path
from each reset port to its first synchronizer flop is bounded (445 ps from
``rst_n``, 710 ps from ``s_axi_aresetn``) and has no hold check, because the
port is asynchronous and the synchronizer resolves it. The synchronized reset
reaches every flop of its domain in one cycle through a buffer tree.

``in_ready`` is a register and must already be low in the cycle before the
first reset edge, so it looks one edge ahead through the second stage of the
main synchronizer. The first stage can go metastable when ``rst_n`` changes
near an edge, so it must feed only the second stage, and the main reset takes
a third stage to give the look-ahead a settled flop to tap. This costs one
``clk`` cycle of reset latency. The AXI ready outputs are combinational and
use the synchronized AXI reset itself, which is already asserted in the cycle
before the first reset edge, so the AXI synchronizer keeps two stages.

Clock gates sit behind a wrapper around the ASAP7 ICG, with the test enable
tied to ``scan_en``. A gate opens for the valid of the data its stage loads,
and also while its domain's reset is asserted, so synchronous resets always
take effect. The history macros and their pointer have no gate, because they
are written and read at every edge outside reset, and ``dec_valid`` qualifies
only the Mueller-Muller error.

Register cloning and cell mix
-----------------------------

A register with more than 24 loads is cloned after global placement, and the
clones split its loads by location. Resets and configuration registers are
left alone. The main cases are the per-sample phases ``mu_j``, which reach
every interpolator multiplier of both polarizations, and the slip and
``carry_j`` bits, which steer the whole tap buffer. No register with more
than 24 loads may remain after routing.

Setup repair may use SLVT cells up to 25% of the cell count. The clock tree
uses none.
