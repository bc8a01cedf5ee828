# Power-on codes and weights

import numpy as np

from . import constants as c

FS = 200e6
LOW_FS = FS / c.DECIMATION
HIGH_CENTRE = 50e6
LOW_CENTRE = 20e6
CODE_SCALE = 32767
TUKEY_ALPHA = 0.25

# Code variants: bandwidth in MHz, sweep direction, taper
HIGH_VARIANTS = (
    (25.0, +1, "tukey"), (25.0, -1, "tukey"),
    (30.0, +1, "tukey"), (30.0, -1, "tukey"),
    (20.0, +1, "tukey"), (20.0, -1, "tukey"),
    (25.0, +1, "hann"), (25.0, -1, "hann"),
)
LOW_VARIANTS = (
    (8.0, +1, "tukey"), (8.0, -1, "tukey"),
    (10.0, +1, "tukey"), (10.0, -1, "tukey"),
    (6.0, +1, "tukey"), (6.0, -1, "tukey"),
    (8.0, +1, "hann"), (8.0, -1, "hann"),
)


def taper(position, kind):
    """Return the taper at relative positions 0..1 (0 and 1 are the chirp ends)."""
    position = np.asarray(position, dtype=float)
    if kind == "hann":
        return np.sin(np.pi * np.clip(position, 0.0, 1.0)) ** 2
    edge = np.minimum(position, 1.0 - position) / (TUKEY_ALPHA / 2)
    ramp = 0.5 - 0.5 * np.cos(np.pi * np.clip(edge, 0.0, 1.0))
    return np.where((position < 0) | (position > 1), 0.0, ramp)


def chirp_phase(time, bandwidth, direction, duration):
    """Return the chirp phase relative to its carrier, time measured from the chirp centre."""
    rate = direction * bandwidth * 1e6 / duration
    return np.pi * rate * time ** 2


def high_chirp(variant):
    """Return the analytic high-band chirp on its code taps."""
    bandwidth, direction, kind = HIGH_VARIANTS[variant]
    taps = np.arange(c.HC_TAPS)
    duration = c.HC_TAPS / FS
    time = (taps - (c.HC_TAPS - 1) / 2) / FS
    envelope = taper((taps + 0.5) / c.HC_TAPS, kind)
    phase = 2 * np.pi * HIGH_CENTRE * time + chirp_phase(time, bandwidth, direction, duration)
    return envelope * np.exp(1j * phase)


def low_chirp(variant):
    """Return the baseband low-band chirp on its 25 code taps."""
    bandwidth, direction, kind = LOW_VARIANTS[variant]
    taps = np.arange(c.LC_TAPS)
    duration = c.LC_TAPS / LOW_FS
    time = (taps - (c.LC_TAPS - 1) / 2) / LOW_FS
    envelope = taper((taps + 0.5) / c.LC_TAPS, kind)
    return envelope * np.exp(1j * chirp_phase(time, bandwidth, direction, duration))


def quantise_code(chirp):
    """Return the correlation taps (hr, hi) of a chirp as signed 16-bit integers."""
    taps = np.conj(chirp) * CODE_SCALE
    return np.stack([np.round(taps.real), np.round(taps.imag)], axis=-1).astype(np.int64)


def high_codes():
    """Return the eight high-band codes, shape (8, HC_TAPS, 2)."""
    return np.stack([quantise_code(high_chirp(v)) for v in range(c.CODES)])


def low_codes():
    """Return the eight low-band codes, shape (8, 25, 2)."""
    return np.stack([quantise_code(low_chirp(v)) for v in range(c.CODES)])


def weights():
    """Return the compounding weights (wH, wL), shape (1024, 2)."""
    depth = np.arange(c.POINTS)

    # Favour the high band near the catheter and the low band deep
    high = np.round(32768 * (0.8 - 0.6 * depth / (c.POINTS - 1))).astype(np.int64)
    low = 32768 - high
    return np.stack([high, low], axis=-1)


def high_transmit(variant, time):
    """Return the real transmitted high-band chirp at times in samples from its first tap."""
    bandwidth, direction, kind = HIGH_VARIANTS[variant]
    time = np.asarray(time, dtype=float)
    duration = c.HC_TAPS / FS
    centred = (time - (c.HC_TAPS - 1) / 2) / FS
    envelope = taper((time + 0.5) / c.HC_TAPS, kind)
    phase = 2 * np.pi * HIGH_CENTRE * centred + chirp_phase(centred, bandwidth, direction, duration)
    return envelope * np.cos(phase)


def low_transmit(variant, time):
    """Return the real transmitted low-band chirp at times in samples from its first tap."""
    bandwidth, direction, kind = LOW_VARIANTS[variant]
    time = np.asarray(time, dtype=float)
    length = c.LC_TAPS * c.DECIMATION
    duration = c.LC_TAPS / LOW_FS
    centred = (time - (c.LC_TAPS - 1) * c.DECIMATION / 2) / FS
    envelope = taper((time + c.DECIMATION / 2) / length, kind)
    phase = 2 * np.pi * LOW_CENTRE * centred + chirp_phase(centred, bandwidth, direction, duration)
    return envelope * np.cos(phase)


def transmit_span(band):
    """Return the first and last sample time, from the first tap, where a transmit chirp is nonzero."""
    if band == "high":
        return -0.5, c.HC_TAPS - 0.5
    return -c.DECIMATION / 2, c.LC_TAPS * c.DECIMATION - c.DECIMATION / 2


def config():
    """Return the power-on configuration of the chain."""
    hcodes = high_codes()
    lcodes = low_codes()
    table = weights()
    return {
        "hcodes": np.stack([hcodes, hcodes]),
        "lcodes": np.stack([lcodes, lcodes]),
        "weights": np.stack([table, table]),
        "kp": c.KP_DEFAULT,
        "ki": c.KI_DEFAULT,
        "lag_init": c.LAG_INIT_DEFAULT,
    }
