Loop analysis
=============

The timing loop closes over two detectors. The band-edge detector works on our
own output words a few cycles after they leave ``out_data``. The
Mueller-Muller detector works on the same samples after the equalizer has
returned them and carrier recovery has sliced them, so its error is older.
Both errors meet in the history word that the decision reads, pass the blend
and the proportional-integral filter, and steer ``EPS``. We size the gains
from the S-curves below and check them in closed loop with the reference
model.

All figures come from ``model/lobatse_model.py`` and its neighbor stand-ins:

* a PS-64QAM source (levels +-1 to +-7 per axis, Maxwell-Boltzmann weights
  ``exp(-0.03 a^2)``) at two samples per symbol, raised-cosine pulse with
  roll-off 0.1, quantized to 8 bits at 11 LSB per unit amplitude;
* an equalizer that returns samples 0 and 2 of each polarization 20 edges after
  they enter ``out_data``, scaled to 64 LSB per unit and rotated by a carrier
  phase that turns once every 6,000 cycles;
* a carrier recovery that returns the levels of the derotated symbols
  ``decision_delay`` edges after the equalizer word, with ``decision_delay`` =
  32.

A timing offset is given in symbols and is positive when we sample late, that
is, after the symbol centre.

Loop delays
-----------

A decision captured at edge t loads ``EPS`` at t + 10 and the phase register
at t + 11, and the first word issued with the new phase loads ``out_data`` at
t + 15. Counting from the edge at which a word enters ``out_data`` to the first
output word that its error can change:

===================  ========================  =========================
Error                Path                      Delay (edges)
===================  ========================  =========================
Mueller-Muller       equalizer L, carrier      L + D + 15 = 67
                     recovery D, loop 15
Band-edge            detector 7, history       D + 22 = 54
                     write 1, read D - 1,
                     loop 15
===================  ========================  =========================

with L = 20 and D = 32. The band-edge error stored in a history word is
therefore newer than the Mueller-Muller error read with it by L - 7 = 13
edges, the equalizer's round trip less the band-edge pipeline. Note that the
band-edge delay also grows with ``decision_delay``, because its error waits in
the history for the decision.

S-curves
--------

With the loop open (``loop_enable`` = 0, so ``ACC`` stays at zero), each
output sample lands on an input sample, and we shift the source instead. The
table gives the mean error over the valid cycles of 1,500 cycles per point,
with decisions from the carrier-recovery stand-in and the band-edge weight at
its default of 0x4000 (unity).

``python3 model/lobatse_model.py scurve --steps 16``

==============  ===========  ===========
Offset          mean e_mm    mean e_be
==============  ===========  ===========
-0.5000            28.7          0.1
-0.4375             1.3        -16.4
-0.3750             5.3        -30.4
-0.3125             6.3        -39.8
-0.2500            43.3        -43.1
-0.1875             1.3        -39.8
-0.1250           190.5        -30.5
-0.0625           860.3        -16.6
+0.0000            -5.0         -0.2
+0.0625          -976.5         16.2
+0.1250          -304.8         30.1
+0.1875          -198.7         39.5
+0.2500          -184.0         42.8
+0.3125          -179.8         39.5
+0.3750          -156.9         30.3
+0.4375           -93.1         16.5
+0.5000            28.7          0.1
==============  ===========  ===========

The two detectors have opposite signs. The Mueller-Muller error is negative
when we sample late, which is the sign that a positive ``kp`` needs, because a
positive ``EPS`` moves the sampling instants later. The band-edge error is
positive when late, so its table weight must be negative. We use 0x8001
(-32767), which also doubles its gain.

The shapes differ as much. The band-edge curve is a clean sinusoid over the
whole symbol, with its stable zero at the symbol centre and the unstable one
at half a symbol. Its slope at the centre is about +262 per symbol at unity
weight. The Mueller-Muller curve falls by about 14,700 per symbol at the
centre, 56 times steeper, but it collapses beyond about 0.15 symbol, where
the decisions fail. Its mean there is small, and the loop moves mostly by
noise.

Gains
-----

Each cycle moves the sampling instant by ``4 EPS / 2^32`` input samples,
which is ``2 EPS / 2^32`` symbols. With a detector slope K (error per symbol
of offset, after weight and blend), the linearized loop has a proportional
gain ``g = -2 kp K / 2^32`` and an integral gain ``h = -2 ki K / 2^32`` per
cycle. The blended slope is ``K = (wb K_mm + (16384 - wb) K_be) / 16384``.

We choose g near 0.0055, a time constant of about 180 cycles or three times
the longer loop delay, and h for a damping ``g / (2 sqrt(h))`` a little above
1. Because ``ki`` is an integer, the Mueller-Muller setting ends up at
``ki`` = 1.

=========================  =======  =======  =====  ====  =======  ======  ========  =======
Setting                    BLEND    WEIGHT   KP     KI    K        g       h         damping
=========================  =======  =======  =====  ====  =======  ======  ========  =======
Mueller-Muller alone       0x4000   any      800    1     -14,700  0.0055  6.8e-6    1.05
Band-edge alone            0x0000   0x8001   23000  24    -525     0.0056  5.9e-6    1.16
Blend (vectors)            0x0400   0x8001   8000   8     -1,410   0.0053  5.3e-6    1.15
=========================  =======  =======  =====  ====  =======  ======  ========  =======

``DECISION_DELAY`` is 32 in all of them. The blend gives the Mueller-Muller
error one sixteenth of the weight. A larger share lets its steep slope set the
gain near lock and leaves the band-edge tail too weak to hold a 100 ppm drift.
With ``wb`` = 4096, ``kp`` = 3000 and ``ki`` = 3, for example, the loop slides
to the half-symbol point from +0.25 symbol at +100 ppm:

``python3 model/lobatse_model.py acquire --cycles 6000 --offset 0.25 --ppm 100 --kp 3000 --ki 3 --blend 4096 --weight -32767``

Acquisition and tracking
------------------------

Each run starts the loop from the given offset and rate offset and lasts
8,000 cycles. A run has settled at the first output word from which the
timing error stays within 0.05 symbol for 500 words. The rms is taken over the
last 2,000 words. The three figures in each cell are for seeds 11, 12 and 13.

``python3 model/lobatse_model.py acquire --cycles 8000 --offset OFFSET --ppm PPM --seed SEED --kp KP --ki KI --blend BLEND --weight -32767``

==================  ===================  ====================  ====================  ====================
Offset, drift       Quantity             Mueller-Muller        Band-edge             Blend
==================  ===================  ====================  ====================  ====================
+0.25, 0            settled at edge      3394, 1700, 7317      335, 822, 353         679, 1454, 647
\                   rms (symbols)        0.013, 0.017, 0.104   0.004, 0.004, 0.004   0.009, 0.011, 0.009
+0.25, +100 ppm     settled at edge      4416, 3605, 6135      409, 391, 434         1066, 1092, 1425
\                   rms (symbols)        0.010, 0.017, 0.029   0.012, 0.012, 0.012   0.009, 0.015, 0.010
+0.45, +50 ppm      settled at edge      4412, 6119, 6163      1017, 1313, 1286      2054, 1842, 1770
\                   rms (symbols)        0.013, 0.033, 0.033   0.013, 0.014, 0.013   0.012, 0.015, 0.010
-0.40, -100 ppm     settled at edge      2948, 2940, 4535      590, 621, 611         1621, 3019, 1534
\                   rms (symbols)        0.022, 0.014, 0.016   0.014, 0.013, 0.013   0.018, 0.012, 0.013
==================  ===================  ====================  ====================  ====================

Every run settles. At 100 ppm the integrator ends near
``-ppm * 2^32 / 1e6`` (about -430,000), and the block slips once every 2,500
cycles on average, with short runs both ways while ``ACC`` sits near its wrap.
The band-edge error, alone or blended, acquires within about 3,000 edges. The
Mueller-Muller error alone is marginal. It needs up to 7,300 edges, and from
+0.25 symbol without drift seed 13 still jitters by 0.1 symbol rms at the end.

Note that our equalizer stand-in undoes no channel, so the band-edge detector
sees clean two-sample-per-symbol data and gives the lowest jitter here. The
Mueller-Muller term is there for what the stand-in cannot show, and these
figures say nothing about its value on a real fiber.

The ``workload`` run uses the blend with ``LOCK_THRESHOLD`` = 0x800. In
tracking, the blended error stays below about 1,400 in 99% of the cycles and
peaks near 2,100, so the lock bit rises about 300 cycles after the loop is
enabled and falls once near the end of the run.
