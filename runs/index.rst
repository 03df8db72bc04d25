Runs
====

One row per flow run that decided something. Slack is setup at SS with the
functional constraints, ideal clocks before the tree, and parasitics
estimated from placement. Hold is at SS as well until the clock tree exists.

=====================  =========  ===========  ==========  ==========  ========  =====  ================  ===================
Run                    Stage      Commit       WNS ps      TNS ns      Hold ps   Overf  DRC               Cell area um2
=====================  =========  ===========  ==========  ==========  ========  =====  ================  ===================
placement_trial        placed     (ae2e1a2)    -261.6      -116.9      +4.5      n/a    not routed        11,265 + 1,311 macros
=====================  =========  ===========  ==========  ==========  ========  =====  ================  ===================

The placement trial ran on the sources as they stood before the commit named
in parentheses, with ``BE_WIDTH`` = 8 and an earlier cut of the Farrow lanes.

Records
-------

* ``placement_trial.rst``: first synthesis and placement, outline, cells by
  unit and the first timing picture.
