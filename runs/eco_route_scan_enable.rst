ECO routing with the scan-enable nets routed again
==================================================

Run eco_closure_3's routing stopped twice with DRT-1231, both times on the
scan-enable pin of a scan flop in a leaf net of the scan-enable tree that
the ECO had not touched (``decision_stage3_band_edge[0]/SE`` in
``net17679``, ``integrator[19]/SE`` in ``net17592``). Each stop cost a new
process, 16 and 46 minutes of routing lost. A net whose stored wires had
been destroyed before the router started did not stop it again.

Change (commit fec8406)
-----------------------

The test below and run clean_1 ran this change as commit a1105fe, which was
lost with its machine before it landed; the same change to
``flow/eco_route.tcl``, ``flow/flow.mk`` and the ``Makefile`` came back as
uncommitted files and is commit fec8406.

``flow/eco_route.tcl`` now destroys the wires of every net that reaches a
scan flop's ``SE`` pin before the router starts, so that the router routes
them from their guides in its own session (``ECO_FRESH_SCAN_ENABLE`` = 1 in
``flow/flow.mk``). The restart on DRT-1231 stays for any other net.

Test
----

The stage of commit a1105fe on eco_closure_3's ``6_0_eco.odb`` (the ECO's
repaired database before routing), in a scratch folder, at eight threads at
low priority beside the first stages of the one-command run:

.. code-block:: text

   eco_route.tcl: 163 of 177 scan-enable nets routed again from their guides
   eco_route.tcl: 256 nets to route
   [INFO DRT-0199]   Number of violations = 4413.
   [INFO DRT-0199]   Number of violations = 752.
   [INFO DRT-0199]   Number of violations = 521.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0195] Start 4th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 09:49:43, elapsed time = 01:26:11, memory = 22984.42 (MB), peak = 25101.61 (MB)

The other 14 scan-enable nets had no wires already (the ECO had changed
them). The router did not stop, and the first attempt ended with 0
violations and an empty ``eco_route_drc.rpt``, in 1 hour 35 minutes with
pin access (8 minutes) and fill. The passes start from more violations than
eco_closure_3's third attempt (4,413 against 1,079 after the first pass,
752 against 357 after the second), since the 163 nets of up to 56 pins are
routed anew, and reach 0 in the same number of passes.

Against eco_closure_3's three attempts at 14 threads (16, 46 and 47
minutes), one attempt at eight threads took about as long as the last two
of them. The database of this test was not judged by ``signoff`` itself.
Run clean_1 ran the same stage at 14 threads on a bit-identical
``6_0_eco.odb`` and wrote a routed database with the same SHA-1 as this
test's, in 64 minutes; ``signoff`` passed it apart from ``rtl``.

Not shown: that no other net stops the router on another database, and
why the stored wires on scan-enable pins lose their access points. The
restart stays for that case.
