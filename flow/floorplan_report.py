#!/usr/bin/env python3
# Placement of each unit in a routed design
import argparse
import collections
import json
import re
import sys

from floorplan import MULTIPLIER, FloorplanError, inside, region_of_multiplier, regions_for
from placement_png import UNITS

BEL = re.compile(r"X(\d+)/Y(\d+)/")
MULTIPLIER_ROWS = (10, 34, 58)
HALVES = (("left", 4, 59), ("right", 62, 119))


def unit_of(name):
    for prefix, _ in UNITS:
        if name.startswith(prefix):
            return prefix.split(".")[-1]
    return "other"


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def half_of(x):
    for half, first, last in HALVES:
        if first <= x <= last:
            return half
    return None


def main():
    parser = argparse.ArgumentParser(description="Print where each unit of a routed design sits.")
    parser.add_argument("placed_json")
    parser.add_argument("--top", default="", help="FLOORPLAN_TOP of the run, empty for the whole design")
    args = parser.parse_args()

    design = json.load(open(args.placed_json))
    top = next(iter(m for m in design["modules"].values() if m.get("attributes", {}).get("top")), None)
    if top is None:
        sys.exit("floorplan: no top module in the placed design")
    try:
        regions = regions_for(args.top)
    except FloorplanError as error:
        sys.exit(f"floorplan: {error}")

    # Collect the site of every placed cell by unit
    sites = collections.defaultdict(list)
    special = collections.defaultdict(collections.Counter)
    multipliers = []
    stray_cells = collections.Counter()
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        match = BEL.match(bel or "")
        if not match:
            if cell["type"] == MULTIPLIER:
                sys.exit(f"floorplan: multiplier {name} has no site")
            continue
        x, y = int(match.group(1)), int(match.group(2))
        unit = unit_of(name)
        sites[unit].append((x, y))
        if cell["type"] in (MULTIPLIER, "DP16KD"):
            special[unit][f"{cell['type']} row {y}"] += 1
        if cell["type"] == MULTIPLIER:
            multipliers.append((name, unit, x, y))
            continue
        for region_name, prefix, box, kind in regions:
            if kind == "unit" and name.startswith(prefix) and not inside(box, x, y):
                stray_cells[region_name] += 1
    if not sites:
        sys.exit("floorplan: no placed cells found")

    # Print the middle 80% box of each unit and its multiplier and block RAM rows
    print(f"{'unit':14s} {'cells':>6s}  {'x 10-90%':>9s}  {'y 10-90%':>9s}  hard cells")
    for prefix, _ in UNITS + [("other", None)]:
        unit = prefix.split(".")[-1]
        if unit not in sites:
            continue
        xs = [x for x, _ in sites[unit]]
        ys = [y for _, y in sites[unit]]
        box_x = f"{percentile(xs, 0.1)}-{percentile(xs, 0.9)}"
        box_y = f"{percentile(ys, 0.1)}-{percentile(ys, 0.9)}"
        hard = ", ".join(f"{count} {kind}" for kind, count in sorted(special[unit].items()))
        print(f"{unit:14s} {len(sites[unit]):6d}  {box_x:>9s}  {box_y:>9s}  {hard}")

    # Count the multipliers by row and half
    print()
    print("multipliers by row and half")
    table = collections.defaultdict(collections.Counter)
    for name, unit, x, y in multipliers:
        table[(y, half_of(x))][unit.removeprefix("u_")] += 1
    for row in MULTIPLIER_ROWS:
        for half, _, _ in HALVES:
            units = table.pop((row, half), collections.Counter())
            listed = ", ".join(f"{unit} {count}" for unit, count in sorted(units.items()))
            print(f"row {row:2d} {half:5s} {sum(units.values()):2d}  {listed}")
    for (row, half), units in sorted(table.items(), key=str):
        print(f"multiplier off the multiplier rows at row {row}, {half}: {dict(units)}")

    # Check every multiplier against its region
    outside = []
    for name, unit, x, y in multipliers:
        region = region_of_multiplier(regions, name)
        if region is None:
            outside.append(f"{name} at X{x}/Y{y} is in no region")
        elif not inside(region[2], x, y):
            x0, y0, x1, y1 = region[2]
            outside.append(f"{name} at X{x}/Y{y} is outside {region[0]} (columns {x0} to {x1}, rows {y0} to {y1})")
    print(f"multipliers outside their regions: {len(outside)} of {len(multipliers)}")
    for line in outside:
        print(f"  {line}")
    listed = ", ".join(f"{name} {count}" for name, count in sorted(stray_cells.items())) or "none"
    print(f"other cells outside their unit regions: {sum(stray_cells.values())} ({listed})")

    if outside or table:
        print(f"FAIL {len(outside)} multipliers outside their regions")
        return 1
    print(f"PASS every one of {len(multipliers)} multipliers in its region")
    return 0


if __name__ == "__main__":
    sys.exit(main())
