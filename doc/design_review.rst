Lobatse-TR design review
========================

Before design work started, the plan was worked through with concrete cases
(area and pins against the floorplan, budgets across boundaries and corners,
the clock and power plans, and the design's own hazards), and each fault was
kept only with a case that shows it. The plan and the specification now carry
every fix below, and a row says so where a fix is not yet shown to work. Cases R14 to R17 come from a second reading of the plan after
those fixes. Cases R18 to R20 are architecture changes made since, and each
was given the same treatment. The runs are those of the verification plan, and
the placement trial is the record of the first placement.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - ID
     - Case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A skip consumes 5 samples per polarization while the port brings 4.
       At 50 ppm of drift in the skip direction (one skip in 5,000 cycles), a
       reserve of one or two words is gone after 20,000 to 40,000 cycles and
       the window underflows, which breaks the fixed output rate.
     - serious
     - The chip steers its main clock from the frequency-offset readback, so
       slips come in short runs both ways. The window starts with at least
       one word of reserve and holds 8 samples in steady flow. The
       specification states the reserve, the runs it covers and the
       underflow behavior beyond it.
     - runs ``slips`` and ``underflow``, the model's ``window`` command
   * - R2
     - Gating whole units freezes data in flight. With ``dec_valid`` high in
       cycle 100 and low in 101 to 110, the MM sum waits until 112, the
       phase register sees the decision in 116 (past 14 cycles), and the
       blend reuses the sum of cycle 99. A weight written to zero freezes the
       last band-edge error, which is then integrated to saturation.
     - serious
     - Each stage's gate opens for the valid of the data it loads. Errors
       carry a valid bit, the blend adds zero for an invalid term, and the
       band-edge error is zero while its weight is zero.
     - run ``gaps``, decision-path bound (14 + 3 edges at the ports) in run
       ``decision``
   * - R3
     - The history cannot tell stale words from fresh ones. Writes gated by
       ``ret_valid`` only store a valid bit of 1, and no reset clears a
       macro. After a main reset at ``decision_delay`` = 100, the next 100
       reads return words from before the reset, marked valid. A one-cycle
       gap leaves a word 128 cycles old in its slot.
     - serious
     - All three macros are written in every cycle with ``ret_valid`` as
       data. Both errors stay invalid until ``decision_delay`` + 2 words have
       been written after a main reset or a change of ``decision_delay``.
     - runs ``main_reset``, ``gaps`` and ``delay``, four-state simulation
   * - R4
     - Configuration registers behind per-write clock gates never see the AXI
       reset, because the reset holds the write ready low and no gate opens.
       The loop keeps running on the old gains.
     - serious
     - Every gate also opens while its domain's synchronized reset is
       asserted.
     - runs ``axi_reset`` and ``edges``
   * - R5
     - Counters and sticky bits on ``axi_clk`` sample every second ``clk``
       edge, so skips at edges 101 and 102 count once and a one-cycle
       underflow at an even edge never sets its bit. Static timing and the
       crossing check both pass this.
     - serious
     - Counters and sticky bits live in the ``clk`` domain and are read
       through the synchronous crossing.
     - runs ``slips`` and ``underflow``
   * - R6
     - The stage budget assumed 60 ps for the flop. At SS an RVT scan flop
       takes 91 to 106 ps from clock to output plus 31 to 37 ps of setup,
       which leaves about 670 ps per stage, not 740 ps.
     - serious
     - The plan derives the stage budget from the library at SS.
     - placement trial at SS with scan flops, derates and uncertainty, which
       still fails setup by 261.6 ps
   * - R7
     - The first cut failed setup and the 15% balance rule. It put the
       coefficient sums ahead of one multiply-add (about 1,150 ps) and an add
       and saturation around the other (about 1,190 ps), while tap steering
       alone (290 ps) was 22% of the slowest stage. The accumulator stage
       (about 440 ps) was 64% of the stage before it.
     - serious
     - No stage holds a whole product. The Farrow lanes keep both
       multiply-adds in carry-save form across stages 5 and 6. The band-edge
       weight product is in carry-save form at ``k_o + 6`` and resolved at
       ``k_o + 7``, the blend product at ``t + 6`` and resolved at ``t + 7``,
       and the gains are split into bytes at ``t + 8``.
     - stage-balance script on routed timing in run full_pass (sample path
       within 3.4% and decision path within 11.6% of the slowest stage),
       latency assertions. The placement trial's worst path, into decision
       stage 3 at -261.6 ps, was met after retiming (run placement_retimed).
   * - R8
     - A ``decision_delay`` below 2 lets the history read meet the write
       address, or return a word a whole pass of the pointer old.
     - minor
     - The field holds 2 to 110, and other values are clamped when written.
     - runs ``registers`` (0, 1 and 111) and ``delay`` (2 and 110)
   * - R9
     - The 11-cycle sample bound held only at the operating fill. Stuffs
       raise the fill, and more words arrive before ``in_ready`` falls.
     - minor
     - ``in_ready`` counts the whole window content against ``W_MAX``, as
       built after R19.
     - run ``backpressure`` with the latency assertion active
   * - R10
     - Sixteen ``clk`` chains and one ``axi_clk`` chain do not fit 16 port
       pairs, the AXI clock had no shift period, and nothing used
       ``test_mode``.
     - minor
     - Fifteen plus one chains, both clock ports at 100 MHz in ``shift``,
       and ``test_mode`` bypasses the reset synchronizers.
     - scan shift simulation through all 16 chains of the routed netlist in
       run full_pass (6,744 flops), sign-off structure check.
   * - R11
     - The band-edge error stored with a returned word is newer than that
       word's MM error by the equalizer's round trip less the band-edge
       pipeline, so the two errors do not share one loop delay.
     - minor
     - The loop analysis gives both delays (``L + D + 15`` and ``D + 22``
       edges), and the gains are chosen in closed loop with both.
     - closed-loop acquisition in the reference model, each error alone and
       blended (loop analysis, section Acquisition and tracking)
   * - R12
     - The unit estimates give about 62,600 synthesized cells at
       ``BE_WIDTH`` = 8 and 51,600 at 4. Hold buffers on the 716 macro
       inputs, scan hold repair and the clock tree bring about 66,000 placed
       cells at 8, far from the planned 50,000.
     - minor
     - ``BE_WIDTH`` is 4, the width nearest 50,000 placed cells after the
       first synthesis gave 76,990 cells at 8. The count still lies far above
       the plan, about 80,000 placed cells at 4 (estimate). The excess is in
       the Mueller-Muller detector (+9,229 cells), the window (+4,489), the
       interpolator (+4,428) and the loop filter (+2,523), and it is open.
       Nothing is padded and no function is cut. The bottom-up derivation
       in the plan (section Size) corrects the plan to 66,723 synthesized
       cells.
     - placement trial (cells by unit, 87,458 placed at 8), the per-unit
       synthesis of the plan's Size section, runs full_pass and closure_2
   * - R13
     - The platform's 10 um halos take about 3,790 um2 and leave the rest of
       the core at 71% density, and a halo cannot hold the hold buffers.
     - minor
     - Halos of about 2 um, with the hold buffers just outside.
     - floorplan check in CI (keep-outs and density), passed on the placement
       trial's placed database
   * - R14
     - Second reading. The window's SRAM read port delivers one word per
       cycle, the rate at which the issue consumes it, so a reserve held in
       the SRAM can never feed a skip.
     - serious
     - The whole reserve lives in the tap-buffer registers after the SRAM
       read. The tap buffer holds up to 20 samples, a read is issued at a
       count of 16 or less, and the reserve is 8 samples in steady flow.
     - runs ``slips`` and ``underflow``, the model's ``window`` command
   * - R15
     - Second reading. The Mueller-Muller error changes sign with the carrier
       phase, because ``y`` is taken before carrier recovery and ``d`` after
       it.
     - serious
     - Each polarization keeps a carrier-phase reference
       ``R' = R - (R >>> 4) + C`` at ``t + 4``, and the signs of its real and
       imaginary parts rotate ``U`` at ``t + 5`` before the polarizations
       add. The model's equalizer rotates the carrier phase.
     - run ``workload``, S-curves and acquisition in the loop analysis
   * - R16
     - Second reading. Skew between the ``clk`` and ``s_axi_aclk`` pins is
       not budgeted on the synchronous crossing, so the chip could break
       paths that pass at block level.
     - minor
     - The integration notes state a pin-to-pin skew of at most 20 ps (5%
       OCV on about 200 ps of separate branch, an estimate). The ``func`` and
       ``shift`` constraints now carry it, with 47 ps of setup and 28 ps of
       hold uncertainty between ``clk`` and ``axi_clk`` in both directions.
     - sign-off timing in ``func`` and ``shift`` in runs full_pass,
       closure_2 (release 1.0, crossings failed by -84.2 ps setup at SS and
       -20.8 ps hold at FF), eco_closure_3 (release 1.1), clean_1
       (release 1.2) and clean_4 (release 1.3), where every crossing passes
       (worst setup of all paths +5.2, +4.7 and +5.7 ps at SS, worst hold
       +5.7, +5.6 and +5.0 ps at FF)
   * - R17
     - Second reading. Gating history accesses by a valid replays old
       errors, and gating the reads by ``dec_valid`` keeps the band-edge
       error out of the loop until decisions start.
     - serious
     - History accesses are never gated. The three macros are written and
       read at every edge outside reset, and ``dec_valid`` qualifies only the
       MM error when the decisions come from carrier recovery.
     - runs ``gaps`` and ``main_reset``
   * - R18
     - Architecture change. With ``EPS`` clamped at ``2**30``, ``4 * EPS``
       reaches a whole sample, so a stuff can come in every word and eight
       issues consume only 24 samples. The model's window study with the
       clamp raised to ``2**30`` gives 13 edges from acceptance to output
       under sustained stuffing, which breaks the 11-edge bound.
     - serious
     - ``EPS`` is clamped to ``+-(2**29 - 1)``, so ``|4 * EPS|`` stays below
       half a sample and no two consecutive words slip the same way (a skip
       and a stuff can follow each other when ``EPS`` changes sign near the
       wrap of ``ACC``). Eight issues then consume at least 28 samples.
     - run ``backpressure`` with the latency assertion, the model's
       ``window`` command (11 edges with a stuff in every second word)
   * - R19
     - Architecture change. The earlier ``FLIGHT_MAX`` rule held
       ``in_ready`` against the words in flight with ``TB_READ_MAX`` = 12.
       A stuff at the steady fill blocked the next read, the fill settled at
       a count of 9 and the reserve fell from 4 samples to 1, and under
       sustained stuffing a sample took 12 to 13 edges.
     - serious
     - ``in_ready`` counts the whole window content
       ``W = count + 4 * (inreg + fifo + pending)`` against ``W_MAX`` = 28,
       with ``TB_READ_MAX`` = 16, ``START_COUNT`` = 12 and up to two words in
       the SRAM. The plan derives 28 from the bound. The reserve is 8 samples
       in steady flow and at least 4 after stuff runs. Samples accepted at or
       before a window start and those that wait through an underflow are
       exempt.
     - run ``backpressure`` with the latency assertion, the model's
       ``window`` command (10 to 11 edges, reserve 8 and 5)
   * - R20
     - Architecture change. With the output register at ``k + 4``, a sample
       must leave with the issue at ``t_a + 7``, and seven issues consume
       only 24 samples under the clamp. The model's window study with the
       output register moved to ``k + 4`` gives 12 edges at ``W_MAX`` = 28,
       and a steady reserve of only 4 samples at ``W_MAX`` = 24.
     - serious
     - The output register loads at ``k + 3`` (steering at ``k``, two Farrow
       stages, output register), which gives the window an eighth issue. The
       Farrow stages now come near 600 ps in RVT (estimate) and are the first
       candidates for LVT.
     - sample-path latency assertion in every run, run ``decision``
       (14 + 3 edges), stage-balance script on routed timing in run
       full_pass
