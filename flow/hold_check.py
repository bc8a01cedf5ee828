#!/usr/bin/env python3
# Hold check on routed SDF files
import argparse
import json
import os
import re
import sys

TOKEN = re.compile(r'\(|\)|"(?:[^"\\]|\\.)*"|(?:\\.|[^\s()"])+')
UNITS = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
CONSTANT_CELLS = ("$PACKER_GND", "$PACKER_VCC")
GLOBAL_BUFFERS = ("DCCA", "DCSC")

# nextpnr writes the primary clock network with 0 ns. No published figure for its skew
# or insertion delay was at hand, so both margins are assumed, as the run record in
# runs/hold-check explains.
GLOBAL_SKEW = 0.45
GLOBAL_INSERTION = 2.5

# Hold margin on every path within one clock, on top of the clock network margins
# (doc/clocking.rst, Hold)
HOLD_MARGIN = 0.05

# The network reaches a tile from a spine over the vertical wire of its tap column
# and then the horizontal branch of its row. Two tiles on the wires of one tap and
# one spine are taken to differ by the wire between them, at the slowest per-tile
# delay of span-6 general routing in the Trellis database (grade 7 vertical, 267 ps
# over six rows), plus a spread of the branch drivers and tile multiplexers. The
# dedicated clock wires are faster than general routing. Both figures are assumed.
TREE_BASE = 0.10
TREE_PER_TILE = 0.045
BELOW_LISTED = 100
GLOBALS = os.path.join(os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database"),
                       "ECP5", "LFE5U-85F", "globals.json")


class SdfError(Exception):
    pass


class Node:
    __slots__ = ("keyword", "items", "offset")

    def __init__(self, keyword, items, offset):
        self.keyword = keyword
        self.items = items
        self.offset = offset


class Cell:
    __slots__ = ("name", "type", "iopaths", "checks")

    def __init__(self, name, celltype):
        self.name = name
        self.type = celltype
        self.iopaths = []
        self.checks = []


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_tree(text, path):
    def fail(message, offset):
        line = text.count("\n", 0, offset) + 1
        raise SdfError(f"{path}:{line}: {message}")

    stack = []
    root = None
    for match in TOKEN.finditer(text):
        token = match.group()
        if token == "(":
            stack.append(Node(None, [], match.start()))
        elif token == ")":
            if not stack:
                fail("unbalanced ')'", match.start())
            node = stack.pop()
            if stack:
                stack[-1].items.append(node)
            elif root is None:
                root = node
            else:
                fail("text after the DELAYFILE", node.offset)
        elif not stack:
            fail(f"token '{token}' outside any list", match.start())
        elif stack[-1].keyword is None and not stack[-1].items:
            stack[-1].keyword = token
        else:
            stack[-1].items.append(token)
    if stack:
        fail("unbalanced '('", stack[-1].offset)
    if root is None or root.keyword != "DELAYFILE":
        raise SdfError(f"{path}: no DELAYFILE")
    return root, fail


def read_sdf(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SdfError(f"cannot read {path}: {error.strerror}")
    root, fail = parse_tree(text, path)
    scale = None
    cells = {}
    nets = []

    def words(node, count):
        if len(node.items) != count or any(isinstance(item, Node) for item in node.items):
            fail(f"unexpected form of ({node.keyword} ...)", node.offset)
        return node.items

    def value(node):
        # Read one (min:typ:max) or (value) triple, scaled to ns
        if node.keyword is None or node.items:
            fail("empty or malformed delay value", node.offset)
        parts = node.keyword.split(":")
        if len(parts) not in (1, 3):
            fail(f"malformed delay value '{node.keyword}'", node.offset)
        try:
            numbers = [float(part) * scale for part in parts]
        except ValueError:
            fail(f"malformed delay value '{node.keyword}'", node.offset)
        return min(numbers), max(numbers)

    def delays(node, first):
        values = node.items[first:]
        if not 1 <= len(values) <= 2 or not all(isinstance(item, Node) for item in values):
            fail(f"({node.keyword} ...) needs one or two delay triples", node.offset)
        pairs = [value(item) for item in values]
        return min(low for low, _ in pairs), max(high for _, high in pairs)

    def split_pin(name, node):
        name = unescape(name)
        cell, slash, port = name.rpartition("/")
        if not slash or not cell or not port:
            fail(f"pin '{name}' has no cell/port form", node.offset)
        return cell, port

    def edge_port(item):
        if isinstance(item, str):
            return None, unescape(item)
        if item.keyword in ("posedge", "negedge") and len(item.items) == 1:
            return item.keyword, unescape(item.items[0])
        fail("malformed port edge", item.offset)

    # Read the header
    for item in root.items:
        if not isinstance(item, Node):
            fail(f"unexpected token '{item}'", root.offset)
        if item.keyword in ("SDFVERSION", "DESIGN", "VENDOR", "PROGRAM"):
            words(item, 1)
        elif item.keyword == "DIVIDER":
            if words(item, 1)[0] != "/":
                fail("only the '/' divider is read (write the SDF without --sdf-cvc)", item.offset)
        elif item.keyword == "TIMESCALE":
            spec = "".join(item.items) if all(isinstance(x, str) for x in item.items) else ""
            found = re.fullmatch(r"(1|10|100)(?:\.0*)?([fpnu]s)", spec)
            if not found:
                fail(f"unreadable TIMESCALE '{spec}'", item.offset)
            scale = int(found.group(1)) * UNITS[found.group(2)]
        elif item.keyword == "CELL":
            if scale is None:
                fail("CELL before TIMESCALE", item.offset)
            read_cell(item, cells, nets, fail, words, delays, split_pin, edge_port)
        else:
            fail(f"unsupported construct ({item.keyword} ...)", item.offset)
    if scale is None:
        raise SdfError(f"{path}: no TIMESCALE")
    return cells, nets


def read_cell(node, cells, nets, fail, words, delays, split_pin, edge_port):
    celltype = instance = None
    body = []
    for item in node.items:
        if not isinstance(item, Node):
            fail(f"unexpected token '{item}' in CELL", node.offset)
        if item.keyword == "CELLTYPE":
            celltype = words(item, 1)[0].strip('"')
        elif item.keyword == "INSTANCE":
            if len(item.items) > 1 or any(isinstance(x, Node) for x in item.items):
                fail("malformed INSTANCE", item.offset)
            instance = unescape(item.items[0]) if item.items else ""
        elif item.keyword in ("DELAY", "TIMINGCHECK"):
            body.append(item)
        else:
            fail(f"unsupported construct ({item.keyword} ...) in CELL", item.offset)
    if celltype is None or instance is None:
        fail("CELL without CELLTYPE or INSTANCE", node.offset)
    cell = None
    if instance:
        if instance in cells:
            fail(f"cell '{instance}' appears twice", node.offset)
        cell = cells[instance] = Cell(instance, celltype)

    for block in body:
        if block.keyword == "DELAY":
            for absolute in block.items:
                if not isinstance(absolute, Node) or absolute.keyword != "ABSOLUTE":
                    fail("only ABSOLUTE delays are read", block.offset)
                for arc in absolute.items:
                    if not isinstance(arc, Node):
                        fail("unexpected token in ABSOLUTE", absolute.offset)
                    if arc.keyword == "INTERCONNECT" and cell is None:
                        if len(arc.items) < 3 or not all(isinstance(x, str) for x in arc.items[:2]):
                            fail("malformed INTERCONNECT", arc.offset)
                        source = split_pin(arc.items[0], arc)
                        sink = split_pin(arc.items[1], arc)
                        nets.append((source, sink, delays(arc, 2)))
                    elif arc.keyword == "IOPATH" and cell is not None:
                        if len(arc.items) < 3 or not all(isinstance(x, str) for x in arc.items[:2]):
                            fail("malformed IOPATH (edge-qualified paths are not read)", arc.offset)
                        source, sink = unescape(arc.items[0]), unescape(arc.items[1])
                        cell.iopaths.append((source, sink, delays(arc, 2)))
                    else:
                        fail(f"unsupported construct ({arc.keyword} ...) here", arc.offset)
        else:
            if cell is None:
                fail("TIMINGCHECK in the top-level cell", block.offset)
            for check in block.items:
                if not isinstance(check, Node) or check.keyword != "SETUPHOLD":
                    keyword = check.keyword if isinstance(check, Node) else check
                    fail(f"unsupported timing check '{keyword}'", block.offset)
                if len(check.items) != 4:
                    fail("SETUPHOLD needs two ports and two limits", check.offset)
                _, data = edge_port(check.items[0])
                edge, clock = edge_port(check.items[1])
                setup = delays(Node("SETUP", [check.items[2]], check.offset), 0)
                hold = delays(Node("HOLD", [check.items[3]], check.offset), 0)
                cell.checks.append((data, clock, edge or "posedge", setup, hold))


class Design:
    def __init__(self, cells, nets, open_pins=frozenset()):
        self.cells = cells
        self.driver = {}
        self.fanout = {}
        self.comb_into = {}
        self.comb_from = {}
        self.launches = []
        self.clock_memo = {}
        self.network_memo = {}

        for source, sink, (low, _) in nets:
            if sink in self.driver:
                raise SdfError(f"pin {pin_name(sink)} has two drivers")
            self.driver[sink] = (source, low)
            self.fanout.setdefault(source, []).append((sink, low))

        # Find the clock pins from the setup and hold checks of each cell type
        type_clocks = {}
        for cell in cells.values():
            for _, clock, _, _, _ in cell.checks:
                type_clocks.setdefault(cell.type, set()).add(clock)

        # Split cell arcs into clock-to-output and combinational arcs
        for cell in cells.values():
            clocks = type_clocks.get(cell.type, set())
            edges = {clock: edge for _, clock, edge, _, _ in cell.checks}
            for source, sink, (low, _) in cell.iopaths:
                if source in clocks:
                    edge = edges.get(source, "posedge")
                    self.launches.append(((cell.name, source), (cell.name, sink), low, edge))
                else:
                    self.comb_into.setdefault((cell.name, sink), []).append(((cell.name, source), low))
                    self.comb_from.setdefault((cell.name, source), []).append(((cell.name, sink), low))

        # Leave out the arcs and checks of clock pins that the placed design leaves
        # unconnected, such as the unused port clock of a block RAM read as a ROM.
        # Such a pin never sees an edge. An undriven clock pin that is connected
        # still fails in clock().
        clock_pins = {launch[0] for launch in self.launches}
        clock_pins |= {(cell.name, check[1]) for cell in cells.values() for check in cell.checks}
        self.open_clocks = sorted(pin for pin in clock_pins & open_pins if pin not in self.driver)
        dropped = set(self.open_clocks)
        for clock_pin, output, _, _ in self.launches:
            if clock_pin in dropped and self.fanout.get(output):
                raise SdfError(f"output {pin_name(output)} is used, but its clock pin {pin_name(clock_pin)} "
                               "is unconnected")
        self.open_arcs = sum(1 for launch in self.launches if launch[0] in dropped)
        self.launches = [launch for launch in self.launches if launch[0] not in dropped]
        self.open_checks = 0
        for cell in cells.values():
            kept = [check for check in cell.checks if (cell.name, check[1]) not in dropped]
            self.open_checks += len(cell.checks) - len(kept)
            cell.checks = kept
        self.launch_outputs = {output for _, output, _, _ in self.launches}

    def open_note(self):
        """Describe the clock pins left out because the placed design leaves them unconnected."""
        names = ", ".join(pin_name(pin) for pin in self.open_clocks[:4])
        more = f" and {len(self.open_clocks) - 4} more" if len(self.open_clocks) > 4 else ""
        return (f"{len(self.open_clocks)} clock pins unconnected in the placed design, "
                f"{self.open_arcs} clock-to-output arcs and {self.open_checks} checks left out"
                + (f": {names}{more}" if names else ""))

    def clock(self, pin):
        """Return the clock source pin and the minimum clock arrival at an input pin."""
        if pin not in self.driver:
            raise SdfError(f"clock pin {pin_name(pin)} is not driven")
        source, delay = self.driver[pin]
        found = self.clock_source(source, [])
        if found is None:
            raise SdfError(f"clock pin {pin_name(pin)} is driven only by register outputs")
        root, arrival, _ = found
        return root, arrival + delay

    def clock_path(self, pin):
        """Return the pins and arrival times from the clock source to an input pin."""
        steps = [(pin, self.clock(pin)[1])]
        output = self.driver[pin][0]
        while output is not None:
            _, arrival, cell_input = self.clock_memo[output]
            steps.append((output, arrival))
            if cell_input is not None:
                steps.append((cell_input, arrival - dict(self.comb_into[output])[cell_input]))
                output = self.driver[cell_input][0]
            else:
                output = None
        return list(reversed(steps))

    def network(self, pin):
        """Return the last global buffer on the clock path to a clock pin, or None."""
        output = self.driver[pin][0]
        if output not in self.network_memo:
            buffers = [step[0] for step, _ in self.clock_path(pin)
                       if step[0] in self.cells and self.cells[step[0]].type in GLOBAL_BUFFERS]
            self.network_memo[output] = buffers[-1] if buffers else None
        return self.network_memo[output]

    def clock_source(self, output, trail):
        # Walk back through combinational cells; a branch that ends at a
        # register output is a gate enable, not a clock, so it is dropped
        if output in self.clock_memo:
            return self.clock_memo[output]
        if output in trail:
            raise SdfError(f"clock tree loop through {pin_name(output)}")
        if output in self.launch_outputs:
            result = None
        elif output not in self.comb_into:
            result = None if output[0] in CONSTANT_CELLS else (output, 0.0, None)
        else:
            sources = {}
            for cell_input, cell_delay in self.comb_into[output]:
                if cell_input not in self.driver:
                    continue
                upstream, net_delay = self.driver[cell_input]
                found = self.clock_source(upstream, trail + [output])
                if found is not None:
                    root, arrival, _ = found
                    arrival += net_delay + cell_delay
                    if root not in sources or arrival < sources[root][1]:
                        sources[root] = (root, arrival, cell_input)
            if len(sources) > 1:
                names = ", ".join(pin_name(root) for root in sorted(sources))
                raise SdfError(f"clock at {pin_name(output)} has more than one source: {names}")
            result = next(iter(sources.values())) if sources else None
        self.clock_memo[output] = result
        return result

    def order(self):
        """Return every pin in topological order of the net and combinational arcs."""
        successors = {}
        for pin, sinks in self.fanout.items():
            successors.setdefault(pin, []).extend(sink for sink, _ in sinks)
        for pin, outputs in self.comb_from.items():
            successors.setdefault(pin, []).extend(output for output, _ in outputs)
        indegree = {}
        for pin, nexts in successors.items():
            indegree.setdefault(pin, 0)
            for following in nexts:
                indegree[following] = indegree.get(following, 0) + 1
        ready = [pin for pin, count in indegree.items() if count == 0]
        ordered = []
        while ready:
            pin = ready.pop()
            ordered.append(pin)
            for following in successors.get(pin, ()):
                indegree[following] -= 1
                if indegree[following] == 0:
                    ready.append(following)
        if len(ordered) != len(indegree):
            stuck = sorted(pin_name(pin) for pin, count in indegree.items() if count > 0)
            raise SdfError(f"combinational loop through {len(stuck)} pins, e.g. {', '.join(stuck[:4])}")
        return ordered


def pin_name(pin):
    return f"{pin[0]}/{pin[1]}"


def count_crossings(captures, reached):
    """Count capture endpoints that no clock of their own reaches."""
    crossing = unreached = 0
    pairs = {}
    for root, entries in captures.items():
        for data_pin, *_ in entries:
            sources = reached.get(data_pin, set())
            if not sources:
                unreached += 1
            elif root not in sources:
                crossing += 1
            for source in sources - {root}:
                pairs[(source, root)] = pairs.get((source, root), 0) + 1
    return crossing, unreached, pairs


def propagate(design, ordered, starts, latest=False):
    """Propagate the earliest (or with latest, the latest) arrival times from the launch outputs of one clock."""
    sign = -1.0 if latest else 1.0
    arrival = {}
    previous = {}
    for output, time in starts.items():
        arrival[output] = time
        previous[output] = None
    for pin in ordered:
        if pin not in arrival:
            continue
        time = arrival[pin]
        for sink, delay in design.fanout.get(pin, ()):
            if sink not in arrival or sign * (time + delay) < sign * arrival[sink]:
                arrival[sink] = time + delay
                previous[sink] = pin
        for output, delay in design.comb_from.get(pin, ()):
            if output in design.launch_outputs:
                continue
            if output not in arrival or sign * (time + delay) < sign * arrival[output]:
                arrival[output] = time + delay
                previous[output] = pin
    return arrival, previous


def clock_margin(launch_network, capture_network, skew, insertion):
    """Return the margin and its name for a path between two clock networks."""
    if launch_network and capture_network:
        return skew, "global clock skew"
    if capture_network:
        return insertion, "global clock insertion"
    return 0.0, None


def read_tiles(path):
    """Return the tile (x, y) of every placed cell of a nextpnr design file."""
    try:
        top = next(module for module in json.load(open(path))["modules"].values()
                   if module.get("attributes", {}).get("top"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise SdfError(f"{path}: no placed top module ({error})")
    tiles = {}
    for name, cell in top["cells"].items():
        match = re.match(r"X(\d+)/Y(\d+)/", cell.get("attributes", {}).get("NEXTPNR_BEL", ""))
        if match:
            tiles[name] = (int(match.group(1)), int(match.group(2)))
    if not tiles:
        raise SdfError(f"{path}: no placed cells")
    return tiles


def read_open_pins(path):
    """Return the (cell, port) pins that a nextpnr design file leaves unconnected."""
    try:
        top = next(module for module in json.load(open(path))["modules"].values()
                   if module.get("attributes", {}).get("top"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise SdfError(f"{path}: no placed top module ({error})")
    return frozenset((name, port) for name, cell in top["cells"].items()
                     for port, bits in cell.get("connections", {}).items() if not bits)


def read_taps(path):
    """Return a function that gives the tap tree of a tile and the tile's distance along it."""
    try:
        device = json.load(open(path))
        spans = []
        for name, tap in device["taps"].items():
            column = int(name[1:])
            spans.append((tap["lx0"], tap["rx1"], column))
        halves = sorted((spine["y"], quadrant["y0"], quadrant["y1"])
                        for spine, quadrant in ((spine, device["quadrants"][name[:2]])
                                                for name, spine in device["spines"].items()))
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise SdfError(f"{path}: no clock taps ({error})")
    if not spans or not halves:
        raise SdfError(f"{path}: no clock taps")

    def tree(x, y):
        column = next((tap for low, high, tap in spans if low <= x <= high), None)
        spine = next((row for row, low, high in halves if low <= y <= high), None)
        if column is None or spine is None:
            raise SdfError(f"{path}: tile X{x}/Y{y} is on no clock tap")
        return (column, spine), abs(x - column), abs(y - spine)
    return tree


def tile_skew(launch_tile, capture_tile, skew, tree):
    """Return the skew margin and its name between the tiles of two registers."""
    if launch_tile is None or capture_tile is None:
        return skew, "global clock skew"
    if launch_tile == capture_tile:
        return 0.0, "global clock skew, same tile"
    if tree is None:
        return skew, "global clock skew"
    launch_tree, launch_across, launch_along = tree(*launch_tile)
    capture_tree, capture_across, capture_along = tree(*capture_tile)
    if launch_tree == capture_tree:
        tiles = abs(launch_across - capture_across) + abs(launch_along - capture_along)
        term = TREE_BASE + TREE_PER_TILE * tiles
        if term < skew:
            return term, "global clock skew, one tap"
    return skew, "global clock skew"


def launches_within(design, data_pin, starts, limit):
    """Return (launch output, arrival) for every launch that reaches a pin before limit."""
    earliest = min(starts.values())
    found = []
    stack = [(data_pin, 0.0)]
    best = {}
    while stack:
        pin, behind = stack.pop()
        if earliest + behind >= limit or best.get(pin, float("inf")) <= behind:
            continue
        best[pin] = behind
        if pin in starts and starts[pin] + behind < limit:
            found.append((pin, starts[pin] + behind))
        if pin in design.driver:
            source, delay = design.driver[pin]
            stack.append((source, behind + delay))
        if pin not in design.launch_outputs:
            for cell_input, delay in design.comb_into.get(pin, ()):
                stack.append((cell_input, behind + delay))
    return found


def check(path, margin, skew, insertion, shown, tiles=None, tree=None, open_pins=frozenset()):
    print(f"hold: reading {path}")
    cells, nets = read_sdf(path)
    design = Design(cells, nets, open_pins)
    checks = sum(len(cell.checks) for cell in cells.values())
    print(f"hold: {design.open_note()}")
    print(f"hold: {len(cells)} cells, {len(nets)} net arcs, {len(design.launches)} clock-to-output arcs, "
          f"{checks} setup/hold checks")
    print(f"hold: global clock skew margin {skew:.3f} ns between two registers on the global network, "
          f"global clock insertion margin {insertion:.3f} ns where only the capture clock is on it, "
          f"hold margin {margin:.3f} ns on every path (skew and insertion assumed)")

    # Launch times per clock source and launch clock network
    starts = {}
    launch_info = {}
    for clock_pin, output, delay, edge in design.launches:
        root, clock_arrival = design.clock(clock_pin)
        group = (root, design.network(clock_pin))
        time = clock_arrival + delay
        per_group = starts.setdefault(group, {})
        if time < per_group.get(output, float("inf")):
            per_group[output] = time
            launch_info[(group, output)] = (clock_pin, clock_arrival, delay, edge)

    # Capture checks per clock source
    captures = {}
    for cell in cells.values():
        limits = {}
        for data, clock_port, edge, _, (_, hold) in cell.checks:
            key = ((cell.name, data), (cell.name, clock_port))
            previous_hold = limits.get(key, (edge, hold))[1]
            limits[key] = (edge, max(hold, previous_hold))
        for (data_pin, clock_pin), (edge, hold) in limits.items():
            root, clock_arrival = design.clock(clock_pin)
            captures.setdefault(root, []).append(
                (data_pin, clock_pin, clock_arrival, edge, hold, design.network(clock_pin)))

    roots = sorted(set(root for root, _ in starts) | set(captures))
    print(f"hold: {len(roots)} clock sources: " + ", ".join(pin_name(root) for root in roots))
    ordered = design.order()

    # Keep every launch network of each capture check
    entries = {}
    reached = {}
    for group in sorted(starts, key=lambda item: (item[0], item[1] or "")):
        root, launch_network = group
        arrival, previous = propagate(design, ordered, starts[group])
        for pin in arrival:
            reached.setdefault(pin, set()).add(root)
        for data_pin, clock_pin, clock_arrival, edge, hold, capture_network in captures.get(root, []):
            if data_pin not in arrival:
                continue
            clock_term, term_name = clock_margin(launch_network, capture_network, skew, insertion)
            slack = arrival[data_pin] - clock_arrival - hold - margin - clock_term
            entries.setdefault((data_pin, clock_pin), []).append(
                (slack, group, data_pin, clock_pin, clock_arrival, edge, hold, clock_term, term_name,
                 arrival, previous))

    # Registers in one tile or on the wires of one tap see less than the full skew. Take
    # the skew of each launch of a check, and keep the worst slack of them.
    def refine(entry):
        slack, group, data_pin, clock_pin, clock_arrival, edge, hold, clock_term, term_name, arrival, previous = entry
        if term_name != "global clock skew" or id(entry) in refined:
            return entry
        # A launch at least the skew after the earliest one cannot be worse than it
        capture_tile = tiles.get(data_pin[0])
        limit = arrival[data_pin] + skew + 1e-9
        slack = float("inf")
        for output, time in launches_within(design, data_pin, starts[group], limit):
            term, name = tile_skew(tiles.get(output[0]), capture_tile, skew, tree)
            if time - clock_arrival - hold - margin - term < slack:
                slack = time - clock_arrival - hold - margin - term
                clock_term, term_name = term, name
        if slack == float("inf"):
            raise SdfError(f"{pin_name(data_pin)}: no launch found for a hold path within the skew")
        result = (slack, group, data_pin, clock_pin, clock_arrival, edge, hold, clock_term, term_name,
                  arrival, previous)
        refined.add(id(result))
        return result

    # Take the tile skew on every failing check, then on the least slacks until no check
    # with the full skew can be below the worst one found, since the full skew is an upper bound
    refined = set()
    if tiles is not None:
        for key, group_entries in entries.items():
            if min(entry[0] for entry in group_entries) < 0:
                entries[key] = [refine(entry) for entry in group_entries]
        least = float("inf")
        for key in sorted(entries, key=lambda key: min(entry[0] for entry in entries[key])):
            if min(entry[0] for entry in entries[key]) >= least:
                break
            entries[key] = [refine(entry) for entry in entries[key]]
            least = min(least, min(entry[0] for entry in entries[key]))
    results = [min(group_entries, key=lambda entry: entry[0]) for group_entries in entries.values()]

    crossing, unreached, pairs = count_crossings(captures, reached)
    print(f"hold: {len(results)} flop-to-flop checks; {crossing} endpoints reached only from other clocks "
          f"(crossings, not checked here); {unreached} endpoints reached from no register")
    if not results:
        raise SdfError(f"{path}: no flop-to-flop path found")

    # Paths between clocks carry no margin, because every crossing of the design is
    # asynchronous and is bounded by the crossing checks instead
    for (source, root), count in sorted(pairs.items()):
        print(f"hold: crossing from {pin_name(source)} to {pin_name(root)} reaches {count} endpoints, not checked")

    # Margin applied, by kind of clock path
    kinds = {}
    for result in results:
        name = result[8] or "no clock margin"
        count, least = kinds.get(name, (0, float("inf")))
        kinds[name] = (count + 1, min(least, result[0] + result[7] + margin))
    for name, (count, least) in sorted(kinds.items()):
        print(f"hold: {name}: {count} checks, worst slack {least:.3f} before that margin and the hold margin")

    # Worst slack per clock
    print(f"hold: {'clock source':<48} {'endpoints':>9} {'worst slack':>12} {'without margin':>15}")
    worst_by_root = {}
    for result in results:
        slack, root = result[0], result[1][0]
        count, least = worst_by_root.get(root, (0, float("inf")))
        worst_by_root[root] = (count + 1, min(least, slack))
    for root in roots:
        if root in worst_by_root:
            count, least = worst_by_root[root]
            print(f"hold: {pin_name(root):<48} {count:>9} {least:>9.3f} ns {least + margin:>12.3f} ns")
        else:
            print(f"hold: {pin_name(root):<48} {0:>9} {'no paths':>12}")

    # Worst slack per capture cell type
    worst_by_type = {}
    for result in results:
        slack, celltype = result[0], cells[result[2][0]].type
        count, least = worst_by_type.get(celltype, (0, float("inf")))
        worst_by_type[celltype] = (count + 1, min(least, slack))
    print(f"hold: {'capture cell type':<48} {'endpoints':>9} {'worst slack':>12}")
    for celltype, (count, least) in sorted(worst_by_type.items()):
        print(f"hold: {celltype:<48} {count:>9} {least:>9.3f} ns")

    # Worst slack per launch cell type
    worst_by_launch = {}
    for result in results:
        slack, data_pin, previous = result[0], result[2], result[10]
        pin = data_pin
        while previous[pin] is not None:
            pin = previous[pin]
        celltype = cells[pin[0]].type
        count, least = worst_by_launch.get(celltype, (0, float("inf")))
        worst_by_launch[celltype] = (count + 1, min(least, slack))
    print(f"hold: {'launch cell type':<48} {'endpoints':>9} {'worst slack':>12}")
    for celltype, (count, least) in sorted(worst_by_launch.items()):
        print(f"hold: {celltype:<48} {count:>9} {least:>9.3f} ns")

    # Worst paths
    results.sort(key=lambda result: result[0])
    for (slack, group, data_pin, clock_pin, clock_arrival, edge, hold, clock_term, term_name,
         arrival, previous) in results[:shown]:
        print(f"hold: path to {pin_name(data_pin)}, slack {slack:.3f} ns")
        trail = [data_pin]
        while previous[trail[-1]] is not None:
            trail.append(previous[trail[-1]])
        trail.reverse()
        launch_clock, launch_arrival, clock_to_out, launch_edge = launch_info[(group, trail[0])]
        print(f"hold:   launch clock ({launch_edge})")
        for pin, time in design.clock_path(launch_clock):
            print(f"hold:   {time:8.3f}  {pin_name(pin)}")
        print(f"hold:   data, clock to output {clock_to_out:.3f}")
        for pin in trail:
            print(f"hold:   {arrival[pin]:8.3f}  {pin_name(pin)}")
        print(f"hold:   capture clock ({edge})")
        for pin, time in design.clock_path(clock_pin):
            print(f"hold:   {time:8.3f}  {pin_name(pin)}")
        print(f"hold:   {hold:8.3f}  hold limit")
        if term_name == "global clock skew, same tile":
            print(f"hold:   {0.0:8.3f}  no global clock skew, launch and capture in one tile")
        elif term_name == "global clock skew, one tap":
            print(f"hold:   {clock_term:8.3f}  global clock skew within one tap, assumed")
        elif term_name:
            print(f"hold:   {clock_term:8.3f}  {term_name}, assumed")
        if margin:
            print(f"hold:   {margin:8.3f}  hold margin")
        if launch_edge != edge:
            print("hold:   opposite edges, checked as the same edge, which is pessimistic by half a period")

    # List every check below the hold margin with its launch and clock term
    below = [result for result in results if result[0] < 0]
    for (slack, group, data_pin, clock_pin, clock_arrival, edge, hold, clock_term, term_name,
         arrival, previous) in below[:BELOW_LISTED]:
        pin = data_pin
        while previous[pin] is not None:
            pin = previous[pin]
        print(f"hold: below margin: {pin_name(data_pin)} slack {slack:.3f} ns, {slack + margin:.3f} ns "
              f"without the margin, from {pin_name(pin)}, {term_name or 'no clock margin'} {clock_term:.3f} ns")
    if len(below) > BELOW_LISTED:
        print(f"hold: below margin: {len(below) - BELOW_LISTED} more checks not listed")

    least = results[0][0]
    failing = len(below)
    verdict = "FAIL" if failing else "PASS"
    print(f"hold: {verdict} {path}: worst slack {least:.3f} ns, {failing} failing checks, "
          f"worst slack without the {margin:.3f} ns margin {least + margin:.3f} ns, "
          f"global clock skew margin {skew:.3f} ns")
    return failing == 0


def main():
    parser = argparse.ArgumentParser(description="Check hold on the SDF that nextpnr writes after routing.")
    parser.add_argument("sdf", nargs="+", help="SDF file written by nextpnr --sdf")
    parser.add_argument("--paths", type=int, default=5, help="worst paths to print per file")
    parser.add_argument("--margin", type=float, default=HOLD_MARGIN,
                        help=f"hold margin in ns on every path, at least the default {HOLD_MARGIN}")
    parser.add_argument("--skew", type=float, default=GLOBAL_SKEW,
                        help="skew of the global clock network in ns, taken from paths between two registers "
                             f"on it (default {GLOBAL_SKEW}, assumed)")
    parser.add_argument("--insertion", type=float, default=GLOBAL_INSERTION,
                        help="insertion delay of the global clock network in ns, taken from paths whose "
                             f"capture clock alone is on it (default {GLOBAL_INSERTION}, assumed)")
    parser.add_argument("--placement", help="placed design written by nextpnr --write; the skew is then left "
                                            "out between two registers of one tile and reduced within one tap")
    parser.add_argument("--globals", default=GLOBALS,
                        help="clock taps of the device from the Trellis database, read with --placement")
    parser.add_argument("--no-taps", action="store_true",
                        help="with --placement, take the full skew between any two tiles (planted tests)")
    args = parser.parse_args()
    for name in ("margin", "skew", "insertion"):
        if getattr(args, name) < 0:
            parser.error(f"--{name} must not be negative")
    if args.margin < HOLD_MARGIN:
        parser.error(f"--margin must be at least the hold margin of {HOLD_MARGIN} ns")
    sys.setrecursionlimit(100000)

    passed = True
    tiles = tree = None
    open_pins = frozenset()
    if args.placement:
        try:
            tiles = read_tiles(args.placement)
            open_pins = read_open_pins(args.placement)
            if args.no_taps:
                print(f"hold: {len(tiles)} placed cells from {args.placement}, full skew between any two tiles, "
                      "none within one tile")
            else:
                tree = read_taps(args.globals)
                print(f"hold: {len(tiles)} placed cells from {args.placement}, clock taps from {args.globals}")
                print(f"hold: skew within one tap {TREE_BASE:.3f} ns + {TREE_PER_TILE:.3f} ns per tile "
                      f"(assumed), none within one tile")
        except SdfError as error:
            print(f"hold: ERROR {error}")
            return 1
    for path in args.sdf:
        try:
            passed = check(path, args.margin, args.skew, args.insertion, args.paths, tiles, tree,
                           open_pins) and passed
        except SdfError as error:
            print(f"hold: ERROR {error}")
            passed = False
    print(f"hold: {'all files pass' if passed else 'FAILED'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
