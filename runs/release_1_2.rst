Release 1.2
===========

Release 1.2 of ``lobatse_tr`` rests on run clean_1: one ``make signoff``
from a clean checkout of commit a1105fe (lost with its machine before it
landed; its flow change is commit fec8406), which built the frozen RTL (commit
d4eb6ae) to the ECO's routed database, ran ``signoff --record`` on it, the
project's own checks and the views (run record One-command run clean_1).
The block is not signed off, because the ``rtl`` check fails on the cloned
registers, a fault of the tool that stays on the pending list. Every other
check passes.

Run clean_2 rebuilt the same base and ECO routed databases bit for bit
from a clean checkout of commit fec8406 on a new machine, and its sign-off
gave the same verdict and figures (run record One-command run clean_2), so
the release database is the one that fec8406 builds.

Release 1.2 supersedes release 1.1, whose database came from the same flow
run as separate commands over two sessions. The base routed database is
bit for bit the same; the ECO's routing now routes the scan-enable nets
again, so the final wiring differs on those nets.

Sign-off
--------

.. code-block:: text

   make signoff FLOW_CORES=14 SIGNOFF_JOBS=14      (runs signoff run -j 14 signoff/lobatse_tr.toml --record)
   SIGNOFF OPEN lobatse_tr (not signed off): 27 passed; open: rtl;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run -j 10 signoff/lobatse_tr.toml --release   (same checkout and database)
   SIGNOFF FAIL lobatse_tr (not signed off): 28 passed; failed: rtl;
     not applicable: frozen, antenna, rebuilt, levels, faults

``record`` is not applicable in the ``--record`` run, which writes the
figures to ``runs/signoff.csv`` (committed with this release); the
``--release`` run compared them and passed (17 of 17 figures within 2%).

====================================  =============================================
Figure                                Value
====================================  =============================================
setup, ``func``, SS / TT / FF         +4.7 / +158.9 / +223.3 ps
hold, ``func`` and ``shift``          +5.3 ps at SS, +6.6 ps at TT, +5.6 ps at FF
clock slew, port skew                 31.9 ps, 44.0 ps at SS
placed cells, utilization             86,672, 62.9%
power, static IR drop                 101.6 mW, 1.10% (7.7 mV)
router violations, DRC markers        0, 0 in the judged rules
wire length, vias                     384,491 um, 831,337
rtl (tool fault)                      3,529 of 6,909 registers, 14 of 726 SRAM
                                      inputs unmatched
====================================  =============================================

The worst setup path at SS and the worst hold paths at FF and TT are in
``clean_1_paths.txt``, taken from the ``--record`` run's reports by
``scripts/worst_paths.sh``.

Own checks
----------

The own checks ran inside ``make signoff`` on the same database and every
item passed (run record One-command run clean_1): scan shift on all 16
chains, cloning (24 loads at most, 628 clones equal to their originals),
SLVT 11.06% with none in the clock trees, floorplan and pins, and stage
balance (sample path within 1.5%, decision path within 8.4%).

Views
-----

``make views`` ran inside ``make signoff`` and built every view from the
release database in 21 minutes at two threads. All seven read-back checks
passed (gds, block, pg, func, shift, arcs, sram). The arcs check compared
716 arcs of 240 ports with none missing (worst difference -52.6 ps, within
the allowance). Setup into the SRAMs is +40.9 ps with the clock port
drivers and -26.9 ps without them, estimates on the typical SRAM model.
The views are built, not committed; ``make views`` rebuilds them.

Open items
----------

* ``rtl``, a fault of the tool (``signoff/pending``). The cloning check's
  clone comparison stands in, and ``equiv`` passes.
* The size, 86,672 placed cells against 66,723 synthesized in the
  corrected plan (``signoff/pending``).
* The crossings depend on how the chip drives ``clk``. The integration
  notes ask for the driver of the SDC or a new timing of the crossings.
* Port skew is 44.0 ps against the limit of 44.5 ps, and hold at FF
  +5.6 ps: little margin for the chip's flat timing (integration notes,
  Open items).
