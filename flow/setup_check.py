#!/usr/bin/env python3
# Setup check on routed SDF files
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_check import Design, SdfError, count_crossings, pin_name, propagate, read_open_pins, read_sdf  # noqa: E402

PLACEMENT_STATEMENTS = ("LOCATE", "IOBUF", "SYSCONFIG", "BANK")
UNITS = {"HZ": 1e-6, "KHZ": 1e-3, "MHZ": 1.0}
WORD = re.compile(r'"[^"]*"|[^\s"]+')


def read_lpf(path):
    """Return {net or port name: (kind, period in ns)} from the FREQUENCY statements."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SdfError(f"cannot read {path}: {error.strerror}")
    clocks = {}
    statement = []
    first = None
    for number, line in enumerate(lines, 1):
        line = re.split(r"#|//", line, maxsplit=1)[0]
        while line.strip():
            text, semicolon, line = line.partition(";")
            if text.strip():
                first = first or number
                statement.append(text)
            if not semicolon:
                break
            if statement:
                read_statement(" ".join(statement), f"{path}:{first}", clocks)
            statement, first = [], None
    if statement:
        raise SdfError(f"{path}:{first}: statement without ';'")
    if not clocks:
        raise SdfError(f"{path}: no FREQUENCY constraint")
    return clocks


def read_statement(text, where, clocks):
    words = [word.strip('"') for word in WORD.findall(text)]
    verb = words[0].upper()
    if verb in PLACEMENT_STATEMENTS:
        return

    # No timing exception is read. nextpnr ignores them too, so a declared one
    # stops the check until its handling and its proof are added.
    if verb != "FREQUENCY":
        raise SdfError(f"{where}: {verb} is not read by the setup check (only FREQUENCY "
                       f"and the placement statements are)")
    if len(words) != 5 or words[1].upper() not in ("PORT", "NET") or words[4].upper() not in UNITS:
        raise SdfError(f"{where}: unread FREQUENCY form '{text.strip()}'")
    try:
        frequency = float(words[3]) * UNITS[words[4].upper()]
    except ValueError:
        raise SdfError(f"{where}: unread frequency '{words[3]}'")
    if frequency <= 0:
        raise SdfError(f"{where}: frequency must be positive")
    if words[2] in clocks:
        raise SdfError(f"{where}: second FREQUENCY for {words[2]}")
    clocks[words[2]] = (words[1].upper(), 1000.0 / frequency)


def read_placed(path, clocks):
    """Return the cell types of a placed design and the pin that drives each constrained net."""
    try:
        with open(path) as handle:
            top = next(module for module in json.load(handle)["modules"].values()
                       if module.get("attributes", {}).get("top"))
        netnames = top["netnames"]
        cells = top["cells"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise SdfError(f"{path}: no placed top module ({error})")

    # Map every bit to its driver, and every pad bit to the I/O cell on it
    drivers = {}
    pads = {}
    for name, cell in cells.items():
        for port, bits in cell.get("connections", {}).items():
            direction = cell.get("port_directions", {}).get(port)
            for bit in bits:
                if direction == "output":
                    drivers[bit] = (name, port)
                elif cell["type"] == "TRELLIS_IO" and port == "B":
                    pads[bit] = name

    # nextpnr moves a pad constraint to the output of the I/O cell when it packs the pad
    constrained = {}
    for name, (kind, period) in clocks.items():
        if name not in netnames:
            raise SdfError(f"FREQUENCY {kind} {name}: no such net in {path}")
        bits = netnames[name]["bits"]
        if len(bits) != 1:
            raise SdfError(f"FREQUENCY {kind} {name}: net has {len(bits)} bits")
        if bits[0] in drivers:
            pin = drivers[bits[0]]
        elif bits[0] in pads:
            pin = (pads[bits[0]], "O")
        else:
            raise SdfError(f"FREQUENCY {kind} {name}: net has no driver in {path}")
        if pin in constrained:
            raise SdfError(f"FREQUENCY {kind} {name}: {pin_name(pin)} is constrained twice")
        constrained[pin] = (name, period)
    return {name: cell["type"] for name, cell in cells.items()}, constrained


class Clocks:
    """Name and period of the clock at each register clock pin."""

    def __init__(self, design, constrained):
        self.design = design
        self.constrained = constrained
        self.memo = {}

    def at(self, pin):
        root, arrival = self.design.clock(pin)
        output = self.design.driver[pin][0]
        if output not in self.memo:
            steps = [step for step, _ in self.design.clock_path(pin)]

            # Refuse a clock that reaches the pin over two paths, because the check
            # keeps one arrival per clock pin and could take the early one for a launch
            for step in steps:
                branches = [cell_input for cell_input, _ in self.design.comb_into.get(step, ())
                            if cell_input in self.design.driver
                            and self.design.clock_source(self.design.driver[cell_input][0], []) is not None]
                if len(branches) > 1:
                    raise SdfError(f"clock at {pin_name(step)} arrives over {len(branches)} paths")

            # Take the constraint nearest to the register
            found = [self.constrained[step] for step in reversed(steps) if step in self.constrained]
            if not found:
                raise SdfError(f"clock from {pin_name(root)} to {pin_name(pin)} has no FREQUENCY constraint")
            self.memo[output] = found[0]
        name, period = self.memo[output]
        return root, arrival, name, period


def late_delays(cells, nets):
    """Replace every delay pair by its maximum, so that the graph of the hold check carries late delays."""
    for cell in cells.values():
        cell.iopaths = [(source, sink, (high, high)) for source, sink, (_, high) in cell.iopaths]
    return [(source, sink, (high, high)) for source, sink, (_, high) in nets]


def print_path(design, clocks, result, launch_info):
    (slack, group, data_pin, clock_pin, capture_arrival, edge, setup, allowed, margin,
     arrival, previous) = result
    print(f"setup: path to {pin_name(data_pin)}, slack {slack:.3f} ns")
    trail = [data_pin]
    while previous[trail[-1]] is not None:
        trail.append(previous[trail[-1]])
    trail.reverse()
    launch_clock, clock_to_out = launch_info[(group, trail[0])]
    print(f"setup:   launch clock ({group[1]})")
    for pin, time in design.clock_path(launch_clock):
        print(f"setup:   {time:8.3f}  {pin_name(pin)}")
    print(f"setup:   data, clock to output {clock_to_out:.3f}")
    for pin in trail:
        print(f"setup:   {arrival[pin]:8.3f}  {pin_name(pin)}")
    print(f"setup:   capture clock ({edge}), {clocks.at(clock_pin)[2]} {allowed:.3f} ns later")
    for pin, time in design.clock_path(clock_pin):
        print(f"setup:   {time + allowed:8.3f}  {pin_name(pin)}")
    print(f"setup:   {setup:8.3f}  setup limit")
    if margin:
        print(f"setup:   {margin:8.3f}  margin")
    print(f"setup:   {capture_arrival + allowed - setup - margin:8.3f}  required")
    if group[1] != edge:
        print("setup:   opposite edges, half a period")


def check(path, placed_path, lpf_clocks, margin, shown, slacks=None):
    print(f"setup: reading {path}")
    cells, nets = read_sdf(path)
    nets = late_delays(cells, nets)
    types, constrained = read_placed(placed_path, lpf_clocks)

    # The SDF must hold exactly the cells of the placed design
    missing = sorted(set(types) - set(cells))
    extra = sorted(set(cells) - set(types))
    if missing or extra:
        names = ", ".join((missing + extra)[:3])
        raise SdfError(f"{path}: {len(missing)} placed cells missing from the SDF and {len(extra)} cells "
                       f"not placed in {placed_path}, e.g. {names}")
    wrong = sorted(name for name, cell in cells.items() if cell.type != types[name])
    if wrong:
        raise SdfError(f"{path}: {len(wrong)} cells differ in type from {placed_path}, e.g. {wrong[0]}")

    design = Design(cells, nets, read_open_pins(placed_path))
    checks = sum(len(cell.checks) for cell in cells.values())
    print(f"setup: {design.open_note()}")
    print(f"setup: {len(cells)} cells, {len(nets)} net arcs, {len(design.launches)} clock-to-output arcs, "
          f"{checks} setup/hold checks, maximum delays")
    if not design.launches or not checks:
        raise SdfError(f"{path}: no clock-to-output arc or no setup check")
    for pin, (name, period) in sorted(constrained.items()):
        print(f"setup: {name} at {pin_name(pin)}, period {period:.3f} ns")
    print(f"setup: margin {margin:.3f} ns on every path")
    clocks = Clocks(design, constrained)

    # Latest launch per clock source and edge
    starts = {}
    launch_info = {}
    periods = {}
    for clock_pin, output, delay, edge in design.launches:
        root, clock_arrival, name, period = clocks.at(clock_pin)
        periods.setdefault(root, set()).add((name, period))
        group = (root, edge)
        time = clock_arrival + delay
        per_group = starts.setdefault(group, {})
        if time > per_group.get(output, float("-inf")):
            per_group[output] = time
            launch_info[(group, output)] = (clock_pin, delay)

    # Setup limit of every capture check
    captures = {}
    for cell in cells.values():
        limits = {}
        for data, clock_port, edge, (_, setup), _ in cell.checks:
            key = ((cell.name, data), (cell.name, clock_port))
            limits[key] = (edge, max(setup, limits.get(key, (edge, setup))[1]))
        for (data_pin, clock_pin), (edge, setup) in limits.items():
            root, clock_arrival, name, period = clocks.at(clock_pin)
            periods.setdefault(root, set()).add((name, period))
            captures.setdefault(root, []).append((data_pin, clock_pin, clock_arrival, edge, setup, period))
    for root, found in periods.items():
        if len(found) > 1:
            names = ", ".join(f"{name} {period:.3f} ns" for name, period in sorted(found))
            raise SdfError(f"clock source {pin_name(root)} carries more than one constraint: {names}")
    names = {root: next(iter(found))[0] for root, found in periods.items()}
    print(f"setup: {len(periods)} clock sources: " + ", ".join(
        f"{names[root]} ({pin_name(root)})" for root in sorted(periods)))
    ordered = design.order()

    # Worst slack of every capture check from its own clock
    worst = {}
    reached = {}
    for group in sorted(starts):
        root, launch_edge = group
        arrival, previous = propagate(design, ordered, starts[group], latest=True)
        for pin in arrival:
            reached.setdefault(pin, set()).add(root)
        for data_pin, clock_pin, clock_arrival, edge, setup, period in captures.get(root, []):
            if data_pin not in arrival:
                continue
            allowed = period if edge == launch_edge else period / 2
            slack = clock_arrival + allowed - setup - margin - arrival[data_pin]
            if (data_pin, clock_pin) not in worst or slack < worst[(data_pin, clock_pin)][0]:
                worst[(data_pin, clock_pin)] = (slack, group, data_pin, clock_pin, clock_arrival, edge, setup,
                                                allowed, margin, arrival, previous)
    results = sorted(worst.values(), key=lambda result: result[0])

    crossing, unreached, pairs = count_crossings(captures, reached)
    print(f"setup: {len(results)} register-to-register checks inside one clock; {crossing} endpoints reached "
          f"only from other clocks; {unreached} endpoints reached from no register")
    if not results:
        raise SdfError(f"{path}: no register-to-register path found")
    for (source, root), count in sorted(pairs.items()):
        print(f"setup: crossing from {names[source]} to {names[root]} reaches {count} endpoints, not checked")

    # Worst slack and maximum frequency per clock
    print(f"setup: {'clock':<14} {'source':<28} {'period':>9} {'endpoints':>9} {'worst slack':>12} "
          f"{'Fmax':>11}  verdict")
    summary = {}
    for result in results:
        slack, root, allowed = result[0], result[1][0], result[7]
        count, least, fastest = summary.get(root, (0, float("inf"), float("inf")))

        # A path between opposite edges has half the period, so it limits the clock to half its own rate
        cycle = allowed - slack
        limit = 1000.0 * allowed / next(iter(periods[root]))[1] / cycle if cycle > 0 else float("inf")
        summary[root] = (count + 1, min(least, slack), min(fastest, limit))
    for root in sorted(periods):
        name, period = next(iter(periods[root]))
        if root in summary:
            count, least, fastest = summary[root]
            verdict = "PASS" if least >= 0 else "FAIL"
            print(f"setup: {name:<14} {pin_name(root):<28} {period:>6.3f} ns {count:>9} {least:>9.3f} ns "
                  f"{fastest:>7.2f} MHz  {verdict}")
        else:
            print(f"setup: {name:<14} {pin_name(root):<28} {period:>6.3f} ns {0:>9} {'no paths':>12}")

    # Worst paths of each clock
    for root in sorted(summary, key=lambda root: names[root]):
        for result in [result for result in results if result[1][0] == root][:shown]:
            print_path(design, clocks, result, launch_info)

    # Write the slack of every check, for comparing two routes of one design
    if slacks:
        with open(slacks, "w") as handle:
            handle.write("endpoint,clock pin,clock,slack ns\n")
            for result in sorted(results, key=lambda result: (result[2], result[3])):
                handle.write(f"{pin_name(result[2])},{pin_name(result[3])},{names[result[1][0]]},{result[0]:.3f}\n")
        print(f"setup: slack of {len(results)} checks written to {slacks}")

    failing = sum(1 for result in results if result[0] < 0)
    verdict = "FAIL" if failing else "PASS"
    print(f"setup: {verdict} {path}: worst slack {results[0][0]:.3f} ns, {failing} failing checks")
    return failing == 0


def main():
    parser = argparse.ArgumentParser(description="Check setup on the SDF that nextpnr writes after routing.")
    parser.add_argument("sdf", help="SDF file written by nextpnr --sdf")
    parser.add_argument("--placement", required=True, help="placed design written by nextpnr --write for the "
                                                           "same route, for the clock net names")
    parser.add_argument("--lpf", required=True, help="constraints with the FREQUENCY of each clock")
    parser.add_argument("--paths", type=int, default=3, help="worst paths to print for each clock")
    parser.add_argument("--margin", type=float, default=0.0, help="extra setup margin in ns on every path")
    parser.add_argument("--slacks", help="CSV file for the slack of every check")
    args = parser.parse_args()
    if args.margin < 0:
        parser.error("--margin must not be negative")
    sys.setrecursionlimit(100000)

    try:
        passed = check(args.sdf, args.placement, read_lpf(args.lpf), args.margin, args.paths, args.slacks)
    except SdfError as error:
        print(f"setup: ERROR {error}")
        passed = False
    print(f"setup: {'pass' if passed else 'FAILED'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
