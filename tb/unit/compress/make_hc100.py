#!/usr/bin/env python3
"""Write the 100-tap high-band array vectors of tests/cases/hc100."""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import dsp  # noqa: E402

# These vectors were written once, with the 100-tap model, and are kept as they are.
# Nothing in the build runs this script, so that a change of the model cannot
# rewrite the reference that a zero-padded longer code is compared with.
TAPS = 100
STORED = 128

# Line plans: bank, code, input gap mode, output stall mode, parity, abort, amplitude
LINES = [
    (0, 0, 0, 0, 0, 0, 32767),
    (0, 3, 0, 0, 0, 0, 3000),
    (1, 5, 1, 1, 0, 0, 1000),
    (0, 7, 2, 2, 1, 0, 32767),
    (1, 2, 3, 3, 0, 1, 8000),
    (0, 0, 0, 0, 1, 1, 500),
]


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    with open(path, "w") as out:
        for value in values:
            out.write(f"{int(value) & mask:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=100)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    # Write a random full-scale code of 100 taps into every code that a line uses
    codes = {}
    with open(args.out / "hc_writes.txt", "w") as out:
        for bank, code, *_ in LINES:
            if (bank, code) in codes:
                continue
            taps = rng.integers(-32768, 32768, size=(TAPS, 2))
            taps[0, 0] = -32768
            taps[TAPS - 1, 1] = -32768
            codes[bank, code] = taps
            for tap in range(TAPS):
                real, imag = (int(v) & 0xFFFF for v in taps[tap])
                out.write(f"{bank * 8 * STORED + code * STORED + tap:03x} {real << 16 | imag:08x}\n")

    with open(args.out / "hc_lines.txt", "w") as out:
        out.write(f"{len(LINES)}\n")
        for bank, code, in_mode, out_mode, parity, abort, _ in LINES:
            line = int(rng.integers(0, 512))
            rev = int(rng.integers(0, 65536))
            out.write(f"{bank} {code} {line} {rev} {parity} {abort} {in_mode} {out_mode}\n")

    # Correlate full-scale samples at 100 taps
    inputs, outputs = [], []
    for bank, code, *_, amplitude in LINES:
        samples = rng.integers(-amplitude - 1, amplitude + 1, size=2048).clip(-32768, 32767)
        real, imag = dsp.high_compress(samples, codes[bank, code], TAPS)
        inputs.append(samples)
        outputs.append(np.stack([real, imag], 1).ravel())
    write_hex(args.out / "hc_in.hex", np.concatenate(inputs), 16)
    write_hex(args.out / "hc_out.hex", np.concatenate(outputs), 18)
    print(f"make_hc100: {len(LINES)} lines and {len(codes)} codes of {TAPS} taps written to {args.out}")


if __name__ == "__main__":
    main()
