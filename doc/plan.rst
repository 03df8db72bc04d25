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

The block was planned at about 50,000 placed cells, from unit estimates that
add up to 62,600 synthesized cells. The first synthesis, at ``BE_WIDTH`` = 8,
gave 76,990 cells (placement trial). The block is built with ``BE_WIDTH`` = 4,
the even width nearest the plan, and the frozen RTL synthesizes to 74,661
cells and places at 76,561 cells after setup repair (placement of the frozen
RTL). The first full pass (run full_pass), on the retimed RTL before the
freeze, routed 81,476 cells after about 5,000 hold buffers. No width of the
band-edge detector closes the gap, because the excess sits in the
Mueller-Muller detector, the window, the interpolator and the loop filter. We
derived those four units bottom-up from the RTL, and the plan below is
corrected to that derivation.

Cells by unit
~~~~~~~~~~~~~

The synthesized column counts the frozen RTL's netlist by unit. We synthesized
it again with the flow's own synthesis settings (Yosys with ``read_slang``,
flattened, the ABC speed script on the RVT, LVT and SLVT libraries at SS),
which reproduces the flow's 74,661 cells and 10,618.5 um2.
``scripts/unit_size.sh`` runs that synthesis and the syntheses of single units
and operators, and ``scripts/unit_cells.py`` makes the by-unit counts. A
register or other named cell goes by its hierarchy, and every other cell goes
with the cells that it drives. The alone column is the unit synthesized as the
top module, and the trial column gives the counts of the placement trial at
``BE_WIDTH`` = 8, on RTL from before the retiming.

===========================  ========  ======  =======  ===========  ======
Unit                         Estimate  Trial   Derived  Synthesized  Alone
===========================  ========  ======  =======  ===========  ======
Interpolator (16 lanes)      24,000    28,428  31,622   34,461       36,687
Band-edge detector           22,000    16,751           9,642
Mueller-Muller detector      3,000     12,229  8,360    9,894        10,080
Sample window (2 macros)     4,000     8,489   10,346   9,914        10,265
Blend and loop filter        3,500     6,023   4,893    5,954        6,026
Registers and crossing       3,000     2,213            2,091
Phase accumulator            1,500     1,201            1,236        1,482
Pass-through                 600       768              1,024
History (3 macros)           1,000     439              438
Top level and synchronizers            367              7
Total                        62,600    76,990           74,661
===========================  ========  ======  =======  ===========  ======

The four derived units hold 60,223 of the 74,661 cells. The pass-through count
includes the 256 inverters that drive its output pins.

Cell costs
~~~~~~~~~~

The derivation counts cells as follows:

* A register bit is one ``DFFHQNx1``, and one more gate when it has a
  synchronous reset or loads zero for an invalid word. Clock-gated registers
  need no hold mux, and each clock gate is an ICG with an OR for its enable.
* A carry-save tree is counted from its rows, constant bits included. A
  column of three signals is a full adder (two XOR2 and a MAJ, 3 cells), two
  signals are a half adder or, beside a constant one, an XNOR and an OR
  (2 cells), and a partial-product bit is one AND or NAND.
  ``scripts/tree_cells.py`` walks every tree of the four units this way,
  group by group as ``lobatse_carry_save_tree`` builds it.
* A prefix adder takes the cells of the same adder synthesized alone, as
  below.
* A mux leg is one cell in AND-OR form (``AO222`` or ``AO22``), with one OR
  to join the groups.

On a small dense tree the count matches synthesis (a 21-bit tree of four rows
is counted at 123 cells and synthesizes alone to 125), but larger trees
synthesize above their count (16 bits and 19 rows, 774 counted and 894
synthesized). The prefix adders synthesize alone to these counts:

=========================================  ================
Kogge-Stone adder                          Cells
=========================================  ================
10, 11, 13 bits                            68, 59, 87
14 bits, and 14 or 15 bits without bit 0   80
16, 17, 18, 21 bits                        76, 98, 116, 150
30, 32, 33 bits                            188, 247, 190
30 bits, sum bits 29 to 14                 165
9, 12, 18 bits, carry out only             27, 26, 52
=========================================  ================

The counts do not grow steadily with the width, because ABC maps each adder
for its own depth.

Mueller-Muller detector
~~~~~~~~~~~~~~~~~~~~~~~

Per polarization, the detector forms the timing sum ``U`` as two complex
products, ``y0 (d-1 - d1)*`` and ``(y1 - y-1) d0*``, and the carrier sum ``C``
as two more, ``y0 d0*`` and ``y1 d1*``. Each complex product is four real
products of a 10- or 11-bit symbol term and a 4- or 5-bit amplitude, so the
unit holds 32 small multipliers. Their rows meet in one tree for each of the
real and imaginary parts of ``U`` and ``C``, and stage 3 holds the four sums
in carry-save form. A timing tree reduces 188 partial-product bits and a
constant row to two rows through 158 full and 44 half adders. A carrier tree
reduces 160 bits through 131 full and 39 half adders. For both polarizations:

=========================================  ====  =====  =====  =====
Operator                                   Bits  Count  Cells  Total
=========================================  ====  =====  =====  =====
Decision select, 2:1                       25    1      25     25
Decision steps, 4-bit subtract             5     6      12     72
Symbol steps, prefix adder                 11    4      59     236
Timing sum, four products into two rows    16    4      749    2,996
Carrier sum, four products into two rows   21    4      631    2,524
Reference tree, four rows into two         21    4      110    440
Reference adder                            21    4      150    600
Timing adder                               16    4      76     304
Rotation, XOR                              16    4      16     64
Error tree of five rows and its adder      18    1      258    258
Negate count and saturation                16    1      23     23
Reset, zero and valid gates                      115    1      115
Clock gates with their enables                   5      2      10
Registers, below                                 693    1      693
Total                                                          8,360
=========================================  ====  =====  =====  =====

=====  ===================================================  ====  ===========
Stage  Registers                                            Bits  Synthesized
=====  ===================================================  ====  ===========
0      ``dec`` register and valid                           25    25
1      decisions waiting for the history read               25    25
2      symbols, decisions, symbol and decision steps        180   174
3      ``U`` and ``C`` in carry-save form                   297   235
4      reference ``R`` (84), resolved ``U`` (64)            149   147
5      error                                                17    17
Total                                                       693   623
=====  ===================================================  ====  ===========

Synthesis drops or merges 70 register bits that are constant or copies, such
as bit 0 of every carry row and of the decision steps, and the repeated sign
bits of the carrier rows.

The carrier-phase reference is most of the unit. Without it the error would be
the real part of ``U`` in each polarization, which takes two timing trees,
their adders and one 18-bit add, and the detector would need about 2,500
cells. The reference adds the four carrier trees (2,524), the two imaginary
timing trees (1,498), 232 register bits at stage 3 and 116 at stage 4 with the
84 reset gates of ``R``, the reference trees and adders (1,040), two timing
adders (152), and the rotation with its five-row tree (209). That is 5,855 of
the 8,360 cells. The estimate of 3,000 is close to the detector without the
reference.

The detector synthesizes 1,534 cells above its derivation, and all of it sits
in the stage 3 trees, which give 7,359 cells with their registers against
5,817 derived. The rest of the unit comes out 8 cells under its count. The
timing trees map 21% and the carrier trees 39% above their counted gates,
because the ABC speed script rebuilds the XOR and majority chains of a sparse
tree for depth. Neither ABC setting we tried recovers the cells. With the
clock period (889 ps) given to ABC, the unit alone maps to the same 10,080
cells, and the flow's ABC area script gives 12,705 cells and 1,452 um2 against
1,266 um2. The unit's 9,894 cells include 481 buffers and 868 inverters. Of
the buffers, 333 fan the stage 2 symbols and decisions out to the products,
and 198 of the inverters restore the polarity of ``DFFHQNx1`` outputs, because
the flow bars ``DFFHQx4``, the only rising-edge flop with a Q output.

Sample window
~~~~~~~~~~~~~

The window holds the input register (128 bits), 24 bits of pointers, counts
and flags, and a tap buffer of 20 entries of 16 bits per polarization (640
bits). The RTL builds a whole candidate buffer for each shift case (no issue,
and shifts of 3, 4 and 5 samples), and the slip selects one of the four at the
end. In a candidate, entry i takes the entry 3, 4 or 5 places up, or sample k
of a read word (k up to 3 and up to i) when the count left after the shift
equals i - k. So a candidate entry is a mux of up to five legs, and every tap
bit has four of them and a 4:1 select, 3 cells each. Entries 0 and 1 take 7
cells per bit and the other 18 entries 15, which makes 284 cells for one bit
of all 20 entries.

=========================================  ====  =====  =====  =====
Operator                                   Bits  Count  Cells  Total
=========================================  ====  =====  =====  =====
Candidates and shift select                640   1      9,088  9,088
Append compares, left count = i - k        5     296    1      296
Shift-case counts and read tests           5     4      15     60
Pointers, FIFO count, window test                1      80     80
Reset gates                                      24     1      24
Clock gates with their enables                   2      2      4
Registers (128 + 24 + 640 bits)                  792    1      792
Macros                                           2      1      2
Total                                                          10,346
=========================================  ====  =====  =====  =====

Synthesis keeps all 792 register bits. The window synthesizes to 9,914 cells,
432 under its derivation, because synthesis shares legs that the four
candidates have in common. It contains 1,636 buffers, 1,155 of which fan the
decoded selects out to the 32 bits of each entry and 363 the SRAM read data
out to the candidates. The excess over the estimate of 4,000 is the
architecture itself, a 640-bit buffer with four parallel candidates at about
15 cells per tap bit. About 2,900 of the derived cells serve no function
(Findings, below).

Interpolator
~~~~~~~~~~~~

Each of the 16 lanes interpolates one real component of one output sample. For
each polarization and component, five coefficient groups form V1 and V2 for
tap offsets 0 to 4, which makes 20 groups of two trees and two adders (V1 at
11 bits, V2 at 10, 313 cells). Samples 1 to 3 steer V1, V2 and t1 (29 bits)
among three offsets by their carries. A lane is the following chain:

=========================================  ====  =====  =====
Lane operator                              Bits  Count  Cells
=========================================  ====  =====  =====
Stage 4 register, V1, V2 and t1            29    1      29
V1*1024 + V2*M tree, 100 product bits      22    1      383
Stage 5 register, sum, carry and t1        52    1      52
W carry select, 9, 14, 15-bit adders, mux  14    1      201
W*M and t1 trees, low and high halves      24    2      223
Stage 6 register, four rows                96    1      96
Final tree, four rows into two             24    1      99
Y carry select, 12, 13, 14-bit adders      13    1      193
Two saturations and the result select      10    1      36
Lane total                                              1,535
=========================================  ====  =====  =====

The two halves count 227 and 219 cells, listed as 223 each.

=========================================  =====  =====  ======
Operator                                   Count  Cells  Total
=========================================  =====  =====  ======
Lane                                       16     1,535  24,560
Coefficient group                          20     313    6,260
Steering, 3:1 on 29 bits, with its decode  12     31     372
Phase registers at stages 4 and 5          80     1      80
Valid and slip registers with their gates  12     2      24
Output register with its zero gates        160    2      320
Clock gates with their enables             3      2      6
Total                                                    31,622
=========================================  =====  =====  ======

=====  ========================================================  =====  ===========
Stage  Registers                                                 Bits   Synthesized
=====  ========================================================  =====  ===========
4      V1, V2, t1 of 16 lanes, phases, valid and slip            507    507
5      sum and carry rows, t1, phases, valid and slip            875    667
6      four rows of 16 lanes, valid and slip                     1,539  1,075
7      output word, valid and slip                               163    163
Total                                                            3,084  2,412
=====  ========================================================  =====  ===========

The rows at stages 5 and 6 lose their constant bits and their repeated sign
bits in synthesis. The interpolator synthesizes 2,839 cells (9%) above its
derivation. The coefficient groups and the steering with their stage 4
registers give 9,107 cells against 6,872, because a coefficient group maps to
429 cells against 313 counted, for the same reason as the detector's trees.
The first lane tree with the stage 5 registers gives 8,390 against 6,832, and
the t1 path 719 against 352, including 128 inverters that restore the polarity
of the stage 5 t1 bits. The later lane stages come in 1,405 under their count,
because their adders map smaller in the block than alone. The unit contains
2,379 inverters and 1,946 buffers. Of the buffers, 702 fan the first eight
tap-buffer entries out to the coefficient groups and 522 fan out the phases,
whose bits reach ten or fourteen product bits in each of four lanes.

Blend and loop filter
~~~~~~~~~~~~~~~~~~~~~

The loop filter blends the two errors with one 15 x 17-bit product, forms the
proportional and integral terms as 16 x 16-bit products in carry-save form,
and then updates the integrator, the lock count and EPS.

============================================  ====  =====
Operator                                      Bits  Cells
============================================  ====  =====
Term zeroing and difference adder             17    130
Blend product, 15 rows of 17 bits             30    891
Blend final tree and adder                    30    284
Proportional product, 16 x 16, tree           32    993
Integral product, 16 x 16, tree               33    993
Error magnitude, incrementer                  17    34
Integrator tree, adder, saturation, preset    33    344
Proportional adder and valid gate             32    279
Lock compare and counter                      18    82
EPS adder, range tests and clamp              30    348
Reset and valid gates                               40
Clock gates with their enables                      16
Registers, below                                    459
Total                                               4,893
============================================  ====  =====

=====  =====================================================  ====  ===========
Stage  Registers                                              Bits  Synthesized
=====  =====================================================  ====  ===========
2-5    band-edge error and valid beside the detector          68    68
6      blend rows in carry-save form, valid                   121   80
7      blended error, valid                                   17    17
8      magnitude, P and I rows in carry-save form, valid      148   132
9      integrator, P, lock count                              73    73
10     EPS                                                    32    32
Total                                                         459   402
=====  =====================================================  ====  ===========

The loop filter synthesizes 1,061 cells (22%) above its derivation. The two
gain products with their stage 8 registers give 2,708 cells against 2,116, the
blend rows with their stage 6 registers 1,519 against 1,142, and the
integrator 653 against 376, while the later stages come in under their count.
The cause is again the mapping of the trees.

Findings
~~~~~~~~

Cells that serve no function:

* Window append legs. A word lands at the edge after its read is requested,
  and a read is requested only when the count after that edge is 16 or less,
  so the count left when a word lands is at most 16 minus the shift. A shift
  happens only at a count of 8 or more, so the count left after a shift of s
  samples is at least 8 - s. Sample k of a landing word can then reach entry
  i only when i - k lies in 0 to 16 without a shift, and in 8 - s to 16 - s
  with one. Of the 296 legs of a bit's four candidates, 120 fall outside these
  ranges (6 without a shift and 38 in each shift case). Such a leg is taken
  only in a cycle without a landing word, and then it writes an entry at or
  above the count, which holds no sample. By the derivation these legs cost
  2,936 cells (2,816 mux cells and 120 compares). A trial copy of the window
  with each leg limited to its range (job window_reachable of
  ``scripts/unit_size.sh``, outside the repository's RTL) synthesizes alone
  to 8,763 cells against 10,265, so the legs cost 1,502 cells as synthesized.
  ``scripts/window_legs.sh`` runs the window and that copy side by side in
  Icarus Verilog for 60,000 cycles of random input rates and slip runs. In
  34,929 landings the count left stayed within the ranges (0 to 15 without a
  shift, exactly the ranges above with one), and the two copies held the same
  samples below the count and gave the same flags in every cycle. The copies
  differ only in entries at or above the count. With the upper end of every
  shift range one count lower, the same run finds 2,186 mismatches in 3,000
  cycles. This is a simulation, not a proof.
* ``dec`` register zero data, 24 gates. Stage 0 loads zero data for an
  invalid ``dec`` word and is reset, but no later stage uses a decision
  without its valid, so the zeros change nothing at the ports. The
  specification asks for this register to capture zero data when
  ``dec_valid`` is low, so these gates stay as long as that text does.

Both stay in the frozen RTL.

Corrected size
~~~~~~~~~~~~~~

The derivation gives 55,221 cells for the four units as the frozen RTL builds
them, and 52,285 without the window legs that serve no function. The other
units were not derived and enter at their synthesized counts (14,438 cells),
so the corrected planned size is 66,723 synthesized cells. It takes no margin
and cuts no function.

==============================================  ============
Size                                            Cells
==============================================  ============
Original plan, placed                           about 50,000
Original unit estimates, synthesized            62,600
Derived, frozen RTL structure                   69,659
Corrected plan, synthesized                     66,723
Synthesized, frozen RTL                         74,661
Placed after setup repair, frozen RTL           76,561
Routed, run full_pass (retimed RTL)             81,476
==============================================  ============

The frozen RTL synthesizes 7,938 cells above the corrected plan, 5,002 of
them from mapping the four units above their derived counts and 2,936 from
the window legs. Placement with setup repair took the frozen RTL up by 1,900
cells. In the full pass the retimed RTL went from 74,526 cells after
placement repair to 81,476 routed, with the clock tree, about 5,000 hold
buffers and the repair at global route. The outline below stays sized from
the synthesized netlist, not from this plan.

Growth from synthesis to routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/cell_growth.tcl`` sorts the cells of a layout database by origin,
against the synthesized netlist. On the routed database before the ECO in
run clean_2 (the same file as in runs clean_1 and closure_3):

==============================================  ============
Origin                                          Cells
==============================================  ============
Synthesized netlist                             74,661
Synthesized cells removed (buffers)             -5,277
Scan-in buffers and scan-out drivers            32
Register clones                                 628
Clock tree (with SRAM and port clock buffers)   1,884
Hold buffers                                    8,248
Port buffers                                    1,012
Setup and slew repair                           5,049
Tie cells                                       410
Other (delay buffers)                           30
Placed, without taps                            86,677
Taps and end caps                               2,733
==============================================  ============

Hold buffers are the largest addition. Of the 8,248, 3,724 sit on scan-in
connections, where one flop's output drives the next flop's ``SI`` with no
logic in between, so that any skew between their clock leaves is a hold
miss at FF. Another 1,750 lie before the SRAM inputs, which need about
50 ps of hold at every corner, 2,234 before register ``D`` pins and 535
before other logic. The corrected plan counts none of this growth.
Stitching each chain in clock-tree order after the tree is built should
remove most of the scan-in hold buffers. It has not been tried, because the
flow stitches the chains after global placement and the layout of the
frozen RTL was already closed.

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
supply pins are its M9 straps. Pitches are per net, and each VDD strap has its
VSS twin beside it at the spacing given.

=========  ==========  ==========  ==========  ========  ==========================================
Layer      Direction   Width um    Pitch um    Spacing   Use
=========  ==========  ==========  ==========  ========  ==========================================
M1, M2     rows        0.018       0.54        0.27      followpins on every row, V1 along the rail
M5         vertical    0.12        5.4         0.072     straps over the core, fed from M2 by V2-V4
M5 (SRAM)  vertical    0.12        1.08        0.072     seven straps over each SRAM (proposed)
M6         horizontal  0.288       5.4         0.096     straps over the core and the macros
M7         vertical    0.544       10.8        0.544     straps
M8         horizontal  1.6         8.1         1.6       power only
M9         vertical    1.6         8.1         1.6       power only, 21 VDD and 22 VSS pin shapes
=========  ==========  ==========  ==========  ========  ==========================================

Static IR drop must stay within 2% per rail, taking 3 mW in each SRAM and the
switching activity of the workload run for the logic. In a hierarchy this 2%
is only the block's share, because the chip's drop to our M9 pins adds to
ours.

Current
~~~~~~~

The first full pass drew 99.7 mW with the workload, so we size the grid for
100 mW at 0.7 V, which is 143 mA on each rail. The SRAMs take 4.3 mA each at
3 mW, and the standard cells the remaining 121 mA, on average 6.6 uA per um2
of the 18,500 um2 of core outside the macros. Sign-off adds its 3 mW to each
macro's own Liberty power, which is about 6.4 mW with both clocks running, so
it judges each SRAM at about 9.4 mW (13.4 mA). The grid is checked at both
figures below.

Sign-off feeds each net at its M9 pins, so the M9 straps are ideal and the
drop builds up from M8 down. With 21 pin shapes on VDD each one carries about
7 mA.

Hand estimate
~~~~~~~~~~~~~

Each level of the grid is a set of parallel straps, loaded evenly and fed
where the straps of the level above cross it. A strap of resistance r per um
that carries a load of I per um and is fed at points L apart drops I r L^2 / 8
midway between two feeds. The load of a strap is the current density times
its own pitch, and L is the pitch of the level above. A via array at a
crossing carries the current of the crossing's own area (pitch times pitch).

Resistances are the platform's (``setRC.tcl``) at minimum width, converted to
a sheet resistance: M1 1.27, M2 0.83, M5 0.46, M6 0.38 and M7 0.40 ohm per
square. M8 and M9 take the sign-off values (8.4 and 8.9 ohm/um at 0.04 um),
0.34 and 0.36 ohm per square. Vias are 17.2 ohm per cut on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7 and 6.3 on V8. A crossing holds one V2 array of three
cuts, V3 and V4 arrays of two cuts, two V5 bars of eight cuts each, 28 cuts on
V6, 147 on V7 and 196 on V8. The M1 and M2 rails run in parallel, 27.9 ohm/um
together.

==============  ===========  ===========  ==========  ==========
Level           Fed every    Old grid     New grid    Change
==============  ===========  ===========  ==========  ==========
M1/M2 rails     5.4 um       0.36 mV      0.36 mV
V2 to V4        crossing     0.39 mV      0.39 mV
M5              5.4 um       0.50 mV      0.50 mV
V5              crossing     0.14 mV      0.14 mV
M6              M7 pitch     2.72 mV      0.68 mV     21.6 to 10.8 um
V6              crossing     0.22 mV      0.11 mV
M7              M8 pitch     3.43 mV      0.43 mV     16.2 to 8.1 um
V7              crossing     0.13 mV      0.03 mV
M8              M9 pitch     0.73 mV      0.09 mV     16.2 to 8.1 um
V8              crossing     0.06 mV      0.01 mV
Sum                          8.68 mV      2.75 mV
==============  ===========  ===========  ==========  ==========

An evenly loaded core thus drops 1.2% on the old grid and 0.4% on the new
one. Three things add to this sum:

* Beyond the last M7 strap, the M6 straps are fed from one end only and drop
  I r L^2 / 2. On the old grid the east edge lay 18.5 um past the last M7
  strap (8.0 mV), and on the new grid 7.7 um (1.4 mV).
* A strong cell draws its current through the thin rails. A clock gate of
  0.2 mW that drives 780 flops before the clock tree is built drops 10.8 mV
  on the rails alone, midway between two M5 straps. Leaf buffers after the
  tree draw a tenth of that.
* An SRAM draws two to three times the current density of the logic. Its M4
  rails, 0.096 um wide, run across the macro (18 per net at 1.54 um pitch on
  a window macro, 44 at 0.77 um on a history macro). They reach the grid only
  where M5 crosses them, which the core grid does twice per net on each
  macro, and only once for VDD on the band-edge history macro. At 9.4 mW the
  window macro drops 2.2 mV in V4, 3.4 mV in M5, 1.0 mV in V5 and 2.9 mV in
  the one M7 strap that runs over it, 9.5 mV in all before the drop of the
  grid around it.

The new grid therefore meets the limit in the logic, and the SRAMs are where
it can fail. Seven M5 straps per net across each SRAM, 1.08 um apart in the
macro grid and joined to M4 below and M6 above, cut the V4, M5 and V5 share
to 1.9 mV (estimate). The straps end clear of both macro edges, 0.44 um from
the west edge and 1.1 um from the east edge, so the M4 pins on either side
keep their access. They only cover the macros, so the M5 tracks of the core
stay as they were. M7 keeps its pitch and width, because it also carries the
256 pass-through wires, and its straps already take 1.6 um of every 10.8 um.

Estimate with PSM
~~~~~~~~~~~~~~~~~

``scripts/ir_estimate.tcl`` runs OpenROAD's PSM on a placed database, per net,
with the M9 pins as sources and the resistances above (run record IR
estimate on the closure placement). It can rebuild the grid from
another grid script first, which is how the old grid and the proposal were
judged on the same placement. The figures below are from the closure run's
database after the clock tree (``4_0_cts_tree.odb``, commit ac26ad6). Global
activity stands in for the workload, scaled so that the cells take the total
less the SRAMs.

==============================  ===============  ===============  ===========================
Grid                            VDD              VSS              Worst place
==============================  ===============  ===============  ===========================
SRAMs at 3 mW, 100 mW
Old (11 pins per net)           14.4 mV, 2.06%   17.2 mV, 2.46%   east edge, clock leaf
New (ac26ad6)                   6.1 mV, 0.86%    6.4 mV, 0.91%    logic, repair buffers
New with SRAM straps            6.2 mV, 0.89%    6.9 mV, 0.99%    logic, next to a macro halo
SRAMs at 9.4 mW, 114.7 mW
Old (11 pins per net)           23.7 mV, 3.39%   22.5 mV, 3.21%   window macro ``u_sram_y``
New (ac26ad6)                   17.2 mV, 2.45%   15.2 mV, 2.17%   window macro ``u_sram_y``
New with SRAM straps            7.3 mV, 1.04%    7.6 mV, 1.09%    window macro ``u_sram_y``
==============================  ===============  ===============  ===========================

With the SRAMs at 9.4 mW the estimate of the old grid (23.7 mV at
``u_sram_y``) lands within 3% of sign-off's figure for that grid (24.2 mV at
the same macro), so we read sign-off's SRAM power that way. Under it the new
grid still misses 2%, and the SRAM straps bring it to 1.1%. With the SRAMs at
3 mW the straps change little (the logic sets the worst drop), and the cells
beside a macro halo lose about 0.4 mV, because pdngen cuts the core M5 straps
over the macro grid. The figures are estimates: the activity is global, the
databases are not routed, and the routing and DRC of the SRAM straps are
still to be run.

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
taken off the tree while it is built. Each SRAM then gets a BUFx4 of its own
beside its clock pins, fed from the net that drives the nearest ungated
register leaf, so the macro sees about the latency of the registers around it
and no leaf carries a long wire to a macro. ``axi_clk`` drives the register
block through its own small tree and a chain of BUFx8 at its root. The tree
stage sizes the chain so that the AXI registers reach the mean latency of the
``clk`` registers that capture from them, and the ECO stage sets it again by
whole buffers on extracted parasitics (section Correlation and margins).

A write to ``FREQ_OFFSET`` or a clear of the underflow bit lasts one AXI
cycle, which spans two ``clk`` edges. We pass it as a toggle, so the ``clk``
side acts once, at its first edge.

Correlation and margins
-----------------------

Repair in the flow works on estimated parasitics: the platform's layer RC on
the global routes, and clock wires on M5. We measured the estimate against
the extraction of the same routed layout (run closure_2, base database,
``make -f flow/flow.mk correlation``, which runs ``scripts/correlation.tcl``).
Differences are the estimate minus the extraction, in ps, over the endpoints
that appear in both lists (setup at SS and hold at FF are the worst of the two
corners).

================  ========  ========  ========  ========  ========
Class             Count     Mean      p05       p95       Max
================  ========  ========  ========  ========  ========
Setup, data       12,586    -8.9      -27.1     +1.2      +34.9
Setup, crossing   360       +55.7     +1.2      +78.7     +86.4
Setup, port       1,401     -12.6     -26.8     +1.5      +24.2
Hold, data        13,111    +0.1      -8.2      +4.4      +17.1
Hold, crossing    104       -16.6     -43.3     +42.1     +45.0
Hold, port        1,128     +0.4      -6.1      +6.9      +33.5
Latency, clk      6,351     +106.8    +101.7    +114.5    +116.4
Latency, axi      406       +14.9     +12.2     +16.9     +17.6
================  ========  ========  ========  ========  ========

Data and port paths are estimated slightly pessimistic for setup (by 9 and 13
ps on average) and correctly for hold, so they need no margin beyond the
uncertainty that the constraints already carry. The clock estimate is the
problem. The M5 wire model puts the ``clk`` registers 107 ps later at SS than
extraction does, and the AXI registers, which sit behind a chain of buffers
with little wire, only 15 ps later. A chain that balances the two trees on
the estimate therefore leaves ``axi_clk`` about 92 ps late on the extracted
layout, and the crossings into ``clk`` lose that much setup (56 ps on average,
79 ps at the 95th percentile). This is the miss of run full_pass (-77.3 ps)
and of this run's base database (-84.2 ps).

The ECO stage now reads the extracted crossing slack and moves the chain by
whole buffers of 29.8 ps. On closure_2 it removed three, which brought setup
from -84.2 to +5.7 ps and hold at FF from -20.8 to +13.6 ps with one buffer
and two resized cells (estimated on the changed nets, before rerouting).
On closure_3 it removed three as well, from -79.6 ps to -13.0 ps, and
threshold-voltage swaps of the path cells and of ten capture registers took
the rest to +5.6 ps. Sign-off of the routed result gives +5.2 ps at SS and
+5.7 ps hold at FF (run eco_closure_3). The ECO repairs setup without pin
swaps and buffers, because a changed net's estimated wires cost more than
those moves gained on this block, while a swap of threshold voltage keeps
the cell's pins and so its extracted wires. Its routing starts with the
wires of every scan-enable net destroyed, because the router stopped twice
with DRT-1231 on the stored wires of such nets and never on a net that it
routed itself (run record ECO routing with the scan-enable nets routed
again).

The global-route estimate takes the clock nets' resistance and capacitance
from the platform's layer RC on the layers they were routed on, so
``set_wire_rc -clock`` does not reach it. On the same database, five clock
wire settings (M5, M7, and 10, 6 and 19.3 ohm/um with 0.10 to 0.17 fF/um) all
gave the ``clk`` registers 556.1 ps and the AXI registers 562.5 ps at SS, and
the extracted parasitics 449.3 and 547.7 ps. The tree's nets are routed with
a non-default rule of double spacing, which the layer RC does not know, and
that is the likely source of the 107 ps. A per-layer fit of the clock nets,
applied in the tree and global route stages, is the next step for the flow.
Until then the ECO stage sets the AXI chain on extracted parasitics.

The repair margins stay at 10 ps of setup and 20 ps of hold. The setup margin
covers the estimate's spread on data paths toward optimism (p95 +1.2 ps, worst
+34.9 ps on a few endpoints). The hold margin covers the data paths' spread
(p95 +4.4 ps, worst +17.1 ps). The crossings' hold spread (up to +45 ps) is
left to the ECO stage, which repairs hold on extracted parasitics.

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

Each clone is an exact copy of its register, with the same data, clock and
scan enable and, where the register drives its loads through one inverter,
a copy of that inverter. The scan input alone differs, because the chains
are stitched after cloning. The cloning check compares every clone with its
register on each database it reads. Sign-off's RTL comparison does not pair
clones with their registers, so on a cloned netlist that comparison fails
and the clone check, together with equivalence against the synthesized
netlist, stands in for it.

Setup repair may use SLVT cells up to 25% of the cell count. The clock tree
uses none.
