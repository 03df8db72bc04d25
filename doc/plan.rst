Lobatse-TR plan
===============

Lobatse-TR is hardened once as a flat ASAP7 block and placed sixteen times on
the chip, one copy per digital subcarrier. It contains five two-port SRAMs and
about 50,000 placed cells, and it runs from one 889 ps main clock (``clk``)
with the AXI4-Lite registers on ``s_axi_aclk``, which is ``clk`` divided by
two. Data flows west to east. Samples enter on the west edge, pass through the
window, the interpolator and the band-edge detector, and leave on the east
edge towards the equalizer. The equalizer's output and carrier recovery's
decisions come back on the east edge, wait in the history macros and drive
the Mueller-Muller detector, the loop filter and the phase accumulator, which
closes the loop back into the interpolator. The 256-bit soft-decision bus to
the FEC crosses the block from south to north and takes no part in the
function.

The specification is the contract for behavior. This plan adds the pipeline,
the sizes and margins behind it, the floorplan and the clocking. Edge numbers
below are the specification's.

=========================  ============================  ==============================
Unit                       Memories                      Estimated cells
=========================  ============================  ==============================
Sample window              2 x ``fakeregfile_64x64``     4,000
Interpolator (16 lanes)                                  24,000
Phase accumulator                                        1,500
Band-edge detector                                       22,000 at ``BE_WIDTH`` = 8,
                                                         11,000 at 4
History                    3 x ``fakeregfile_128x64``    1,000
Mueller-Muller detector                                  3,000
Blend and loop filter                                    3,500
Registers and crossing                                   3,000
Pass-through                                             600
Total                                                    62,600 at 8, 51,600 at 4
=========================  ============================  ==============================

The cell counts are estimates until the first synthesis.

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
whole multiply-add. We cut the multipliers with their partial products in
carry-save form at the stage register and put the carry-propagate add into
the next stage. Two stages must hold a whole product anyway, because the
specification takes the configuration operand at that stage's own edge. They
are described with the tables below.

The SRAMs have a typical view only. We derate their 218 ps access by 10% to
240 ps, and their 50 ps setup and hold grow alike to 55 ps. A stage that
starts at an SRAM output keeps (889 - 27 - 37 - 10) / 1.05 - 240 = about
535 ps for logic and the wire from the macro pins, and a stage that ends at an
SRAM input keeps (889 - 27 - 55 - 10) / 1.05 - 106 = about 650 ps. At FF the
flop's clock-to-output is only 43 to 51 ps, short of the 55 ps hold plus the
8 ps hold uncertainty, so each of the 716 data, mask, address and enable
inputs of the five macros needs one or two hold buffers. These are placed just outside the macro halos.

Sample path
-----------

A word accepted at edge ``t_a`` reaches the tap buffer at ``t_a + 3``. The
word that consumes a sample issues at edge ``k``, when its taps are steered
out of the tap buffer, and its output register loads at ``k + 4``.

==============  ====================================================  ============
Edge            Stage contents                                        Estimate
==============  ====================================================  ============
``t_a``         input register at the west pins                       port
``t_a + 1``     SRAM write at ``wptr``                                SRAM
``t_a + 2``     SRAM read address                                     SRAM
``t_a + 3``     read word appended to the tap buffer                  SRAM
``k``           issue: tap steering by ``carry_j``, ``V1`` and        450 ps
                ``V2``, tap buffer shift by ``4 + slip``, phase
                register update
``k + 1``       ``V2 * M + V1 * 1024`` in carry-save form             450 ps
``k + 2``       carry-propagate add and shift to ``W``, partial       450 ps
                products of ``W * M``
``k + 3``       ``W * M + t1 * 8192`` in carry-save form              450 ps
``k + 4``       final add, rounding, saturation into the output       450 ps
                register, which drives the east pins
==============  ====================================================  ============

The band-edge detector follows the output register (``k_o = k + 4``). It is
not a fixed-latency path, but it must meet the same stage budget.

==============  ====================================================  ============
Edge            Stage contents                                        Estimate
==============  ====================================================  ============
``k_o + 1``     differences ``a`` and ``b``, using the previous       300 ps
                word's last three samples
``k_o + 2``     products ``aI*bI`` and ``aQ*bQ`` in carry-save form   450 ps
``k_o + 3``     signed sum over samples and polarizations             450 ps
``k_o + 4``     ``E_raw`` resolved, rounded and saturated to ``s``    400 ps
``k_o + 5``     ``s`` recoded for the weight multiply                 200 ps
``k_o + 6``     ``s * w``, rounding and saturation into the           650 ps
                band-edge error register
==============  ====================================================  ============

The specification takes ``w`` as seen at ``k_o + 6``, so the whole product
``s * w`` sits in the last stage. We Booth-recode ``s`` one stage earlier so
that the last stage only selects the partial products, compresses them and
rounds. That stage is the longest on the block and may need LVT.

Decision path
-------------

The decision register captures ``dec_data`` at edge ``t``. The history is
read at ``t + 1``, ``EPS`` loads at ``t + 10`` and the phase register takes it
at its next issue edge, by ``t + 11``.

==============  ====================================================  ============
Edge            Stage contents                                        Estimate
==============  ====================================================  ============
``t``           ``dec`` and ``ret`` port registers at the east pins   port
``t + 1``       history read address ``hw - D``                       SRAM
``t + 2``       240 ps access, decision select, products              SRAM
                ``y * conj(d)``
``t + 3``       ``U`` and ``C`` summed per polarization               450 ps
``t + 4``       carrier reference ``R' = R - (R >>> 4) + C``,         450 ps
                a one-cycle loop
``t + 5``       ``e_X`` and ``e_Y`` from the signs of ``R'``          400 ps
``t + 6``       ``e_mm``, difference ``e_mm - e_be``, recoding        450 ps
``t + 7``       blend product with ``wb``, rounding, saturation       650 ps
                to ``e``
``t + 8``       ``e * kp`` and ``e * ki`` in carry-save form          450 ps
``t + 9``       integrator ``I' = sat(I + e * ki, 32)`` (one-cycle    450 ps
                loop), ``P`` resolved
``t + 10``      ``EPS' = clamp(P + I')``                              400 ps
``t + 11``      phase: ``ACC + j * EPS``, ``mu_j``, ``carry_j``,      450 ps
                ``slip`` (one-cycle loop)
==============  ====================================================  ============

The blend is written as ``16384 * e_be + wb * (e_mm - e_be)``, which needs one
product instead of two. As with the band-edge weight, ``wb`` is taken at
``t + 7``, so the product and its rounding sit in that stage, and the
difference is recoded at ``t + 6``. ``kp`` and ``ki`` are taken at ``t + 8``
and only need their products in carry-save form there. The three one-cycle
loops (``R``, ``I`` and ``ACC``) set the floor near 450 ps. The phase stage
adds ``3 * EPS`` as ``EPS + 2 * EPS`` in a three-input adder.

The figures in these tables are estimates from the unit sizes, and the first
synthesis replaces them.

Stage balance
-------------

On both fixed-latency paths, each internal stage's routed worst path must lie
within 15% of the slowest stage on its path. Port stages (``t_a``, the pins
after ``k + 4``, and ``t``) and SRAM stages (``t_a + 1`` to ``t_a + 3``,
``t + 1`` and ``t + 2``) are excepted. On the sample path the stages
``k`` to ``k + 4`` come out near 450 ps and need no action. On the decision
path the stage into ``t + 7`` is the outlier at about 650 ps in RVT. We build
it in LVT, which brings it to about 490 ps, so the 450 ps stages stay within
15% (0.85 x 490 = 417 ps). The light stages into ``t + 5`` and ``t + 10``
(about 400 ps) would then sit just outside. If the routed figures confirm
that, the stage into ``t + 7`` goes to SLVT (about 400 ps), which leaves a
450 ps stage as the slowest and every other stage above 383 ps. We never pad
a fast stage to meet the rule.

Pipeline registers on the two paths carry their stage number in their names
(``sample_stageN`` and ``decision_stageN``), so the balance script finds them
by query. On the decision path stage ``N`` loads at edge ``t + N``. On the
sample path stages 0 to 3 load at ``t_a`` to ``t_a + 3``, and stages 4 to 8
at ``k`` to ``k + 4``, so the output register is stage 8.

Window reserve and sample latency
---------------------------------

The window starts when its tap buffer holds ``START_COUNT`` = 12 samples. An
output word needs 8 of them (4 consumed and up to 4 more as taps), so the
reserve at start is

   R = 12 - 8 = 4 samples, one word.

The SRAM read port delivers one word (four samples) per cycle, while an
issue with a skip consumes five, so a reserve held in the SRAM could never be
fetched in time to feed a skip. The whole reserve therefore lives in the
tap-buffer registers after the SRAM read.

The 11-edge bound splits into three parts. A word accepted at ``t_a`` is
written at ``t_a + 1``, read at ``t_a + 2`` and joins the tap buffer at
``t_a + 3``, so it is first seen by an issue at ``t_a + 4``. The output
register loads 4 edges after the issue. That leaves 4 issues (``t_a + 4`` to
``t_a + 7``) to consume all four samples of the word. With ``c`` samples seen
at ``t_a + 4`` and no slips, the newest sample sits at ``tb[c - 1]`` and goes
out with the issue ``floor((c - 2) / 4)`` edges later. ``TB_READ_MAX`` = 12
caps the count after a read at 16, which gives ``floor(14 / 4) = 3`` and so
``t_a + 7``, as long as the word did not wait in the SRAM, which
``FLIGHT_MAX`` = 3 limits. In steady running the count seen at each issue is
12, and the newest sample of a word leaves ``out_data`` 10 edges after its
acceptance. The first word after a main reset is the slowest case at 11
edges.

Each skip takes one sample from the reserve and one word of upstream gap takes
four, so the upstream must deliver a word in every cycle once the window runs.
Note that a stuff at the steady fill raises the count after the edge to 13,
which blocks the next read, and ``in_ready`` then falls for one cycle. We
worked the window rules through edge by edge for this case. The fill settles
at a count of 9, so the reserve drops to one sample until further stuffs
raise it again. Stuffs in words closer than every fifth one also slow the
consumption enough for a sample to take 12 edges (13 with a stuff in every
word), and the samples that wait through an underflow take longer still.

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

Loop delays
-----------

The two errors reach the phase with different delays. Take a word that leaves
``out_data`` at edge ``o``, an equalizer that returns its symbols to the
``ret`` register ``L`` edges later, and ``decision_delay`` equal to carrier
recovery's delay.

* Band-edge error: register at ``o + 6``, history write at ``o + 7``, read
  for the decision captured at ``o + 6 + D``, ``EPS`` at ``o + 16 + D``. The
  first word issued with the new phase leaves ``out_data`` at ``o + 22 + D``.
* Mueller-Muller error: ``ret`` register at ``o + L``, decision captured at
  ``o + L + D``, so the first word with the new phase leaves ``out_data`` at
  ``o + L + D + 16``.

The band-edge error stored with a returned word is therefore ``L - 6`` cycles
newer than the Mueller-Muller error of that word. The loop gains are chosen
with the reference model's closed loop using both delays, each error alone
and blended.

Outline
-------

The outline is a 3:2 rectangle, long east-west, sized for 54% utilization of
the synthesized cells and macros. With ``A`` the synthesized cell area plus
the macro area, the core is ``A / 0.54``, its width ``sqrt(1.5 * A / 0.54)``
and its height two thirds of that, rounded to whole rows. The macro area is
1,311 um2 (2 x 8.36 x 28 plus 3 x 8.36 x 33.6). The outline is fixed at RTL
freeze from the first synthesis, and the measured column below is filled in
then.

=================================  ======================  ================
Quantity                           Plan estimate           Measured
=================================  ======================  ================
``BE_WIDTH``                       8                       to be measured
Synthesized cells                  about 62,000            to be measured
Synthesized cell area              6,100 um2               to be measured
Macro area                         1,311 um2               1,311 um2 (LEF)
Core area                          13,700 um2              to be measured
Core width x height                144 x 96 um             to be measured
Placed cells                       about 66,000            to be measured
=================================  ======================  ================

``BE_WIDTH`` takes the even value (4, 6 or 8) whose placed count comes
nearest 50,000 cells, and the planned size is then corrected to the measured
count.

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
east quarter, west of the output, return and decision registers. Three of
them (100.8 um) do not fit one column of 96 um, so macros 0 and 1 share the
eastern column, flush with the north and south edges, and macro 2 stands in
a second column to the west, against the south edge, with a routing channel
between the columns. All three are placed R0, which keeps their pins on the
west side facing the Mueller-Muller detector, whose first stage is placed at
their pins. No macro is rotated by 90 degrees. Halos are about 2 um, because a
halo keeps cells out and the hold buffers of the macro inputs belong just
outside it. The platform's 10 um halos would take about 3,800 um2 and leave
the rest of the core at about 71% density.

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
branch, and 5% OCV on that is 10 ps per clock. We add it to the uncertainty between ``clk`` and ``axi_clk``
in both directions and both modes, giving 47 ps for setup and 28 ps for hold.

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
from each reset port to its first synchronizer flop is a false path, because
the port is asynchronous and the synchronizer resolves it. The synchronized
reset reaches every flop of its domain in one cycle through a buffer tree.

Clock gates sit behind a wrapper around the ASAP7 ICG, with the test enable
tied to ``scan_en``. A gate opens for the valid of the data its stage loads,
and also while its domain's reset is asserted, so synchronous resets always
take effect.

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
