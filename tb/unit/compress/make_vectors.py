#!/usr/bin/env python3
"""Write stimulus and expected values for the compression unit testbenches."""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import constants, defaults, dsp  # noqa: E402

# Line plans: bank, code, input gap mode, output stall mode, parity, abort, amplitude
HIGH_LINES = [
    (0, 0, 0, 0, 0, 0, 32767),
    (0, 3, 0, 0, 0, 0, 3000),
    (1, 5, 1, 1, 0, 0, 1000),
    (0, 7, 2, 2, 1, 0, 32767),
    (1, 2, 3, 3, 0, 1, 8000),
    (0, 0, 0, 0, 1, 1, 500),
]
LOW_LINES = [
    (0, 0, 0, 0, 0, 0, 8191),
    (0, 4, 0, 0, 0, 0, 3000),
    (1, 6, 1, 1, 1, 0, 8191),
    (1, 1, 2, 2, 0, 1, 600),
    (0, 7, 3, 3, 0, 0, 8191),
]
SHORT_TAPS = 100

# Codes written through the control port before the lines run
HIGH_WRITTEN = [(1, 5), (1, 2)]
LOW_WRITTEN = [(1, 6), (1, 1)]


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    with open(path, "w") as out:
        for v in values:
            out.write(f"{int(v) & mask:0{digits}x}\n")


def write_lines(path, plans, rng):
    with open(path, "w") as out:
        out.write(f"{len(plans)}\n")
        for i, (bank, code, in_mode, out_mode, parity, abort, _) in enumerate(plans):
            line = int(rng.integers(0, 512))
            rev = int(rng.integers(0, 65536))
            out.write(f"{bank} {code} {line} {rev} {parity} {abort} {in_mode} {out_mode}\n")


def write_codes(path, codes, written, stored, rng):
    """Replace the written codes with random ones and list their port writes."""
    taps = codes.shape[2]
    with open(path, "w") as out:
        for bank, code in written:
            codes[bank, code] = rng.integers(-32768, 32768, size=(taps, 2))
            codes[bank, code, 0, 0] = -32768
            codes[bank, code, taps - 1, 1] = -32768
            for tap in range(taps):
                hr, hi = (int(v) & 0xFFFF for v in codes[bank, code, tap])
                out.write(f"{bank * 8 * stored + code * stored + tap:03x} {hr << 16 | hi:08x}\n")


def write_chain(out, prefix, windows, results, plans, rng):
    """Write a front end and its array as one chain, with the codes written for the array."""
    write_lines(out / f"{prefix}_lines.txt", plans, rng)
    band = "hc" if prefix == "hchain" else "lc"
    (out / f"{prefix}_writes.txt").write_text((out / f"{band}_writes.txt").read_text())
    write_hex(out / f"{prefix}_in.hex", np.concatenate(windows), 16)
    write_hex(out / f"{prefix}_out.hex", np.concatenate([np.stack([r, i], 1).ravel() for r, i in results]), 18)


def high_vectors(out, rng):
    print("make_vectors: high band")
    codes = defaults.config()["hcodes"].copy()
    write_codes(out / "hc_writes.txt", codes, HIGH_WRITTEN, constants.HC_TAPS_STORED, rng)
    write_lines(out / "hc_lines.txt", HIGH_LINES, rng)
    write_lines(out / "hfe_lines.txt", HIGH_LINES, rng)

    windows, fronts, points = [], [], []
    for bank, code, _, _, _, _, amplitude in HIGH_LINES:
        x = rng.integers(-amplitude // 4 - 1, amplitude // 4 + 1, size=2048).clip(-8192, 8191)
        f = dsp.high_front_end(x)
        windows.append(x)
        fronts.append(f)

        # Drive the array with full-scale samples as well as filtered ones
        g = rng.integers(-amplitude - 1, amplitude + 1, size=2048).clip(-32768, 32767)
        real, imag = dsp.high_compress(g, codes[bank, code])
        points.append((g, real, imag))

    write_hex(out / "hfe_in.hex", np.concatenate(windows), 16)
    write_hex(out / "hfe_out.hex", np.concatenate(fronts), 16)
    write_chain(out, "hchain", windows, [dsp.high_compress(f, codes[bank, code])
                                         for f, (bank, code, *_) in zip(fronts, HIGH_LINES)], HIGH_LINES, rng)
    write_hex(out / "hc_in.hex", np.concatenate([g for g, _, _ in points]), 16)
    write_hex(out / "hc_out.hex", np.concatenate([np.stack([r, i], 1).ravel() for _, r, i in points]), 18)

    # Run the same lines through an array of the 100-tap code, on the first taps of each code
    print(f"make_vectors: high band with {SHORT_TAPS} taps")
    short_codes = defaults.config()["hcodes"][:, :, :SHORT_TAPS].copy()
    write_codes(out / "hcshort_writes.txt", short_codes, HIGH_WRITTEN, constants.HC_TAPS_STORED, rng)
    write_lines(out / "hcshort_lines.txt", HIGH_LINES, rng)
    short_points = [dsp.high_compress(g, short_codes[bank, code], SHORT_TAPS)
                    for (bank, code, *_), (g, _, _) in zip(HIGH_LINES, points)]
    write_hex(out / "hcshort_in.hex", np.concatenate([g for g, _, _ in points]), 16)
    write_hex(out / "hcshort_out.hex", np.concatenate([np.stack([r, i], 1).ravel() for r, i in short_points]), 18)


def low_vectors(out, rng):
    print("make_vectors: low band")
    codes = defaults.config()["lcodes"].copy()
    write_codes(out / "lc_writes.txt", codes, LOW_WRITTEN, constants.LC_TAPS_STORED, rng)
    write_lines(out / "lc_lines.txt", LOW_LINES, rng)
    write_lines(out / "lfe_lines.txt", LOW_LINES, rng)

    windows, fronts, inputs, points = [], [], [], []
    for bank, code, _, _, _, _, amplitude in LOW_LINES:
        x = rng.integers(-amplitude - 1, amplitude + 1, size=2048).clip(-8192, 8191)
        zi, zq = dsp.low_front_end(x)
        windows.append(x)
        fronts.append(np.stack([zi, zq], 1).ravel())

        # Drive the array with full-scale samples as well as filtered ones
        scale = 4 * amplitude
        gi = rng.integers(-scale - 1, scale + 1, size=256).clip(-32768, 32767)
        gq = rng.integers(-scale - 1, scale + 1, size=256).clip(-32768, 32767)
        real, imag = dsp.low_compress(gi, gq, codes[bank, code])
        inputs.append(np.stack([gi, gq], 1).ravel())
        points.append(np.stack([real, imag], 1).ravel())

    write_hex(out / "lfe_in.hex", np.concatenate(windows), 16)
    write_hex(out / "lfe_out.hex", np.concatenate(fronts), 16)
    write_chain(out, "lchain", windows, [dsp.low_compress(f[0::2], f[1::2], codes[bank, code])
                                         for f, (bank, code, *_) in zip(fronts, LOW_LINES)], LOW_LINES, rng)
    write_hex(out / "lc_in.hex", np.concatenate(inputs), 16)
    write_hex(out / "lc_out.hex", np.concatenate(points), 18)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    high_vectors(args.out, rng)
    low_vectors(args.out, rng)
    print(f"make_vectors: written to {args.out}")


if __name__ == "__main__":
    main()
