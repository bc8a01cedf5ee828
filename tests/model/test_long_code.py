# Longer high-band code against the 100-tap vectors

from pathlib import Path

import numpy as np

from model import constants as c
from model import dsp

HC100 = Path(__file__).resolve().parents[1] / "cases" / "hc100"
SHORT_TAPS = 100


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def read_hex(name, bits):
    return np.array([signed(int(word, 16), bits) for word in (HC100 / name).read_text().split()], np.int64)


def padded_codes():
    """Return the codes that the 100-tap writes load, as 110-tap codes zero in their last taps."""
    codes = np.zeros((c.BANKS, c.CODES, c.HC_TAPS, 2), np.int64)
    written = set()
    for line in (HC100 / "hc_writes.txt").read_text().splitlines():
        address, word = (int(field, 16) for field in line.split())
        bank, code, tap = address // (c.CODES * c.HC_TAPS_STORED), address // c.HC_TAPS_STORED % c.CODES, \
            address % c.HC_TAPS_STORED
        assert tap < SHORT_TAPS
        codes[bank, code, tap] = signed(word >> 16, 16), signed(word & 0xFFFF, 16)
        written.add((bank, code, tap))
    return codes, written


def lines():
    rows = (HC100 / "hc_lines.txt").read_text().split("\n")
    return [tuple(int(field) for field in row.split()[:2]) for row in rows[1: 1 + int(rows[0])]]


def compress_lines(codes):
    samples = read_hex("hc_in.hex", 16).reshape(-1, c.WINDOW)
    return [np.stack(dsp.high_compress(window, codes[bank, code]), 1).ravel()
            for window, (bank, code) in zip(samples, lines())]


def test_zero_padded_code_gives_100_tap_points():
    codes, written = padded_codes()
    plans = lines()
    expected = read_hex("hc_out.hex", 18).reshape(len(plans), -1)
    print(f"hc100: {len(plans)} lines, {len(written)} taps written, model at {c.HC_TAPS} taps")
    assert c.HC_TAPS == 110 and len(written) == SHORT_TAPS * len(set(plans))
    for index, points in enumerate(compress_lines(codes)):
        assert np.array_equal(points, expected[index]), f"line {index}"

    # Require a nonzero tap 105 to change the points of every line that uses its code
    bank, code = plans[0]
    codes[bank, code, 105] = (1000, -1000)
    spoilt = compress_lines(codes)
    changed = [index for index, plan in enumerate(plans) if not np.array_equal(spoilt[index], expected[index])]
    print(f"hc100: tap 105 of bank {bank} code {code} set, lines {changed} differ")
    assert changed == [index for index, plan in enumerate(plans) if plan == (bank, code)]
