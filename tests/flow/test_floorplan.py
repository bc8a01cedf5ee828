# Floorplan regions and the placement check

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "flow"))

import floorplan  # noqa: E402

REPORT = ROOT / "flow" / "floorplan_report.py"

# Multiplier site columns of rows 10, 34 and 58, read from the bels of the
# LFE5U-85F in nextpnr-ecp5
COLUMNS = [4, 5, 8, 9, 13, 14, 17, 18, 22, 23, 26, 27, 31, 32, 35, 36, 40, 41, 44, 45, 49, 50, 53, 54, 58, 59,
           62, 63, 69, 70, 73, 74, 78, 79, 82, 83, 87, 88, 91, 92, 96, 97, 100, 101, 105, 106, 109, 110, 114,
           115, 118, 119]
SITES = [(x, y) for y in (10, 34, 58) for x in COLUMNS]

# Multipliers of each unit in the 110-tap image
COUNTS = {"mult_hc_array_segment_0": 26, "mult_hc_array_segment_1": 24, "mult_hc_array_segment_2": 24,
          "mult_lc_array": 16, "mult_lfe": 12, "mult_tracker": 16, "mult_compounder": 2, "mult_hfe": 6}


def region_sites(regions):
    return {name: set() if kind == "unit" else {s for s in SITES if floorplan.inside(box, *s)}
            for name, _, box, kind in regions}


def placement(regions):
    """Place every multiplier on the first free sites of its region."""
    cells = {}
    for name, prefix, box, kind in regions:
        if kind == "unit":
            cells[f"{prefix}logic"] = {"type": "TRELLIS_COMB", "attributes": {
                "NEXTPNR_BEL": f"X{box[0]}/Y{box[1] + 1}/SLICEA.K0"}}
            continue
        free = sorted(s for s in SITES if floorplan.inside(box, *s))
        for index in range(COUNTS[name]):
            x, y = free[index]
            cells[f"{prefix}m{index}.dsp.u_mult"] = {"type": "MULT18X18D",
                                                    "attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/MULT18_0"}}
    return cells


def report(tmp_path, cells):
    path = tmp_path / "placed.json"
    path.write_text(json.dumps({"modules": {"ivus_top": {"attributes": {"top": "00000001"}, "cells": cells}}}))
    result = subprocess.run([sys.executable, str(REPORT), str(path)], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def test_committed_regions_fit():
    regions = floorplan.regions_for("")
    held = {name: COUNTS.get(name, 1) for name, _, _, _ in regions}
    floorplan.check(regions, region_sites(regions), held, [])
    segments = [name for name, _, _, kind in regions if kind == "segment"]
    assert sum(len(region_sites(regions)[name]) for name in segments) == 78


def test_short_region_fails():
    regions = floorplan.regions_for("")
    held = {name: COUNTS.get(name, 1) for name, _, _, _ in regions}
    held["mult_hfe"] = 9
    with pytest.raises(floorplan.FloorplanError, match="mult_hfe holds 8 multiplier sites for 9"):
        floorplan.check(regions, region_sites(regions), held, [])


def test_overlap_with_segment_fails():
    regions = floorplan.regions_for("")
    regions = [(n, p, (44, 34, 63, 34) if n == "mult_compounder" else b, k) for n, p, b, k in regions]
    held = {name: COUNTS.get(name, 1) for name, _, _, _ in regions}
    with pytest.raises(floorplan.FloorplanError, match="share 2 multiplier sites of a segment region"):
        floorplan.check(regions, region_sites(regions), held, [])


def test_unheld_multiplier_fails():
    regions = floorplan.regions_for("")
    held = {name: COUNTS.get(name, 1) for name, _, _, _ in regions}
    with pytest.raises(floorplan.FloorplanError, match="1 multipliers in no region"):
        floorplan.check(regions, region_sites(regions), held, ["u_eth.mult"])


def test_report_passes_inside(tmp_path):
    status, text = report(tmp_path, placement(floorplan.regions_for("")))
    assert status == 0, text
    assert "PASS every one of 126 multipliers in its region" in text
    assert "row 10 right 26  hc_array 26" in text


def test_report_fails_outside(tmp_path):
    cells = placement(floorplan.regions_for(""))
    name = next(n for n in cells if n.startswith("u_proc_chain.u_lc_array."))
    cells[name]["attributes"]["NEXTPNR_BEL"] = "X62/Y10/MULT18_0"
    status, text = report(tmp_path, cells)
    assert status == 1
    assert f"{name} at X62/Y10 is outside mult_lc_array" in text


def test_report_fails_unheld(tmp_path):
    cells = placement(floorplan.regions_for(""))
    cells["u_eth.product"] = {"type": "MULT18X18D", "attributes": {"NEXTPNR_BEL": "X4/Y58/MULT18_0"}}
    status, text = report(tmp_path, cells)
    assert status == 1
    assert "u_eth.product at X4/Y58 is in no region" in text
