Lobatse-TR design review
========================

Before design work started, the plan was worked through with concrete cases
(area and pins against the floorplan, budgets across boundaries and corners,
the clock and power plans, and the design's own hazards), and each fault was
kept only with a case that shows it. The plan and the specification now carry
every fix below. Cases R14 to R17 come from a second reading of the plan after
those fixes. The runs are those of the verification plan.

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
       slips come in short runs both ways. The window keeps one word of
       reserve for skip runs. The specification states the reserve, the runs
       it covers and the underflow behavior beyond it.
     - runs ``slips`` and ``underflow``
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
     - run ``gaps``, 14-cycle assertion in run ``decision``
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
     - run ``axi_reset``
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
     - placed timing of the first netlist at SS with scan flops, clock
       gates, derates and uncertainty
   * - R7
     - The first cut failed setup and the 15% balance rule. It put the
       coefficient sums ahead of one multiply-add (about 1,150 ps) and an add
       and saturation around the other (about 1,190 ps), while tap steering
       alone (290 ps) was 22% of the slowest stage. The accumulator stage
       (about 440 ps) was 64% of the stage before it.
     - serious
     - No stage holds a whole multiply-add in RVT. The Farrow lanes are cut
       with carry-save registers inside, and the decision path is cut into
       stages near 500 ps around the one-cycle loops of the accumulator and
       the integrator.
     - stage-balance script on placed and routed timing, latency assertions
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
     - ``in_ready`` counts the words in flight against a fixed high mark.
     - run ``backpressure`` with the latency assertion active
   * - R10
     - Sixteen ``clk`` chains and one ``axi_clk`` chain do not fit 16 port
       pairs, the AXI clock had no shift period, and nothing used
       ``test_mode``.
     - minor
     - Fifteen plus one chains, both clock ports at 100 MHz in ``shift``,
       and ``test_mode`` bypasses the reset synchronizers.
     - scan shift simulation through every chain, sign-off structure check
   * - R11
     - The band-edge error stored with a returned word is newer than that
       word's MM error by the equalizer's round trip less the band-edge
       pipeline, so the two errors do not share one loop delay.
     - minor
     - The plan gives both loop delays, and the loop gains are chosen with
       both.
     - closed-loop acquisition in the reference model, each error alone and
       blended
   * - R12
     - The unit estimates give about 62,600 synthesized cells at
       ``BE_WIDTH`` = 8 and 51,600 at 4. Hold buffers on the 716 macro
       inputs, scan hold repair and the clock tree bring about 66,000 placed
       cells at 8, far from the planned 50,000.
     - minor
     - ``BE_WIDTH`` is set from the first synthesis to come nearest 50,000
       placed cells, and the planned size is corrected to the measured count.
       Nothing is padded and no function is cut.
     - cell count by unit after the first synthesis, placed count
   * - R13
     - The platform's 10 um halos take about 3,790 um2 and leave the rest of
       the core at 71% density, and a halo cannot hold the hold buffers.
     - minor
     - Halos of about 2 um, with the hold buffers just outside.
     - floorplan check in CI (keep-outs and density), placed density
   * - R14
     - Second reading. The window's SRAM read port delivers one word per
       cycle, the rate at which the issue consumes it, so a reserve held in
       the SRAM can never feed a skip.
     - serious
     - The whole reserve lives in the tap-buffer registers after the SRAM
       read, as the specification's window defines it.
     - runs ``slips`` and ``underflow``
   * - R15
     - Second reading. The Mueller-Muller error changes sign with the carrier
       phase, because ``y`` is taken before carrier recovery and ``d`` after
       it.
     - serious
     - A carrier-phase reference ``R``, a leaky sum of ``y * conj(d)``,
       rotates the sign of the error as the specification's Mueller-Muller
       section gives. The model's equalizer rotates the carrier phase.
     - run ``workload``, loop analysis in the reference model
   * - R16
     - Second reading. Skew between the ``clk`` and ``s_axi_aclk`` pins is
       not budgeted on the synchronous crossing, so the chip could break
       paths that pass at block level.
     - minor
     - The integration notes state a pin-to-pin skew of at most 20 ps (5%
       OCV on about 200 ps of separate branch), and our constraints add it
       to the uncertainty between ``clk`` and ``axi_clk`` in both directions
       and both modes.
     - sign-off timing in ``func`` and ``shift``
   * - R17
     - Second reading. Gating history accesses by a valid replays old
       errors, and gating the reads by ``dec_valid`` keeps the band-edge
       error out of the loop until decisions start.
     - serious
     - The history is written and read in every cycle outside reset, and
       ``dec_valid`` qualifies only the MM error from carrier-recovery
       decisions.
     - runs ``gaps`` and ``main_reset``
