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
its default of 0x4000 (unity). The block is built with ``BE_WIDTH`` = 4, and
the model's ``BE_WIDTH`` must match it.

``python3 model/lobatse_model.py scurve --steps 16``

==============  ===========  ===========
Offset          mean e_mm    mean e_be
==============  ===========  ===========
-0.5000            28.7         -2.2
-0.4375             1.3        -10.0
-0.3750             5.3        -16.4
-0.3125             6.3        -20.4
-0.2500            43.3        -21.4
-0.1875             1.3        -19.1
-0.1250           190.5        -13.9
-0.0625           860.3         -6.3
+0.0000            -5.0          2.4
+0.0625          -976.5          9.0
+0.1250          -304.8         15.4
+0.1875          -198.7         19.5
+0.2500          -184.0         20.5
+0.3125          -179.8         18.4
+0.3750          -156.9         13.3
+0.4375           -93.1          5.9
+0.5000            28.7         -2.2
==============  ===========  ===========

The two detectors have opposite signs. The Mueller-Muller error is negative
when we sample late, which is the sign that a positive ``kp`` needs, because a
positive ``EPS`` moves the sampling instants later. The band-edge error is
positive when late, so its table weight must be negative. We use 0x8001
(-32767), which also doubles its gain.

The shapes differ as much. The band-edge curve is a sinusoid over the whole
symbol with an amplitude of about 21, half of what all eight samples gave,
because it sums the first two output samples of each polarization only. Its
stable zero sits about 0.02 symbol early rather than at the symbol centre,
since the two samples always take the same places in the word. Its slope
near the centre is about +130 per symbol at unity weight. The
Mueller-Muller curve does not depend on ``BE_WIDTH``. It falls by about
14,700 per symbol at the centre, 110 times steeper, but it collapses beyond
about 0.15 symbol, where the decisions fail. Its mean there is small, and the
loop moves mostly by noise.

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
``ki`` = 1. The band-edge error alone cannot reach that g, because ``kp`` is
a signed 16-bit value, so it runs at the largest ``kp``.

=========================  =======  =======  =====  ====  =======  ======  ========  =======
Setting                    BLEND    WEIGHT   KP     KI    K        g       h         damping
=========================  =======  =======  =====  ====  =======  ======  ========  =======
Mueller-Muller alone       0x4000   any      800    1     -14,700  0.0055  6.8e-6    1.05
Band-edge alone            0x0000   0x8001   32767  27    -260     0.0040  3.3e-6    1.10
Blend (vectors)            0x0400   0x8001   10000  10    -1,160   0.0054  5.4e-6    1.16
=========================  =======  =======  =====  ====  =======  ======  ========  =======

``DECISION_DELAY`` is 32 in all of them. The blend gives the Mueller-Muller
error one sixteenth of the weight. A larger share lets its steep slope set the
gain near lock and leaves the band-edge tail weaker against drift. At
``BE_WIDTH`` = 8 a share of one quarter (``wb`` = 4096, ``kp`` = 3000,
``ki`` = 3) slid to the half-symbol point from +0.25 symbol at +100 ppm. At
``BE_WIDTH`` = 4 the same run settles at edge 3495 with 0.026 symbol rms, so
the margin is not large either way:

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
+0.25, 0            settled at edge      3394, 1700, 7317      2487, 730, 1229       831, 1504, 913
\                   rms (symbols)        0.013, 0.017, 0.104   0.062, 0.025, 0.051   0.018, 0.015, 0.017
+0.25, +100 ppm     settled at edge      4416, 3605, 6135      890, 1594, 2766       1530, 1834, 1283
\                   rms (symbols)        0.010, 0.017, 0.029   0.055, 0.023, 0.040   0.020, 0.013, 0.014
+0.45, +50 ppm      settled at edge      4412, 6119, 6163      3735, 4811, 1220      3187, 2843, 4708
\                   rms (symbols)        0.013, 0.033, 0.033   0.054, 0.026, 0.046   0.019, 0.022, 0.017
-0.40, -100 ppm     settled at edge      2948, 2940, 4535      2538, 3289, 2855      2064, 2382, 2931
\                   rms (symbols)        0.022, 0.014, 0.016   0.051, 0.029, 0.042   0.026, 0.015, 0.017
==================  ===================  ====================  ====================  ====================

Every run settles. The Mueller-Muller column is the same as at any
``BE_WIDTH``, because a blend of 0x4000 drops the band-edge term. At 100 ppm
the integrator ends near ``-ppm * 2^32 / 1e6`` (about -430,000), and the block
slips once every 2,500 cycles on average, with short runs both ways while
``ACC`` sits near its wrap. The blend acquires within about 4,700 edges and
tracks with 0.013 to 0.026 symbol rms. The Mueller-Muller error alone is
marginal. It needs up to 7,300 edges, and from +0.25 symbol without drift
seed 13 still jitters by 0.1 symbol rms at the end.

With half the samples, the band-edge error alone is noisier than it was at
``BE_WIDTH`` = 8 (0.004 to 0.014 symbol rms then, 0.023 to 0.062 now), even
though its gain is lower. Its pattern noise falls less than its slope, so we
do not recommend it without the Mueller-Muller share.

Note that our equalizer stand-in undoes no channel, so the band-edge detector
sees clean two-sample-per-symbol data. The Mueller-Muller term is there for
what the stand-in cannot show, and these figures say nothing about its value
on a real fiber.

The ``workload`` run uses the blend with ``LOCK_THRESHOLD`` = 0x800. In
tracking, the blended error stays below about 1,000 in 99% of the cycles and
peaks near 1,430, so the lock bit rises about 300 cycles after the loop is
enabled and stays high to the end of the run.
