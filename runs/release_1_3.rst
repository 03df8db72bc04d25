Release 1.3
===========

Release 1.3 of ``lobatse_tr`` rests on run clean_4: one ``make signoff``
from a clean checkout of commit f1396cf, which built the RTL with the mend of
the AXI port in reset to the ECO's routed database, ran ``signoff --record``
on it, the project's own checks and the views (run record One-command run
clean_4). The block is not signed off, because the ``rtl`` check fails on
the cloned registers, a fault of the tool that stays on the pending list.
Every other check passes. Release 1.3 supersedes release 1.2, whose RTL
took a ``FREQ_OFFSET`` write during a main reset and lost it, and kept
``bvalid`` and ``rvalid`` high for two AXI edges into an AXI reset.

Sign-off
--------

.. code-block:: text

   make signoff FLOW_CORES=14 SIGNOFF_JOBS=14      (runs signoff run -j 14 signoff/lobatse_tr.toml --record)
   SIGNOFF OPEN lobatse_tr (not signed off): 27 passed; open: rtl;
     not applicable: frozen, antenna, rebuilt, levels, faults, record

   signoff run -j 12 signoff/lobatse_tr.toml --release   (same checkout and database)
   SIGNOFF FAIL lobatse_tr (not signed off): 28 passed; failed: rtl;
     not applicable: frozen, antenna, rebuilt, levels, faults

The ``--record`` run wrote the figures to ``runs/signoff.csv`` (committed
with this release), and the ``--release`` run compared them and passed
(17 of 17 figures). The sign-off figures are in the run record.

Own checks and views
--------------------

The own checks ran inside ``make signoff`` on the same database and every
item passed: scan shift on all 16 chains, cloning (24 loads at most, 617
clones equal to their originals), SLVT 11.71% with none on the clock nets,
floorplan and pins, and stage balance (sample path within 3.4%, decision
path within 2.8%). ``make scan-en-timing`` gives ``scan_en`` 3,246.7 ps of
setup at SS and 17.5 ps of hold at FF against its 4 ns budget in ``shift``.

``make views`` built every view from the release database in about 11
minutes at two threads. Six read-back checks passed in that run. The
``arcs`` check failed on the arc from ``clk`` to ``s_axi_awready``, a fault
of the check (run record One-command run clean_4). With the check
corrected (commit ae98ad9) and rerun on the same views it passes: 718 arcs of
240 ports, none missing, worst difference -53.3 ps within its allowance.
Setup into the SRAMs without the clock port drivers is +57.0 ps, an
estimate on the typical SRAM model. The views are built, not committed.

Open items
----------

* ``rtl``, a fault of the tool (``signoff/pending``). The cloning check's
  clone comparison stands in, and ``equiv`` passes.
* The size, 84,993 placed cells against 66,723 synthesized in the
  corrected plan (``signoff/pending``).
* The crossings depend on how the chip drives ``clk``. The integration
  notes ask for the driver of the SDC or a new timing of the crossings.
* Hold at FF is +5.0 ps in ``func`` and +0.8 ps in ``shift``: little margin
  for the chip's flat timing (integration notes, Open items).
