Lobatse-TR integration notes
============================

Lobatse-TR is a flat ASAP7 block with five SRAMs, placed sixteen times on the
chip, once per digital subcarrier. Every copy takes the main clock and the AXI
clock on separate pins, samples on its west edge, returns and decisions on
its east edge, and lets the soft-decision bus to the FEC pass from its south
edge to its north edge. These notes give what the chip needs to place, connect
and time the block. Port names and the register map are in the interface
description.

Hand-off views
--------------

The Makefile builds every view from the routed database. Each view is named
after the top module, ``lobatse_tr``.

=================  ================================================  ===================
View               Content                                           Corners or modes
=================  ================================================  ===================
GDS                full layout of the routed block                   --
LEF abstract       outline, pins, obstructions (M8 and M9 blocked    --
                   over the whole block), M9 supply pins
Liberty            timing model of the ports, no supply pins         SS, FF
Netlist            Verilog netlist, with and without supply pins     --
SPEF               extracted parasitics of the routed block          one RC corner
SDC                clocks, port budgets and exceptions               ``func``
=================  ================================================  ===================

``make views`` writes them to ``build/views``. Each Liberty file comes from an
OpenROAD session with that corner alone, because with both corners loaded the
fast view took the slow corner's clock-to-output. The views are written from
the functional constraints without ``set_driving_cell``, since the timing
model would otherwise add the clock port's driver to every arc. The platform's
extraction rules hold one RC corner, so both timing views read one SPEF.

The SRAMs have a typical view only. Our timing derates it by 10% both ways,
but OpenSTA leaves the derates out when it writes a timing model, so the
Liberty figures carry neither that SRAM derate nor the 5% OCV, and the chip
should keep its own OCV margin on these arcs.

Clocks at the boundary
----------------------

==================  ======  ========  =================================================
Port                Edge    Period    Requirement
==================  ======  ========  =================================================
``clk``             south   889 ps    main clock, 1.125 GHz
``s_axi_aclk``      north   1778 ps   ``clk`` divided by 2, rising with every second
                                      rising edge of ``clk``
==================  ======  ========  =================================================

The AXI domain is timed as synchronous to ``clk``, so ``s_axi_aclk`` must
rise together with every second rising edge of ``clk`` at our pins. The skew
between the two pins must stay within 20 ps in both directions, in the
functional mode and in scan shift. That figure is an estimate, 5% OCV on
about 200 ps of separate branch for each of the two clocks, and our
constraints add it to the uncertainty between them. Inside the block the AXI tree is
balanced to the main tree at the crossing registers.

In ``shift`` both clock ports carry the 100 MHz test clock, with the chip's
divider bypassed. The clocks must run while either reset is asserted.

Resets and test pins
--------------------

``rst_n`` (main domain) and ``s_axi_aresetn`` (AXI domain) are asynchronous
and active low. Each passes a synchronizer on its own clock. The block acts
on a main reset three ``clk`` edges after ``rst_n`` changes and on an AXI reset
two ``s_axi_aclk`` edges after ``s_axi_aresetn`` changes. ``in_ready`` falls
one edge earlier, and the AXI ready outputs are low in the cycle before the
first reset edge, so no transfer is taken into a reset. Either reset may be
asserted at any time and in any order. A main reset alone stops
the datapath and keeps the configuration, and an AXI reset alone returns the
configuration to its defaults, which stops the loop.

``test_mode`` and ``scan_en`` must be held low in functional operation.
``test_mode`` high bypasses both synchronizers so that the tester controls the
resets directly. The block has sixteen scan chains, fifteen on ``clk`` and
one on ``s_axi_aclk``, from ``scan_in`` on the south edge to ``scan_out`` on
the north edge. The synchronizers are not scanned.

Pass-through bus
----------------

``pt_in`` (256 bits, south edge) reaches ``pt_out`` (north edge) through two
flop stages inside the block, with no reset and no enable. ``pt_out`` after
edge ``t + 2`` equals ``pt_in`` seen at edge ``t + 1``. The pins spread over
the middle third of each edge on M7. The chip may use up to 445 ps on each
side, from its own register to ``pt_in`` and from ``pt_out`` to its next
register.

Supply
------

The block's supply pins are its M9 straps (``VDD`` and ``VSS``), and M8 and
M9 carry power only. Inside the block, static IR drop stays within 2% per
rail from the M9 pins down, taking 3 mW in each SRAM. The drop of the chip's
grid down to our M9 pins adds to ours, so the chip must budget its own share
of the total separately.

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

The scan budgets apply in ``shift`` only. ``rst_n``, ``s_axi_aresetn`` and
``test_mode`` have no budget because they are asynchronous or static.

What the chip must guarantee
----------------------------

* ``s_axi_aclk`` rises with every second rising edge of ``clk``, within
  20 ps at our pins.
* The upstream holds its word while ``in_ready`` is low, and delivers a word
  in every cycle while ``in_ready`` is high once the window runs. A missed
  word costs the window four samples of reserve. The reserve is at least one
  word when the window starts and two words in steady flow.
* The main clock is steered from the ``FREQ_OFFSET`` readback, so that slips
  come in short runs in both directions. Each net skip takes one sample of
  reserve, and a net run of skips longer than the reserve underflows the
  window, which then drops ``out_valid``, counts the event and re-primes.
* The equalizer returns its output on ``ret_*`` at a fixed delay, and carrier
  recovery returns its decisions on ``dec_*`` a fixed number of cycles after
  the matching ``ret`` word. ``DECISION_DELAY`` is set to that number, which
  must lie between 2 and 110.
* Both clocks run during reset, and ``test_mode`` and ``scan_en`` are low in
  functional operation.
