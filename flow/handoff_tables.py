#!/usr/bin/env python3
# Hand-off tables from routed runs

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from cdc_check import PERIODS, ROUTED_LINE, ROUTED_NAMES  # noqa: E402

UNITS = ["u_link", "u_rec_match", "u_hfe", "u_hc_array", "u_lfe", "u_lc_array", "u_high_env",
         "u_low_env", "u_tracker", "u_compounder", "u_eth", "u_ctrl"]
HARD_NAMES = {"MULT18X18D": ("multiplier", "multipliers"), "DP16KD": ("block RAM", "block RAMs")}
HARD_ENTRY = re.compile(r"(\d+) (MULT18X18D|DP16KD) row (\d+)")
MULT_LINE = re.compile(r"^row +(\d+) (left|right) +(\d+)  ?(.*)$", re.M)
MULT_ROWS = (10, 34, 58)
UNIT_COUNT = re.compile(r"([a-z_]+) (\d+)")


class TableError(Exception):
    pass


def run_name(folder):
    grade, seed = re.search(r"pnr-g(\d)-s(\d+)", str(folder)).groups()
    return f"grade {grade} seed {seed}"


PLACER_LINE = re.compile(r"^Info: +at iteration #\d+: temp = [0-9.]+, timing cost = (\d+), wirelen = (\d+)", re.M)


def finished(folder):
    """True when nextpnr finished routing in the folder."""
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    from report import ReportError, read_run
    try:
        return not read_run(folder)["unfinished"]
    except ReportError as error:
        raise TableError(str(error))


def placer_end(folder):
    """The placer's last timing cost and wire length in the folder's log."""
    log_path = pathlib.Path(folder) / "nextpnr.log"
    if not log_path.is_file():
        raise TableError(f"{log_path} is missing")
    found = PLACER_LINE.findall(log_path.read_text(errors="replace"))
    if not found:
        raise TableError(f"{log_path}: no placer figures")
    return found[-1]


def placed_runs(args):
    """Placement-only folders, each matched to the stopped run of its seed."""
    stopped = {run_name(folder): folder for folder in args.other if not finished(folder)}
    matched = []
    for folder in args.placed:
        name = run_name(folder)
        if name not in stopped:
            raise TableError(f"{folder}: no stopped run of {name} among the other seeds")
        if placer_end(folder) != placer_end(stopped[name]):
            raise TableError(f"{folder}: the placer ended at timing cost {placer_end(folder)[0]}, wire length "
                             f"{placer_end(folder)[1]}, the stopped run at {placer_end(stopped[name])[0]}, "
                             f"{placer_end(stopped[name])[1]}")
        matched.append(folder)
    return matched


def crossings(folder):
    log_path = pathlib.Path(folder) / "nextpnr.log"
    if not log_path.is_file():
        raise TableError(f"{log_path} is missing")
    text = log_path.read_text(errors="replace")
    if "Max frequency for clock" not in text:
        raise TableError(f"{log_path}: no timing summary")
    section = text[text.rfind("Max frequency for clock"):]
    pairs = {}
    for source, sink, delay in ROUTED_LINE.findall(section):
        pairs[(ROUTED_NAMES.get(source, source), ROUTED_NAMES.get(sink, sink))] = float(delay)
    if not pairs:
        raise TableError(f"{log_path}: no clock-pair delays")
    return pairs


def placement(folder):
    path = pathlib.Path(folder) / "floorplan.txt"
    if not path.is_file():
        raise TableError(f"{path} is missing")
    units = {}
    for line in path.read_text().split("\n\n")[0].splitlines()[1:]:
        fields = line.split(None, 4)
        if len(fields) < 4:
            raise TableError(f"{path}: unparsed line: {line}")
        name, cells, columns, rows = fields[:4]
        units[name] = (int(cells), columns, rows, fields[4].strip() if len(fields) > 4 else "")
    missing = [unit for unit in UNITS if unit not in units]
    if missing:
        raise TableError(f"{path}: no line for {', '.join(missing)}")
    return units


def multipliers(folder):
    """Multipliers by row and half, and the count outside their regions, from floorplan.txt."""
    path = pathlib.Path(folder) / "floorplan.txt"
    if not path.is_file():
        raise TableError(f"{path} is missing")

    # Refuse a placement left over from an earlier run of the folder. A stopped
    # nextpnr writes no placed.json, and flow/pnr.sh would report the old one.
    folder = pathlib.Path(folder)
    placed, exit_file, seconds = folder / "placed.json", folder / "exit_code", folder / "seconds"
    if not placed.is_file() or not exit_file.is_file() or not seconds.is_file():
        raise TableError(f"{folder}: no placed.json, exit_code or seconds")
    start = exit_file.stat().st_mtime - int(seconds.read_text()) - 1
    if placed.stat().st_mtime < start:
        raise TableError(f"{placed} is older than the last nextpnr run of its folder")
    text = path.read_text()
    halves = {(int(row), half): (int(count), units.strip())
              for row, half, count, units in MULT_LINE.findall(text)}
    if len(halves) != len(MULT_ROWS) * 2:
        raise TableError(f"{path}: no multiplier count by row and half")
    outside = re.search(r"^multipliers outside their regions: (\d+) of (\d+)$", text, re.M)
    if not outside or not re.search(r"^(PASS|FAIL) ", text, re.M):
        raise TableError(f"{path}: no region check")
    return halves, int(outside.group(1)), int(outside.group(2))


def span(text):
    low, high = text.split("-")
    return f"{low} to {high}"


def hard_cells(text):
    # Group the entries by kind, multipliers first, as "24 multipliers in row 10, 22 in row 34"
    entries = HARD_ENTRY.findall(text)
    if text and not entries:
        raise TableError(f"unparsed hard cells: {text}")
    parts = []
    for kind in ("MULT18X18D", "DP16KD"):
        rows = [(int(count), int(row)) for count, cell, row in entries if cell == kind]
        for index, (count, row) in enumerate(sorted(rows, key=lambda item: item[1])):
            noun = HARD_NAMES[kind][0 if count == 1 else 1]
            parts.append(f"{count} {noun} in row {row}" if index == 0 else f"{count} in row {row}")
    return ", ".join(parts)


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell else "     -" for cell in row[1:])
    return "\n".join(lines) + "\n"


def crossing_table(args):
    first = crossings(args.grade8)
    second = crossings(args.grade7)
    others = [crossings(folder) for folder in args.other if finished(folder)]
    rows = []
    for pair in sorted(set(first) | set(second)):
        source, sink = pair
        if source not in PERIODS or sink not in PERIODS:
            raise TableError(f"no period for {source} -> {sink}")
        bound = min(PERIODS[source], PERIODS[sink])
        largest = max((run[pair] for run in others if pair in run), default=None)
        rows.append([f"``{source}``, ``{sink}``", f"{bound:g} ns",
                     f"{first[pair]:.2f}" if pair in first else "",
                     f"{second[pair]:.2f}" if pair in second else "",
                     f"{largest:.2f}" if largest is not None else ""])
    header = ["From, to", "Bound", run_name(args.grade8).capitalize(), run_name(args.grade7).capitalize(),
              "Largest on the other routed seeds"]
    return list_table(header, rows, [34, 10, 14, 14, 28])


def placement_table(args):
    first = placement(args.grade8)
    second = placement(args.grade7)
    rows = []
    for unit in UNITS:
        cells, columns, rows_8, hard_8 = first[unit]
        _, columns_7, rows_7, hard_7 = second[unit]
        hard = hard_cells(hard_8)
        if hard_cells(hard_7) != hard:
            hard += f" (grade 7: {hard_cells(hard_7) or 'none'})"
        rows.append([f"``{unit[2:]}``", f"{cells:,}", span(columns), span(rows_8), span(columns_7),
                     span(rows_7), hard])
    name_8, name_7 = run_name(args.grade8), run_name(args.grade7)
    header = ["Unit", "Cells", f"Columns, {name_8}", f"Rows, {name_8}", f"Columns, {name_7}",
              f"Rows, {name_7}", f"Multipliers and block RAMs, {name_8}"]
    return list_table(header, rows, [14, 8, 11, 11, 11, 11, 34])


def multiplier_table(args):
    # Every seed of both grades, committed seeds first within each grade; a seed whose
    # routing was stopped gives the placement of its placement-only run
    placed = placed_runs(args)
    routed = [folder for folder in args.other if finished(folder)]
    folders = sorted([args.grade8, args.grade7] + routed + placed,
                     key=lambda folder: (-int(run_name(folder).split()[1]), folder not in (args.grade8, args.grade7),
                                         run_name(folder)))
    names = [run_name(folder) for folder in folders]
    for grade in (8, 7):
        for seed in (1, 2, 3, 4):
            if f"grade {grade} seed {seed}" not in names:
                raise TableError(f"no placement of grade {grade} seed {seed}")
    header = ["Run"] + [f"Row {row}, {half}" for row in MULT_ROWS for half in ("left", "right")] + \
             ["Outside their regions"]
    rows = []
    for folder in folders:
        halves, outside, total = multipliers(folder)
        label = run_name(folder).capitalize().replace(" seed", ", seed")
        if folder in (args.grade8, args.grade7):
            label += " (committed)"
        if folder in placed:
            label += " (placed, routing stopped)"
        rows.append([label] + [str(halves[(row, half)][0]) for row in MULT_ROWS for half in ("left", "right")] +
                    [f"{outside} of {total}"])
    totals = list_table(header, rows, [26, 9, 9, 9, 9, 9, 9, 20])

    # Units by row and half on the committed seeds
    first, _, _ = multipliers(args.grade8)
    second, _, _ = multipliers(args.grade7)
    unit_rows = []
    for row in MULT_ROWS:
        for half in ("left", "right"):
            units = UNIT_COUNT.sub(r"``\1`` \2", first[(row, half)][1])
            other = UNIT_COUNT.sub(r"``\1`` \2", second[(row, half)][1])
            unit_rows.append([f"Row {row}, {half} half", units or "none",
                              "same" if other == units else (other or "none")])
    header = ["Sites", run_name(args.grade8).capitalize(), run_name(args.grade7).capitalize()]
    return totals + "\n" + list_table(header, unit_rows, [20, 40, 40])


def clock_table(args):
    # Routed Fmax of every seed, committed seeds first within each grade
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
    from report import ReportError, read_run

    names = ["proc_clk", "link_clk", "ctrl_clk", "eth_tx_clk", "RGMII_RXC$TRELLIS_IO_IN"]
    header = ["Run", "``proc_clk``", "``link_clk``", "``ctrl_clk``", "``eth_tx_clk``",
              "``eth_rx_clk`` (``RGMII_RXC``)"]
    folders = sorted([args.grade8, args.grade7] + args.other,
                     key=lambda folder: (-int(run_name(folder).split()[1]), folder not in (args.grade8, args.grade7),
                                         run_name(folder)))
    rows, targets = [], None
    for folder in folders:
        try:
            run = read_run(folder)
        except ReportError as error:
            raise TableError(str(error))
        label = run_name(folder).capitalize().replace(" seed", ", seed")
        if folder in (args.grade8, args.grade7):
            label += " (committed)"
        if run["unfinished"]:
            rows.append([label] + ["not routed"] * len(names))
            continue
        clocks = {name.replace("$glbnet$", ""): value for name, value in run["clocks"].items()}
        missing = [name for name in names if name not in clocks]
        if missing:
            raise TableError(f"{folder}: no figure for {', '.join(missing)}")
        rows.append([label] + [f"{clocks[name][0]:.2f}" for name in names])
        targets = [f"{clocks[name][1]:g}" for name in names]
    if targets is None:
        raise TableError("no routed run")
    return list_table(header, [["Target"] + targets] + rows, [30, 14, 14, 14, 14, 14])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True, help="commit of the routed runs")
    parser.add_argument("--grade8", required=True, help="run folder of the committed grade 8 seed")
    parser.add_argument("--grade7", required=True, help="run folder of the committed grade 7 seed")
    parser.add_argument("--other", nargs="*", default=[], help="run folders of the other routed seeds")
    parser.add_argument("--placed", nargs="*", default=[],
                        help="placement-only folders (flow/place.sh) of the seeds whose routing was stopped")
    parser.add_argument("--out", default="doc/generated")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    note = (f".. Generated by flow/handoff_tables.py from the routed runs of {args.commit}.\n"
            f".. Do not edit by hand.\n\n")
    try:
        tables = (("crossings.rst", crossing_table(args)), ("placement.rst", placement_table(args)),
                  ("clocks.rst", clock_table(args)), ("multipliers.rst", multiplier_table(args)))
        for name, table in tables:
            print(f"handoff_tables: writing {out / name}", flush=True)
            (out / name).write_text(note + table)
    except TableError as error:
        print(f"handoff_tables: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
