#!/usr/bin/env python3
"""Write stimulus and expected files for the envelope, tracker and compounder testbenches."""
import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import constants as c  # noqa: E402
from model import dsp, records, scene  # noqa: E402

LINES_PER_REVOLUTION = 512
RELEASE_CYCLES = 32768


# Line plans, one dict per high-band line in firing order
def plan(kind, seed, lines, **extra):
    return [dict(kind=kind, seed=seed, line=line % LINES_PER_REVOLUTION, **extra) for line in lines]


def case_plans():
    cases = {}
    cases["carry"] = plan("layered", 1, range(10, 16))
    cases["gap"] = plan("layered", 2, [20, 21, 24, 25]) + plan("points", 2, [510, 511, 0, 1])
    cases["strut"] = plan("strut", 3, range(12, 16), scale=2.5)
    cases["saturate"] = (plan("layered", 4, [40], low_roll=12) + plan("layered", 4, [41], low_roll=-12)
                         + plan("layered", 4, [60], lag_init=8192) + plan("layered", 4, [70], lag_init=-8192))
    cases["missing"] = (plan("layered", 5, [30]) + plan("layered", 5, [31], has_low=False)
                        + plan("layered", 5, [32, 33]))
    cases["late"] = plan("points", 6, range(50, 53), low_late=True)
    cases["flags"] = (plan("layered", 7, [80], hi_parity=True) + plan("layered", 7, [81], lo_parity=True)
                      + plan("layered", 7, [82], hi_aborted=True) + plan("layered", 7, [83])
                      + plan("layered", 7, [84], lo_aborted=True) + plan("layered", 7, [85]))
    cases["weights"] = plan("ramp", 8, range(90, 94), weight_bank=1, code_bank=1)
    cases["knots"] = plan("layered", 10, range(200, 212))
    cases["drift"] = plan("ramp", 11, range(300, 310))
    cases["edge"] = (plan("layered", 12, [60, 61, 62], lag_init=8192)
                     + plan("layered", 12, [70, 71, 72], lag_init=-8192))
    cases["dim"] = plan("layered", 13, range(120, 124), low_divide=40) + plan("layered", 13, [124, 125], low_divide=150)
    cases["settings"] = (plan("ramp", 9, [100], kp=30000, ki=12000) + plan("ramp", 9, [101], kp=2000, ki=65535)
                         + plan("ramp", 9, [105], lag_init=-3000, kp=65535, ki=0))
    cases["beyond"] = (plan("layered", 14, [60, 61], lag_init=20000) + plan("layered", 14, [70], lag_init=-20000)
                       + plan("layered", 14, [80], lag_init=32767) + plan("layered", 14, [90], lag_init=-32768)
                       + plan("layered", 14, [100], lag_init=8193) + plan("layered", 14, [110], lag_init=-8193))

    # Lines 0 and 1 of revolution 1 again after each ctrl reset, each firing with echoes
    # of its own and the tag counting every line fired: a used low line, an unused one,
    # and one in buffer 0 beside the new line's own in buffer 1, each of the same number
    # and revolution as a later high line
    steps = [(0, {}), (1, {}), (0, {}), (1, {"has_low": False}), (0, {}), (1, {"has_high": False}),
             (0, {}), (1, {"has_low": False}), (1, {"has_high": False}), (1, {})]
    cases["repeat"] = [dict(kind="layered", seed=20 + index, line=line, **dict({"rev": 1}, **extra))
                       for index, (line, extra) in enumerate(steps)]

    # A held low line and high lines of its number and revolution whose tags differ
    # from its own above bit 2, then its own tag twice, then a line of its own
    tag = 0x1235
    cases["tag"] = (plan("layered", 30, [140], rev=3, tag=tag, has_high=False)
                    + [dict(kind="layered", seed=31 + index, line=140, rev=3, tag=other, has_low=False)
                       for index, other in enumerate([tag + 8, tag + 256, tag ^ 0x8000, tag, tag])]
                    + plan("layered", 36, [141], rev=3, tag=tag + 1))

    # High lines held back from their own low lines just inside and just past the
    # release. The buffer marks a line full three cycles after its last point and
    # counts from there, so the tracker pairs up to 32,771 cycles, and 32,700 and
    # 32,900 stay clear of that on either side.
    cases["release"] = (plan("layered", 40, [150], high_wait=32700) + plan("layered", 40, [151], high_wait=32900)
                        + plan("layered", 40, [152]))
    return cases


# Envelope inputs from compressed scene lines and the corners of the format
def cordic_vectors(folder):
    rng = np.random.default_rng(11)
    chain = dsp.Chain()
    lines = scene.make_scene("points", 12, 2, first_line=5)
    limit = 1 << (c.COMP_BITS - 1)
    streams = []
    for item in lines:
        record = {"line": item["line"], "rev": 1, "code": 0, "code_bank": 0}
        low = chain.low(item["low"], record)
        real, imag = dsp.high_compress(dsp.high_front_end(item["high"]), chain.config["hcodes"][0][0])
        streams.append((np.asarray(real), np.asarray(imag)))
        streams.append((np.asarray(low.i), np.asarray(low.q)))
    corners = [-limit, -limit + 1, -1, 0, 1, limit - 1]
    pairs = np.array([(i, q) for i in corners for q in corners])
    wild = rng.integers(-limit, limit, size=(256 - len(pairs), 2))
    both = np.concatenate([pairs, wild])
    streams.append((both[:, 0], both[:, 1]))
    big = rng.integers(-limit, limit, size=(1024, 2))
    streams.append((big[:, 0], big[:, 1]))

    with open(folder / "iq.txt", "w") as out, open(folder / "env.txt", "w") as env_out:
        out.write("{}\n".format(len(streams)))
        for index, (real, imag) in enumerate(streams):
            env = dsp.envelope(real, imag)
            out.write("{} {} {}\n".format(len(real), index, index & 3))
            for i, q in zip(real, imag):
                out.write("{} {}\n".format(int(i), int(q)))
            for value in env:
                env_out.write("{}\n".format(int(value)))
    print("make_vectors: cordic, {} streams".format(len(streams)))


# Run the model over a plan and write what the testbench drives and expects
def line_vectors(name, lines, folder):
    rng = np.random.default_rng(abs(hash(name)) % (1 << 32))
    chain = dsp.Chain()
    bank1 = np.stack([rng.integers(0, 1 << 16, c.POINTS), rng.integers(0, 1 << 16, c.POINTS)], axis=-1)
    uses_bank1 = any(item.get("weight_bank", 0) for item in lines)
    if uses_bank1:
        chain.config["weights"] = np.stack([chain.config["weights"][0], bank1])

    rows, low_out, high_out, aligned_out, points_out, lag_out, knot_out = [], [], [], [], [], [], []
    held = []
    rev = 1
    previous = None
    for index, item in enumerate(lines):
        if previous is not None and item["line"] < previous:
            rev += 1
        previous = item["line"]
        rev = item.get("rev", rev)
        tag = item.get("tag", index + 1) & records.TAG_MASK
        has_high = item.get("has_high", True)
        made = scene.make_line(item["kind"], item["seed"], item["line"], item["line"] % 8, (item["line"] + 3) % 8,
                               scale=item.get("scale", 1.0))
        record = {"line": item["line"], "rev": rev, "code": item["line"] % 8, "tag": tag,
                  "code_bank": item.get("code_bank", 0), "weight_bank": item.get("weight_bank", 0)}
        low_record = dict(record, code=(item["line"] + 3) % 8)
        chain.config["kp"] = item.get("kp", c.KP_DEFAULT)
        chain.config["ki"] = item.get("ki", c.KI_DEFAULT)
        chain.config["lag_init"] = item.get("lag_init", c.LAG_INIT_DEFAULT)

        low = chain.low(made["low"], low_record)
        if item.get("low_roll"):
            low.envelope = np.roll(low.envelope, item["low_roll"])
        if item.get("low_divide"):
            low.envelope = low.envelope // item["low_divide"]
        has_low = item.get("has_low", True)
        if has_low:
            held.append(low)

        # Let every held low line go before a high line held back past the release,
        # since none is younger than the latest low line. The other plans take far
        # less time than the release.
        high_wait = item.get("high_wait", 0)
        if high_wait >= RELEASE_CYCLES:
            held = []

        # Pair with a held low line of the same number, revolution and tag, once
        paired = None
        if has_high:
            paired = next((held_low for held_low in held
                           if records.identity(held_low.record) == records.identity(record)), None)
            if paired is not None:
                held.remove(paired)
        flags = (1 if item.get("hi_parity") else 0) | (2 if item.get("lo_parity") else 0)
        aborted = item.get("hi_aborted", False) or item.get("lo_aborted", False)
        if has_high:
            high_env = chain.high_envelope(made["high"], record)
            result = chain.high(made["high"], record, paired, flags, aborted)
        else:
            high_env = np.zeros(c.POINTS, np.int64)
            result = dsp.LineResult(np.zeros(c.POINTS, np.uint16), {"flags": 0, "lag0": 0, "codes": 0},
                                    dropped=True)

        fire_time = int(rng.integers(0, 1 << 32))
        rows.append([item["line"], rev, record["code"], low_record["code"], record["code_bank"],
                     record["weight_bank"], fire_time, int(has_low),
                     int(item.get("lo_aborted", False)), int(item.get("lo_parity", False)),
                     int(item.get("hi_aborted", False)), int(item.get("hi_parity", False)),
                     chain.config["kp"], chain.config["ki"], chain.config["lag_init"],
                     int(item.get("low_late", False)), tag, int(has_high), int(result.dropped),
                     result.header["flags"], result.header["lag0"], result.header["codes"],
                     int(has_high and paired is None), high_wait])
        low_out.extend(int(v) for v in low.envelope)
        high_out.extend(int(v) for v in high_env)
        if result.dropped:
            aligned_out.extend([0] * c.POINTS)
            lag_out.extend([0] * (c.POINTS // 4))
        else:
            aligned_out.extend(int(v) for v in result.aligned)
            lag_out.extend(int(v) for v in result.lag_use)
        points_out.extend(int(v) for v in result.points)
        memory = chain.carry[1] if chain.carry is not None else None
        if memory is None:
            knot_out.append([0] * (2 * c.KNOTS + 2))
        else:
            prediction = [max(-c.KNOT_LIMIT, min(c.KNOT_LIMIT, dsp.saturate(k + r, c.KNOT_BITS)))
                          for k, r in zip(memory.lag, memory.rate)]
            knot_out.append([1] + prediction + [int(v) for v in memory.rate] + [memory.age])
        state = ("low only" if not has_high else "unpaired" if paired is None
                 else "dropped" if result.dropped else "tracked")
        print("make_vectors: {} line {:3d} rev {} tag {:04x} {} flags {:x} lag0 {:6d} high max {:5d} low max {:5d}"
              .format(name, item["line"], rev, tag, state, result.header["flags"],
                      result.header["lag0"], int(np.max(high_env)), int(np.max(low.envelope))))

    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "lines.txt", "w") as out:
        out.write("{}\n".format(len(rows)))
        for row in rows:
            out.write(" ".join(str(v) for v in row) + "\n")
    for file_name, values in (("low.hex", low_out), ("high.hex", high_out), ("aligned.hex", aligned_out),
                              ("points.hex", points_out)):
        (folder / file_name).write_text("".join("{:04x}\n".format(v) for v in values))
    (folder / "knots.txt").write_text("".join(" ".join(str(v) for v in row) + "\n" for row in knot_out))
    (folder / "lag.txt").write_text("".join("{}\n".format(v) for v in lag_out))
    with open(folder / "weights.txt", "w") as out:
        out.write("{}\n".format(c.POINTS if uses_bank1 else 0))
        if uses_bank1:
            for depth, (high, low) in enumerate(bank1):
                out.write("{} {}\n".format(1024 + depth, (int(high) << 16) | int(low)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    args.folder.mkdir(parents=True, exist_ok=True)
    plans = case_plans()
    names = args.cases or ["cordic"] + list(plans)
    for name in names:
        if name == "cordic":
            cordic_vectors(args.folder)
        else:
            line_vectors(name, plans[name], args.folder / name)


if __name__ == "__main__":
    main()
