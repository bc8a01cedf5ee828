#!/usr/bin/env python3
"""Locate routing congestion and the high-fanout nets through it.

  congestion.py heat PREFIX [--last N]
      Sum the router2 congestion maps that nextpnr writes with
      --router2-heatmap PREFIX over the last N iterations, and print the
      overused wires per block of 8 x 8 tiles, most first.
  congestion.py nets PLACED_JSON X0 X1 Y0 Y1 [--count N]
      List the nets with 60 users or more by their users inside the area
      (global clocks and constants left out), from a placement written by
      nextpnr --write.
"""
import argparse
import collections
import glob
import json
import re
import sys

BEL = re.compile(r"X(\d+)/Y(\d+)/")


def heat(prefix, last):
    files = glob.glob(f"{prefix}_congestion_by_coordinate_*.csv")
    if not files:
        sys.exit(f"congestion: no maps {prefix}_congestion_by_coordinate_*.csv")
    files.sort(key=lambda name: int(re.search(r"_(\d+)\.csv$", name).group(1)))
    tiles = collections.Counter()
    for name in files[-last:]:
        for x, line in enumerate(open(name)):
            for y, value in enumerate(line.strip().rstrip(",").split(",")):
                if value not in ("", "0"):
                    tiles[(x, y)] += int(value)
    total = sum(tiles.values())
    print(f"congestion: {len(files)} iterations, last {min(last, len(files))}: {total} overused wire-iterations")
    if total == 0:
        return
    blocks = collections.Counter()
    for (x, y), value in tiles.items():
        blocks[(x // 8, y // 8)] += value
    for (bx, by), value in blocks.most_common(6):
        print(f"congestion: columns {bx * 8} to {bx * 8 + 7}, rows {by * 8} to {by * 8 + 7}: "
              f"{value} ({100 * value / total:.0f}%)")
    print("congestion: worst tiles " + ", ".join(f"X{x}/Y{y} {v}" for (x, y), v in tiles.most_common(8)))


def nets(path, x0, x1, y0, y1, count):
    design = json.load(open(path))
    top = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    names = {}
    for name, entry in top["netnames"].items():
        for bit in entry["bits"]:
            if isinstance(bit, int) and (bit not in names or len(name) < len(names[bit])):
                names[bit] = name
    pins = collections.defaultdict(list)
    for cell in top["cells"].values():
        match = BEL.match(cell.get("attributes", {}).get("NEXTPNR_BEL", "") or "")
        if not match:
            continue
        for bits in cell["connections"].values():
            for bit in bits:
                if isinstance(bit, int):
                    pins[bit].append((int(match.group(1)), int(match.group(2))))
    rows = []
    for bit, places in pins.items():
        name = names.get(bit, "?")
        if len(places) < 60 or "$glbnet$" in name or "$PACKER" in name:
            continue
        inside = sum(1 for x, y in places if x0 <= x <= x1 and y0 <= y <= y1)
        rows.append((inside, len(places), name))
    for inside, users, name in sorted(rows, reverse=True)[:count]:
        print(f"congestion: {inside:5d} of {users:5d} pins inside  {name[:100]}")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="mode", required=True)
    h = sub.add_parser("heat")
    h.add_argument("prefix")
    h.add_argument("--last", type=int, default=20)
    n = sub.add_parser("nets")
    n.add_argument("placed")
    n.add_argument("area", type=int, nargs=4)
    n.add_argument("--count", type=int, default=12)
    args = parser.parse_args()
    if args.mode == "heat":
        heat(args.prefix, args.last)
    else:
        nets(args.placed, *args.area, args.count)


if __name__ == "__main__":
    main()
