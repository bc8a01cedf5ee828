#!/usr/bin/env python3
# Worst proc_clk paths into and out of the tracker
import argparse
import re
import sys

PATH = re.compile(r"^setup: path to (\S+), slack (-?[0-9.]+) ns$")
PIN = re.compile(r"^setup: +-?[0-9.]+ +(\S+)$")
PROC_CLK = "u_pll/CLKOP"
TRACKER = "u_proc_chain.u_tracker."


def side(name):
    if name.startswith(TRACKER):
        return "tracker"
    if name.startswith("u_proc_chain."):
        return "chain"
    return "other"


def main():
    parser = argparse.ArgumentParser(description="Summarise the worst proc_clk paths of the tracker from the "
                                                 "path listing of flow/setup_check.py --paths N.")
    parser.add_argument("listing")
    args = parser.parse_args()

    # Split the listing into paths, each with its launch clock, first data pin and endpoint
    paths = []
    current = None
    for line in open(args.listing):
        line = line.rstrip("\n")
        match = PATH.match(line)
        if match:
            current = {"end": match.group(1), "slack": float(match.group(2)), "lines": []}
            paths.append(current)
        elif current is not None and line.startswith("setup: "):
            current["lines"].append(line)
    if not paths:
        sys.exit("tracker_paths: no path in the listing")

    # Keep the proc_clk paths and find each one's launching register
    worst = {}
    least = None
    for path in paths:
        lines = path["lines"]
        try:
            data = next(index for index, line in enumerate(lines) if "data, clock to output" in line)
        except StopIteration:
            sys.exit(f"tracker_paths: no launch register on the path to {path['end']}")
        if not any(line.endswith(PROC_CLK) for line in lines[:data]):
            continue
        match = PIN.match(lines[data + 1])
        if not match:
            sys.exit(f"tracker_paths: unparsed line: {lines[data + 1]}")
        source = match.group(1)
        least = path["slack"] if least is None else max(least, path["slack"])
        key = (side(source), side(path["end"]))
        if "tracker" in key and (key not in worst or path["slack"] < worst[key][0]):
            worst[key] = (path["slack"], source, path["end"])
    if least is None:
        sys.exit("tracker_paths: no proc_clk path in the listing")

    print(f"tracker_paths: proc_clk paths listed down to a slack of {least:.3f} ns")
    for key in [("tracker", "tracker"), ("chain", "tracker"), ("tracker", "chain"),
                ("other", "tracker"), ("tracker", "other")]:
        if key in worst:
            slack, source, end = worst[key]
            print(f"tracker_paths: {key[0]} -> {key[1]}: {slack:.3f} ns, {source} -> {end}")
        else:
            print(f"tracker_paths: {key[0]} -> {key[1]}: none listed, slack above {least:.3f} ns")


if __name__ == "__main__":
    main()
