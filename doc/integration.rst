Lobatse-TR integration notes
============================

Lobatse-TR is a flat ASAP7 block with five SRAMs, placed sixteen times on the
chip, once per digital subcarrier. Every copy takes the main clock and the AXI
clock on separate pins, samples on its west edge, returns and decisions on
its east edge, and lets the soft-decision bus to the FEC pass from its south
edge to its north edge. These notes give what the chip needs to place,
connect, clock, test and supply the block. Port names, the register map and
the reset timing at the ports are in the interface description.

Figures of the current layout
-----------------------------

Every figure below that comes from a layout is in this table, with the run
that made it. The runs are listed in the runs index. The figures are those of
run clean_4, one ``make signoff`` from a clean checkout that built the RTL
with the mend of the AXI port in reset (see Resets and their order) to the
ECO's routed database, judged it by ``signoff`` and wrote the views from it.
That database is release 1.3's.

==========================================  ===================================  ==========================================
Figure                                      Value                                Run
==========================================  ===================================  ==========================================
Die (outline)                               177.822 x 118.530 um                 clean_4 (locked goal, 21,077.3 um2)
Core                                        2.16 um inside the die, 19,816 um2   clean_4
Standard cells after routing                84,993, 62.2% of the core            clean_4
Setup at SS, ``func``                       +5.7 ps                              clean_4
Hold, ``func`` and ``shift``                +5.0 and +0.8 ps at FF               clean_4
Clock slew, port skew                       38.0 ps, 40.8 ps at SS               clean_4
Scan flops on chains                        6,742, 16 chains                     clean_4 (scan_shift on the routed
                                                                                 netlist)
Chain lengths                               ``clk`` 422 or 423, ``axi_clk`` 405  clean_4
Power, workload run                         100.7 mW, of which 46.5 mW in the    clean_4
                                            SRAMs as ``signoff`` counts them
Current per rail at 0.7 V                   144 mA, about 7 mA per M9 strap      derived from the line above and 21 VDD
                                                                                 straps
Static IR drop                              1.10% (7.7 mV)                       clean_4
Time to write the views                     about 11 minutes at two threads      release 1.3, clean_4
==========================================  ===================================  ==========================================

Outline and pins
----------------

The block is a 3:2 rectangle, long east-west. Signals route on M2 to M7, and
M8 and M9 carry power only, so the abstract blocks M8 and M9 over the whole
block and the chip must not route signals across it on those layers.

===============================  ======  ========  =================================================
Pins                             Edge    Layers    Position
===============================  ======  ========  =================================================
``in_*``                         west    M4, M6    between the two window SRAMs
``out_*``, ``ret_*``, ``dec_*``  east    M4, M6    whole edge
``pt_in``                        south   M7        middle third, bit i at x = 64.464 + 0.192 i um
``pt_out``                       north   M7        middle third, bit i at the same x as ``pt_in[i]``
``s_axi_*``                      north   M5, M7    west third (x below 59.274 um)
``clk``, ``rst_n``, ``scan_en``  south   M5, M7    west third (x below 59.274 um)
``test_mode``, ``scan_in``
``scan_out``                     north   M5, M7    east third (x above 118.548 um)
``VDD``, ``VSS``                 top     M9        21 and 22 straps, see Power 
===============================  ======  ========  =================================================

The pass-through pin positions are fixed by the flow's pin script for this
die. The other pins are spread within their range by the pin placer, and the
LEF view gives each one.

Sixteen copies on the pass-through
----------------------------------

The pass-through is laid out for copies stacked in one column, each in the
same orientation (R0), with the north edge of one facing the south edge of the
next. ``pt_out[i]`` of a copy
then lies at exactly the x of ``pt_in[i]`` of the copy above, so the 256-bit
bus runs straight up on M7 through the column. Mirroring a copy would move
these pins off that grid and reverse the bit order, so every copy must have
the same orientation.

The copies cannot abut. The west third of each north and south edge carries
the AXI, clock, reset and scan pins, which need a channel between two copies
for the chip's wires. The pass-through wires cross that channel straight.

Each copy delays the bus by two ``clk`` cycles (``pt_out`` after edge t + 2
equals ``pt_in`` seen at edge t + 1), with no reset and no enable, so a bus
that crosses all sixteen copies arrives 32 cycles later. Between two copies
the path runs in one cycle from the north register band of the lower copy to
the south band of the upper one. Each copy allows 445 ps outside the block on
each side, so two copies together claim the whole period and leave nothing
for the channel wire and the clock skew between them. The chip must check this
path from the Liberty view (clock to ``pt_out`` plus setup at ``pt_in``) and
add a register stage in the channel if it does not fit.

Clocks
------

==================  ======  ========  =================================================
Port                Edge    Period    Requirement
==================  ======  ========  =================================================
``clk``             south   889 ps    main clock, 1.125 GHz
``s_axi_aclk``      north   1778 ps   ``clk`` divided by 2 in the chip's divider, rising
                                      with every second rising edge of ``clk``
==================  ======  ========  =================================================

The AXI domain is timed as synchronous to ``clk``, with no synchronizer on
the data, so ``s_axi_aclk`` must rise together with every second rising edge
of ``clk`` at our pins. The skew between the two pins must stay within 20 ps
in both directions, in the functional mode and in scan shift. That figure is
an estimate, 5% OCV on about 200 ps of separate branch for each of the two
clocks, and our constraints add it to the uncertainty between the two
clocks (47 ps for setup and 28 ps for hold). Inside the block the AXI tree is
balanced to the main tree at the crossing registers. The two clock pins lie
on opposite edges, so the chip's two branches to them differ in length and
must be balanced to the 20 ps.

For test, the chip's clock controller bypasses the divider, and both clock
ports carry the same 100 MHz test clock, again within 20 ps of each other.
The ``shift`` constraints describe this. Capture cycles in test run from the
same clocks, and the functional mode covers their setup at that frequency.
Their hold with ``test_mode`` high is not checked separately.

Both clocks must run whenever either reset is asserted, because the resets
are synchronous behind their synchronizers.

Resets and their order
----------------------

``rst_n`` (main domain) and ``s_axi_aresetn`` (AXI domain) are asynchronous
and active low. Each passes a synchronizer on its own clock, three stages for
``rst_n`` and two for ``s_axi_aresetn``. The block acts on a main reset three
``clk`` edges after ``rst_n`` is sampled low and leaves it three edges after
it is sampled high, and likewise on an AXI reset two ``s_axi_aclk`` edges
after ``s_axi_aresetn`` changes. ``in_ready`` falls one edge ahead of the main
reset, and the AXI ready outputs are low in the cycle before the first AXI
reset edge, so no transfer is taken into a reset. ``bvalid`` and ``rvalid``
fall at the first AXI edge that samples ``s_axi_aresetn`` low, and no
transfer is taken at the AXI edge after it. A ``FREQ_OFFSET`` or ``STATUS``
write acts on the ``clk`` domain at the edge after the AXI edge that takes
it, so such a write waits with ``awready`` and ``wready`` low while the main
reset is active at that edge.

The resets may be asserted and released in any order. A main reset alone
stops the datapath and keeps the configuration, and an AXI reset alone returns
the configuration to its defaults, which stops the loop. We suggest this order
at power-up:

1. Assert both resets with both clocks running, and hold each for at least
   four cycles of its own clock, so that a pulse is never lost to a
   metastable first stage.
2. Release ``s_axi_aresetn`` and write the configuration (``CONTROL`` last,
   because it enables the loop).
3. Release ``rst_n`` and start the sample stream when ``in_ready`` rises.
   Write ``FREQ_OFFSET`` after this step, because a write offered during the
   main reset waits until the reset ends.

Releasing ``rst_n`` first is also safe, because the loop stays off until
``CONTROL`` is written. The chip must keep ``test_mode`` low in functional
operation, since it connects both resets straight from the pins.

Scan
----

Every flop is a scan flop except the synchronizer stages (five in the frozen
RTL). The flow
stitches sixteen chains by placement after global placement: chains 0 to 14
on ``clk``, in columns of equal count from west to east, and chain 15 on
``s_axi_aclk``. Chain i runs from ``scan_in[i]`` (south edge) to
``scan_out[i]`` (north edge). Lengths are in the figures table. Each chain
passes its data through unchanged, because a chain with an odd number of
inverting scan flops ends on an inverter.

The tester holds ``test_mode`` high, so the resets come straight from their
pins, and ``scan_en`` high while it shifts. The ``shift`` constraints time
``scan_en`` as an input of the test clock, because the tester switches it
between the last shift cycle and the capture cycle. Shift runs at 100 MHz (10 ns) on
both clock ports, and the ``shift`` constraints give every scan port 4 ns on
each side. On release 1.3 ``scan_en`` meets that budget with 3.2 ns of setup
to spare at SS and 17.5 ps of hold at FF. A load of the longest chain takes
423 shift cycles, 4.23 us. The
chain order comes from the layout and is not among the views yet (see Open
items).

Power
-----

The supply pins are the block's M9 straps, 1.6 um wide at an 8.1 um pitch,
21 for ``VDD`` and 22 for ``VSS``, each running the full height of the
block. The block's grid goes down through M8 and M7 to the M5 and M6 straps.
Seven M5 straps per rail over each SRAM pick up the macro's M4 supply
stripes. The plan derives the grid (section Power grid).

Static IR drop inside the block must stay within 2% per rail (14 mV at
0.7 V) from the M9 pins down, with the activity of the workload run and 3 mW
in each SRAM. That is the block's share, and runs closure_2, eco_closure_3, clean_1 and clean_4 measured 1.10%
(7.7 mV). The chip's grid sees the current in the figures table at every
copy, 2.3 A per rail for sixteen copies, and its own drop down to our M9
pins adds to ours. Our analysis takes every M9 strap as an ideal supply, so
the chip must connect all straps of each rail and hold them at one voltage,
within its own share of the total drop. The chip sets that total. With the
5% that our sign-off applies by default, 3% (21 mV) would remain for the
chip's grid.

Port budgets
------------

The external delays count from the mean clock arrival at the port registers.
Every input is modeled as driven by ``BUFx2_ASAP7_75t_R``, and every output
sees 5 fF.

===============================  ======  =============  ========  ============
Ports                            Edge    Clock          Input     Output
===============================  ======  =============  ========  ============
``in_valid``, ``in_data``        west    ``clk``        400 ps
``in_ready``                     west    ``clk``                  400 ps
``out_*``                        east    ``clk``                  445 ps
``ret_*``                        east    ``clk``        445 ps
``dec_*``                        east    ``clk``        490 ps
``pt_in``                        south   ``clk``        445 ps
``pt_out``                       north   ``clk``                  445 ps
``s_axi_*`` channels             north   ``axi_clk``    710 ps    710 ps
``scan_in``, ``scan_en``         south   test clock     4 ns
``scan_out``                     north   test clock               4 ns
===============================  ======  =============  ========  ============

The scan budgets apply in ``shift``. In the functional mode the scan ports
take the 445 ps of the pass-through pins. ``rst_n`` and ``s_axi_aresetn`` are
asynchronous, and their paths to the first synchronizer stage are bounded at
445 ps and 710 ps inside the block. The paths from ``s_axi_aresetn`` to
``bvalid``, ``rvalid`` and the flop that idles the AXI channels for a cycle
have the same 710 ps bound. ``test_mode`` is static and has no
budget.

Hand-off views
--------------

``make views`` writes the views of the routed block from the flow's final
database, which is now that of the ``eco`` variant, to ``build/views``. Every
view is named after the top module ``lobatse_tr``. ``VIEWS_RESULTS`` and
``VIEWS_DIR`` select other folders. Each view is written by its own OpenROAD
session at two threads (``VIEWS_THREADS``) and moved into place only after
its session passed, so a failed session never leaves a view that make takes
as current. ``make views`` then reads every view back the way the chip will
(``make views-check`` runs these checks alone) and writes the notes file that
goes to the chip with the views. ``flow/views.mk`` holds the rules and
``flow/views_*`` the sessions.

===========================  =============================================================  ===================
View                         How it is made                                                 Corners or modes
===========================  =============================================================  ===================
``lobatse_tr.gds``           copy of the flow's final GDS, routed and filled                --
``lobatse_tr.lef``           ``write_abstract_lef -bloat_occupied_layers``, read back by    --
                             the same session (see below)
``lobatse_tr.v``             ``write_verilog`` without the cells that have no signal pins   --
                             (taps, fill, decaps)
``lobatse_tr.pg.v``          ``write_verilog -include_pwr_gnd``, every cell, for LVS and    --
                             power-aware simulation
``lobatse_tr.spef``          ``extract_parasitics`` with the platform's RC rules. The       SS and FF
                             session fails if nothing was extracted
``lobatse_tr_slow.lib``,     ``write_timing_model`` in a session with that corner alone,    SS, FF
``lobatse_tr_fast.lib``      the SPEF, propagated clocks and the functional constraints
                             without ``set_driving_cell``
``lobatse_tr.func.sdc``,     ``write_sdc`` of the mode's constraints with both corners,     ``func``, ``shift``
``lobatse_tr.shift.sdc``     the SPEF and propagated clocks, which resolves the port
                             budgets against the mean clock arrival
``lobatse_tr.notes.txt``     written by ``flow/views_notes.tcl`` from the check reports     --
===========================  =============================================================  ===================

The abstract has the block's outline, every signal pin with its layer on its
edge, ``VDD`` and ``VSS`` on the M9 straps, and an obstruction over the whole
block on every layer that the layout uses (M1 to M9, with the threshold
implant layers). The LEF session reads the file it wrote and fails unless
the size equals the die, every port has a pin of its own direction on an
edge of the outline, ``VDD`` and ``VSS`` have pins on M9, and M1 to M7 each
carry an obstruction. It prints the pin shapes per edge and layer and the
number of M9 strap columns of each rail.

The kit comes with no SRAM layout, so the five SRAMs are empty cells in the
GDS (``fakeregfile_64x64`` and ``fakeregfile_128x64``). The GDS check lists
them in the notes, and the chip must put the SRAM layout in their place
before it streams out. The kit's extraction rules hold a single RC corner, so
``lobatse_tr.spef`` is one extraction that serves both the SS and the FF
views. The notes say both.

Each Liberty file comes from a session with that corner alone, because with
both corners loaded the fast view took the slow corner's clock-to-output. The
driving cell is left out because the timing model would otherwise add the
clock port's driver to every arc. ``write_timing_model`` gives ``VDD`` and
``VSS`` as signal inputs, so the session turns them into ``pg_pin`` groups
on a voltage map, as in the cell libraries, and adds the semicolon that the
writer leaves off the cell's area. ``write_timing_model`` also removes the
derates before it times the block, so the Liberty figures carry neither the
5% OCV nor the 10% on the SRAMs, and the chip must apply its own OCV to these
arcs. Each clock pin carries the block's clock tree as
``min_clock_tree_path`` and ``max_clock_tree_path``. With propagated clocks
OpenSTA applies the arcs at the pins as written. With ideal clocks it moves
the block's checks and outputs by that tree (reported as "macro clock tree
delay"), as if the registers inside were clocked at the ideal edge. The SRAMs
have a typical timing model only, which both timing views use unchanged.
Every figure that rests on it is an estimate, whether an internal path that
starts or ends at an SRAM or a port arc whose worst path does. The notes list
the port arcs of the compared sample for which this holds, and the worst
slacks at SS into and out of the SRAMs from the flat timing (``sram`` check
below).

Read-back checks
~~~~~~~~~~~~~~~~

Each check writes its log and report to ``checks`` in the views folder and
fails the make run on a bad view. Each one was seen to fail once on a broken
copy of the stand-in's views (a truncated SPEF, a SPEF cut after 299 of its
431 nets, a LEF without one pin, an abstract without M9 supply pins or an M7
obstruction, a Liberty setup value moved by 50 ps, an SDC naming a pin that
does not exist, a truncated GDS, the netlist without supply pins in place of
the one with them).

=========  =====================================================  ==================================================
Check      What is read                                           Fails when
=========  =====================================================  ==================================================
``gds``    the GDS in KLayout                                     the top cell is not ``lobatse_tr`` alone, its
                                                                  extent differs from the LEF size, or an SRAM is
                                                                  not placed in it
``block``  tech LEF, the view LEF, both Liberty files and a       a port of the netlist has no LEF pin or Liberty
           wrapper top that instantiates ``lobatse_tr`` once,     pin (or the reverse), or either corner has no
           built from the netlist view's port list, timed with    check into the block or no path out of it
           propagated clocks (``clk`` 889 ps, ``s_axi_aclk``
           1778 ps) and zero external delays
``pg``     platform LEF and the netlist with supply pins,         a pin of the netlist is not on its cell, or a
           linked without Liberty                                 supply pin of a cell is unconnected or on a net
                                                                  that is no supply port of the block
``func``,  platform LEF and SS Liberty, the netlist view, its     a driver with loads lacks parasitics or is partly
``shift``  SPEF and the mode's SDC                                annotated, or the SDC gives any message
``arcs``   the SS Liberty against flat timing of the routed       an arc differs beyond the tolerance below, or a
           block with its SPEF and the same constraints           flat arc is missing from the view
``sram``   flat timing of the routed block at SS with its SPEF    an SRAM of the flow is not placed, or no
           and the functional constraints as written, input       constrained path ends at or starts from the
           drivers included                                       SRAMs
=========  =====================================================  ==================================================

The ``pg`` check reads no Liberty, because the SRAM Liberty has no
``pg_pin`` groups and the linker would drop the SRAMs' ``VDD`` and ``VSS``
connections with only a warning. Drivers without a load have no wire to
extract, and the parasitics check counts them apart and accepts them (an
output port counts as a load). On run closure_2's base database these are the
765 dummy loads of the clock tree, the two low bits of each AXI address port
and the SRAM read bits that the history leaves unused (47 of ``band_edge``,
11 of ``x`` and 12 of ``y``). With the views of that database ``pg``,
``func`` and ``shift`` pass. ``func`` was seen to fail on a copy of its SPEF
without four nets (driven by an SRAM read bit, an input port, a flop and an
output buffer), and ``pg`` on a copy of its netlist without one SRAM's
``VDD`` and on one with a misspelt SRAM supply pin.

The ``arcs`` check recomputes each arc from the flat timing as
``write_timing_model`` defines it. An input's setup is the data delay from
the port minus the capture clock latency plus the register's setup time,
worst over the endpoints of each capture edge, and its hold is the reverse.
An output's clock-to-output is the latest arrival at the port after the
launch edge, from registers only, and the view's table is read at the port's
pin capacitance plus the 5 fF load. The check takes 120 ports of each
direction spread evenly in name order (``VIEWS_ARCS_SAMPLE``), both
transitions of each, and writes every arc to ``checks/arcs.txt`` with the
worst difference.

A view arc must lie within 2 ps plus 5% of the arc's span of the flat
figure, or plus 10% where the path starts or ends at an SRAM. The span adds
up the delays of the arc (data path, clock latency and the register's check,
or the whole arrival for clock-to-output). The reason is the derates, which
the view leaves out and the flat timing keeps, so the two differ by 5% of the
span on every path and by up to 10% on an SRAM path. The same report gives
the difference to the flat timing without derates, which isolates the model
itself. Two trial runs show what to expect:

* On the globally routed database of closure run 2, timed without
  parasitics, 238 arcs of 80 ports agreed to 0.00 ps without derates and
  came within 42.2 ps of the flat timing with them.
* On a routed gcd stand-in with its SPEF, every input check agreed to
  0.00 ps without derates. Clock to output was up to 18 ps later in the
  view, because its table adds the driving gate's delay for the 5 fF as a
  lumped load, while OpenSTA with the SPEF gave the same arrival at 0 and
  5 fF. That lies inside the 5% share.

The ``sram`` check gives the worst slacks at SS into and out of the SRAMs,
with both ends of each path, and the worst setup paths into and out of them
in full (``checks/sram.txt``). It reads the functional constraints as
written, because the drive of the clock ports moves the crossings between
``clk`` and ``axi_clk``. The SDC drives every input with ``BUFx2``. On the
views of run closure_2's base database this gives ``clk`` a 128 ps slew into
the 15 fF of its port net, and without the driver, as in the ``arcs``
session, the capture edge at an SRAM came 73 ps earlier and the worst setup
into the SRAMs fell from -40.7 ps to -104.2 ps (run record "SRAM setup
figure of the hand-off views"). The notes give the slacks of both sessions,
since the chip's own clock drivers decide where the block lies. The check
was seen to fail on that database with an SRAM master that is not placed
and with an SDC that creates no clock, and the notes fail when its report
gives no slacks.

What the chip must guarantee
----------------------------

* ``s_axi_aclk`` rises with every second rising edge of ``clk``, within
  20 ps at our pins, and in test both ports carry the test clock within the
  same 20 ps.
* Both clocks run during reset, and ``test_mode`` and ``scan_en`` are low in
  functional operation.
* All copies have the same orientation, with a channel between them, and the
  pass-through path between two copies is checked from the Liberty view.
* Every M9 strap of each rail is connected and held at one voltage, with
  144 mA per rail for each copy (figures table).
* The upstream holds its word while ``in_ready`` is low, and delivers a word
  in every cycle while ``in_ready`` is high once the window runs. A missed
  word costs the window four samples of reserve. The reserve is at least one
  word when the window starts, two words in steady flow, and 5 samples after a
  stuff has held back an input word.
* The main clock is steered from the ``FREQ_OFFSET`` readback, so that slips
  come in short runs in both directions. Each net skip takes one sample of
  reserve, and a net run of skips longer than the reserve underflows the
  window, which then drops ``out_valid``, counts the event and re-primes.
* The equalizer returns its output on ``ret_*`` at a fixed delay, and carrier
  recovery returns its decisions on ``dec_*`` a fixed number of cycles after
  the matching ``ret`` word. ``DECISION_DELAY`` is set to that number, which
  must lie between 2 and 110.

Open items
----------

* The crossings between ``clk`` and ``axi_clk`` pass at every corner with
  the SDC's ``BUFx2`` on the clock ports, which gives ``clk`` a 128 ps edge
  into its 15 fF port net. With a sharper edge from the chip, ``clk``
  arrives earlier and setup on the crossings from ``axi_clk`` loses up to
  63.5 ps. The views' session without drivers puts setup into the SRAMs at
  -26.9 ps on release 1.2's database and +57.0 ps on release 1.3's. The chip should drive ``clk`` as the
  SDC says, or the block's crossings must be timed again with its driver.
* The ``rtl`` check of ``signoff`` fails on the cloned registers, a fault of
  the tool listed among the sign-off open items. Equivalence with the
  synthesized netlist passes.
* Hold at FF is +5.0 ps in ``func`` and +0.8 ps in ``shift`` (``rst_n``
  into the first stage of its synchronizer) inside the block on release 1.3.
  The sign-off tool's guidance (``signoff help closing``, asap7) reports hold
  inside a block 4 to 6 ps worse in flat chip timing than in the block alone,
  on another design. That was not measured on this block, and flat timing at
  the chip may find these paths short. The chip should time hold on
  ``rst_n`` with its own driver and clock skew.
* The chain order is not handed off. The chip's test generation needs it, as
  a scan section in DEF or a list per chain.
* The 20 ps clock skew at the pins is an estimate and must be confirmed by the
  chip's clock tree.
* The pass-through path between abutting copies has not been timed, because
  the chip's channel and skew are not known.
