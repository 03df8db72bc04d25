Verification plan
=================

The reference model (``model/lobatse_model.py``) is a cycle-exact, bit-exact
Python model of the block as the specification describes it. It also stands in
for the neighbors: an equalizer that returns the symbol-centred output samples
after a fixed delay with a slowly rotating carrier phase, and a carrier
recovery that returns decisions on the derotated symbols ``decision_delay``
cycles later. For each testbench run the model writes one vector file into
``tests/cases/``, and the testbench replays it against the RTL, checking every
output in every cycle.

Vector files
------------

``tests/cases/NAME.vec`` belongs to the run ``+test=NAME``. Lines that start
with ``#`` are comments and come only before the first vector line. Each
further line describes one ``clk`` cycle, the interval that ends at edge
``n``, with the first line ending at edge 0. It holds 29 fields in hex,
separated by single spaces, with no ``0x`` and with leading zeros to the
field's width:

=====  ===================  ======  =========================================
Field  Signal               Digits  Notes
=====  ===================  ======  =========================================
1      ``rst_n``            1       driven input
2      ``s_axi_aresetn``    1
3      ``in_valid``         1
4      ``in_data``          32
5      ``ret_valid``        1
6      ``ret_data``         20
7      ``dec_valid``        1
8      ``dec_data``         6
9      ``s_axi_awvalid``    1       AXI inputs change only in cycles that
10     ``s_axi_awaddr``     3       end at odd edges, so they are stable
11     ``s_axi_wvalid``     1       across each ``s_axi_aclk`` cycle
12     ``s_axi_wdata``      8
13     ``s_axi_wstrb``      1
14     ``s_axi_bready``     1
15     ``s_axi_arvalid``    1
16     ``s_axi_araddr``     3
17     ``s_axi_rready``     1
18     ``in_ready``         1       expected output, as held before edge n
19     ``out_valid``        1
20     ``out_slip``         1
21     ``out_data``         40
22     ``s_axi_awready``    1
23     ``s_axi_wready``     1
24     ``s_axi_bvalid``     1
25     ``s_axi_bresp``      1
26     ``s_axi_arready``    1
27     ``s_axi_rvalid``     1
28     ``s_axi_rdata``      8
29     ``s_axi_rresp``      1
=====  ===================  ======  =========================================

Expected outputs are the values that the outputs hold just before edge n.
The testbench drives the inputs of a line shortly after edge ``n - 1`` and
compares the outputs shortly before edge n. ``s_axi_aclk`` rises at the even
``clk`` edges (0, 2, 4 and so on), and both clocks must rise in the same
simulation step with no ordering between them. ``scan_en``, ``test_mode`` and
``scan_in`` are held low. ``pt_in`` is not in the vectors: the testbench
drives its own pattern and checks ``pt_out`` two cycles later.

Runs
----

===================  ==========================================================
Run                  What it covers
===================  ==========================================================
``workload``         sustained traffic with the loop locked and both errors
                     blended, carrier phase rotating; prints
                     ``FIGURE out_samples_per_cycle`` (must be 8) and gives the
                     activity for power
``slips``            slip runs both ways within the reserve and slips in
                     consecutive cycles, counters read back (R1, R5), then
                     260 words of full-scale samples while mu sweeps, which
                     saturate every interpolator lane both ways
``underflow``        sustained skipping into underflow, recovery, the sticky
                     bit, its counter and its clear (R1, R5)
``backpressure``     sustained stuffing to the high mark and upstream gaps,
                     latency assertion active at every fill (R9)
``gaps``             gaps in ``ret_valid`` and ``dec_valid``, a weight written
                     to zero, gains and blend changed while the loop runs, then
                     blend weights from 1 to 16383 with both errors valid, large
                     shares held for only 12 cycles to keep the loop stable (R2)
``main_reset``       main reset alone mid-traffic at ``decision_delay`` = 100,
                     a transfer in the first cycle after it (R3)
``axi_reset``        AXI reset alone mid-traffic, a read in the first cycle
                     after it returns the defaults, loop stopped (R4)
``registers``        a read right after a write of one address, strobes,
                     clamps of ``decision_delay`` (0, 1, 111) and of the blend
                     weight, unmapped addresses, a frequency-offset write
                     against an integrator update (R8), then the lock
                     threshold edge (see below)
``delay``            ``decision_delay`` changed while running, runs at 2 and 110
                     (R3, R8)
``decision``         decision-path latency at the ports from zero phase (the
                     14-cycle bound)
``edges``            resets and requests that meet at one edge (R3, R4, R5):
                     see below
``reset_transfers``  transfers offered during resets: a ``FREQ_OFFSET``
                     write held through a long main reset and writes aimed at
                     the last reset edges, read back with the loop disabled,
                     ``STATUS`` writes during a main reset, AXI resets of one
                     and three AXI edges with a write and a read response
                     outstanding, and a transfer at the first edge that samples
                     ``s_axi_aresetn`` low
===================  ==========================================================

Assertions in the testbench, independent of the vectors:

* the sample path bound, tracked at the ports from accepted words and
  ``out_slip`` (at most 11 edges from acceptance to the word that consumes
  the sample);
* the decision path bound in run ``decision``;
* ``in_ready`` low while the main reset is asserted and AXI ready outputs low
  while the AXI reset is asserted;
* AXI ready outputs low in the AXI cycle after an edge that samples
  ``s_axi_aresetn`` low, and ``bvalid`` and ``rvalid`` low after it;
* ``awready`` and ``wready`` low for a write to ``FREQ_OFFSET`` or ``STATUS``
  at an AXI edge whose next ``clk`` edge is a main reset edge;
* ``bvalid`` and ``rvalid`` rise only after an edge that took their transfer;
* ``out_slip`` never has both bits set, and is zero without ``out_valid``;
* ``pt_out`` equals ``pt_in`` two cycles earlier.

Resets and requests at one edge
-------------------------------

Run ``edges`` takes each reset alone in the middle of traffic, and the
cases of the interface description where two requests meet on one edge. The
generator places each reset on an edge that it finds in a trial run of the
same stimulus (the edge of a slip or an underflow follows from the window's
state), and it stops with an error if a planned meeting does not happen in
the final run. The run has 3,600 cycles:

==========  ==================================================================
Lines       Case
==========  ==================================================================
300-1000    A skip, a stuff and an underflow counted at the edge before the
            first edge of a main reset, each read at that first edge and again
            at the next AXI edge
1200-1260   Configuration written during a main reset, and a ``FREQ_OFFSET``
            write offered at the AXI edge before the last reset edge, which
            waits one AXI edge and then loads ``I``, with a read at the first
            AXI edge after the reset
1400-1600   A ``FREQ_OFFSET`` write taken at the last reset edge, which loads
            ``I`` at the first edge after it
1800-2000   A main reset one edge long and an AXI reset one AXI edge long, in
            traffic with the loop running. The AXI reset also changes
            ``decision_delay`` to its default, which restarts the history
            hold
2080-2200   An AXI reset that cuts a write response and a read response at
            the first edge that samples the pin low, while a write and a read
            of ``DECISION_DELAY`` wait. Both are taken at the first AXI edge
            after the reset, and the read returns the default. Then a
            ``FREQ_OFFSET`` write with the loop disabled
2300-2700   Both resets overlapping, main first and then AXI first
2750-3120   Reads and writes of one register taken at one AXI edge, for
            ``DECISION_DELAY`` (with a clamp), ``WEIGHT[0]``, ``BLEND``,
            ``FREQ_OFFSET``, ``ID``, ``SKIP_COUNT`` and ``STATUS`` (a clear of
            the sticky underflow bit)
==========  ==================================================================

Together with ``main_reset`` and ``axi_reset`` this gives, for each domain:

================================  =================================  =================================
Case                              Main reset (``rst_n``)             AXI reset (``s_axi_aresetn``)
================================  =================================  =================================
Alone, in traffic                 ``main_reset``, ``edges``          ``axi_reset``, ``edges``
One edge long                     ``edges``                          ``edges``
Access in the first cycle after   a sample word (every run), a       a read (``axi_reset``), a write
the reset                         ``FREQ_OFFSET`` write acting at    and a read of one register at
                                  the first edge (``edges``), a      one edge (``edges``)
                                  read at the first AXI edge
                                  (``edges``)
Requests during the reset         ``FREQ_OFFSET`` and ``STATUS``     both responses cut
                                  writes wait (``reset_transfers``,  (``reset_transfers``, ``edges``)
                                  ``main_reset``, ``edges``),
                                  counts (``edges``)
Both resets overlapping           ``edges``, and every run at its    ``edges``, and every run at its
                                                                     start
================================  =================================  =================================

Every run passes on the RTL, so no reset test is a listed miss. The RTL
before the mend of the AXI port in reset (a ``FREQ_OFFSET`` or ``STATUS``
write taken while its ``clk`` edge was a reset edge, and responses held until
the synchronized AXI reset) fails four runs: ``reset_transfers`` from cycle 17
(``s_axi_awready`` high for 0x020 while the main reset is active at edge 19),
``main_reset`` and ``edges`` from cycles 1421 and 1221 (``s_axi_awready``),
and ``axi_reset`` from cycle 1203 (``s_axi_arready``). Three partial mends,
built outside the repository (no idle cycle after the pin-low edge, ``rvalid``
not cleared from the pin, and the main reset in place of its look-ahead), each
fail ``reset_transfers``.

Before run ``edges``, no run took a read and a write of one address at one
edge. The pairs in ``registers`` are taken one AXI edge apart, because the
read waits for the previous read response to go.

Lock threshold edge
-------------------

The last 1300 cycles of ``registers`` begin with writes without byte 0 to
``CONTROL``, ``RATE_SELECT`` and ``DECISION_DELAY``, which must leave them
unchanged, and then test the lock compare right at its threshold. ``kp`` and
``ki`` are set to zero, so the phase holds, and the blend and weight 0 are set
to zero, so every valid error is zero and the lock bit sets. Weight 0 is
written to 0x4000 for six cycles, which lets six band-edge errors through, the
largest with ``|e|`` = 306, against a lock threshold of 305. The lock bit must
drop and return 256 valid errors later, and ``STATUS`` is read every 20
cycles. The generator stops with an error if the lock bit does not drop and
return in these reads.

The values are chosen for the compare, which adds ``~|e|`` and the threshold.
With a threshold of the form 4k + 1 and ``|e|`` one above it, bit 0 generates
a carry that bit 1 must stop while bits 2 to 16 would pass it on.

Mutants
-------

The mutants check (``make mutants``) draws 30 mutants over all modules and 20
in control logic, and needs 26 and 14 of them caught. With the eleven runs
above it passes at 29 of 30 and 19 of 20, in 7.6 minutes at two jobs (run
``edges`` added no catch to this draw). ``make bench-ci``, which CI runs,
took 8 minutes at two jobs with the eleven runs. The RTL simulation of all
eleven runs takes 2.2 s of the bench's 40 s budget.
A surviving mutant is answered with a better test, or with a proof if no port
can observe it. The RTL and the draw are never changed to remove one.

=====================================  ==============================================================
Mutant                                 Result
=====================================  ==============================================================
``lobatse_prefix_adder.sv``, lock      Caught by ``registers``. The mutant drops bit 1 from the
threshold compare, propagate of bit 1  level-1 propagate of bits 2 and 1, so it passes the carry of
stuck at 1 in the level-1 term of      bit 0 through a bit 1 that kills it. It then counts
bit 2                                  ``|e|`` = threshold + 1 as below a threshold of the form
                                       4k + 1. At the lock threshold edge it keeps the lock bit
                                       high, and 260 fields of ``registers`` differ from the vectors.
``lobatse_window.sv``, bit 4 of        Survives, proved. It can act only at the edge at which the
``updated_count`` stuck at 0 in the    window restarts after an underflow with 13 to 15 samples and
read compare of the no-issue case      a read pending, where the count after the edge is 17 to 19.
                                       The mutant then issues the next read one edge early and
                                       holds that word one stage ahead of the original for a few
                                       edges, while the original still has it in its FIFO or
                                       pending. The count plus four samples for every word that is
                                       pending, in the FIFO or in stage 0, is the same in both
                                       copies, so ``in_ready`` sees the same total at every edge.
                                       Tap-buffer entries above the count differ, but the
                                       interpolator loads its taps only at an issue, when entries 0
                                       to 7 lie below the count.
                                       ``tests/formal/window.sh`` compares the window with a mutated
                                       copy by k-induction over 20 steps (10 cycles, the clock
                                       changing at every step), from any state with a reset in the
                                       first cycle and ``scan_en`` low. It asserts that
                                       ``in_ready``, ``issue``, ``running`` and ``underflow_event``
                                       are equal, and the taps at every issue. Assertions on the
                                       state of both copies describe the word held ahead, and with
                                       them the induction passes at one step. The proof passed in
                                       11 minutes. With the bit stuck at 1 instead, which keeps the
                                       window from starting, the proof fails in the base case at
                                       step 11, and ``issue`` and ``running`` differ from step 17.
``lobatse_history.sv``, band-edge      Survives, proved. It writes the band-edge macro during a
history ``write_enable`` stuck at 1    main reset, at the pointer held at the first reset edge and
                                       then at address 0. A read counts only after D + 2 writes
                                       since the reset, so every word that counts was written after
                                       it, and the loop filter takes the band-edge word only while
                                       ``history_fresh`` is set. ``tests/formal/run.sh`` compares the
                                       history with a mutated copy by k-induction over 114 cycles,
                                       from any state with a reset in the first cycle and the delay
                                       within 2 to 110. It asserts that ``history_fresh`` is equal
                                       and that, while it is set, one bit of the band-edge word is
                                       equal. The proof passed for each of the 17 bits, 30 to 37
                                       minutes a bit (run record Proof of the band-edge history
                                       mutant), so the mutant is proved unobservable by the loop
                                       filter. With the enable stuck at 0 instead, which the bench
                                       catches, the proof fails at step 6.
=====================================  ==============================================================

Before the lock threshold edge, no run placed an error next to the threshold,
so the compare was tested only far from it. The lock bit is still seen only
through ``STATUS`` reads, every 20 cycles in that phase. The two survivors lie
in logic that no port check can reach, and both are proved unobservable.
The window proof covers the window alone, with the SRAM model and the kit's
clock gate as a latch that is open while the clock is low. It runs outside
CI on two processes (SBY 0.68, smtbmc with Yices 2.7.0).

Coverage
--------

The coverage check (``make coverage``, part of CI) counts the lines and
branches of the RTL that the eleven runs reach, and needs 90% of each. It
took 61 s at two jobs.

===========  =======  =========
Measure      Reached  Share
===========  =======  =========
Lines        556/568  97.9%
Branches     183/191  95.8%
===========  =======  =========

There are no exclusions and no ``coverage_off`` pragmas. Six points in
constant functions, or in code that parameters switch off, are not counted.
The branches not reached are the saturation arms of the band-edge weighting,
the Mueller-Muller error sum and the integrator, and ``test_mode`` in both
reset synchronizers, which the testbench holds low. Run ``edges`` reaches the
upper clamp of ``EPS``.
