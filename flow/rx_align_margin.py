#!/usr/bin/env python3
# RGMII receive alignment margin

import argparse
import itertools
import sys

STEP_PS = 25
SETTINGS = 16


def cross_taps():
    return [8 * k + 7 for k in range(SETTINGS)]


def same_taps():
    return [8 * k for k in range(SETTINGS)]


def longest_run(good):
    best_start, best_length, index = 0, 0, 0
    while index < len(good):
        if good[index]:
            end = index
            while end < len(good) and good[end]:
                end += 1
            if end - index > best_length:
                best_start, best_length = index, end - index
            index = end
        else:
            index += 1
    return best_start, best_length


def worst_margin(eye_ps, fuzz_ps, shift_range, offset_step):
    worst = (float("inf"), None)
    for shift in shift_range:
        for offset in range(-4000, 8000, offset_step):
            # place each setting's sampling point in the eye, measured from its setup edge
            position = [offset - STEP_PS * tap + shift for tap in cross_taps()]
            position += [offset - STEP_PS * tap for tap in same_taps()]
            sure = [fuzz_ps <= p <= eye_ps - fuzz_ps for p in position]
            unsure = [i for i, p in enumerate(position)
                      if -fuzz_ps <= p < fuzz_ps or eye_ps - fuzz_ps < p <= eye_ps + fuzz_ps]

            # judge every setting near an edge of the eye either way
            for verdicts in itertools.product((False, True), repeat=len(unsure)):
                good = list(sure)
                for index, verdict in zip(unsure, verdicts):
                    good[index] = verdict
                start, length = longest_run(good)
                if length == 0 or start == 0 or start + length == len(good):
                    continue
                chosen = start + (length - 1) // 2
                margin = min(position[chosen], eye_ps - position[chosen])
                if margin < worst[0]:
                    worst = (margin, (shift, offset, start, length, chosen))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eye", type=int, nargs="+", default=[1698, 1566],
                        help="eye as training sees it, ps (grade 8, grade 7)")
    parser.add_argument("--fuzz", type=int, default=100)
    parser.add_argument("--offset-step", type=int, default=5)
    args = parser.parse_args()

    # shift of the cross-cycle eye: the shorter RXC half period, 3.6 ns to 4.0 ns
    shifts = range(3600, 4001, 25)
    for eye in args.eye:
        print(f"eye {eye} ps: scanning shifts 3600-4000 ps, edge settings judged either way within {args.fuzz} ps",
              flush=True)
        margin, where = worst_margin(eye, args.fuzz, shifts, args.offset_step)
        if where is None:
            print("no trained setting found", file=sys.stderr)
            return 1
        shift, offset, start, length, chosen = where
        print(f"eye {eye} ps: least margin {margin} ps (shift {shift} ps, run {start}-{start + length - 1}, "
              f"setting {chosen})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
