Lobatse-TR interface
====================

This is what the block shows at its ports and registers. The arithmetic and
the cycle rules behind it are in the specification, and this page gives the
names, encodings and the outcome wherever two requests meet on one address or
resource.

Ports
-----

All data ports are sampled or driven by registers on ``clk``, except the AXI
ports, which use ``s_axi_aclk``. The external delays count from the mean clock
arrival at the port registers.

=====================  ===  =====  ======  ==========  ========  =================================
Port                   Dir  Width  Edge    Clock       Delay ps  Meaning
=====================  ===  =====  ======  ==========  ========  =================================
``clk``                in   1      south               --        main clock, 889 ps
``rst_n``              in   1      south   (async)     --        main reset, active low
``in_valid``           in   1      west    clk         400       input word offered
``in_data``            in   128    west    clk         400       8 samples, 8-bit I and Q
``in_ready``           out  1      west    clk         400       input word accepted at next edge
``out_valid``          out  1      east    clk         445       output word present
``out_slip``           out  2      east    clk         445       bit 0 skip, bit 1 stuff
``out_data``           out  160    east    clk         445       8 samples, 10-bit I and Q
``ret_valid``          in   1      east    clk         445       equalizer word present
``ret_data``           in   80     east    clk         445       4 symbols, 10-bit I and Q
``dec_valid``          in   1      east    clk         490       decisions present
``dec_data``           in   24     east    clk         490       4 decisions, 3-bit levels
``pt_in``              in   256    south   clk         445       soft decisions to the FEC
``pt_out``             out  256    north   clk         445       ``pt_in`` two cycles later
``s_axi_aclk``         in   1      north               --        AXI clock, ``clk`` divided by 2
``s_axi_aresetn``      in   1      north   (async)     --        AXI reset, active low
``s_axi_aw*``          in   12+1   north   axi_clk     710       ``awaddr``, ``awvalid``
``s_axi_awready``      out  1      north   axi_clk     710
``s_axi_w*``           in   37     north   axi_clk     710       ``wdata``, ``wstrb``, ``wvalid``
``s_axi_wready``       out  1      north   axi_clk     710
``s_axi_b*``           out  2+1    north   axi_clk     710       ``bresp``, ``bvalid``
``s_axi_bready``       in   1      north   axi_clk     710
``s_axi_ar*``          in   12+1   north   axi_clk     710       ``araddr``, ``arvalid``
``s_axi_arready``      out  1      north   axi_clk     710
``s_axi_r*``           out  35     north   axi_clk     710       ``rdata``, ``rresp``, ``rvalid``
``s_axi_rready``       in   1      north   axi_clk     710
``scan_en``            in   1      south   clk         4000      shift enable (``shift`` mode)
``test_mode``          in   1      south   --          --        bypasses the reset synchronizers
``scan_in``            in   16     south   clk         4000      chain inputs (``shift`` mode)
``scan_out``           out  16     north   clk         4000      chain outputs (``shift`` mode)
=====================  ===  =====  ======  ==========  ========  =================================

``scan_en`` and ``test_mode`` are held low in functional operation.
The AXI port carries no ``awprot`` or ``arprot``, because the block makes no
use of protection.

Input handshake
---------------

A word transfers at a ``clk`` edge where ``in_valid`` and ``in_ready`` are
both high. ``in_ready`` is a register output and does not depend on
``in_valid``. The upstream may present a word and drop it again while
``in_ready`` is low. ``in_ready`` is low after every ``clk`` edge e at which
``rst_n`` was low at edge e - 2 or e - 3, because the logic is then in reset
at that edge or the next (see the specification, section Resets).

Output, return and decisions
----------------------------

``out_valid`` is high in each cycle that carries a word. The output rate is
fixed at one word per cycle once the window runs, and gaps appear only while
the window primes after a main reset or after an underflow. ``ret_valid`` and
``dec_valid`` have no ready, so a word offered is always taken, and a cycle
with the valid low carries no word. Inputs offered while the main reset is
asserted are ignored.

AXI4-Lite protocol
------------------

The slave takes a write when ``awvalid`` and ``wvalid`` are both high and no
write response is outstanding. ``awready`` and ``wready`` are then high
together in that cycle (they depend on the valids), the register is written
at that ``s_axi_aclk`` edge, and ``bvalid`` rises after it with ``bresp``
OKAY. ``bvalid`` falls after the edge where ``bready`` is high.

``arready`` is high whenever no read response is outstanding. A read is taken
at an edge where ``arvalid`` and ``arready`` are high, and ``rvalid`` rises
after it with the read data sampled at that same edge. ``rvalid`` falls after
the edge where ``rready`` is high. ``rresp`` is always OKAY.

Address bits 1:0 are ignored. Addresses outside the map read zero and ignore
writes. ``wstrb`` selects the bytes written.  The AXI reset is active at
an ``s_axi_aclk`` edge E when ``s_axi_aresetn`` was low at edge E - 2. In the
cycle before such an edge, ``awready``, ``wready`` and ``arready`` are low,
and after it ``bvalid`` and ``rvalid`` are low, so no transfer is taken at an
edge where the registers are in reset.

Registers
---------

=======  ===================  ====  ==========  ===============================================
Offset   Name                 Type  Default     Fields
=======  ===================  ====  ==========  ===============================================
0x000    ``ID``               RO    0x4C545201  block identity and revision
0x004    ``CONTROL``          RW    0x0         bit 0 ``loop_enable``, bit 1 ``decision_source``
0x008    ``KP``               RW    0x0         bits 15:0 signed proportional gain
0x00C    ``KI``               RW    0x0         bits 15:0 signed integral gain
0x010    ``BLEND``            RW    0x2000      bits 14:0 ``wb``, Mueller-Muller share of 16384
0x014    ``RATE_SELECT``      RW    0x0         bits 3:0 shaping-rate entry of the weight table
0x018    ``DECISION_DELAY``   RW    0x20        bits 6:0 ``decision_delay``, 2 to 110
0x01C    ``LOCK_THRESHOLD``   RW    0x400       bits 15:0 unsigned
0x020    ``FREQ_OFFSET``      RW    0x0         read: integrator ``I``; write: loads ``I``
0x024    ``STATUS``           RO/W  0x0         bit 0 lock, bit 1 underflow (sticky, write 1
                                                to clear), bit 2 window running
0x028    ``SKIP_COUNT``       RO    0x0         bits 15:0 words issued with a skip
0x02C    ``STUFF_COUNT``      RO    0x0         bits 15:0 words issued with a stuff
0x030    ``UNDERFLOW_COUNT``  RO    0x0         bits 15:0 underflows
0x040    ``WEIGHT[0..15]``    RW    0x4000      bits 15:0 signed weight, one word each
 to 07C
=======  ===================  ====  ==========  ===============================================

Unused field bits read zero. ``BLEND`` values above 16384 are stored as
16384. ``DECISION_DELAY`` values below 2 are stored as 2 and values above 110
as 110, so writes of 0, 1 and 111 read back 2, 2 and 110. The counters wrap
at 16 bits and only a main reset clears them. The ``FREQ_OFFSET``, ``STATUS``
and counter registers and the lock bit live in the ``clk`` domain.

Where requests meet
-------------------

* A read and a write of one address taken at the same AXI edge: the read
  returns the value from before the write.
* A write to a configuration field while the datapath uses it: each
  ``clk``-domain stage uses the value that it sees at its own edge (listed in
  the specification), so the new value applies from the first ``clk`` edge
  after the AXI edge that takes the write. A 32-bit write changes a field at
  once. Writes with partial strobes change only their bytes, so a field split
  over two such writes is briefly half new.
* A weight-table write while the band-edge detector reads that entry: as
  above, whole words change at one edge.
* A counter or ``FREQ_OFFSET`` read while the ``clk`` domain updates it: the
  read data holds the value after the ``clk`` edge before the AXI edge that
  takes the read. An update at that AXI edge itself shows in the next read.
* A write to ``FREQ_OFFSET`` at the edge where the integrator would update:
  the written value wins, and that update is lost.
* A write of 1 to the underflow bit in the cycle of a new underflow: the new
  underflow wins and the bit stays set. The counters are not affected by
  writes.
* A change of ``decision_delay``: errors stay invalid until ``decision_delay``
  + 2 history words have been written after the change (specification,
  history hold).
* Writes to the frequency offset or the status register while the main reset
  is asserted have no effect on the ``clk`` domain.

Resets
------

============  =========================================================================
Reset alone   Outcome
============  =========================================================================
Main          window, interpolator, detectors, history hold, loop filter, phase,
              counters and status cleared. Configuration kept. ``in_ready``,
              ``out_valid`` low. AXI keeps working, and reads of ``clk``-domain
              registers return their reset values.
AXI           configuration returns to defaults, so ``loop_enable`` is 0 and ``EPS``
              is 0. AXI ready and response valid outputs low. The datapath keeps running.
============  =========================================================================

Both resets may be asserted at any time, in any order, with the clocks
running. The first transfer after a reset can be accepted at the edge after
the ready output rises.
