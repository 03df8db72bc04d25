Release 1.1
===========

Release 1.1 of ``lobatse_tr`` rests on the routed database of run
eco_closure_3: the frozen RTL of commit d4eb6ae built from nothing with the
flow of commit 8e879ff (run closure_3), then the ECO stage of commits
417e5d4 and 5902cff on that routed database (run record ECO on run
closure_3). The sources of the sign-off runs are those of commit e727032.
The block is not signed off, because the ``rtl`` check fails on the cloned
registers, a fault of the tool that stays on the pending list. Every other
check passes. The release does not rest on one ``make signoff`` run from a
clean checkout, since the stages ran as separate commands in one folder.

Release 1.1 supersedes release 1.0, whose database missed setup and hold on
the crossings, hold in ``shift``, one port register's skew and the scan
enable slew.

Sign-off
--------

Both runs read the ECO variant's database through the ``build`` link,
side by side at seven jobs each, in 30 and 27 minutes.

.. code-block:: text

   signoff run -j 7 signoff/lobatse_tr.toml
   SIGNOFF OPEN lobatse_tr (not signed off): 28 passed; open: rtl;
     not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run -j 7 signoff/lobatse_tr.toml --release
   SIGNOFF FAIL lobatse_tr (not signed off): 28 passed; failed: rtl;
     not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 300 s
   PASS  slack        36 of 36 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 460 s
   PASS  routing      6 of 6 items passed, 1413 s
   PASS  clocks       16 of 16 items passed, 1446 s
   PASS  equiv        6 of 6 items passed, 1496 s
   PASS  gatesim      22 of 22 items passed, 1601 s
   PASS  ir           2 of 2 items passed, 1602 s
   PASS  drc          3 of 3 items passed, 1628 s
   OPEN  rtl          4 of 6 items passed, 1810 s
   PASS  record       17 of 17 items passed, 0 s

====================================  =============================================
Figure                                Value
====================================  =============================================
setup, ``func``, SS / TT / FF         +5.2 / +158.8 / +223.2 ps
hold, ``func`` and ``shift``          +8.4 ps at SS, +6.7 ps at TT, +5.7 ps at FF
clock slew, port skew                 31.8 ps, 43.8 ps at SS
placed cells, utilization             86,672, 62.9%
power, static IR drop                 101.6 mW, 1.10% (7.7 mV)
router violations, DRC markers        0, 0 in the judged rules
rtl (tool fault)                      3,529 of 6,909 registers, 14 of 726 SRAM
                                      inputs unmatched
====================================  =============================================

The worst setup path at SS and the worst hold paths at FF and TT are in
``eco_closure_3_paths.txt``, taken from the plain run's reports by
``scripts/worst_paths.sh``.

Own checks
----------

The commands of ``make routed-checks`` ran on the same database, with
sign-off's SS parasitics for the stage balance, and every check passed.

.. code-block:: text

   PASS  chain_coverage         6752 of 6752 scan flops on a chain
   PASS  register_fanout        worst 24 loads, 0 registers above 24, largest direct net 24 pins
   PASS  clone_identity         628 clones, 0 differ from their originals in function or input sources
   PASS  slvt_share             9587 SLVT of 86672 standard cells, 11.06%, at most 25% (LVT 6596, 7.61%)
   PASS  clock_slvt             clk, 1809 cells on clock nets (28 clock gates, 1781 others), 0 SLVT
   PASS  start_utilization      53.72% (10645.1 um2 of 19815.7 um2), wanted 54 +- 1
   decision  stage  5   812.0 ps    8.1% below slowest  ok
   STAGE BALANCE PASS

Views
-----

.. code-block:: text

   make views VIEWS_DIR=<fresh folder> VIEWS_THREADS=4

built every view from the ECO variant's database in 18 minutes, and the
seven read-back checks passed: ``gds`` 13 s, ``block`` 5 s, ``pg`` 16 s,
``func`` 77 s, ``shift`` 63 s, ``arcs`` 174 s and ``sram`` 101 s. In the
arcs check 716 arcs of 240 ports were compared with none missing, and the
worst difference was -52.6 ps (36.0 ps without derates), within the
allowance. The ``sram`` check gives setup into the SRAMs +40.7 ps, hold
into them 87.0 ps, setup from them 7.8 ps and hold from them 177.8 ps at
SS, all estimates on the typical SRAM model. Without the clock port
drivers, as the timing views are written, setup into the SRAMs is
-27.1 ps.

Open items
----------

* ``rtl``, a fault of the tool (``signoff/pending``). The cloning check's
  clone comparison stands in, and ``equiv`` passes.
* The size, 86,672 placed cells against 66,723 synthesized in the
  corrected plan (``signoff/pending``).
* The crossings depend on how the chip drives ``clk``. The integration
  notes ask for the driver of the SDC or a new timing of the crossings.
* ``make signoff`` has not run in one command from a clean checkout.
