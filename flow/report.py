#!/usr/bin/env python3
"""Summarise nextpnr runs: clocks against constraints, utilisation, crossings."""
import argparse
import json
import pathlib
import re
import sys

CELLS = ["TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D",
         "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "DCCA"]
FMAX_LINE = re.compile(r"(?:Info|ERROR): Max frequency for clock +'(.+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
CROSS_LINE = re.compile(r"Info: Max delay (.+) -> (.+): ([0-9.]+) ns")
HOLD_LINE = re.compile(r"^hold: (\S+) +(\d+) +(-?[0-9.]+) ns +(-?[0-9.]+) ns$", re.M)
HOLD_SUMMARY = re.compile(r"^hold: (PASS|FAIL) .*: worst slack (-?[0-9.]+) ns, (\d+) failing checks, "
                          r"worst slack without the ([0-9.]+) ns margin (-?[0-9.]+) ns", re.M)
BELOW_LINE = re.compile(r"^hold: below margin: (\S+) slack (-?[0-9.]+) ns", re.M)
FIX_SUMMARY = re.compile(r"^hold_fix: (\d+) direct arcs .*, (\d+) detoured(?: \(\d+ still below their need\))?, "
                         r"(\d+) registers moved, "
                         r"(\d+) not repaired, longest detour ([0-9.]+) ns; (\d+) arcs between clocks", re.M)
FIX_FAILED = re.compile(r"^hold_fix: (?:not rerouted|below need): \S+ -> (.+?): (.*)$", re.M)
FIX_CROSSING = re.compile(r"^hold_fix: between clocks, left as routed: \S+ -> (.+?): (.*)$", re.M)
SETUP_LINE = re.compile(r"^setup: (\S+) +\S+ +[0-9.]+ ns +\d+ +(-?[0-9.]+) ns +([0-9.]+) MHz  (PASS|FAIL)$", re.M)


class ReportError(Exception):
    pass


def final_section(log_text):
    """Return the lines after the last routing-stage timing summary."""
    marker = log_text.rfind("Info: Routing complete")
    if marker < 0:
        marker = log_text.rfind("Info: Routing globals")
    if marker < 0:
        raise ReportError("no routing stage in the log")
    return log_text[marker:]


def read_run(folder):
    folder = pathlib.Path(folder)
    log_path = folder / "nextpnr.log"
    report_path = folder / "report.json"
    if not log_path.is_file():
        raise ReportError(f"{log_path} is missing")
    log_text = log_path.read_text(errors="replace")
    run = {"folder": str(folder), "seed": folder.name.rsplit("-s", 1)[-1]}
    exit_file = folder / "exit_code"
    run["exit_code"] = int(exit_file.read_text()) if exit_file.is_file() else None
    seconds_file = folder / "seconds"
    run["seconds"] = int(seconds_file.read_text()) if seconds_file.is_file() else None

    errors = [line for line in log_text.splitlines() if line.startswith("ERROR")]
    run["errors"] = errors

    if run["exit_code"] not in (0, 1) and "Info: Routing complete" not in log_text:
        run["unfinished"] = True
        return run
    run["unfinished"] = False

    section = final_section(log_text)
    clocks = {}
    for name, achieved, verdict, target in FMAX_LINE.findall(section):
        clocks[name] = (float(achieved), float(target), verdict)
    if not clocks:
        raise ReportError(f"{log_path}: no post-route clock summary")
    run["clocks"] = clocks
    run["crossings"] = [(a, b, float(d)) for a, b, d in CROSS_LINE.findall(section)]

    hold_path = folder / "hold.log"
    hold_exit = folder / "hold_exit"
    if not hold_path.is_file() or not hold_exit.is_file():
        raise ReportError(f"{hold_path} or its exit code is missing")
    hold_text = hold_path.read_text()
    header = hold_text.find("hold: clock source")
    if header < 0:
        raise ReportError(f"{hold_path}: no slack by clock")
    run["hold"] = {}
    for name, endpoints, slack, bare in HOLD_LINE.findall(hold_text[header:hold_text.find("hold: capture cell type")]):
        run["hold"][name] = (float(slack), float(bare))
    if not run["hold"]:
        raise ReportError(f"{hold_path}: no clock with a hold slack")
    summary = HOLD_SUMMARY.search(hold_text)
    if not summary:
        raise ReportError(f"{hold_path}: no verdict line")
    run["hold_worst"] = (float(summary.group(2)), float(summary.group(5)), float(summary.group(4)),
                         int(summary.group(3)))
    run["hold_below"] = BELOW_LINE.findall(hold_text)
    run["hold_exit"] = int(hold_exit.read_text())

    # Repair counts, and the reason for every arc that it left short
    fix_path = folder / "hold_fix.log"
    fix_text = fix_path.read_text() if fix_path.is_file() else ""
    fix = FIX_SUMMARY.search(fix_text)
    if not fix:
        raise ReportError(f"{fix_path}: no repair summary")
    run["fix"] = tuple(int(value) for value in fix.group(1, 2, 3, 4, 6)) + (float(fix.group(5)),)
    run["fix_failed"] = {pin: f"between clocks, left as routed ({reason})"
                         for pin, reason in FIX_CROSSING.findall(fix_text)}
    run["fix_failed"].update(FIX_FAILED.findall(fix_text))

    netlist_exit = folder / "netlist_exit"
    if not netlist_exit.is_file() or not (folder / "netlist.log").is_file():
        raise ReportError(f"{folder}/netlist.log or its exit code is missing")
    run["netlist_exit"] = int(netlist_exit.read_text())

    setup_path = folder / "setup.log"
    setup_exit = folder / "setup_exit"
    if not setup_path.is_file() or not setup_exit.is_file():
        raise ReportError(f"{setup_path} or its exit code is missing")
    run["setup"] = {name: (float(slack), float(fmax), verdict)
                    for name, slack, fmax, verdict in SETUP_LINE.findall(setup_path.read_text())}
    if not run["setup"]:
        raise ReportError(f"{setup_path}: no clock with a setup slack")
    run["setup_exit"] = int(setup_exit.read_text())

    floorplan_exit = folder / "floorplan_exit"
    if not (folder / "floorplan.txt").is_file() or not floorplan_exit.is_file():
        raise ReportError(f"{folder / 'floorplan.txt'} or its exit code is missing")
    run["floorplan_exit"] = int(floorplan_exit.read_text())

    if not report_path.is_file():
        raise ReportError(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    util = report.get("utilization")
    if not util:
        raise ReportError(f"{report_path}: no utilisation section")
    run["util"] = {cell: (util[cell]["used"], util[cell]["available"]) for cell in CELLS if cell in util}
    paths = report.get("critical_paths", [])
    run["paths"] = []
    for path in paths:
        steps = path["path"]
        routing = sum(step.get("delay", 0.0) for step in steps if step["type"] == "routing")
        total = sum(step.get("delay", 0.0) for step in steps)
        source = steps[0]["from"]["cell"] if steps else "?"
        sink = steps[-1]["to"]["cell"] if steps else "?"
        run["paths"].append((path["from"], path["to"], total, routing, source, sink))
    return run


def print_run(run):
    print(f"== {run['folder']} (seed {run['seed']}, exit code {run['exit_code']}, {run['seconds']} s)")
    if run["unfinished"]:
        print("   did not finish routing, counted as failing")
        return
    for line in run["errors"]:
        print(f"   {line}")
    print("   clock                                   achieved  target  verdict")
    for name, (achieved, target, verdict) in sorted(run["clocks"].items()):
        print(f"   {name:40s} {achieved:8.2f} {target:7.2f}  {verdict}")
    for name, (slack, bare) in sorted(run["hold"].items()):
        print(f"   hold {name:35s} worst slack {slack:6.3f} ns, {bare:6.3f} ns without the margin")
    worst, bare, margin, failing = run["hold_worst"]
    arcs, detoured, moved, short, crossings, longest = run["fix"]
    print(f"   hold worst slack {worst:.3f} ns with the {margin:.3f} ns margin, {bare:.3f} ns without it, "
          f"{failing} failing checks")
    print(f"   hold repair: {arcs} arcs below their need, {detoured} detoured, {moved} registers moved, "
          f"{short} not repaired, longest detour {longest:.3f} ns, {crossings} arcs between clocks left as routed")
    for pin, slack in run["hold_below"]:
        reason = run["fix_failed"].get(pin, "the repair logged nothing for it (a path through logic, or an arc "
                                            "that met the repair's need)")
        print(f"   hold below margin {pin}: slack {slack} ns; {reason}")
    print(f"   hold check exit code {run['hold_exit']}, netlist comparison exit code {run['netlist_exit']}")
    for name, (slack, fmax, verdict) in sorted(run["setup"].items()):
        print(f"   setup {name:34s} worst slack {slack:6.3f} ns, {fmax:.2f} MHz after the hold repair  {verdict}")
    print(f"   setup check exit code {run['setup_exit']}")
    print(f"   floorplan check exit code {run['floorplan_exit']}")
    print("   cell            used / available")
    for cell, (used, available) in run["util"].items():
        print(f"   {cell:15s} {used:6d} / {available}")
    for source, sink, delay in run["crossings"]:
        print(f"   crossing {source} -> {sink}: {delay:.2f} ns")
    for start, end, delay, routing, source, sink in run["paths"]:
        print(f"   worst path {start} -> {end}: {delay:.2f} ns ({routing:.2f} ns routing)")
        if start == end:
            print(f"      from {source}")
            print(f"      to   {sink}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--require-pass", action="store_true",
                        help="fail unless every clock, hold and setup after the repair and the floorplan check "
                             "pass on the first run (the committed seed) and on one other")
    args = parser.parse_args()

    runs = []
    for folder in args.folders:
        try:
            runs.append(read_run(folder))
        except ReportError as error:
            print(f"report: {error}")
            sys.exit(1)

    for run in runs:
        print_run(run)

    # One hold line per run, for the run records
    print("report: run              hold worst  no margin  failing  arcs  detoured  moved  short  crossings")
    for run in runs:
        name = re.sub(r".*pnr-g(\d+)-s(\d+)$", r"grade \1 seed \2", run["folder"].rstrip("/"))
        if run["unfinished"]:
            print(f"report: {name:16s}  did not finish")
            continue
        worst, bare, margin, failing = run["hold_worst"]
        arcs, detoured, moved, short, crossings, longest = run["fix"]
        print(f"report: {name:16s}  {worst:7.3f} ns {bare:7.3f} ns  {failing:7d} {arcs:5d} "
              f"{detoured:9d} {moved:6d} {short:6d} {crossings:10d}")

    passing = [not run["unfinished"] and all(v[2] == "PASS" for v in run["clocks"].values())
               and run["exit_code"] == 0 and run["hold_exit"] == 0 and run["setup_exit"] == 0
               and run.get("netlist_exit") == 0 and run["floorplan_exit"] == 0 for run in runs]
    print(f"report: {sum(passing)} of {len(runs)} runs meet every clock, hold and setup after the repair too, "
          "with every multiplier in its region")
    if args.require_pass and not (passing[0] and sum(passing[1:]) >= 1):
        sys.exit(1)


if __name__ == "__main__":
    main()
