Lag tracker on full modelled frames
===================================

Each scene was run over one full frame of 512 lines of 1,024 points for seeds 1
and 2, and the lag used for every block of every line was compared with the
scene's true lag. The runs started from power-on (line 0 restarts from
``LAG_INIT`` = 0) with the default constants, eight runs side by side on 15
cores. The committed tracker ran on commit 10a300b, and the earlier tracker and
the first knot spacing on commit 796e81b::

   python3 -m model.frame_runs --scene KIND --lines 512 --seed SEED --structure knots \
       --commit 10a300b --csv figures.csv
   python3 -m model.frame_runs --scene KIND --lines 512 --seed SEED --structure line \
       --commit 796e81b --csv figures.csv

``knots`` is the tracker of the specification (a knot memory of the lag profile),
and ``line`` is the earlier tracker, which carries the second-order loop state
from line to line. A run took 100 s to 220 s with eight runs sharing the machine.
``figures.csv`` holds every figure with its commit.

Before and after
----------------

.. list-table:: RMS lag error in points over 512 lines (worst block in brackets), target 0.25
   :header-rows: 1

   * - Scene
     - Seed
     - Carried loop (before, 796e81b)
     - Knots 16 blocks apart (796e81b)
     - Knots 64 blocks apart (after, 10a300b)
     - Target
   * - points
     - 1
     - 1.707 (23.85)
     - 0.669 (6.21)
     - 0.382 (2.40)
     - missed
   * - points
     - 2
     - 1.724 (22.64)
     - 0.634 (6.61)
     - 0.377 (2.99)
     - missed
   * - layered
     - 1
     - 4.102 (25.37)
     - 1.954 (10.17)
     - 0.735 (6.13)
     - missed
   * - layered
     - 2
     - 4.677 (28.53)
     - 1.596 (9.98)
     - 0.751 (4.10)
     - missed
   * - strut
     - 1
     - 4.024 (19.57)
     - 2.040 (11.51)
     - 1.084 (6.11)
     - missed
   * - strut
     - 2
     - 4.470 (28.02)
     - 1.499 (8.69)
     - 0.939 (4.68)
     - missed
   * - ramp
     - 1
     - 6.631 (36.48)
     - 1.588 (10.27)
     - 0.771 (6.62)
     - missed
   * - ramp
     - 2
     - 5.640 (26.21)
     - 1.737 (10.10)
     - 0.905 (9.08)
     - missed

The committed knot memory cuts the error by a factor of 3.7 to 8.6 on every scene
and seed, but the target is still missed by a factor of 1.5 to 4.3.

Attempts
--------

Three structures with a lag memory were tried after the open-loop measurement
below. Attempts 1 and 2 and the side variants ran in a floating-point copy of the
loop on the same envelopes (a scratch script, not committed), over full frames of
seed 1. Only attempt 3 was turned into the bit-exact model. A fourth attempt
changed the discriminator instead of the loop and stopped at the open-loop
measurement, because no variant was clearly better (see the fourth attempt
below).

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Structure
     - points
     - layered
     - strut
     - ramp
     - Result
   * - 1. Lag memory of 256 blocks, written with the lag used, in-line correction
       carried along depth (no leak, then leak 1/16 per block)
     - 0.94 to 1.84
     - 2.83 to 10.2
     - 3.94 to 6.20
     - 4.59 to 9.79
     - noise random-walks in the memory
   * - 2. Lag memory of 256 blocks and a rate per block, each updated from the
       errors of its own and two neighbouring blocks
     - 2.43
     - 5.33
     - 5.54
     - 7.27
     - unstable at the catheter sheath
   * - 3. Knot memory, 17 knots with rate and curvature smoothing, errors weighted
       by block energy
     - 0.97
     - 1.78
     - 2.67
     - 3.95
     - deep knots do not follow the drift
   * - 3 with the reference halved every 64 blocks and the in-line gain cut by 32
       (bit-exact, 796e81b, seed 1)
     - 0.669
     - 1.954
     - 2.040
     - 1.588
     - deep quarter dominates
   * - 3 with five knots 64 blocks apart and the knot gain cut by 8
       (bit-exact, 10a300b, seed 1)
     - 0.382
     - 0.735
     - 1.084
     - 0.771
     - committed, best found
   * - Side variant of 3: error normalised by a decaying peak of the block
       energy instead of the line peak, with and without removing the mean
       low-band slope
     - 2.5 to 12.3
     - 1.6 to 14.7
     - 2.8 to 15.2
     - 5.8 to 13.4
     - biased in speckle, runs away without the slope removal
   * - Side variant of 3: depth-scaled reference also on the restarted line
     - 0.90 to 1.18
     - 2.1 to 3.4
     - 12.6 to 14.1
     - 1.95 to 3.25
     - strut line 0 pins at the limit

Attempt 1 kept a lag memory of every block with a correction that
restarts on every line. The correction carried along depth integrates the block
noise, the memory keeps what each line adds, and where there is no echo nothing
pulls it back. A leak on the correction bounds the walk but leaves the deep
blocks without a correction, so the error stays at 2.8 to 7.0 points on the
tissue scenes.

Attempt 2 updated each block of the memory from the summed errors of that block
and its two neighbours. A block error is not a lag measurement of its own block.
An echo gives errors of opposite sign on its leading and trailing blocks, so
independent block memories in front of and behind the sheath were pushed apart,
by 13 points and 10 points after 200 lines, and the warped profile fed the
pattern back.

Attempt 3 holds the profile at 17 knots, one every 16 blocks, and reads it by
linear interpolation, so every knot pools the errors of 32 blocks and an echo
falls inside the support of two knots. Curvature smoothing of the knots and their
rates bridges the lumen and the strut shadow, and the rate follows the drift
from line to line. With the line-peak reference the deep knots had almost no
weight (attenuation takes both bands down by 17 dB over the line), so they did
not follow the drift and the deep quarter carried most of the error. Halving the
reference every 64 blocks gave the deep knots weight, and cutting the in-line
correction gain by 32 removed the 2 to 3 point kick that an isolated bright point
gave through the correction. Halving every 32 blocks made every scene run away.

The knot spacing was then swept in the bit-exact model over all eight runs, each
spacing with its best knot gain. The worst of the eight RMS figures was 2.97
points with knots 8 blocks apart, 2.04 with 16, 1.15 with 32, 1.08 with 64 and
1.27 with 128. Wider knots pool the errors of more blocks, and the pattern error
of an echo is weighted more evenly across its leading and trailing blocks. With
64 blocks the piecewise-linear profile departs from the scenes' quadratic lag by
at most 0.09 points. The knot gain, rate gain and leak, smoothing, boost,
in-line gain, depth shift and the restart gains ``KP`` and ``KI`` were swept around
the committed values, and none lowered the worst figure by more than 0.08 points.
Spreading each knot's step to its neighbours instead of pulling the knots towards
a straight line gave the same figures within 0.05 points.

In the committed runs the error has a bias that is largest at the two ends of
the line (0.3 to 0.5 points at block 0 and 0.5 to 0.9 points at block 255 after
the first eight lines, seed 1). Seed 3 was run as a check of stability with the
same command on commit 4e9b733, whose model equals 10a300b, and gave 0.390,
0.869, 0.893 and 0.936 points on the point, layered, strut and ramp scenes.

Causes
------

The open-loop discriminator limits every structure. ``--open-loop`` evaluates the
block errors at the true lag and a quarter point either side, fits a polynomial
in depth to the lag error of each line by least squares (each block weighted by
its energy against the line's largest block energy, as the tracker does), and
sums the fit over a window of lines centred on the line. The true lag is held
still inside the window, so these figures are a lower bound for this
discriminator. The commands were ``python3 -m model.frame_runs --scene KIND --seed
SEED --open-loop``.

.. list-table:: Open-loop RMS lag error in points, seeds 1 and 2
   :header-rows: 1

   * - Scene
     - Offset only, 1 line
     - Offset only, 16 lines
     - Quadratic, 16 lines
     - Quadratic, 64 lines
   * - points
     - 0.47, 0.47
     - 0.10, 0.10
     - 0.22, 0.22
     - 0.11, 0.12
   * - layered
     - 0.55, 0.53
     - 0.16, 0.15
     - 0.51, 0.61
     - 0.28, 0.36
   * - strut
     - 0.45, 0.49
     - 0.11, 0.11
     - 188, 355
     - 0.50, 0.45
   * - ramp
     - 0.56, 0.53
     - 0.18, 0.14
     - 0.53, 0.61
     - 0.34, 0.45

The scenes' lag is a quadratic in depth whose three terms drift with the line.
Even a fit that knows this form, averages 64 lines and sees no drift stays above
0.25 points on the tissue scenes. Over 64 lines the deepest lag of the scenes
moves by up to 5.8 to 10.0 points (1.6 to 2.8 points over 16 lines), so a causal
tracker can average far fewer lines than that. The quadratic fit of the strut scene over 16 lines fails outright because
the strut shadow leaves whole runs of lines without a deep echo. The point scene
alone comes near the target in this bound (0.22 points over 16 lines).

The information is scarce for physical reasons. The 20 MHz and 50 MHz speckle is
not correlated, so speckle carries no lag information, and its mean slope over
depth biases the error wherever speckle is given weight (side variant above).
The shared echoes are the sheath, the interfaces and the points. In the low band
an interface shares its 12-point resolution cell with the speckle behind it,
which moves its apparent position by a few points on every line.

In the committed runs the deep quarter of the line (blocks 192 to 255) carries
45% to 67% of the squared error (RMS 0.50 to 1.73 points there), and the other
quarters have 0.26 to 0.99 points. The first eight lines after power-on carry 3%
to 30% of the squared error, most on the ramp scene of seed 2.

Fourth attempt: the discriminator
---------------------------------

The first three attempts kept the early-late envelope discriminator and changed
the loop around it. The fourth attempt changes the discriminator and measures it
open loop first, with the fits, scenes and seeds of the bound above. It was to be
built into the knot tracker only if a variant came out clearly lower than the
early-late discriminator. None did, so the tracker was not changed.

Three changes were measured, alone and combined.

* The intensity discriminator forms ``E[m] = sum_d EH[d]^2 * (Le[d]^2 - Ll[d]^2)``,
  the early-late difference of the squared low band weighted by the squared high
  band.
* Matched resolution filters the high-band envelope by running sums of 16 and 8
  points, centred and divided by 128, before either discriminator. On a point
  scatterer this gives the low band's envelope (18 points at half maximum against
  5 in the high band) with an RMS residual of 7% of its peak. A least-squares
  filter of 33 taps comes no closer than 6.4%.
* Specular weights replace the energy weight. A block gets weight 1 when the
  high-band peak within 32 points is at least three times the high-band mean over
  128 points, and the low-band peak within 8 low points is at least 1.5 times the
  low-band mean over 32 low points, read at the true lag. Every other block gets
  1/64.

The tracker itself weights the errors by block energy with a fourfold rise every
64 blocks (the depth-scaled reference), so the table also gives each change on
those weights, the specular gate included. The last row is a diagnostic. Its gate
knows the scene's interfaces, points, sheath and strut, and keeps the
depth-scaled energy weight of the blocks within 16 points of them and 1/64 of it
elsewhere, which is what a perfect specular detector could do. Every
figure came from one run on commit 772e27e, eight processes side by side (15 s
with the envelopes cached)::

   python3 -m model.tracker_study --seeds 1,2 --cache FOLDER --csv openloop.csv --commit 772e27e

A single variant can be run with ``python3 -m model.frame_runs --scene KIND --seed
SEED --open-loop`` and ``--discriminator intensity``, ``--matched`` or ``--weights
specular``. ``openloop.csv`` holds every figure. Figures above 10 points come
from windows of lines in which no weighted deep echo holds the quadratic term,
as in the strut shadow.

.. csv-table:: Open-loop RMS lag error in points, quadratic over 16 lines, seeds 1 and 2
   :header: "Discriminator and weights", "points", "layered", "strut", "ramp"
   :widths: 52 12 12 12 12

   "Early-late, energy weights", "0.22, 0.22", "0.51, 0.61", "188, 355", "0.53, 0.61"
   "Early-late, depth-scaled energy weights", "0.25, 0.19", "0.39, 0.41", "66, 142", "0.38, 0.35"
   "Intensity", "0.47, 0.41", "1.75, 1.72", "164, 275", "1.61, 2.13"
   "Matched resolution", "0.24, 0.24", "0.54, 0.56", "300, 561", "0.55, 0.48"
   "Specular weights", "0.22, 0.21", "1.86, 1.63", "13, 27", "1.06, 1.33"
   "Intensity, matched resolution", "0.54, 0.48", "1.53, 1.39", "451, 839", "1.37, 1.59"
   "Intensity, specular weights", "0.25, 0.26", "1.56, 1.75", "543, 1107", "1.20, 1.53"
   "Matched resolution, specular weights", "0.45, 0.45", "30, 3.75", "71, 9237", "2.23, 4.21"
   "Intensity, matched resolution, specular weights", "0.53, 0.54", "3.20, 3.52", "27904, 16897", "2.37, 3.17"
   "Intensity, depth-scaled energy weights", "0.38, 0.27", "0.78, 0.76", "142, 262", "0.65, 0.86"
   "Matched resolution, depth-scaled energy weights", "0.28, 0.23", "0.42, 0.44", "108, 231", "0.42, 0.36"
   "Intensity, matched resolution, depth-scaled energy weights", "0.41, 0.33", "0.71, 0.71", "426, 821", "0.72, 0.65"
   "Early-late, specular gate on depth-scaled energy", "0.26, 0.20", "0.63, 0.69", "104, 202", "0.52, 0.64"
   "Early-late, ideal gate on depth-scaled energy", "0.25, 0.19", "0.46, 0.43", "76, 161", "0.44, 0.43"

.. csv-table:: Open-loop RMS lag error in points, quadratic over 64 lines, seeds 1 and 2
   :header: "Discriminator and weights", "points", "layered", "strut", "ramp"
   :widths: 52 12 12 12 12

   "Early-late, energy weights", "0.10, 0.12", "0.28, 0.36", "0.50, 0.45", "0.34, 0.45"
   "Early-late, depth-scaled energy weights", "0.15, 0.10", "0.25, 0.28", "0.29, 0.27", "0.23, 0.22"
   "Intensity", "0.22, 0.22", "1.08, 1.09", "14, 15", "1.18, 1.56"
   "Matched resolution", "0.12, 0.14", "0.35, 0.33", "0.64, 0.64", "0.39, 0.31"
   "Specular weights", "0.17, 0.16", "1.08, 1.13", "1.25, 1.62", "0.67, 0.97"
   "Intensity, matched resolution", "0.23, 0.23", "0.73, 0.57", "23, 26", "0.77, 0.99"
   "Intensity, specular weights", "0.12, 0.14", "0.67, 0.86", "17, 20", "0.54, 0.89"
   "Matched resolution, specular weights", "0.39, 0.41", "2.44, 2.40", "3.59, 4.30", "1.41, 2.24"
   "Intensity, matched resolution, specular weights", "0.33, 0.39", "1.47, 1.83", "91, 111", "1.36, 1.79"
   "Intensity, depth-scaled energy weights", "0.22, 0.14", "0.46, 0.48", "2.06, 1.96", "0.41, 0.61"
   "Matched resolution, depth-scaled energy weights", "0.18, 0.13", "0.29, 0.33", "0.38, 0.36", "0.29, 0.26"
   "Intensity, matched resolution, depth-scaled energy weights", "0.26, 0.20", "0.38, 0.39", "4.24, 4.98", "0.46, 0.40"
   "Early-late, specular gate on depth-scaled energy", "0.16, 0.10", "0.34, 0.34", "0.39, 0.34", "0.26, 0.36"
   "Early-late, ideal gate on depth-scaled energy", "0.15, 0.10", "0.25, 0.23", "0.29, 0.28", "0.23, 0.25"

.. csv-table:: Open-loop RMS lag error in points, offset only over 16 lines, seeds 1 and 2
   :header: "Discriminator and weights", "points", "layered", "strut", "ramp"
   :widths: 52 12 12 12 12

   "Early-late, energy weights", "0.10, 0.10", "0.16, 0.15", "0.11, 0.11", "0.17, 0.14"
   "Early-late, depth-scaled energy weights", "0.16, 0.10", "0.21, 0.21", "0.18, 0.16", "0.22, 0.19"
   "Intensity", "0.15, 0.17", "0.20, 0.19", "0.17, 0.19", "0.24, 0.23"
   "Matched resolution", "0.11, 0.11", "0.20, 0.20", "0.15, 0.12", "0.20, 0.17"
   "Specular weights", "0.09, 0.09", "0.23, 0.26", "0.17, 0.19", "0.25, 0.27"
   "Intensity, matched resolution", "0.18, 0.20", "0.20, 0.21", "0.14, 0.12", "0.22, 0.20"
   "Intensity, specular weights", "0.12, 0.13", "0.15, 0.17", "0.13, 0.14", "0.21, 0.20"
   "Matched resolution, specular weights", "0.12, 0.12", "0.30, 0.33", "0.26, 0.27", "0.37, 0.38"
   "Intensity, matched resolution, specular weights", "0.20, 0.23", "0.47, 0.46", "0.29, 0.33", "0.40, 0.48"
   "Intensity, depth-scaled energy weights", "0.21, 0.13", "0.27, 0.25", "0.22, 0.24", "0.30, 0.29"
   "Matched resolution, depth-scaled energy weights", "0.18, 0.13", "0.29, 0.29", "0.24, 0.19", "0.28, 0.26"
   "Intensity, matched resolution, depth-scaled energy weights", "0.27, 0.17", "0.30, 0.29", "0.27, 0.17", "0.34, 0.30"
   "Early-late, specular gate on depth-scaled energy", "0.16, 0.10", "0.23, 0.24", "0.18, 0.18", "0.26, 0.23"
   "Early-late, ideal gate on depth-scaled energy", "0.16, 0.10", "0.20, 0.20", "0.19, 0.16", "0.23, 0.21"

.. csv-table:: Open-loop RMS lag error in points, offset only over 64 lines, seeds 1 and 2
   :header: "Discriminator and weights", "points", "layered", "strut", "ramp"
   :widths: 52 12 12 12 12

   "Early-late, energy weights", "0.05, 0.04", "0.10, 0.09", "0.04, 0.04", "0.11, 0.07"
   "Early-late, depth-scaled energy weights", "0.11, 0.07", "0.14, 0.14", "0.07, 0.07", "0.14, 0.13"
   "Intensity", "0.07, 0.09", "0.13, 0.10", "0.10, 0.09", "0.18, 0.17"
   "Matched resolution", "0.06, 0.04", "0.17, 0.15", "0.08, 0.05", "0.16, 0.13"
   "Specular weights", "0.05, 0.04", "0.16, 0.19", "0.08, 0.09", "0.15, 0.17"
   "Intensity, matched resolution", "0.08, 0.09", "0.14, 0.13", "0.07, 0.05", "0.14, 0.13"
   "Intensity, specular weights", "0.06, 0.06", "0.06, 0.07", "0.05, 0.05", "0.12, 0.13"
   "Matched resolution, specular weights", "0.07, 0.07", "0.14, 0.18", "0.07, 0.13", "0.24, 0.21"
   "Intensity, matched resolution, specular weights", "0.09, 0.11", "0.40, 0.40", "0.15, 0.20", "0.31, 0.39"
   "Intensity, depth-scaled energy weights", "0.14, 0.07", "0.19, 0.15", "0.12, 0.13", "0.20, 0.21"
   "Matched resolution, depth-scaled energy weights", "0.13, 0.09", "0.25, 0.24", "0.13, 0.10", "0.23, 0.22"
   "Intensity, matched resolution, depth-scaled energy weights", "0.18, 0.10", "0.22, 0.19", "0.10, 0.07", "0.22, 0.21"
   "Early-late, specular gate on depth-scaled energy", "0.11, 0.06", "0.13, 0.12", "0.06, 0.07", "0.14, 0.12"
   "Early-late, ideal gate on depth-scaled energy", "0.11, 0.07", "0.11, 0.10", "0.07, 0.07", "0.12, 0.11"

No variant is clearly lower than the early-late discriminator. On the quadratic
fits, which the lag profile needs, the early-late discriminator on depth-scaled
energy weights is the lowest on every tissue run: 0.39 and 0.41 points on the
layered scene and 0.38 and 0.35 points on the ramp over 16 lines. Matched
resolution on energy weights lowers the bound on seed 2 of the layered and ramp
scenes (0.56 against 0.61 and 0.48 against 0.61 points over 16 lines), but raises
it on seed 1 and on the point and strut scenes, and on depth-scaled weights it is
higher on every tissue run. Over 16 lines the intensity discriminator is 1.7 to
3.5 times the early-late figure on the layered and ramp scenes, and the specular
weights are 2.0 to 3.6 times. No combination comes below the early-late
discriminator with the same weights on a quadratic fit of a tissue scene. On the
offset-only fits the intensity discriminator with specular weights is lower over
64 lines on the layered scene (0.06 and 0.07 against 0.10 and 0.09 points), but
higher on the point and ramp scenes.

A floating-point sweep over the same block terms (seed 1, a scratch script, not
committed) tried other gates and early-late spacings. Peak windows of 16 to 64
points, mean windows of 64 to 256 points, thresholds of 3 to 6, gates on the
energy weight and powers of the peak-to-mean ratio all stayed above the energy
weights on the quadratic fits of the tissue scenes. The one exception, the energy
weight times the product of the two ratios, gave 0.32 against 0.34 points on the
ramp over 64 lines and was higher on the layered scene. A gate on the peak block
alone gave offsets of 3 to 48 points, because the errors of an echo's leading and
trailing blocks then no longer cancel. Early and late taps 1/8 to 8 points apart
instead of 1/2 point gave the same quadratic figures within 0.01 points or higher
ones.

The ideal gate shows the cause. With the speckle-only blocks at 1/64 of their
weight, the bound over 16 lines is 0.43 to 0.46 points on the layered and ramp
scenes, no lower than the depth-scaled energy weights alone, and over 64 lines it
is within 0.05 points of them. The speckle-only blocks are therefore not what
limits the bound. The error lies in the shared echoes themselves: in the low band
an interface shares its 18-point envelope with the speckle around it, which moves
its apparent position from line to line, and no weighting of the blocks can take
that out. The intensity discriminator squares both envelopes, so it gives the
brightest interfaces and their shifts still more weight and the attenuated deep
blocks still less. Matched resolution spreads the high band over the same 18
points, so the high band then carries speckle-disturbed interface shapes too,
and its errors add to those of the low band.

Second frame
------------

Every figure above was measured on the first frame after power-on, whose line 0
restarts from ``LAG_INIT``. In operation the next revolution follows without a
restart. The model's chain carries the knot memory into a line whose number
follows the previous one modulo 512, so line 0 of a revolution starts from the
memory that line 511 left. The RTL tracker does the same, because it compares the
9-bit line number with the previous one plus one. The ``gap`` case of
``tb/unit/track/run.sh`` runs lines 510, 511, 0 and 1 across a change of
revolution, and in the model line 0 follows line 511 without the restart flag.
The RTL matched the model bit for bit on it, and on every other case, on commit
76a2487 (39 passed, 0 failed).

``--frames 2`` tracks two frames in one run without a restart and reports each
frame on its own row of the CSV, in a frame column. The line count continues into
the second frame, so frame 2 of a 512-line run is lines 512 to 1023 of the scene.
The scene's lag profile, vessel outline, sheath and struts are functions of the
line's angle, so they repeat every revolution and the lag continues its drift
across the index. The speckle, laminae, point scatterers and receiver noise are
drawn afresh for every line number, so frame 2 is a new draw of the same tissue.
Frame 1 of a two-frame run is the single-frame run, and its twelve figures equal
the committed ones (seed 3 included). A single-frame run of the point scene on
seed 1 with the default options, run again on commit 76a2487, gave 0.382 (2.40)
points in the committed CSV format.

The twelve runs ran on commit 76a2487, eight side by side and then four, each
with one envelope process. A run took 128 s to 135 s among eight and 84 s to 88 s
among four::

   python3 -m model.frame_runs --scene KIND --lines 512 --seed SEED --frames 2 --workers 1 \
       --commit 76a2487 --csv frames2.csv

``frames2.csv`` holds every figure.

.. list-table:: RMS lag error in points per frame of 512 lines (worst block in brackets), target 0.25
   :header-rows: 1

   * - Scene
     - Seed
     - Frame 1, from power-on
     - Frame 2, no restart
     - Target
   * - points
     - 1
     - 0.382 (2.40)
     - 0.325 (1.72)
     - missed
   * - layered
     - 1
     - 0.735 (6.13)
     - 0.725 (3.30)
     - missed
   * - strut
     - 1
     - 1.084 (6.11)
     - 0.750 (4.59)
     - missed
   * - ramp
     - 1
     - 0.771 (6.62)
     - 0.835 (3.41)
     - missed
   * - points
     - 2
     - 0.377 (2.99)
     - 0.401 (2.17)
     - missed
   * - layered
     - 2
     - 0.751 (4.10)
     - 0.868 (3.66)
     - missed
   * - strut
     - 2
     - 0.939 (4.68)
     - 0.693 (3.06)
     - missed
   * - ramp
     - 2
     - 0.905 (9.08)
     - 0.823 (4.30)
     - missed
   * - points
     - 3
     - 0.390 (2.84)
     - 0.373 (2.14)
     - missed
   * - layered
     - 3
     - 0.869 (4.37)
     - 0.880 (4.93)
     - missed
   * - strut
     - 3
     - 0.893 (5.15)
     - 0.631 (3.31)
     - missed
   * - ramp
     - 3
     - 0.936 (4.98)
     - 0.897 (5.09)
     - missed

The target is missed on every second frame, by a factor of 1.3 to 3.6 (0.325 to
0.897 points). Frame 2 is lower than frame 1 on 8 of the 12 runs and higher on
the point scene on seed 2, the layered scene on seeds 2 and 3 and the ramp on
seed 1. Its worst block is lower on 10 runs, because the restarted line 0 no
longer falls in the frame.

Carrying the state across the index does no harm. The progress lines of the same
runs give the RMS error of every 64 lines (to about 0.01 points, from the
cumulative figures printed to three decimals). The first 64 lines of frame 2 come
to 0.30 to 0.88 points, against 0.44 to 2.10 points for the first 64 lines of
frame 1, which hold the restart. In every run they lie below the highest of the
later stretches of the same run, which range over 0.27 to 1.53 points in frame 2
and 0.29 to 1.75 points in frame 1, and on the point scene, seed 3, they are the
lowest stretch of the run. The higher frame-2 figures
come from such stretches, for example 1.08 and 1.43 points over lines 256 to 383
of the revolution on the layered scene, seed 2 (0.70 and 1.20 in frame 1), and
1.14 and 1.11 points over lines 64 to 191 on the ramp, seed 1 (0.77 and 0.83 in
frame 1). The error is therefore set by the tracker's steady state on each draw
of the scene, not by the start of the frame, and the start-up transient is not
what keeps the tracker above the target.

Frames beyond the second, a frame that repeats the lines of frame 1 exactly (the
same speckle and receiver noise), the earlier ``line`` tracker and seeds other
than 1 to 3 were not run on a second frame. ``make tracker-target`` still runs
one frame per scene and seed.

What failed
-----------

The target was missed on every scene and seed. The restarted line still runs the
earlier second-order loop, which moves 3.3 to 4.0 points on an isolated point and
reaches 8.8 points RMS on line 0 of the ramp scene (seed 1). Every structure that
gave more weight to weak or deep blocks (block-energy normalisation, a decaying
peak reference, a reference halved every 32 blocks) ran away in at least one
scene, and the committed halving every 64 blocks sits close to that edge. A gain
boost of 32 on the first tracking line (``KNOT_BOOST`` = 5) also ran away on two
runs. The fourth attempt found no discriminator, resolution or block weight with
a clearly lower open-loop bound than the early-late discriminator, so it was not
closed into a loop and no full frames were run for it.

The second frame, which follows the first without a restart, misses the target
on every scene and seed as well (0.325 to 0.897 points on seeds 1 to 3).

Model tests
-----------

On commit 772e27e, ``python3 -m pytest tests/model`` gives 128 passed and 7
expected failures, all of them the tracker's: the four 8-line runs against the
target (RMS 0.71, 0.82, 0.67 and 1.32 points), the restarted line on a single
point scatterer (largest lag 3.96 and 3.31 points) and the strut-level amplitude
case (0.55 points). They are marked strict, so they report when they start to
pass. On a tracking line the lag used on a single point scatterer stays under 0.09
points, and the layered scene at 1/16 of its amplitude tracks within 0.17 points
RMS of the unscaled scene. The open-loop study has tests of its own. Every
discriminator, with and without matched resolution, fits a point scatterer's lag
within 0.15 points at lags of 3.3 and -2.6 points (0.01 to 0.02 points measured),
and the specular gate keeps the blocks around a point and drops the empty ones.

The frame runs have three tests of their own, which pass on commit 76a2487, where
the model tests give 131 passed and 7 expected failures. Two frames of two lines
report one row each, and their figures equal those of the same four lines tracked
with ``dsp.track`` and the knot memory carried into the first line of frame 2.
Tracked with a restart there, frame 2 gives 1.282 points instead of 1.653 points,
so the test tells the two apart. A single frame keeps the committed CSV columns,
and a two-frame run refuses a CSV file without a frame column before it starts.

Each tracker test was seen to fail on a bad input chosen with
``MODEL_TEST_FAULT``.

.. list-table::
   :header-rows: 1

   * - ``MODEL_TEST_FAULT``
     - Bad input
     - Failing tests
   * - ``group_delay``
     - low-band echo delayed by 16 samples
     - 4 point-scatterer peak tests
   * - ``no_normalisation``
     - error shifted by a fixed 12 bits
     - amplitude independence
   * - ``corr_gain``
     - in-line correction gain 32 times higher
     - 2 tracking-line point-scatterer tests
   * - ``knot_interp``
     - knot interpolation read from the wrong knots
     - knot memory load and interpolation
   * - ``matched_delay``
     - matched-resolution filter two points late
     - 4 open-loop point tests with matched resolution
   * - ``gate_threshold``
     - specular threshold of 100
     - specular gate
   * - ``frame_restart``
     - each frame tracked from power-on
     - second-frame carry

Release 2.0
-----------

``make tracker-target`` ran on a clean clone of ``6d81e12`` (two frames of every
scene on seeds 1 and 2, eight runs side by side, 98 s in all). Its sixteen figures
equal those of the table above for seeds 1 and 2, and every one misses the target.

Release 3.0, 110-tap code
-------------------------

``make tracker-target`` ran in ``make full`` on a clean clone of ``e323c06``, whose
scenes and default high-band codes use the 0.55 µs chirp. Every frame still misses
the target, with figures close to those of the 100-tap code:

======= ============ ============ ============ ============
Scene   Seed 1, f. 1 Seed 1, f. 2 Seed 2, f. 1 Seed 2, f. 2
======= ============ ============ ============ ============
points  0.392        0.342        0.381        0.400
layered 0.834        0.733        0.757        0.924
strut   1.162        0.755        0.932        0.734
ramp    0.710        0.824        0.985        0.844
======= ============ ============ ============ ============

The figures are RMS lag errors in output points over 512 lines, frame 1 from power-on
and frame 2 without a restart. Against the 100-tap code the range moved from 0.33 to
1.08 points to 0.34 to 1.16 points. The longer code changes the envelopes, whose
high-band peak grows by about a tenth, but not the limit of the early-late
discriminator described above. No new attempt was made on the tracker for this
release.

Not run
-------

Seeds other than 1, 2 and 3 were not run, and seed 3 only for the committed
tracker. Attempts 1 and 2 and the side variants were not run on seed 2 and not
in the bit-exact model. The fourth attempt ran open loop on seeds 1 and 2 only,
and not on seed 3. It was not built into the bit-exact model, so no full frame
and no second frame without a restart was run for it. The committed tracker was
run on two frames per scene and seed (see the second frame above), and not on a
third frame or later.

The RTL tracker follows the knot-memory model of the committed tracker bit for
bit. ``tb/unit/track/run.sh`` writes its vectors from the model and compares
every aligned point, compounded point, block lag and line header, and the knot
memory after every line that leaves one, on 13 cases at one point every three cycles and 6 of them at one
point per cycle and at a random pace. On commit 772e27e it gave 39 passed and 0
failed, the corrupted-vector runs included. It was not changed by the fourth
attempt.

``make tracker-target`` in ``make full`` on a clean clone of ``44339c7`` (release 3.0,
the model of ``e323c06``) gave the sixteen figures of the table above again, every
frame missing the 0.25-point target.

Model tests at 3f9fb49
----------------------

The tracker's model tests ran at ``3f9fb49``, whose ``model`` and ``tests/model``
equal those of ``44339c7`` (``git diff 44339c7 3f9fb49 -- model tests/model`` is
empty), first as CI runs them and then with the expected-failure markers ignored,
so that every case prints its figure::

   python3 -m pytest -q tests/model/test_tracker.py -rxX
   python3 -m pytest -q -s --runxfail tests/model/test_tracker.py

The first run gave ``4 passed, 8 xfailed in 3.72s``. The second run failed the same
eight cases, and printed these lines among others::

   restarted line from lag 0 on a point scatterer at 300.0 points
   largest lag used 4.961 points
   restarted line from lag 0 on a point scatterer at 517.4 points
   largest lag used 4.133 points
   tracking line from a zero knot memory on a point scatterer at 300.0 points
   largest lag used 0.074 points
   tracking line from a zero knot memory on a point scatterer at 517.4 points
   largest lag used 0.109 points
   scale 0.0625: RMS trajectory difference 0.092 points
   scale 4.0: RMS trajectory difference 0.659 points
   RMS trajectory difference 4.670 points
   8 lines of the points scene
   RMS lag error 0.715 points
   8 lines of the layered scene
   RMS lag error 1.009 points
   8 lines of the strut scene
   RMS lag error 0.680 points
   8 lines of the ramp scene
   RMS lag error 1.013 points

On the restarted line the lag used steps by exactly 5 units of 2\ :sup:`-8` point
per block over the last 100 blocks at both depths, where no echo gives an error, so
the integrator holds a residue of the point's errors. The lag swings to -2.36 and
-2.18 points at the point (blocks 75 and 129) and reaches its largest value at
block 255. The strut-level case was repeated at other scales with the same
``trajectory_difference`` of the test, in one scratch run: 0.011 points at 0.25,
0.373 at 1.5, 0.007 at 2.0, 0.326 at 3.0 and 0.659 at 4.0. At the powers of two
the line reference and the block errors scale together and their leading ones
shift alike, so only saturation separates the trajectories. At 1.5 and 3.0 the
leading-one normalisation cannot follow a gain that is not a power of two, which is
the likely cause of the larger differences there. The suite tests powers of two
only. The README lists the eight cases under *Known issues*.
