Runs
====

One row per flow run that decided something. Slack is setup at SS with the
functional constraints, ideal clocks before the tree, and parasitics
estimated from placement. Hold is at SS as well until the clock tree exists.
Routed rows give ``signoff``'s figures with extracted parasitics.

=====================  =========  ===========  ==========  ==========  ========  =====  ================  ===================
Run                    Stage      Commit       WNS ps      TNS ns      Hold ps   Overf  DRC               Cell area um2
=====================  =========  ===========  ==========  ==========  ========  =====  ================  ===================
placement_trial        placed     (ae2e1a2)    -261.6      -116.9      +4.5      n/a    not routed        11,265 + 1,311 macros
placement_retimed      placed     b835a79      -129.2      -4.15       +4.3      n/a    not routed        9,997 + 1,311 macros
  after repair         repaired   b835a79      -3.0        -0.007      +14.1     n/a    not routed        10,010 + 1,311 macros
cts_trial              global rt  b835a79      0.0         0.0         +9.9 FF   0      not routed        12,014 with macros
full_pass              routed     e62e226      -77.3       -4.96       -24.4 FF  0      0 router, 0 DRC   10,691 + 1,311 macros
eco on full_pass       repaired   90a97ca      +5.0        0.0         +5.0 FF   n/a    not rerouted      +325 cells
closure_1              global rt  e59d887      -15.1       -0.77       +20.0 FF  0      not routed        12,440 with macros
closure_2              routed     9905128      -84.2       -6.12       -20.8 FF  0      0 router, 0 DRC   11,086 + 1,311 macros
eco on closure_2       repaired   1118ede      +5.7        0.0         +13.6 FF  n/a    routing at stop   +1 cell, 3 removed
closure_3              routed     8e879ff      -79.6       -5.29       -9.7 FF   0      0 router, 0 DRC   11,080 + 1,311 macros
eco_closure_3          routed     5902cff      +5.2        0.0         +5.7 FF   n/a    0 router, 0 DRC   11,080 + 1,311 macros
clean_1                routed     a1105fe      +4.7        0.0         +5.6 FF   0      0 router, 0 DRC   11,080 + 1,311 macros
clean_2                routed     fec8406      +4.7        0.0         +5.6 FF   0      0 router, 0 DRC   11,080 + 1,311 macros
reset_mend_layouts     repaired   8cf42bf      -21.3       -0.043      n/r       n/a    not routed        n/r
  kept wires           repaired   2c47f24      -32.8       -0.066      n/r       n/a    not routed        n/r
  look-ahead flop      global rt  18b6b53      -14.0       -0.028      +14.8 FF  n/r    not routed        n/r
  AOI21 instance       cts        825396b      -80.3       -25.39      +19.4 FF  n/a    not routed        n/r
  scan_en minimum      global rt  a843d2f      -87.5       -12.95      +19.9 FF  0      not routed        n/r
  tree kept            global rt  31ca687      -2.3        -0.014      +16.0 FF  0      not routed        n/r
clean_3                routed     5c1da6b      +2.9        0.0         +1.2      0      0 router          10,926 with macros
clean_4                routed     f1396cf      +5.7        0.0         +0.8      0      0 router, 0 DRC   10,928 with macros
=====================  =========  ===========  ==========  ==========  ========  =====  ================  ===================

The placement trial ran on the sources as they stood before the commit named
in parentheses, with ``BE_WIDTH`` = 8 and an earlier cut of the Farrow lanes.

Records
-------

* ``placement_trial.rst``: first synthesis and placement, outline, cells by
  unit and the first timing picture.
* ``placement_retimed.rst``: the retimed RTL at ``BE_WIDTH`` = 4, the outline
  fixed from it, and placed setup met at SS after repair.
* ``cts_trial.rst``: clock trees on that placement, the balance of the AXI
  tree, and setup and hold met at SS and FF with placement parasitics.
* ``full_pass.rst``: the first run from RTL to GDS and through the whole
  ``signoff`` run, its misses, and the ECO and RTL changes they called for.
  ``signoff.csv`` holds that run's recorded figures, and ``routed.png`` its
  layout.
* ``eco.rst``: the timing ECO on that routed database, repaired with
  extracted parasitics. Its routing and sign-off did not finish.
* ``eco_incremental.rst``: why that ECO's routing diverged and its repair
  stopped with RSZ-0074, and the stage that now routes only the nets it
  changed, tried on a stand-in block.
* ``ir_estimate.rst``: static IR drop of the old grid, the denser M7 to M9
  grid and seven M5 straps over each SRAM, estimated with PSM on the closure
  run's placement and clock tree.
* ``closure_1.rst``: the first layout of the frozen RTL with the fixes of
  run full_pass in the flow, to global route, stopped for the SRAM grid.
* ``closure_2.rst``: closure_1's placement and tree with the SRAM straps,
  routed and judged by ``signoff``, and the ECO stage on it.
* ``rtl_clones.rst``: why signoff's ``rtl`` check fails on closure_2's
  routed netlist. It passes before cloning and with the clones folded back,
  and fails with them, so the row is a tool fault, with the cloning check's
  clone comparison standing in.
* ``eco_closure_2.rst``: the ECO stage on closure_2 with slew repair, the
  port-register clock buffer and reset hold. Repair met the flow's targets,
  and the detailed routing was stopped unconverged with M1 and M2 spacing
  markers that no iteration changed.
* ``release_1_0.rst``: release 1.0 on closure_2's routed database, its
  ``signoff --release`` verdict (SIGNOFF FAIL, every failure on the pending
  list), the own checks on that database and the views with their read-back
  checks.
* ``closure_3.rst``: the frozen RTL built from nothing with the current
  flow, routed clean and judged by ``signoff`` before the ECO (clocks and
  shift hold now pass; crossings, FF hold and scan enable slew still miss).
  Its ECO is recorded in eco_closure_3.rst.
* ``eco_closure_3.rst``: the ECO stage on closure_3 with setup repaired by
  threshold-voltage swaps and sizing only and faster capture registers, its
  routing (0 violations after four passes, two restarts on DRT-1231), and
  ``signoff`` on it: every layout and timing check passes, ``rtl`` stays a
  fault of the tool. ``eco_closure_3.png`` is its layout.
* ``views_sram_setup.rst``: why the views' notes gave -104.2 ps into the
  SRAMs on closure_2 (timed without the clock port drivers), the new
  ``sram`` read-back check, and the clock driver weakness it shows.
* ``release_1_1.rst``: release 1.1 on eco_closure_3's routed database, its
  ``signoff`` verdicts, the own checks and the views.
* ``eco_route_scan_enable.rst``: the ECO's routing with every scan-enable
  net routed again from its guides, tried on eco_closure_3's repaired
  database: no DRT-1231 stop, 0 violations in one attempt.
* ``clean_1.rst``: the first ``make signoff`` in one command from a clean
  checkout (commit a1105fe, lost before it landed; its flow change is
  commit fec8406): the base routed database bit for bit that of
  closure_3, the ECO routed in one attempt, SIGNOFF OPEN with only ``rtl``
  (the tool fault) open, the own checks and the views. ``clean_1.png`` is
  its layout and ``clean_1_paths.txt`` its worst paths.
* ``release_1_2.rst``: release 1.2 on clean_1's database and its
  ``signoff --release`` verdict.
* ``clean_2.rst``: ``make signoff`` from a clean checkout of commit
  fec8406 on a new machine: the base and ECO routed databases bit for bit
  those of clean_1, SIGNOFF OPEN with only ``rtl`` open and the same
  figures, the own checks and views passing beside it.
* ``history_proof.rst``: the k-induction proof of the band-edge history
  mutant for bits 1 to 15, which with bits 0 and 16 covers the whole word.
* ``reset_mend_layouts.rst``: the first layouts of the mended AXI port,
  each stopped at the stage that showed its miss (n/r in the table: not
  recorded), the path from the main reset look-ahead to ``awready`` in each,
  the clock-tree spread of commit 825396b, and hold from ``scan_en``.
* ``clean_3.rst``: ``make signoff`` from a clean checkout of commit 5c1da6b,
  the first routed layout of the mended AXI port. Sign-off fails on the
  supply pins of the dont_touch tree cells, on a misnamed crossing entry
  and on six scan-enable slews, and the views' ``pg`` and ``arcs`` checks
  fail. The flow and configuration fixes are run in clean_4.
* ``clean_4.rst``: ``make signoff`` from a clean checkout of commit f1396cf
  with those fixes: SIGNOFF OPEN with only ``rtl`` (the tool fault) open,
  the own checks passing, the views built and the ``arcs`` check corrected
  for outputs launched by ``clk`` and timed against ``axi_clk``.
  ``clean_4.png`` is its layout and ``clean_4_paths.txt`` its worst paths.
* ``release_1_3.rst``: release 1.3 on clean_4's database and its
  ``signoff --release`` verdict.
