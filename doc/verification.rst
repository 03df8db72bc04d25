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

=================  ==========================================================
Run                What it covers
=================  ==========================================================
``workload``       sustained traffic with the loop locked and both errors
                   blended, carrier phase rotating; prints
                   ``FIGURE out_samples_per_cycle`` (must be 8) and gives the
                   activity for power
``slips``          slip runs both ways within the reserve and slips in
                   consecutive cycles, counters read back (R1, R5), then
                   260 words of full-scale samples while mu sweeps, which
                   saturate every interpolator lane both ways
``underflow``      sustained skipping into underflow, recovery, the sticky
                   bit, its counter and its clear (R1, R5)
``backpressure``   sustained stuffing to the high mark and upstream gaps,
                   latency assertion active at every fill (R9)
``gaps``           gaps in ``ret_valid`` and ``dec_valid``, a weight written
                   to zero, gains and blend changed while the loop runs, then
                   blend weights from 1 to 16383 with both errors valid, large
                   shares held for only 12 cycles to keep the loop stable (R2)
``main_reset``     main reset alone mid-traffic at ``decision_delay`` = 100,
                   a transfer in the first cycle after it (R3)
``axi_reset``      AXI reset alone mid-traffic, a read in the first cycle
                   after it returns the defaults, loop stopped (R4)
``registers``      reads and writes meeting on one address, strobes, clamps of
                   ``decision_delay`` (0, 1, 111) and of the blend weight,
                   unmapped addresses, a frequency-offset write against an
                   integrator update (R8)
``delay``          ``decision_delay`` changed while running, runs at 2 and 110
                   (R3, R8)
``decision``       decision-path latency at the ports from zero phase (the
                   14-cycle bound)
=================  ==========================================================

Assertions in the testbench, independent of the vectors:

* the sample path bound, tracked at the ports from accepted words and
  ``out_slip`` (at most 11 edges from acceptance to the word that consumes
  the sample);
* the decision path bound in run ``decision``;
* ``in_ready`` low while the main reset is asserted and AXI ready outputs low
  while the AXI reset is asserted;
* ``out_slip`` never has both bits set, and is zero without ``out_valid``;
* ``pt_out`` equals ``pt_in`` two cycles earlier.

Mutants that survive
--------------------

The mutants check passes at 29 of 30 over all modules and 18 of 20 in control
logic. Three mutants survive, and each has been looked at:

=======================================  ==========================================================
Mutant                                   Status
=======================================  ==========================================================
``lobatse_window.sv``, bit 4 of          Changes only whether a word is read at an edge with no
``updated_count`` stuck at 0 in the      issue while the tap buffer holds 17 to 19 samples, which
read compare                             happens only at a window restart. No run shows a changed
                                         output. We believe it equivalent, but no search of the
                                         model has proved it yet.
``lobatse_history.sv``, band-edge        Writes the band-edge history during a main reset. The
history ``write_enable`` stuck at 1      hold lets a read through only for words written after
                                         the reset, so no port can observe it.
``lobatse_prefix_adder.sv``, a carry     Not analysed yet. It needs an error magnitude pattern
node of the lock threshold compare       that sets that carry node, which the runs do not reach.
=======================================  ==========================================================
