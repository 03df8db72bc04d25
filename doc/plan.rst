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
the planned 50,000 placed cells. Halving the detector's samples saves about
7,000 cells, which leaves about 70,000 synthesized and 80,000 placed cells.
Both figures are estimates until the next synthesis. The count still lies far
above the plan, about 60% over it. No width of the band-edge detector can
close that gap, because the excess sits in the Mueller-Muller detector (four
times its estimate), the window, the interpolator and the loop filter. Those
units must be reviewed before the block size can be taken as planned.

Stage budget
------------

We size every pipeline stage from the library at SS (0.63 V, 100 C). An RVT
scan flop (``SDFHx1_ASAP7_75t_R``) at a load of about 3 fF takes 91 to 106 ps
from clock to output and needs 31 to 37 ps of setup. With the 27 ps setup
uncertainty, about 10 ps of clock derate and 5% derate on the data path, the
logic and wire between two flops may take

   (889 - 27 - 37 - 10) / 1.05 - 106 = 670 ps.

A 10 x 12 multiply-add takes about 800 ps in RVT at SS, about 600 ps in LVT
(0.75 of that) and about 500 ps in SLVT (0.62). So no RVT stage can hold a
whole multiply-add. We cut every multiplier with its partial products in
carry-save form at a stage register and put the carry-propagate add into the
next stage. The specification takes the band-edge weight and the blend weight
at the edge that loads the carry-save product, so no stage holds a whole
product.

The SRAMs have a typical view only. We derate their 218 ps access by 10% to
240 ps, and their 50 ps setup and hold grow alike to 55 ps. A stage that
starts at an SRAM output keeps (889 - 27 - 37 - 10) / 1.05 - 240 = about
535 ps for logic and the wire from the macro pins, and a stage that ends at an
SRAM input keeps (889 - 27 - 55 - 10) / 1.05 - 106 = about 650 ps. At FF the
flop's clock-to-output is only 43 to 51 ps, short of the 55 ps hold plus the
8 ps hold uncertainty, so each of the 716 data, mask, address and enable
inputs of the five macros needs one or two hold buffers. These are placed just
outside the macro halos.

Sample path
-----------

A word accepted at edge ``t_a`` reaches the tap buffer at ``t_a + 3``. The
word that consumes a sample issues at edge ``k``, when its taps are steered
out of the tap buffer, and the output register loads it at ``k + 3``. Stage
``N`` of the table is the register group named ``sample_stageN``.

==============  =====  =============================================  ============
Edge            Stage  Contents                                       Estimate
==============  =====  =============================================  ============
``t_a``         0      input register at the west pins                port
``t_a + 1``     1      SRAM write at ``wptr``                         SRAM
``t_a + 2``     2      SRAM read address                              SRAM
``t_a + 3``     3      read word appended to the tap buffer           SRAM
``k``           4      issue: tap steering by ``carry_j``, ``V1``     450 ps
                       and ``V2``, tap-buffer shift by
                       ``4 + slip``, phase register update
``k + 1``       5      ``V1 * 1024 + V2 * M`` in carry-save form      600 ps
``k + 2``       6      carry-propagate add to ``W``, then             600 ps
                       ``W * M + t1 * 8192`` in carry-save form
``k + 3``       7      last adder levels, final add, rounding and     600 ps
                       saturation into the output register, which
                       drives the east pins
==============  =====  =============================================  ============

The Farrow arithmetic that the first cut spread over four stages of about
450 ps now fits into three after the issue, so each of them comes near 600 ps
in RVT. That is within the 670 ps budget with little margin, and it leaves the
issue stage about 25% faster than the slowest. The three Farrow stages are
therefore the first candidates for LVT (about 450 ps), and the routed stage
report decides.

The band-edge detector follows the output register (``k_o = k + 3``), in
stages named ``band_edge_stageN`` that load at ``k_o + N``. It is not a
fixed-latency path, but it must meet the same stage budget.

==============  ====================================================  ============
Edge            Stage contents                                        Estimate
==============  ====================================================  ============
``k_o + 1``     differences ``a`` and ``b``, using the previous       300 ps
                word's last three samples
``k_o + 2``     products ``aI*bI`` and ``aQ*bQ`` in carry-save form   450 ps
``k_o + 3``     signed sum per polarization                           450 ps
``k_o + 4``     sum over both polarizations                           400 ps
``k_o + 5``     ``E_raw`` rounded to ``s``                            300 ps
``k_o + 6``     ``s * w`` in carry-save form, with ``w`` and the      450 ps
                rate select as seen at this edge
``k_o + 7``     carry-propagate add, rounding and saturation into     400 ps
                the band-edge error register
==============  ====================================================  ============

Decision path
-------------

The decision register captures ``dec_data`` at edge ``t``. The history is
read at ``t + 1``, ``EPS`` loads at ``t + 10`` and the phase register takes it
at its next issue edge, by ``t + 11``. Stage ``N`` is the register group
named ``decision_stageN``, and the phase register is sample stage 4.

==============  =====  =============================================  ================
Edge            Stage  Contents                                       Figure
==============  =====  =============================================  ================
``t``           0      ``dec`` and ``ret`` port registers at the      port
                       east pins
``t + 1``       1      history read address ``hw - D``, decisions     SRAM
                       wait for the read
``t + 2``       2      240 ps access, decision select                 SRAM
``t + 3``       3      products ``y * conj(d)``, ``U`` and ``C`` per  1,084 ps, placed
                       polarization
``t + 4``       4      carrier reference ``R' = R - (R >>> 4) + C``   450 ps
                       (one-cycle loop)
``t + 5``       5      ``e_X`` and ``e_Y`` from the signs of          400 ps
                       ``R'``, ``e_mm``
``t + 6``       6      blend product in carry-save form, with         450 ps
                       ``wb`` as seen at this edge
``t + 7``       7      blend resolved and rounded to ``e``            400 ps
``t + 8``       8      ``e * kp`` and ``e * ki`` in carry-save        450 ps
                       form, with the gains seen at this edge
``t + 9``       9      integrator ``I' = sat(I + e * ki, 32)``        450 ps
                       (one-cycle loop), lock counter, ``P``
``t + 10``      10     ``EPS' = clamp(P + I')`` to                    400 ps
                       ``+-(2**29 - 1)``
``t + 11``      4      phase: ``ACC + j * EPS``, ``mu_j``,            450 ps
                       ``carry_j``, ``slip`` (one-cycle loop)
==============  =====  =============================================  ================

The figures are estimates except the stage into ``t + 3``, which the placement
trial measured at SS with placement parasitics (214 ps from clock to output
and 870 ps of products and sums, -261.6 ps of slack). It is the worst path on
the block and must be cut again before the decision path can be balanced.

The blend is written as ``16384 * e_be + wb * (e_mm - e_be)``, which needs one
product instead of two. Both gains are split into a signed upper byte and an
unsigned lower byte, and the partial products meet the integrator at
``t + 9``. The three one-cycle loops (``R``, ``I`` and ``ACC``) set the floor
near 450 ps. The phase stage adds ``3 * EPS`` as ``EPS + 2 * EPS`` in a
three-input adder.

Stage balance
-------------

On both fixed-latency paths, each internal stage's routed worst path must lie
within 15% of the slowest stage on its path. Port stages (``t_a``, the pins
after ``k + 3``, and ``t``) and SRAM stages (sample stages 1 to 3, decision
stages 1 and 2) are excepted. On the sample path the Farrow stages set the
slowest figure, as discussed above. On the decision path the stage into
``t + 3`` fails setup today, so its recut sets the reference for every other
stage. We never pad a fast stage to meet the rule.

Window reserve and sample latency
---------------------------------

The window starts when its tap buffer holds ``START_COUNT`` = 12 samples. An
output word needs 8 of them (4 consumed and up to 4 more as taps), so the
reserve at start is

   R = 12 - 8 = 4 samples, one word.

Sample 0 after a main reset is a tap only, because the first word has base 1.

The SRAM read port delivers one word (four samples) per cycle, while an issue
with a skip consumes five, so a reserve held in the SRAM could never be
fetched in time to feed a skip. The reserve therefore lives in the tap-buffer
registers after the SRAM read. A read is issued while the count after the edge
is at most ``TB_READ_MAX`` = 16, so the tap buffer holds up to 20 samples, and
up to two words wait in the SRAM.

``in_ready`` stays high while the whole window content
``W = count + 4 * (inreg + fifo + pending)`` after the edge is at most
``W_MAX`` = 28. That limit comes from the 11-edge bound. Take a word accepted
at edge ``t_a``, with ``W`` at most 28 after ``t_a - 1``. One of those
samples (``tb[0]``) is already consumed and serves only as a tap, and the
issue at ``t_a`` consumes at least three more, so at most ``W - 4`` unconsumed
samples wait ahead of the new word, and its last sample is at most number
``W`` in line. The output register loads three edges after an issue, so that
sample must go out with the issue at ``t_a + 8`` at the latest. The eight
issues from ``t_a + 1`` to ``t_a + 8`` consume at least 8 x 4 - 4 = 28
samples, because the ``EPS`` clamp lets at most one word in any two
consecutive words stuff. So ``W <= 28`` keeps every sample within 11 edges.
The bound does not cover samples accepted at or before the edge at which the
window starts, nor samples that wait through an underflow, because no word
leaves while the window primes.

The reference model runs the window alone for 1,200 cycles in each case and
reports the worst latency after edge 100 and the smallest reserve, taken as
the count seen at an issue less 8:

``python3 model/lobatse_model.py window``

===============================  ===============  =======  ================  ==========
Case                             Latency (edges)  Reserve  ``in_ready`` low  Underflows
===============================  ===============  =======  ================  ==========
Steady flow                      10               8        0                 0
One stuff                        10               5        1                 0
Stuff in every 2nd word          11               5        112               0
Run of 6 skips                   10               2        0                 0
Run of 9 skips                   10               0        1                 1
Single upstream gap              10               4        0                 0
Gap every 9th, stuff every 2nd   11               3        26                0
===============================  ===============  =======  ================  ==========

In steady flow the reserve is 8 samples, two words. A stuff adds one sample,
which takes the content above ``W_MAX``, so one input word is held back and
the reserve settles at 5. It stays at or above 4 after stuff runs. Each skip
takes one sample and each missed upstream word takes four, so the upstream
must deliver a word in every cycle while ``in_ready`` is high. A longer net
run of skips than the reserve underflows the window, which then re-primes.

History depth
-------------

The history macros have 128 words and are written at every edge, so a word
is overwritten 128 edges after its write. A decision captured at ``t`` reads
at ``t + 1`` the word written ``D`` edges earlier, and the Mueller-Muller
detector also uses the word read one cycle before. With ``decision_delay``
limited to 2 to 110, a read comes at most 110 edges after the write, which
leaves 18 words of margin. The hold counts ``D + 2`` writes, including the one
at the read edge, so both words used by the first valid decision were written
after the reset or the change of ``D``. At ``D`` = 110 the hold ends after 112
writes, within one pass of the pointer.

Loop delays and settings
------------------------

Counted from the edge at which a word enters ``out_data`` to the first output
word that its error can change, the Mueller-Muller error takes ``L + D + 15``
edges and the band-edge error ``D + 22`` (loop analysis, section Loop
delays). Here ``L`` is the equalizer's delay to the ``ret`` register and
``D`` is ``decision_delay``. The band-edge error register loads at
``k_o + 7`` and its history word is written one edge later, so the band-edge
error stored with a returned word is ``L - 7`` edges newer than that word's
Mueller-Muller error.

The gains were chosen in closed loop with the reference model using both
delays (loop analysis, section Gains). The vectors and the ``workload`` run
use the blend.

==================  ==========  =============================================
Register            Value       Note
==================  ==========  =============================================
``BLEND``           0x0400      Mueller-Muller share of one sixteenth
``WEIGHT``          0x8001      negative, because the band-edge error is
                                positive when we sample late
``KP``              10000
``KI``              10
``DECISION_DELAY``  32          the model's carrier-recovery delay
``LOCK_THRESHOLD``  0x800       ``workload`` run
==================  ==========  =============================================

Outline
-------

The outline is a 3:2 rectangle, long east-west, sized for 54% utilization of
the synthesized cells and macros. With ``A`` the synthesized cell area plus
the macro area, the core is ``A / 0.54``. The macro area is 1,311 um2
(2 x 8.36 x 28 plus 3 x 8.36 x 33.6). The outline was fixed from the first
trial synthesis and stays fixed while the RTL settles. The floorplan check
holds the current netlist to 54 +- 1%.

=================================  ======================  ===========================
Quantity                           Plan estimate           Placement trial
=================================  ======================  ===========================
``BE_WIDTH``                       8                       8 (now built at 4)
Synthesized cells                  about 62,000            76,990
Synthesized cell area              6,100 um2               9,741 um2 (outline sized
                                                           from 9,801 um2)
Macro area                         1,311 um2               1,311 um2 (LEF)
Core area                          13,700 um2              20,561 um2
Core width x height                144 x 96 um             176.688 x 116.370 um
Die width x height                                         181.008 x 120.690 um
Utilization at floorplan           54%                     53.8%
Placed cells                       about 66,000            87,458
Utilization after placement                                61.2%
=================================  ======================  ===========================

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
two-stage synchronizer and are then used synchronously, because the ASAP7
scan flops have no asynchronous reset. ``test_mode`` selects the port instead
of the synchronizer output, so the resets are controllable in test. The path
from each reset port to its first synchronizer flop is bounded (445 ps from
``rst_n``, 710 ps from ``s_axi_aresetn``) and has no hold check, because the
port is asynchronous and the synchronizer resolves it. The synchronized reset
reaches every flop of its domain in one cycle through a buffer tree.

``in_ready`` is a register and must already be low in the cycle before the
first reset edge, so it looks one edge ahead through the first stage of the
main synchronizer. The AXI ready outputs are combinational and use the
synchronized AXI reset itself, which is already asserted in the cycle before
the first reset edge. Note that this makes the first main stage a hazard. It
can go metastable when ``rst_n`` changes near an edge, and it now feeds the
``in_ready`` logic as well as the second stage. Its resolution time is what
remains of the cycle on the path into ``in_ready``, so that path must stay one
gate long, with the two flops placed together. The constraints bound only the
wire into the first stage, and the slack out of it must be checked at
sign-off.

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
