# Lag tracker tests

import os

import numpy as np
import pytest

from model import constants as c
from model import dsp
from model import frame_runs
from model import scene

from test_dsp import envelopes, point_echo

FAULT = os.environ.get("MODEL_TEST_FAULT", "")
SHORT_LINES = 8


def line_envelopes(kind, seed, lines, scale=1.0):
    """Return the envelopes and true block lags of consecutive scene lines."""
    high, low, lag = [], [], []
    for line in range(lines):
        h, l, g = frame_envelopes_line(kind, seed, line, scale)
        high.append(h)
        low.append(l)
        lag.append(g)
    return np.array(high), np.array(low), np.array(lag)


def frame_envelopes_line(kind, seed, line, scale):
    return frame_runs.envelopes((kind, seed, line, scale))


@pytest.mark.xfail(strict=True, reason="known issue: the restart loop's integrator keeps a residue of the opposite "
                                        "errors of an isolated point, so the lag ramps away from 0 up to block 255")
@pytest.mark.parametrize("depth", [300.0, 517.4])
def test_tracker_holds_zero_lag_on_a_point(depth):
    print("restarted line from lag 0 on a point scatterer at {} points".format(depth))
    delay = 16.0 if FAULT == "group_delay" else 0.0
    high_env, low_env = envelopes(*point_echo(depth, 2000.0, low_delay=delay))
    result = dsp.track(high_env, low_env, dsp.LoopState(0, 0), c.KP_DEFAULT, c.KI_DEFAULT)
    worst = np.abs(result.lag_use).max() / (1 << c.LAG_FRAC)
    print("largest lag used {:.3f} points".format(worst))
    assert worst < 0.1


@pytest.mark.parametrize("depth", [
    300.0,
    pytest.param(517.4, marks=pytest.mark.xfail(
        strict=True, reason="known issue: the 110-tap code raises the high-band peak, which moves the lag past the bound")),
])
def test_tracking_line_holds_zero_lag_on_a_point(depth, monkeypatch):
    print("tracking line from a zero knot memory on a point scatterer at {} points".format(depth))
    if FAULT == "corr_gain":
        monkeypatch.setattr(c, "CORR_GAIN_SHIFT", 0)
    high_env, low_env = envelopes(*point_echo(depth, 2000.0))
    memory = dsp.KnotMemory([0] * c.KNOTS, [0] * c.KNOTS, c.KNOT_BOOST)
    result = dsp.track(high_env, low_env, dsp.LoopState(0, 0), c.KP_DEFAULT, c.KI_DEFAULT, memory=memory)
    worst = np.abs(result.lag_use).max() / (1 << c.LAG_FRAC)
    print("largest lag used {:.3f} points".format(worst))
    assert worst < 0.1


def test_knot_memory_load_and_interpolation():
    print("knot memory loaded by a restarted line and read back by the next")
    high, low, lag = line_envelopes("points", 3, 2)
    first = dsp.track(high[0], low[0], dsp.LoopState(0, 0), c.KP_DEFAULT, c.KI_DEFAULT)
    assert first.memory.age == 0 and first.memory.rate == [0] * c.KNOTS
    second = dsp.track(high[1], low[1], dsp.LoopState(0, 0), c.KP_DEFAULT, c.KI_DEFAULT, memory=first.memory)

    # Check blocks 0 and 1 exactly, before any correction, and the block halfway between knots 2 and 3
    step = 1 << c.KNOT_SHIFT
    knots = [k + r for k, r in zip(first.memory.lag, first.memory.rate)]
    left = 1 if FAULT == "knot_interp" else 0
    for block in (0, 1):
        expected = (knots[left] + ((knots[left + 1] - knots[left]) * block >> c.KNOT_SHIFT)) >> c.KNOT_FRAC
        print("block {}: lag {} against knot interpolation {}".format(block, second.lag_use[block], expected))
        assert second.lag_use[block] == expected
    halfway = 2 * step + step // 2
    expected = (knots[2] + ((knots[3] - knots[2]) * (step // 2) >> c.KNOT_SHIFT)) >> c.KNOT_FRAC
    print("block {}: lag {} against knot interpolation {}".format(halfway, second.lag_use[halfway], expected))
    assert abs(int(second.lag_use[halfway]) - expected) < (1 << c.LAG_FRAC) // 10
    assert second.memory.age == 1


def trajectory_difference(scale, normalisation):
    """Return the RMS difference of the lag trajectories of a scaled and an unscaled scene."""
    trajectories = []
    for factor in (scale, 1.0):
        print("layered scene at amplitude scale {}".format(factor))
        high, low, lag = line_envelopes("layered", 2, SHORT_LINES, factor)
        trajectories.append(frame_runs.run_tracker(high, low, lag, normalisation=normalisation, progress=False))
    difference = np.sqrt(np.mean((trajectories[0] - trajectories[1]) ** 2))
    print("scale {}: RMS trajectory difference {:.3f} points".format(scale, difference))
    return difference


def test_loop_gain_does_not_follow_amplitude():
    normalisation = "none" if FAULT == "no_normalisation" else "line"
    assert trajectory_difference(1.0 / 16, normalisation) < 0.25


@pytest.mark.xfail(strict=True, reason="known issue: at four times the amplitude the samples and the envelopes "
                                        "saturate, so the trajectories differ")
def test_loop_gain_at_strut_level():
    assert trajectory_difference(4.0, "line") < 0.25


def test_unnormalised_loop_follows_amplitude():
    print("un-normalised loop at two amplitudes")
    trajectories = []
    for scale in (1.0 / 16, 1.0):
        high, low, lag = line_envelopes("layered", 2, SHORT_LINES, scale)
        trajectories.append(frame_runs.run_tracker(high, low, lag, normalisation="none", progress=False))
    difference = np.sqrt(np.mean((trajectories[0] - trajectories[1]) ** 2))
    print("RMS trajectory difference {:.3f} points".format(difference))
    assert difference > 1.0


@pytest.mark.xfail(strict=True, reason="known issue: the early-late discriminator alone misses the target")
@pytest.mark.parametrize("kind", scene.KINDS)
def test_short_run_meets_target(kind):
    print("{} lines of the {} scene".format(SHORT_LINES, kind))
    high, low, lag = line_envelopes(kind, 4, SHORT_LINES)
    used = frame_runs.run_tracker(high, low, lag, progress=False)
    rms = np.sqrt(np.mean((used - lag) ** 2))
    print("RMS lag error {:.3f} points".format(rms))
    assert rms < frame_runs.TARGET
