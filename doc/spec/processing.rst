Processing
----------

Each line is processed from two 2,048-sample windows, one per band, into a
1,024-point line of 16-bit values. The low-band window arrives first and is
reduced to a 256-point envelope, which is held for the whole line. The high-band
window is then filtered, compressed and detected point by point, and the lag
tracker aligns the low-band envelope to each high-band point before the two are
compounded. Every step is integer arithmetic, and the Python model in
``model/dsp.py`` is the bit-exact reference. The constants are generated into the
SystemVerilog package ``ivus_const_pkg`` (``rtl/gen/ivus_const_pkg.sv``) and the
ROM images beside it by ``python3 -m model.gen_constants``. You must not edit the
generated files. ``python3 -m model.gen_constants --check`` fails when they differ
from the generator's output.

Two operators are used throughout. ``rnd_shift(v, s)`` is ``(v + 2^(s-1)) >> s``
with an arithmetic (flooring) shift. ``sat_s(v, n)`` clamps to signed ``n`` bits and
``sat_u(v, n)`` clamps to ``0 .. 2^n - 1``. Window samples ``x[n]``, ``n = 0 .. 2047``,
are 14-bit two's complement, and ``x[n] = 0`` outside the window.

Data formats
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Format
     - Rounding and saturation
   * - Window sample ``x``
     - signed 14 bit
     - as received
   * - High front end ``f``
     - signed 16 bit, 2,048 samples
     - ``rnd_shift`` by ``BH_SHIFT``, ``sat_s`` 16 (cannot saturate, see below)
   * - Low mixer ``mI``, ``mQ``
     - signed 16 bit
     - ``rnd_shift`` by ``MIX_SHIFT``, no saturation needed
   * - Low front end ``z``
     - signed 16 bit I and Q, 256 samples
     - ``rnd_shift`` by ``GL_SHIFT``, ``sat_s`` 16
   * - Compressed ``YH``, ``YL``
     - signed 18 bit I and Q
     - ``rnd_shift`` by ``HC_SHIFT`` or ``LC_SHIFT``, ``sat_s`` 18
   * - Envelopes ``EH``, ``EL``
     - unsigned 16 bit, 1,024 and 256 points
     - ``rnd_shift`` by ``ENV_SHIFT``, ``sat_u`` 16
   * - Aligned low band ``Lp``
     - unsigned 16 bit, 1,024 points
     - ``rnd_shift`` by ``CUBIC_SHIFT``, ``sat_u`` 16
   * - Line point ``out``
     - unsigned 16 bit, 1,024 points
     - ``rnd_shift`` by ``COMP_SHIFT``, ``sat_u`` 16

The gains are set so that an echo of a single reflector with a chirp amplitude
``a`` (in ADC LSB) gives a high-band envelope peak of about ``18 a`` and a low-band
envelope peak of about ``10.6 a`` with the default code 0. The compressed I and Q
reach the 18-bit limit at ``a`` of about 3,600 in the high band, so tissue echoes
(up to about 3,000) stay inside every format and a strut near ADC full scale
saturates.

High-band front end
~~~~~~~~~~~~~~~~~~~

The high band is filtered by an 11-tap symmetric band-pass centred on 50 MHz
(``fs/4`` at 200 MS/s)::

   f[n] = sat_s(rnd_shift(sum_{j=-5..5} BH[|j|] * x[n+j], BH_SHIFT), 16)

The filter is zero phase, so it adds no delay. Because it is symmetric about
``fs/4``, the taps at odd offsets are zero. It was designed by least squares for a
flat pass band from 33 MHz to 67 MHz (gain 3.5, within 1 dB) and stop bands up to
12 MHz and above 88 MHz (about 24 dB down). The sum of the tap magnitudes is
62,588, so ``|f|`` stays below 31,295 for any 14-bit input.

High-band compression
~~~~~~~~~~~~~~~~~~~~~

The matched filter correlates ``f`` with the complex code ``hH[k] = (hr[k], hi[k])``,
``k = 0 .. 109``, at the even samples, which gives the 1,024 output points
directly::

   Ar[d] = sum_k hr[k] * f[2d + k]      Ai[d] = sum_k hi[k] * f[2d + k]
   YHr[d] = sat_s(rnd_shift(Ar[d], HC_SHIFT), 18)      YHi likewise

``f`` is zero beyond sample 2047. The code holds correlation taps, so the host loads
the conjugate of the analytic transmit chirp, and the output is referred to the
echo's first sample. A reflector whose echo starts at sample ``s`` peaks at point
``d = s/2``, whatever the length of the code. A code shorter than 110 taps is
loaded with zeros in its last taps and gives exactly the points that an array of
its own length would give.

Low-band front end
~~~~~~~~~~~~~~~~~~

The low band is mixed to baseband with a 20 MHz (``fs/10``) quadrature table,
filtered by a 31-tap symmetric low-pass and decimated by 8::

   mI[n] = rnd_shift( x[n] * COS10[n mod 10], MIX_SHIFT)
   mQ[n] = rnd_shift(-x[n] * SIN10[n mod 10], MIX_SHIFT)
   zI[e] = sat_s(rnd_shift(sum_{j=-15..15} GL[|j|] * mI[8e + j], GL_SHIFT), 16)   zQ likewise

for ``e = 0 .. 255``, with ``m = 0`` outside ``0 .. 2047``. The filter is zero phase
and centred on sample ``8e``. It was designed by weighted least squares for a flat
pass band up to 6 MHz and at least 39 dB of rejection from 18.5 MHz, which covers
every frequency that folds into the code band after decimation. Its DC gain is 2,
so a baseband echo has ``|z| = 4 a``.

Low-band compression
~~~~~~~~~~~~~~~~~~~~

The 25-tap complex code ``hL[k]`` is correlated with ``z``::

   A[e] = sum_{k=0..24} hL[k] * z[e + k]        (complex product, z = 0 beyond 255)
   YLr[e] = sat_s(rnd_shift(Re A[e], LC_SHIFT), 18)      YLi likewise

An echo that starts at sample ``s`` peaks at low point ``e = s/8``, which is output
point ``s/2``, the same as in the high band.

Envelope detector
~~~~~~~~~~~~~~~~~

Both bands use the same CORDIC vectoring detector on the 18-bit pair ``(I, Q)``::

   x = min(|I|, 2^17 - 1),  y = Q
   for i = 0 .. CORDIC_ITER-1:
       if y >= 0:  x, y = x + (y >>> i), y - (x >>> i)
       else:       x, y = x - (y >>> i), y + (x >>> i)
   env = sat_u(rnd_shift(x * CORDIC_GAIN, ENV_SHIFT), 16)

``x`` needs 20 bits inside the loop. ``CORDIC_GAIN / 2^ENV_SHIFT`` is the inverse of
the CORDIC gain divided by 2, so ``env`` is half the magnitude and saturates only
when the magnitude exceeds 131,070.

Group delay
~~~~~~~~~~~

Both chains are referred to echo arrival. The front-end filters are zero phase,
and both compressions are correlations that start at the echo's first tap, so no
delay has to be removed afterwards. The default transmit chirps and codes have
tapers that are symmetric about the chirp centre, so the compressed envelope peaks
exactly where the first tap meets the echo start. A point scatterer therefore has
a lag of zero between the bands. The model test measures the envelope peaks of a
point scatterer with sub-point (parabolic) interpolation at four depths and
requires both bands within 0.1 point of the scatterer depth.

Codes and default codes
~~~~~~~~~~~~~~~~~~~~~~~

A code word packs ``{hr[15:0], hi[15:0]}``. The code memories hold eight codes of
128 high-band words and eight codes of 32 low-band words. Word ``code * 128 + tap``
(``code * 32 + tap``) holds a tap, and taps 110 to 127 (25 to 31) are zero. After every power-on reset
both banks hold the default codes from ``rtl/gen/hcode_default.hex`` and
``rtl/gen/lcode_default.hex``.

Each default code is ``round(32767 * conj(w[k] * exp(j * phi[k])))`` of a linear-FM
chirp. The high-band chirp is centred on 50 MHz and lasts 0.55 us (110 taps at
200 MS/s, ``phi`` includes the carrier). The low-band chirp is taken at baseband
after the 20 MHz mixer and lasts 1 us (25 taps at 25 MS/s). Time is measured from
the chirp centre, tap ``(N-1)/2``. The taper ``w`` is evaluated at ``(k + 0.5)/N``.
The Tukey taper has cosine ramps over 12.5% of the chirp at each end. The
transmitted chirp of each code is the real part of the same waveform, so the
default codes are matched filters.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Code
     - High band (50 MHz)
     - Low band (20 MHz)
     - Taper
   * - 0
     - 25 MHz, up
     - 8 MHz, up
     - Tukey
   * - 1
     - 25 MHz, down
     - 8 MHz, down
     - Tukey
   * - 2
     - 30 MHz, up
     - 10 MHz, up
     - Tukey
   * - 3
     - 30 MHz, down
     - 10 MHz, down
     - Tukey
   * - 4
     - 20 MHz, up
     - 6 MHz, up
     - Tukey
   * - 5
     - 20 MHz, down
     - 6 MHz, down
     - Tukey
   * - 6
     - 25 MHz, up
     - 8 MHz, up
     - Hann
   * - 7
     - 25 MHz, down
     - 8 MHz, down
     - Hann

The Hann codes have lower range sidelobes and about 45% of the envelope gain of
the Tukey codes.

Lag tracker
~~~~~~~~~~~

The tracker aligns the low-band envelope to the high-band envelope on the
1,024-point grid. The lag is held in units of ``2^-LAG_FRAC`` output points
(``LAG_FRAC`` = 8) and saturates at plus or minus 32 points (``LAG_LIMIT`` = 8,192).
The line is split into 256 blocks of four points, ``d = 4m .. 4m+3``. A line is
tracked in one of two modes. A tracking line follows a lag profile that is kept
from line to line in a knot memory and corrects it. A restarted line has no
profile to follow, so it runs a second-order loop from a register value and loads
the knot memory from its own trajectory.

Interpolation and block error
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

For a point ``d`` and a lag ``lambda``, the low-grid position in ``2^-10`` low points
is ``u = d * 256 - lambda``. The interpolator reads four low-band points::

   i  = u >> 10
   mu = (u >> (10 - PHASE_BITS)) & (2^PHASE_BITS - 1)
   Lint(u) = sat_u(rnd_shift(sum_{t=0..3} CUBIC[mu][t] * EL[i - 1 + t], CUBIC_SHIFT), 16)

with ``EL = 0`` outside ``0 .. 255``. ``CUBIC`` is the Catmull-Rom cubic at the centre
of each phase bin, ``t = (mu + 0.5) / 2^PHASE_BITS``, scaled by ``2^CUBIC_SHIFT`` and
rounded, with the rounding residue put on the largest tap so that every row sums to
16,384. The table is ``rtl/gen/cubic.hex``, 1,024 signed 16-bit words at address
``mu * 4 + t``.

For every point the tracker forms the prompt ``Lp[d] = Lint(u)``, the early value
``Le[d] = Lint(u - 128)`` and the late value ``Ll[d] = Lint(u + 128)``, all with the
lag used for the point's block. For every block it forms the error and the energy::

   E[m] = sum_d EH[d] * (Le[d] - Ll[d])
   P[m] = sum_d EH[d] * Lp[d]

The line reference is the square of the low-band peak, ``Q = (max_e EL[e])^2``,
which is known before the high band starts. ``msb(v)`` is the index of the leading
one of ``v``.

Knot memory
^^^^^^^^^^^

The memory holds five knots ``j = 0 .. 4``, one every 64 blocks. Knot ``j`` stands
for block ``64 j`` (knot 4 lies one block beyond the line). Each knot holds a lag
``K[j]`` and a rate ``R[j]``, and the memory holds a line count ``age``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - State
     - Format
     - Limits
   * - Knot lag ``K[j]``
     - signed 26 bit, ``2^-16`` points
     - ``sat_s`` 26, then clamped to plus or minus ``KNOT_LIMIT``
   * - Knot rate ``R[j]``
     - signed 20 bit, ``2^-16`` points per line
     - ``sat_s`` 20
   * - ``age``
     - 0 to 2
     - counts tracking lines since the restart, stops at ``KNOT_BOOST``
   * - Correction ``c``
     - signed 24 bit, ``2^-16`` points
     - ``sat_s`` 24, cleared at the start of every line
   * - Knot gradient ``G[j]``
     - signed 30 bit
     - cannot overflow, cleared at the start of every line

Tracking line
^^^^^^^^^^^^^

At the start of a tracking line every knot is advanced by its rate::

   Kp[j] = clamp(sat_s(K[j] + R[j], 26), -KNOT_LIMIT, KNOT_LIMIT)

The lag used for block ``m`` interpolates the two knots around it and adds the
correction after the update of block ``m - 2`` (``c[0] = 0`` for blocks 0 and 1)::

   j = m >> 6,  f = m & 63
   base[m] = Kp[j] + (((Kp[j+1] - Kp[j]) * f) >>> 6)
   lag[m]  = clamp((base[m] + c[max(m-1, 0)]) >>> 8, -8192, 8192)

where ``c[k]`` is the correction after the updates of blocks ``0 .. k-1``. The
error of block ``m`` is normalised by the line reference, which is halved for
every 64 blocks of depth, and weighted by the leading one of the block energy::

   w[m] = 0                                                  if Q < P_MIN or P[m] = 0
   s[m] = 2 * (msb(Q) - (m >> DEPTH_SHIFT)) - msb(P[m]) - NORM_BITS
   w[m] = sat_s(E[m] >>> s[m], NORM_BITS + 2)                 (E[m] << -s[m] if s[m] < 0)

A bright block therefore counts more than a dim one, and a speckle block far
below the brightest echo of the line barely counts. The reference enters twice,
so every 64 blocks of depth raise the weighted error fourfold. This makes up for
the attenuation of both bands, which otherwise leaves the deep knots with almost
no weight. The weighted error drives a leaky correction and the gradient of the
two knots around the block::

   c[m+1] = sat_s(c[m] - (c[m] >>> CORR_LEAK_SHIFT) + (w[m] >>> CORR_GAIN_SHIFT), 24)
   G[j]   = G[j]   + w[m] * (64 - f)
   G[j+1] = G[j+1] + w[m] * f

The correction is the part of the loop that updates every block within the line.
Its gain is kept low because the error of one block carries little lag
information, and an isolated point gives large errors of opposite sign on its
leading and trailing blocks. The knot gradient collects the same errors for the
next line.

After block 255 the knots are updated, all from the values at the start of the
update::

   b    = max(0, KNOT_BOOST - age)
   S[j] = (G[j] << b) >>> KNOT_GAIN_SHIFT
   A[j] = Kp[j] + S[j]
   K[j] = clamp(sat_s(A[j] + (C(A)[j] >>> KNOT_SMOOTH_SHIFT), 26), -KNOT_LIMIT, KNOT_LIMIT)
   B[j] = R[j] - (R[j] >>> RATE_LEAK_SHIFT) + (S[j] >>> RATE_GAIN_SHIFT)
   R[j] = sat_s(B[j] + (C(B)[j] >>> KNOT_SMOOTH_SHIFT), 20)
   age  = min(age + 1, KNOT_BOOST)

``C`` pulls every knot towards the straight line through its neighbours, and the
end knots towards the line through the next two::

   C(X)[0] = 2 * X[1] - X[2] - X[0]
   C(X)[j] = (X[j-1] - 2 * X[j] + X[j+1]) >>> 1        for j = 1 .. 3
   C(X)[4] = 2 * X[3] - X[2] - X[4]

The smoothing lets a knot without echoes follow its neighbours instead of
drifting on noise, and it lets the profile bridge the lumen, where neither band
carries an echo. The rate makes each knot follow a lag that drifts from line to
line without a standing error. The gain boost of ``2^b`` (4 and then 2) speeds up
the first two tracking lines after a restart.

Restarted line
^^^^^^^^^^^^^^

A restarted line starts from ``(lag, integ) = (LAG_INIT, 0)`` and runs the
second-order loop on the error normalised by the line reference::

   n[m]   = 0                                                 if Q < P_MIN
   n[m]   = sat_s(E[m] >>> (msb(Q) - NORM_BITS), NORM_BITS + 2) otherwise
   integ' = sat_s(integ + ((KI * n[m]) >>> KI_SHIFT), INTEG_BITS)
   lag'   = sat(lag + ((KP * n[m]) >>> KP_SHIFT) + (integ' >>> INTEG_FRAC), +-8192)

Blocks 0 and 1 use ``LAG_INIT`` as written, also beyond ±8,192, so the first update
clamps the lag and sets the lag-saturated flag. Block ``m >= 2`` uses the lag after the update
of block ``m - 2``. ``KP`` and ``KI`` are the unsigned 16-bit registers ``LOOP_KP``
and ``LOOP_KI``, and they act on restarted lines only. At the end of the line the
knots are loaded from the lag after the update of block ``min(64 j, 255)``, shifted
left by 8 bits, every rate is cleared and ``age`` is set to 0.

Line to line
^^^^^^^^^^^^

A line is a tracking line when the previous line's number was this line's number
minus one (mod 512) and that line was tracked and not aborted. Otherwise the line
is restarted and its header flag "restarted" is set. The header field "lag at block
0" carries the lag used for block 0. The line flag "lag saturated" is set when any
lag of the line is clamped, in the restart loop or in the lag used by a tracking
line.

In both modes the loop has a whole block (15 ``proc_clk`` cycles at one point
every three cycles) between the last point of block ``m`` and the first point of
block ``m + 2``. On a tracking line the path in that window is the two leading-one
detectors, one barrel shift and the correction adder. The knot interpolation
``base[m]`` does not depend on the errors of the line, so it can be prepared
ahead. The knot update runs in the gap between lines and needs one pass over five
knots. The
tracker uses 16 multipliers: 12 in the three cubic interpolators, two for
``E`` and ``P``, and two for ``KP`` and ``KI``. Multiplications by ``f`` and
``64 - f`` are six-bit shift-and-add sums.

The tracker's output per point is ``EH[d]`` and ``Lp[d]``.

Compounding
~~~~~~~~~~~

Each point is compounded with the per-depth weights of the bank named in the
line's record::

   out[d] = sat_u(rnd_shift(wH[d] * EH[d] + wL[d] * Lp[d], COMP_SHIFT), 16)

A weight word packs ``{wH[15:0], wL[15:0]}``, both unsigned. The default table
(``rtl/gen/weight_default.hex``) favours the high band near the catheter and the
low band deep. It is ``wH[d] = round(32768 * (0.8 - 0.6 * d / 1023))`` and
``wL[d] = 32768 - wH[d]``, so each point is a weighted mean of the two envelopes.

Constants
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Name
     - Value
     - Use
   * - ``BH[0..5]``
     - 29608, 0, -15179, 0, -1311, 0
     - high band-pass taps at offsets 0 to 5
   * - ``BH_SHIFT``
     - 14
     -
   * - ``HC_SHIFT``
     - 17
     -
   * - ``COS10[0..9]``
     - 32767, 26509, 10126, -10126, -26509, -32767, -26509, -10126, 10126, 26509
     - mixer cosine
   * - ``SIN10[0..9]``
     - 0, 19260, 31163, 31163, 19260, 0, -19260, -31163, -31163, -19260
     - mixer sine
   * - ``MIX_SHIFT``
     - 13
     -
   * - ``GL[0..15]``
     - 16030, 15562, 14217, 12162, 9642, 6943, 4347, 2089, 331, -857, -1492,
       -1662, -1498, -1147, -740, -376
     - low-pass taps at offsets 0 to 15
   * - ``GL_SHIFT``
     - 16
     -
   * - ``LC_SHIFT``
     - 17
     -
   * - ``CORDIC_ITER``
     - 12
     -
   * - ``CORDIC_GAIN``
     - 39797
     - ``round(0.607253 * 2^16)``
   * - ``ENV_SHIFT``
     - 17
     -
   * - ``LAG_FRAC``
     - 8
     -
   * - ``PHASE_BITS``
     - 8
     -
   * - ``CUBIC_SHIFT``
     - 14
     -
   * - ``NORM_BITS``
     - 16
     - ``n`` is 18 bits
   * - ``P_MIN``
     - 65536
     -
   * - ``KP_SHIFT``, ``KI_SHIFT``
     - 16, 12
     -
   * - ``INTEG_BITS``, ``INTEG_FRAC``
     - 20, 8
     -
   * - ``KP_DEFAULT``, ``KI_DEFAULT``
     - 1500, 300
     - reset values of ``LOOP_KP`` and ``LOOP_KI``
   * - ``DEPTH_SHIFT``
     - 6
     - reference halved every 64 blocks
   * - ``CORR_LEAK_SHIFT``, ``CORR_GAIN_SHIFT``
     - 4, 5
     - correction leak and gain
   * - ``KNOT_SHIFT``, ``KNOTS``
     - 6, 5
     - 64 blocks between knots
   * - ``KNOT_FRAC``
     - 8
     - knot fraction bits beyond ``LAG_FRAC``
   * - ``KNOT_LIMIT``
     - 2,097,152
     - 32 points in ``2^-16`` points
   * - ``KNOT_GAIN_SHIFT``, ``KNOT_BOOST``
     - 8, 2
     - knot gain and the boost after a restart
   * - ``KNOT_SMOOTH_SHIFT``
     - 2
     - curvature smoothing of knots and rates
   * - ``RATE_GAIN_SHIFT``, ``RATE_LEAK_SHIFT``
     - 3, 4
     - rate gain and leak
   * - ``LAG_INIT_DEFAULT``
     - 0
     - reset value of ``LAG_INIT``
   * - ``COMP_SHIFT``
     - 15
     -

Tracking accuracy
~~~~~~~~~~~~~~~~~

The specification's target is an RMS lag error under 0.25 output points over full
modelled frames of every scene. It is not met. The README gives the figures of the
tracker described above under *Known issues*, over every block of every line of two
512-line frames, the first from power-on and the second without a restart. It lists
there as well the model tests of the tracker that miss their bounds, a restarted
line on a single point among them. You can repeat a run with ``python3 -m
model.frame_runs --scene KIND --lines 512 --seed SEED --frames 2``, where ``KIND``
is ``points``, ``layered``, ``strut`` or ``ramp``.

Four attempts were made. The first three kept the early-late discriminator and
changed the loop around it. A lag memory of every block let the block noise
random-walk in the memory, and a lag and rate per block, each updated from its
neighbours, was unstable at the catheter sheath. The knot memory of this chapter
is the third and the best found. The fourth attempt changed the discriminator. An
intensity discriminator, a high-band envelope filtered to the low band's
resolution and weights by how specular a block is were measured open loop, alone
and combined. None had a clearly lower bound than the early-late discriminator,
so none was built into the tracker.

The limit that remains is the lag information in the two envelopes. The 20 MHz
and 50 MHz speckle is not correlated, so only the sheath, the interfaces, the
points and the strut carry lag. In the low band an interface shares its 18-point
envelope with the speckle around it, which moves its apparent position from line
to line. Even at the true lag and with the lag drift held still, a quadratic lag
profile fitted to the block errors of 16 lines stays above the target on the
layered and ramp scenes with the tracker's depth-scaled weights, before any loop
dynamics. A gate that knows the scene's interfaces does not
lower it. The figures, the attempts and the causes are kept in
``runs/tracker-target/README.rst``. With ``--structure line`` you run the
earlier tracker, which carries the second-order loop from line to line, and with
``--open-loop`` you measure the bound of a discriminator.
