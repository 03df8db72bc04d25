Release 1.0
===========

Release 1.0 of ``lobatse_tr`` is issued with open items, and the block is not
signed off. It rests on the routed database of run closure_2 (the frozen RTL
of commit d4eb6ae, laid out with the flow of commit 9905128 from run
closure_1's clock tree and a rebuilt grid). The ECO stage did not produce a
routed database (run record ECO on run closure_2), and ``make signoff`` has
not completed from a clean checkout, so the release does not rest on a
``make signoff`` run. The sources of the sign-off and the views are those of
commit e9e0294.

Sign-off
--------

.. code-block:: text

   signoff run -j 7 signoff/lobatse_tr.toml --release -D results=<closure_2 base results>

The run took 31 minutes beside a detailed-routing run and the views. Every check that
failed is listed in ``signoff/pending``, so the same run without
``--release`` ends as SIGNOFF OPEN.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 61 s
   PASS  crossings    3 of 3 items passed, 187 s
   FAIL  electrical   11 of 13 items passed, 413 s
   FAIL  slack        29 of 36 items passed, 415 s
   PASS  lvs          7 of 7 items passed, 424 s
   PASS  equiv        6 of 6 items passed, 639 s
   PASS  routing      6 of 6 items passed, 1427 s
   PASS  ir           2 of 2 items passed, 1519 s
   PASS  gatesim      22 of 22 items passed, 1607 s
   PASS  drc          3 of 3 items passed, 1751 s
   FAIL  rtl          4 of 6 items passed, 1784 s
   FAIL  clocks       15 of 16 items passed, 1883 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL lobatse_tr (not signed off): 25 passed; failed: rtl, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, levels, faults

=================================  ========================================================
Failed item                        Figure
=================================  ========================================================
setup, ``func``, SS                -84.2 ps, 147 of 13,874 endpoints, ``g_weight[8]`` into
                                   ``band_edge_stage6_low_sum[15]``
hold, ``func``, FF                 -20.8 ps, 23 endpoints, ``integrator[25]`` into
                                   ``s_axi_rdata[25]`` (SS -8.3 ps, TT -18.8 ps)
hold, ``shift``, SS                -66.5 ps, ``s_axi_aresetn`` into its first stage
                                   (TT -48.9 ps, FF -39.7 ps)
port skew, ``clk``, SS             49.4 ps against 44.45, ``u_pass_through.south_stage[1]``
slew, SS                           333 ps against 320 on 21 scan enable pins of clones
rtl, registers and SRAM inputs     3,508 of 6,913 registers, 14 of 726 SRAM inputs
                                   (tool fault with cloned registers)
=================================  ========================================================

The figures equal those of the earlier ``--record`` run on the same database
(``signoff.csv``), which the ``record`` check compared. Among the passes are
power (101.6 mW), IR drop (1.10%), clock slew (38.8 ps), DRC with 0 markers
in the judged rules and 0 router violations.

Own checks
----------

``make routed-checks`` ran on the same database, with the SPEF of the
sign-off run for the stage balance. Every check passed.

.. code-block:: text

   PASS  chain_coverage         6752 of 6752 scan flops on a chain
   PASS  shift_chain            chain 15, 84 of 84 bits out 404 cycles after they went in
   PASS  register_fanout        worst 24 loads, 0 registers above 24, largest direct net 24 pins
   PASS  clone_identity         628 clones, 0 differ from their originals in function or input sources
   PASS  slvt_share             9852 SLVT of 86715 standard cells, 11.36%, at most 25% (LVT 6479, 7.47%)
   PASS  clock_slvt             clk, 1820 cells on clock nets (28 clock gates, 1792 others), 0 SLVT
   PASS  start_utilization      53.72% (10645.1 um2 of 19815.7 um2), wanted 54 +- 1
   PASS  pin_sides              1055 signal pins, 0 off their interface's edge, third or layer
   decision  stage  8   965.6 ps    0.0% below slowest  ok
   STAGE BALANCE PASS

Views
-----

.. code-block:: text

   make views VIEWS_RESULTS=<closure_2 base results> VIEWS_DIR=<fresh folder> VIEWS_THREADS=2

Every view was written from the routed database in 24 minutes, and each
read-back check passed: the GDS against the LEF (13 s), the block read as an
integrator reads it (3 s), the supply netlist against the LEF (16 s), the
``func`` and ``shift`` SDC on the netlist and SPEF (78 s and 54 s), and the
Liberty arcs against flat timing (245 s). In the arcs check 716 arcs of 240
ports were compared, with none missing on either side, and the worst
difference was -52.5 ps (33.0 ps without derates), within the stated
allowance. No compared port arc starts or ends at an SRAM.

The views' notes give the flat timing through the SRAMs at SS as estimates,
since the SRAMs have a typical model only: setup into the SRAMs -104.2 ps,
hold into them 90.4 ps, setup from them 18.6 ps and hold from them 201.3 ps.
Sign-off's worst setup on the same database is -84.2 ps on a crossing, so
the views' session finds an SRAM input path worse than sign-off reports.
The reason was found afterwards (run record SRAM setup figure of the
hand-off views): that session reads the constraints without input drivers.
With the functional constraints as written the same database gives
-40.7 ps into the SRAMs, as sign-off does, and the views now take that
figure from a check of its own.

Open items
----------

Everything in ``signoff/pending`` is open: the four failed checks above and
the size (86,715 placed cells against 66,723 synthesized in the corrected
plan). The integration notes list what the chip team must still provide
or confirm.
