SRAM setup figure of the hand-off views
=======================================

The views of release 1.0 come from the routed database of run closure_2
(base variant). Their notes gave the worst setup into the SRAMs at SS as
-104.2 ps, although sign-off of the same database reports -84.2 ps as the
worst setup of the whole block, on a crossing from ``axi_clk`` to ``clk``.
The difference comes from the clock port drivers. The figure in the notes
was taken in the session of the ``arcs`` check, which reads the functional
constraints without ``set_driving_cell`` because the timing views are
written that way. There ``clk`` and ``s_axi_aclk`` switch with no slew and
no driver delay. Sign-off reads the constraints as written, with ``BUFx2``
on every input.

Sessions
--------

Every session ran OpenROAD at four threads on the same database and reported
the worst setup path into the SRAM input pins with ``report_checks
-path_delay max -fields {slew cap input_pins} -format full_clock_expanded``.

* The inputs of the ``arcs`` check: the flow's SS libraries with
  ``fakeregfile_64x64.lib`` and ``fakeregfile_128x64.lib``, ``6_final.odb``,
  the views' SPEF and the views' SDC, with propagated clocks. This gave
  -104.21 ps, the figure of the notes.
* What sign-off read for ``func`` at SS: its exported database, its SS SPEF
  (read again after the SDC, as sign-off does), its copies of the sequential
  libraries and the functional SDC as written. This gave -40.74 ps at the
  same endpoint, which sign-off's own table lists as -40.744 ps. The worst
  setup of the block was -84.19 ps, as in sign-off.
* The inputs of the ``arcs`` check again, with the functional SDC as written
  in place of the views' SDC and nothing else changed. This also gave
  -40.74 ps and -84.19 ps, so the driving cells alone account for the
  difference.

These sessions were scratch scripts in the build folder and are not kept.
The new ``sram`` check below repeats the third one. The views' SPEF and
sign-off's SS SPEF have the same text apart from the date line. Sign-off's copies of the sequential libraries drop the ``when``
of one ``GCLK`` arc of the clock gates, which this path does not use.

Both paths run from ``u_registers.decision_delay[0]$_SDFFE_PP0P_`` on
``axi_clk`` to ``raddr_in[6]`` of ``u_history_band_edge.u_macro``
(``fakeregfile_128x64``) on ``clk``.

=========================================  ===================  ===================
Path item (ps)                             Views' session       Sign-off's inputs
=========================================  ===================  ===================
``s_axi_aclk`` at the pin (slew)           0.00 (0.00)          4.39 (14.35)
launch register clock pin                  568.62               578.21
data path to ``raddr_in[6]``               760.51               760.51
``clk`` at the pin (slew)                  0.00 (0.00)          47.64 (127.71)
``delaybuf_24_clk``                        32.93                62.74
SRAM ``rclk`` after the capture edge       437.92               510.97
inter-clock uncertainty                    47.00                47.00
clock reconvergence pessimism              0.00                 0.00
SRAM setup (50 ps from the model, x 1.10)  55.00                55.00
slack                                      -104.21              -40.74
=========================================  ===================  ===================

Derates (5% on cells and nets, 10% on the SRAMs), uncertainty, libraries,
parasitics and propagated clocks are the same in both. The lines of the
capture clock at the port show the whole difference:

.. code-block:: text

    views' session    15.33    0.00    0.00  889.00 ^ clk (in)
                               20.65    6.19  895.19 ^ delaybuf_24_clk/A (BUFx8_ASAP7_75t_R)
                       3.21   16.28   32.93  928.11 ^ delaybuf_24_clk/Y (BUFx8_ASAP7_75t_R)
    sign-off's inputs 15.33  127.71   47.64  936.64 ^ clk (in)
                              129.68    0.00  936.64 ^ delaybuf_24_clk/A (BUFx8_ASAP7_75t_R)
                       3.21   21.78   62.74  999.37 ^ delaybuf_24_clk/Y (BUFx8_ASAP7_75t_R)

Cause
-----

The port net of ``clk`` carries 15.3 fF, against 1.1 fF on ``s_axi_aclk``.
With the ``BUFx2`` of the functional constraints, ``clk`` reaches its first
delay buffer 47.6 ps after the edge with a 128 ps slew, and that buffer
takes 29.8 ps longer. The port wire (6.2 ps) now counts in the driver's
delay, and the capture edge at the SRAM comes 73.1 ps later in all. The
launch on ``axi_clk`` comes only 9.6 ps later, so the slack improves by
63.5 ps. The views' session drops the drivers, which is
right for comparing the Liberty arcs with flat timing, but it also took the
SRAM slacks of the notes, so they were timed under conditions that neither
sign-off nor the project's constraints use. Sign-off leaves nothing out
here.

Fix
---

A new read-back check ``sram`` (``flow/views_sram.tcl``) times the routed
block at SS with the functional constraints as written. It writes the four
worst SRAM slacks with the two ends of each path, and the worst setup paths
into and out of the SRAMs in full, to ``checks/sram.txt``. The notes take
their SRAM slacks from it and fail if it gives none. The ``arcs`` check
keeps its figures under the label "without input drivers", and the notes
give them as a second line, because the chip's own clock drivers decide
where the block lies. We rebuilt every view into a fresh folder with

.. code-block:: text

    make -f flow/views.mk views VIEWS_RESULTS=<closure_2 base results> \
      VIEWS_DIR=<fresh folder> VIEWS_THREADS=4

which took 21 min 43 s. Every check passed: ``gds`` 15 s, ``block`` 6 s,
``pg`` 22 s, ``func`` 89 s, ``shift`` 58 s, ``arcs`` 173 s and ``sram``
99 s. The GDS, LEF, both netlists and both Liberty files are identical to
those of the release folder. The SPEF differs in its date line and each SDC
in the order of four derate lines.

========================  =============  ==============  ====================
Worst slack at SS (ps)    Release notes  ``sram`` check  Sign-off ``func`` SS
========================  =============  ==============  ====================
setup into the SRAMs      -104.2         -40.7           -40.7
hold into the SRAMs       90.4           90.4            90.4
setup from the SRAMs      18.6           3.8             3.8
hold from the SRAMs       201.3          197.8           197.8
========================  =============  ==============  ====================

The new check was seen to fail on the same database with a list of SRAMs
that names a master not in the block (``no instance of
fakeregfile_256x64``) and with an SDC that creates no clock (``no
constrained path setup into the SRAMs``). The notes generator failed on a
copy of the reports whose ``sram.txt`` lacks the summary line.

Open and unchecked
------------------

Only ``func`` at SS was compared. FF, TT and ``shift`` were not timed
through the SRAMs, and the views' figures at FF were not compared with
sign-off.

The crossings between the two clocks depend on how the chip drives the
clock ports. On the path above the driver models alone put ``clk`` 43 ps
behind ``s_axi_aclk`` at their first buffers, while the chip guarantees the
two clocks within 20 ps at our pins and the SDC adds those 20 ps to the
uncertainty. A sharper edge on ``clk`` takes back up
to the 63.5 ps above, and with an ideal edge setup into the SRAMs is
-104.2 ps. This is a weakness of the constraints, which sign-off follows,
and it is listed here for the design, not changed.

``clk`` feeds two trees from its port (the delay chain to ``clk_regs`` and
the SRAM clock buffers, and ``clkbuf_0_clk`` to the other registers),
so the driver's edge also sets their skew, and clock reconvergence
pessimism removes none of it. This is why setup from the SRAMs moved from
18.6 ps to 3.8 ps.

The SRAM clock pins see about 151 ps of slew at SS (``sram_clock_buffer_0``,
a ``BUFx4`` on 50 fF). The typical SRAM model has a flat 50 ps setup and
hold whatever the slew, so the SRAM figures do not reflect it.
