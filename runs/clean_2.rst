One-command run clean_2
=======================

Commit a1105fe, on which run clean_1 ran, was lost with its machine before
it landed, and its flow change came back on a new machine as uncommitted
files, now commit fec8406. Run clean_2 repeats clean_1 from a clean
checkout of fec8406 on the new machine, to show that the committed files
rebuild the release database:

.. code-block:: text

   git clone (commit fec8406), build a link to an empty folder
   make signoff FLOW_CORES=14 SIGNOFF_JOBS=14

It started at 11:59 UTC on 2026-12-21, and the ECO's GDS was written at
18:01, 6 hours 2 minutes later. Its ``signoff run --record`` step
ended at 18:27 with SIGNOFF OPEN, as in clean_1.

Stages
------

=====================  ==============  ==============  =================================
Stage                  clean_1 (min)   clean_2 (min)   Result in clean_2
=====================  ==============  ==============  =================================
Synthesis              8.4             7.6             74,661 cells
Global placement       26.2            24.4
Placement repair       15.7            19.6
Clock tree, repair     35.7            38.6
Global route, repair   31.7            38.6
Detailed route         84.2            144.2           0 violations after 7 passes
                                                       (22,315, 3,218, 2,673, 93, 6,
                                                       6, 0), as clean_1
Fill, final report     9.0             about 10
ECO repair             5               about 5         setup +5.6 ps SS, hold +7.6 ps FF
                                                       before routing, as clean_1
ECO routing            64              58.5            163 of 177 scan-enable nets
                                                       routed again, 0 violations after
                                                       four passes (4,413, 752, 521,
                                                       4, 0), no DRT-1231
ECO final report, GDS  9.5             8
=====================  ==============  ==============  =================================

Detailed routing took 60 minutes longer than in clean_1 because proofs of
the band-edge history mutant (run record Proof of the band-edge history
mutant) ran beside it in up to ten solver processes at the lowest
priority. The router's threads wait for each other at every pass, so a low
priority for the other processes did not keep the router's time. The
earlier stages ran alone apart from a CI run at the lowest priority during
synthesis and placement, and the machine is a new one, so those times are
not compared.

Repeatability
-------------

=====================================  ==========================  ==========================
Database                               clean_1                     clean_2
=====================================  ==========================  ==========================
base ``6_final.odb``, SHA-1            4bee3f7e5a42...             4bee3f7e5a42...
ECO ``6_1_fill.odb``, SHA-1             680a14063054...             680a14063054...
=====================================  ==========================  ==========================

Both databases are the same files as clean_1's, so the committed files of
fec8406 rebuild the release database on a machine that had never built it.

Sign-off, own checks and views
------------------------------

``signoff run -j 14 signoff/lobatse_tr.toml --record``, the step of ``make
signoff``, took 25 minutes:

.. code-block:: text

   OPEN  rtl          4 of 6 items passed, 1140 s
   PASS  sdc          21 of 21 items passed, 1465 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN lobatse_tr (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

``rtl`` fails with the same figures as before (3,529 of 6,909 registers,
14 of 726 SRAM inputs), the tool fault on the pending list. The figures
that it wrote to ``runs/signoff.csv`` are the same, to the last digit, as
clean_1's.

The session had too little time left for ``make signoff``'s last two
steps after the sign-off step, so ``make routed-checks`` and ``make views``
were started by hand in the same checkout while sign-off ran (at 18:10 and
18:03), on the same database. Both passed: scan shift on all 16 chains
(6,752 flops), cloning (24 loads at most, 628 clones equal to their
originals), SLVT 11.06% with none in the clock trees, floorplan and pins,
and stage balance (sample path within 1.5%, decision path within 8.4%).
The views' seven read-back checks passed, with the arcs within -52.55 ps
of flat timing and setup into the SRAMs at +40.9 ps (-26.9 ps without the
clock port drivers), estimates on the typical SRAM model, as in clean_1.
``make signoff``'s own run of the two steps was still going at the
session's stop and has no result. ``signoff --release`` was not run again
on this database.
