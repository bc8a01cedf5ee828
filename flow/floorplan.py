# Placement regions for nextpnr-ecp5 --pre-place

import os

# Keep the record matcher beside the link's window buffers and the tracker over
# the left halves of its multiplier rows. Left free, both spread across the device
# and their control paths took 3 ns to 4 ns hops. These regions hold every cell of
# the unit except its multipliers and contain no multiplier site.
# Cell prefix, then the region as first and last column and row
UNIT_REGIONS = [
    ("u_rec_match.", (16, 40, 64, 80)),
    ("u_proc_chain.u_tracker.", (16, 24, 84, 64)),
]

# Hold every multiplier of the image. Each segment of the high-band array takes
# the right half of one multiplier row (columns 62 to 119, 26 sites), the last
# segment, which takes the samples and the code words, nearest the front end.
# The other units share the left halves (columns 4 to 59). Prefixes are relative
# to the unit, and an empty prefix takes every multiplier of the unit.
# Each box spans eight rows either side of its multiplier rows, which hold no logic.
# The static placer spreads the cells of a region inside its box, and with boxes one
# row high hc_array alone never left its spreading loop.
# With every cell of a segment in its region, the static placer's strict
# legalisation of hc_array ran for over 15 minutes without finishing, so only
# the multipliers are held and their trees follow them.
MULTIPLIER_REGIONS = {
    "hc_array": [
        ("segment[0].", (62, 2, 119, 18)),
        ("segment[1].", (62, 26, 119, 42)),
        ("segment[2].", (62, 50, 119, 66)),
    ],
    "lc_array": [("", (22, 2, 59, 18))],
    "lfe": [("", (4, 2, 18, 42))],
    "tracker": [("", (22, 26, 41, 66))],
    "compounder": [("", (44, 26, 59, 42))],
    "hfe": [("", (44, 50, 59, 66))],
}
SEGMENT_UNIT = "hc_array"
MULTIPLIER = "MULT18X18D"


class FloorplanError(Exception):
    pass


def regions_for(top=""):
    """Regions as (name, prefix, box, kind), kind being unit, multiplier or segment."""
    if top == "":
        units = UNIT_REGIONS
        unit_prefix = "u_proc_chain.u_{}."
    elif top == "proc_chain":
        units = [(prefix[len("u_proc_chain."):], box) for prefix, box in UNIT_REGIONS
                 if prefix.startswith("u_proc_chain.")]
        unit_prefix = "u_{}."
    elif top in MULTIPLIER_REGIONS:
        units = []
        unit_prefix = ""
    else:
        raise FloorplanError(f"no regions for {top}")

    regions = []
    for prefix, box in units:
        regions.append((prefix.rstrip(".").replace(".", "_"), prefix, box, "unit"))
    for unit, entries in MULTIPLIER_REGIONS.items():
        if top not in ("", "proc_chain") and unit != top:
            continue
        for prefix, box in entries:
            full = (unit_prefix.format(unit) if unit_prefix else "") + prefix
            name = f"{unit}_{prefix}" if prefix else unit
            name = "mult_" + name.strip(".[").replace(".", "_").replace("[", "_").replace("]", "")
            regions.append((name, full, box, "segment" if unit == SEGMENT_UNIT else "multiplier"))
    return regions


def inside(box, x, y):
    x0, y0, x1, y1 = box
    return x0 <= x <= x1 and y0 <= y <= y1


def region_of_multiplier(regions, cell_name):
    """Return the multiplier region whose prefix matches the cell, or None."""
    for region in regions:
        if region[3] != "unit" and cell_name.startswith(region[1]):
            return region
    return None


def check(regions, sites, held, unheld):
    """Check site counts and overlaps.

    sites maps a region name to its set of multiplier sites (x, y), held to the
    number of cells constrained to it (only multipliers outside unit regions), and
    unheld lists multipliers that no region takes.
    """
    errors = []
    for name, _, _, kind in regions:
        if kind != "unit" and held.get(name, 0) > len(sites[name]):
            errors.append(f"{name} holds {len(sites[name])} multiplier sites for {held[name]} multipliers")
        if held.get(name, 0) == 0:
            errors.append(f"no {'cell' if kind == 'unit' else 'multiplier'} matches {name}")

    # Regions of different units must not share a site, because the annealing
    # refinement lets a cell that moves into its own region push the cell it
    # displaces out of that cell's region
    for index, (name, _, _, kind) in enumerate(regions):
        for other, _, _, other_kind in regions[index + 1:]:
            shared = sites[name] & sites[other]
            if not shared:
                continue
            first = ", ".join(f"X{x}/Y{y}" for x, y in sorted(shared)[:4])
            what = "segment region" if "segment" in (kind, other_kind) else "region"
            errors.append(f"{name} and {other} share {len(shared)} multiplier sites of a {what} ({first})")

    if unheld:
        errors.append(f"{len(unheld)} multipliers in no region, first {sorted(unheld)[0]}")
    if errors:
        raise FloorplanError("; ".join(errors))


def apply(ctx, top):
    regions = regions_for(top)

    # List the bels once
    bels = []
    for bel in ctx.getBels():
        loc = ctx.getBelLocation(bel)
        bels.append((loc.x, loc.y, ctx.getBelType(bel), bel))

    # Build each region from the bels of its box, with no multiplier site in a unit region
    sites = {}
    for name, prefix, box, kind in regions:
        ctx.createRectangularRegion(name, 0, 0, -1, -1)
        sites[name] = set()
        for x, y, bel_type, bel in bels:
            if not inside(box, x, y):
                continue
            if bel_type == MULTIPLIER:
                if kind == "unit":
                    continue
                sites[name].add((x, y))
            ctx.addBelToRegion(name, bel)

    # Constrain the cells, multipliers to their multiplier region only
    held = {}
    unheld = []
    for cell_name, cell in ctx.cells:
        if cell.type == MULTIPLIER:
            region = region_of_multiplier(regions, cell_name)
            if region is None:
                unheld.append(cell_name)
                continue
        else:
            region = next((r for r in regions if r[3] == "unit" and cell_name.startswith(r[1])), None)
            if region is None:
                continue
        ctx.constrainCellToRegion(cell_name, region[0])
        held[region[0]] = held.get(region[0], 0) + 1

    # Log each region with its multiplier sites
    for name, prefix, (x0, y0, x1, y1), kind in regions:
        what = "cells" if kind == "unit" else "multipliers"
        listed = " ".join(f"X{x}/Y{y}" for y, x in sorted((y, x) for x, y in sites[name])) or "none"
        print(f"floorplan: {name} ({kind}) columns {x0} to {x1}, rows {y0} to {y1}: "
              f"{held.get(name, 0)} {what} of {prefix.strip('.') or top}, {len(sites[name])} multiplier sites: {listed}")

    try:
        check(regions, sites, held, unheld)
    except FloorplanError as error:
        print(f"floorplan: FAIL {error}")
        raise
    print(f"floorplan: {sum(held.get(r[0], 0) for r in regions if r[3] != 'unit')} multipliers held, "
          "no region short of sites, no shared multiplier site")


# Place one unit alone when FLOORPLAN_TOP names it (out-of-context runs), and the
# processing chain alone with the regions it has in the whole design
if "ctx" in globals():
    apply(ctx, os.environ.get("FLOORPLAN_TOP", ""))  # noqa: F821
