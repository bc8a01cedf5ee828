# Processing chain tests

import os

import numpy as np
import pytest

from model import constants as c
from model import defaults
from model import dsp
from model import scene

FAULT = os.environ.get("MODEL_TEST_FAULT", "")


def point_echo(depth, amplitude, lag=0.0, low_delay=0.0):
    """Return the high and low windows of one point scatterer without noise."""
    high = scene.synthesise(defaults.high_transmit, defaults.transmit_span("high"), 0,
                            np.array([2.0 * depth]), np.array([amplitude]))
    low = scene.synthesise(defaults.low_transmit, defaults.transmit_span("low"), 0,
                           np.array([2.0 * (depth - lag) + low_delay]), np.array([amplitude]))
    return np.round(high).astype(np.int64), np.round(low).astype(np.int64)


def peak(values):
    """Return the sub-point peak position of an envelope by a parabola through the maximum."""
    k = int(np.argmax(values))
    left, centre, right = (float(v) for v in values[k - 1: k + 2])
    return k + 0.5 * (left - right) / (left - 2 * centre + right)


def envelopes(high, low):
    chain = dsp.Chain()
    record = {"line": 0, "code": 0}
    return chain.high_envelope(high, record), chain.low(low, record).envelope


@pytest.mark.parametrize("depth", [200.0, 431.3, 640.75, 900.5])
def test_point_scatterer_peaks_at_echo_arrival(depth):
    print("point scatterer at {} points".format(depth))
    delay = 16.0 if FAULT == "group_delay" else 0.0
    high_env, low_env = envelopes(*point_echo(depth, 2000.0, low_delay=delay))
    high_peak = peak(high_env)
    low_peak = 4 * peak(low_env)
    print("high peak {:.3f}, low peak {:.3f} output points".format(high_peak, low_peak))
    assert abs(high_peak - depth) < 0.1
    assert abs(low_peak - depth) < 0.1
    assert abs(high_peak - low_peak) < 0.1


def test_front_end_never_saturates():
    print("worst-case 16-bit front-end input")
    worst = np.array([8191 if v >= 0 else -8192 for v in dsp.symmetric_taps(c.BH)] * 200)[: c.WINDOW]
    taps = dsp.symmetric_taps(c.BH)
    assert int(np.sum(np.abs(taps))) * 8192 < (1 << (c.FRONT_BITS - 1 + c.BH_SHIFT))
    mixed_peak = 8192 * max(abs(v) for v in c.COS10 + c.SIN10) >> c.MIX_SHIFT
    assert mixed_peak < (1 << (c.FRONT_BITS - 1)) + 1
    assert np.all(np.abs(dsp.high_front_end(worst)) < (1 << (c.FRONT_BITS - 1)))


@pytest.mark.parametrize("kind", ["layered", "points"])
def test_realistic_echoes_do_not_saturate(kind):
    print("scene {}: looking for saturated samples".format(kind))
    shift = c.HC_SHIFT - 1 if FAULT == "hc_shift" else c.HC_SHIFT
    data = scene.make_line(kind, 3, 10)
    front = dsp.high_front_end(data["high"])
    code = defaults.high_codes()[0]
    raw = dsp.correlate(front, code[:, 0], 2, c.POINTS)
    high_i = dsp.rnd_shift(raw, shift)
    low_i, low_q = dsp.low_compress(*dsp.low_front_end(data["low"]), defaults.low_codes()[0])
    high_env, low_env = envelopes(data["high"], data["low"])
    print("peaks: high I {}, low I {}, high envelope {}, low envelope {}".format(
        np.abs(high_i).max(), np.abs(low_i).max(), high_env.max(), low_env.max()))
    assert np.abs(high_i).max() < (1 << (c.COMP_BITS - 1)) - 1
    assert np.abs(low_i).max() < (1 << (c.COMP_BITS - 1)) - 1
    assert high_env.max() < (1 << c.ENV_BITS) - 1
    assert low_env.max() < (1 << c.ENV_BITS) - 1
    assert high_env.max() > (1 << (c.ENV_BITS - 3))


def test_strut_saturates_at_format_limits():
    print("full-scale strut echo")
    high, low = point_echo(500.0, 8191.0)
    real, imag = dsp.high_compress(dsp.high_front_end(high), defaults.high_codes()[0])
    high_env, low_env = envelopes(high, low)
    assert real.max() <= (1 << (c.COMP_BITS - 1)) - 1 and real.min() >= -(1 << (c.COMP_BITS - 1))
    assert np.abs(np.concatenate([real, imag])).max() >= (1 << (c.COMP_BITS - 1)) - 1
    assert high_env.max() == (1 << c.ENV_BITS) - 1
    assert low_env.max() <= (1 << c.ENV_BITS) - 1


def test_longer_high_code():
    print("high-band code longer by a tenth, 110 taps")
    taps = c.HC_TAPS
    assert taps == 110
    rng = np.random.default_rng(21)
    front = rng.integers(-8000, 8000, size=c.WINDOW)
    code = rng.integers(-32768, 32768, size=(taps, 2))
    real, imag = dsp.high_compress(front, code)

    # Sum each point from the definition, with the window zero beyond its end
    padded = [int(v) for v in front] + [0] * taps
    for d in range(c.POINTS):
        for part, result in ((0, real), (1, imag)):
            acc = sum(int(code[k, part]) * padded[2 * d + k] for k in range(taps))
            value = (acc + (1 << (c.HC_SHIFT - 1))) >> c.HC_SHIFT
            value = max(-(1 << (c.COMP_BITS - 1)), min((1 << (c.COMP_BITS - 1)) - 1, value))
            assert int(result[d]) == value, "point {} part {}".format(d, part)

    # Check that the last ten taps count and that zero taps give the 100-tap result
    short = dsp.high_compress(front, code, 100)
    assert np.any(short[0] != real)
    padded_code = np.concatenate([code[:100], np.zeros((taps - 100, 2), np.int64)])
    for long_part, short_part in zip(dsp.high_compress(front, padded_code), short):
        assert np.array_equal(long_part, short_part)


def test_envelope_of_extreme_inputs():
    print("CORDIC at the corners of the 18-bit plane")
    low_limit = -(1 << (c.COMP_BITS - 1))
    real = np.array([low_limit, 0, 1000, -1000, 0, 30000])
    imag = np.array([0, low_limit, 0, 0, 0, -40000])
    env = dsp.envelope(real, imag)
    print("envelopes {}".format(env.tolist()))
    assert env[0] == 65535 and env[1] == 65535
    assert abs(int(env[2]) - 500) <= 1 and abs(int(env[3]) - 500) <= 1
    assert env[4] == 0
    assert abs(int(env[5]) - 25000) <= 2


def test_rounding_and_compounding():
    print("rounding shift and compounding formula")
    assert dsp.rnd_shift(np.array([3, -3, 2, -2, 1, -1]), 1).tolist() == [2, -1, 1, -1, 1, 0]
    weights = np.array([[32768, 0], [16384, 16384], [65535, 65535]] + [[0, 0]] * (c.POINTS - 3))
    high = np.array([1000, 1000, 65535] + [0] * (c.POINTS - 3))
    low = np.array([9, 2000, 65535] + [0] * (c.POINTS - 3))
    out = dsp.compound(high, low, weights)
    assert out[:3].tolist() == [1000, 1500, 65535]


def test_default_codes_and_weights():
    print("default code and weight tables")
    high = defaults.high_codes()
    low = defaults.low_codes()
    weights = defaults.weights()
    assert high.shape == (8, c.HC_TAPS, 2) and low.shape == (8, c.LC_TAPS, 2)
    assert np.abs(high).max() <= 32767 and np.abs(low).max() <= 32767
    assert np.all(weights.sum(axis=1) == 32768)
    assert weights[0, 0] > weights[0, 1] and weights[-1, 0] < weights[-1, 1]


def test_chain_restart_rules():
    print("tracker state carried between consecutive lines only")
    chain = dsp.Chain({"lag_init": 100})
    lines = scene.make_scene("layered", 5, 3)
    flags = []
    for index, line_number in enumerate([7, 8, 10]):
        data = lines[index]
        record = {"line": line_number, "rev": 3, "code": 0}
        low = chain.low(data["low"], record)
        result = chain.high(data["high"], record, low, dsp.FLAG_HIGH_PARITY if index == 1 else 0)
        flags.append(result.header["flags"])
        if index != 1:
            assert result.header["lag0"] == 100
    assert flags[0] & dsp.FLAG_RESTARTED
    assert not flags[1] & dsp.FLAG_RESTARTED and flags[1] & dsp.FLAG_HIGH_PARITY
    assert flags[2] & dsp.FLAG_RESTARTED
    dropped = chain.high(lines[0]["high"], {"line": 11, "code": 0}, None)
    assert dropped.dropped
    assert chain.start_state(12)[1]
