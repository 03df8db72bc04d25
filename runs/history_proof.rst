Proof of the band-edge history mutant, bits 1 to 15
===================================================

The mutants check leaves one survivor in the control draw: the band-edge
history's ``write_enable`` stuck at 1 (``rtl/lobatse_history.sv``), which
writes the band-edge macro during a main reset. The verification plan
(section Mutants) answers it with ``tests/formal/run.sh``, a k-induction
proof over 114 cycles that ``history_fresh`` is equal in the original and
the mutated history and that, while it is set, one bit of the band-edge
word is equal. Bits 0 and 16 had passed before, and bits 1 to 15 had not
been run, so the mutant stood as not proved.

Run
---

Bits 1 to 15 ran on the sources of commit fec8406 (the history and the
SRAM model are those of the frozen RTL), in six queues at the lowest
priority beside run clean_2's routing:

.. code-block:: text

   nice -n 19 sh tests/formal/run.sh OUT BITS...      (SBY 0.68, smtbmc with Yices 2.7.0)

   SBY [history_bit4] summary: engine_0 (smtbmc yices) returned pass for basecase
   SBY [history_bit4] summary: engine_0 (smtbmc yices) returned pass for induction
   SBY [history_bit4] summary: successful proof by k-induction.
   SBY [history_bit4] DONE (PASS, rc=0)

====  ========  =======================
Bit   Result    Wall-clock
====  ========  =======================
1     PASS      33 min 25 s
2     PASS      32 min 43 s
3     PASS      36 min 59 s
4     PASS      31 min 30 s
5     PASS      35 min 58 s
6     PASS      33 min 35 s
7     PASS      36 min 25 s
8     PASS      35 min 6 s
9     PASS      32 min 50 s
10    PASS      33 min 33 s
11    PASS      36 min 32 s
12    PASS      34 min 23 s
13    PASS      36 min 53 s
14    PASS      35 min 4 s
15    PASS      36 min 8 s
====  ========  =======================

The queues were stopped after their current bit so that the routing got its
cores back, and bits 4, 6, 8, 12 and 14 finished as the last proofs of
their queues (``run.sh`` prints no summary line for those, so the table
comes from each bit's SBY log).

Result
------

Every bit from 1 to 15 passed, base case and induction, so with bits 0 and
16 from before the proof covers the whole band-edge word and
``history_fresh``. The mutant changes nothing that the loop filter reads
(it takes the band-edge word only while ``history_fresh`` is set), and it
now stands in the verification plan as proved, not as an open survivor.
The proof covers the history alone, from any state with a reset in its
first cycle and ``decision_delay`` within 2 to 110, as the register block
clamps it. It runs outside CI, at about 35 minutes and two processes a
bit.

An ABC PDR engine on bit 5 was tried first and stopped after seven minutes
at its sixth frame, with about 27,000 clauses, so the proofs stay on
k-induction. The negative case, the enable stuck at 0 (``ENABLE="1'b0"``),
was run again on bit 16 and fails in the base case at step 6, in 3 s:

.. code-block:: text

   engine_0.basecase: ##   0:00:00  Assert failed in history_miter: history_miter.sv:72.9-72.66
   bit 16: FAIL, Elapsed clock time [H:MM:SS (secs)]: 0:00:03 (3)
