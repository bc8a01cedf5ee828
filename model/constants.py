# Processing constants

# Sizes
POINTS = 1024
LOW_POINTS = 256
WINDOW = 2048
DECIMATION = 8
HC_TAPS = 110
LC_TAPS = 25
HC_TAPS_STORED = 128
LC_TAPS_STORED = 32
CODES = 8
BANKS = 2

# Formats
SAMPLE_BITS = 14
FRONT_BITS = 16
COMP_BITS = 18
ENV_BITS = 16

# High-band front end, taps at offsets 0..5 of an 11-tap symmetric band-pass
BH = (29608, 0, -15179, 0, -1311, 0)
BH_SHIFT = 14

# High-band compression
HC_SHIFT = 17

# Low-band mixer, fs/10 quadrature table
COS10 = (32767, 26509, 10126, -10126, -26509, -32767, -26509, -10126, 10126, 26509)
SIN10 = (0, 19260, 31163, 31163, 19260, 0, -19260, -31163, -31163, -19260)
MIX_SHIFT = 13

# Low-band decimation filter, taps at offsets 0..15 of a 31-tap symmetric low-pass
GL = (16030, 15562, 14217, 12162, 9642, 6943, 4347, 2089,
      331, -857, -1492, -1662, -1498, -1147, -740, -376)
GL_SHIFT = 16

# Low-band compression
LC_SHIFT = 17

# Envelope detector
CORDIC_ITER = 12
CORDIC_GAIN = 39797
ENV_SHIFT = 17

# Tracker
LAG_FRAC = 8
LAG_LIMIT = 32 << LAG_FRAC
PHASE_BITS = 8
CUBIC_SHIFT = 14
NORM_BITS = 16
P_MIN = 1 << NORM_BITS
KP_SHIFT = 16
KI_SHIFT = 12
INTEG_BITS = 20
INTEG_FRAC = 8
KP_DEFAULT = 1500
KI_DEFAULT = 300
DEPTH_SHIFT = 6
CORR_BITS = 24
CORR_LEAK_SHIFT = 4
CORR_GAIN_SHIFT = 5
KNOT_SHIFT = 6
KNOTS = (POINTS // 4 >> KNOT_SHIFT) + 1
KNOT_FRAC = 8
KNOT_BITS = 26
KNOT_LIMIT = LAG_LIMIT << KNOT_FRAC
KNOT_GAIN_SHIFT = 8
KNOT_BOOST = 2
KNOT_SMOOTH_SHIFT = 2
RATE_GAIN_SHIFT = 3
RATE_LEAK_SHIFT = 4
RATE_BITS = 20
LAG_INIT_DEFAULT = 0

# Compounding
COMP_SHIFT = 15


def cubic_table():
    """Return the Catmull-Rom coefficients, one row of four per phase."""
    from fractions import Fraction

    phases = 1 << PHASE_BITS
    scale = 1 << CUBIC_SHIFT
    table = []
    for phase in range(phases):
        # Evaluate at the centre of the phase bin so that the table has no bias
        t = Fraction(2 * phase + 1, 2 * phases)
        exact = (
            (-t ** 3 + 2 * t ** 2 - t) / 2,
            (3 * t ** 3 - 5 * t ** 2 + 2) / 2,
            (-3 * t ** 3 + 4 * t ** 2 + t) / 2,
            (t ** 3 - t ** 2) / 2,
        )
        row = [int((c * scale + Fraction(1, 2)) // 1) for c in exact]

        # Put the rounding residue on the largest tap so that each row sums to one
        largest = max(range(4), key=lambda k: abs(exact[k]))
        row[largest] += scale - sum(row)
        table.append(tuple(row))
    return tuple(table)


CUBIC = cubic_table()
