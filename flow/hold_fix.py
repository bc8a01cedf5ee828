# Hold repair after routing
#
# Run by nextpnr-ecp5 with --post-route. A register that feeds a register just across
# a tap boundary over a direct route cannot meet the global clock skew of the hold
# check. Each such arc whose routed minimum delay is below REQUIRED_NS is ripped up
# from its branch point and routed again over a detour of REQUIRED_NS to LONGEST_NS.
# Free routes between neighbouring tiles come either under 0.45 ns or above about
# 0.8 ns, with little between, so the window reaches 1.5 ns. The bound is a minimum
# delay, and flow/setup_check.py checks setup on the repaired SDF.
import heapq
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_check import GLOBAL_SKEW, GLOBALS, HOLD_MARGIN, read_taps, tile_skew  # noqa: E402

# Across tap trees the full skew is needed. Clock to output exceeds the hold limit by
# HOLD_SLOP_NS or more, so 0.45 ns of routing also covers the hold margin.
REQUIRED_NS = 0.45
LONGEST_NS = 1.50
FALLBACK_NS = 0.06
HOLD_SLOP_NS = 0.09
SEARCH_LIMIT = 20000

# When no free detour exists, a detour may take up to MOVED_WIRES wires of other nets,
# whose users are then routed again no earlier than before and at most MOVED_EXTRA_NS
# later, each taking at most one wire in turn, down to MOVED_DEPTH nets deep. The
# setup check on the repaired SDF covers the extra delay.
MOVED_DEPTH = 3
MOVED_WIRES = 2
MOVED_USERS = 4
MOVED_EXTRA_NS = 0.30
MOVED_TRIES = 12
CAPTURE_TYPES = ("TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3")

# A capture register that still has no detour is placed on one of the nearest
# RELOCATE_TRIES free flip-flop sites within RELOCATE_RADIUS tiles
RELOCATE_RADIUS = 2
RELOCATE_TRIES = 24


REPORT = open(os.environ["HOLD_FIX_LOG"], "w") if os.environ.get("HOLD_FIX_LOG") else sys.stdout


def report(line):
    print(f"hold_fix: {line}", file=REPORT, flush=True)


def tile(bel):
    match = re.match(r"X(\d+)/Y(\d+)/", bel or "")
    return (int(match.group(1)), int(match.group(2))) if match else None


def items(container):
    for key in container:
        if hasattr(key, "first"):
            yield key.first, key.second
        else:
            yield key, container[key]


def delay(pip):
    return ctx.getDelayNS(ctx.getPipDelay(pip).minDelay())


def trace(net, wire):
    """Return the wires from a sink wire back to the source, sink first."""
    wires = [wire]
    while True:
        pip = net.wires[wire].pip
        if pip is None:
            return wires
        wire = ctx.getPipSrcWire(pip)
        wires.append(wire)


def arrival(net, wires):
    """Return the minimum delay from the source to each wire of a traced path."""
    times = {wires[-1]: 0.0}
    for index in range(len(wires) - 2, -1, -1):
        times[wires[index]] = times[wires[index + 1]] + delay(net.wires[wires[index]].pip)
    return times


def search(start, step, across, target):
    """Return the least delay and the pip into each free wire reached from start."""
    best = {start: 0.0}
    through = {start: None}
    queue = [(0.0, start)]
    while queue and len(best) < SEARCH_LIMIT:
        time, wire = heapq.heappop(queue)
        if time > best.get(wire, float("inf")) or time > target:
            continue
        for pip in step(wire):
            following = across(pip)
            if not ctx.checkPipAvail(pip) or not ctx.checkWireAvail(following):
                continue
            reach = time + delay(pip)
            if reach < best.get(following, float("inf")):
                best[following] = reach
                through[following] = pip
                heapq.heappush(queue, (reach, following))
    return best, through


def detour(branch, sink, low, high):
    """Return the pips of a free route from branch to sink with a delay in [low, high]."""
    forward, forward_pips = search(branch, ctx.getPipsDownhill, ctx.getPipDstWire, high)
    backward, backward_pips = search(sink, ctx.getPipsUphill, ctx.getPipSrcWire, high)
    candidates = sorted((forward[wire] + backward[wire], wire) for wire in forward
                        if wire in backward and low <= forward[wire] + backward[wire] <= high)
    for total, middle in candidates:
        head, wire = [], middle
        while forward_pips[wire] is not None:
            head.append(forward_pips[wire])
            wire = ctx.getPipSrcWire(forward_pips[wire])
        head.reverse()
        tail, wire = [], middle
        while backward_pips[wire] is not None:
            tail.append(backward_pips[wire])
            wire = ctx.getPipDstWire(backward_pips[wire])
        used = [ctx.getPipDstWire(pip) for pip in head + tail]
        if len(set(used)) == len(used) and branch not in used:
            return total, head + tail
    if os.environ.get("HOLD_FIX_DEBUG"):
        joined = sorted(forward[wire] + backward[wire] for wire in forward if wire in backward)
        report(f"debug {branch} -> {sink}: forward {len(forward)}, backward {len(backward)}, "
              f"joined {len(joined)}, totals {joined[:3]} .. {joined[-3:]}, window {low:.3f} {high:.3f}")
    return None, None


def user_paths(net):
    """Return the traced wires of every routed user of a net, keyed by cell and port."""
    # The user vector of the bindings takes a plain loop only
    users = []
    for user in net.users:
        users.append(user)
    paths = {}
    for user in users:
        wire = ctx.getBelPinWire(user.cell.bel, user.port)
        if wire in net.wires:
            paths[(user.cell.name, user.port)] = (user, trace(net, wire))
    return paths


def direct(user):
    return user.cell.type in CAPTURE_TYPES and user.port not in CLOCK_PORTS


def port_nets(cell):
    return {port: info.net for port, info in items(cell.ports) if info.net is not None}


CLOCK_ROOTS = {}


def clock_root(net):
    """Return the name of the net that a clock net comes from through global buffers and
    LUTs, as the hold check traces a clock to its source."""
    name = net.name
    if name not in CLOCK_ROOTS:
        CLOCK_ROOTS[name] = name
        driver = net.driver.cell
        if driver is not None and driver.type in ("DCCA", "TRELLIS_COMB"):
            inputs = port_nets(driver)
            sources = [inputs[port] for port in ("CLKI", "A", "B", "C", "D") if port in inputs]

            # Leave out enables from registers and constants, as the hold check does
            roots = {clock_root(source) for source in sources
                     if source.driver.cell is not None and source.driver.cell.type != "TRELLIS_FF"
                     and source.driver.cell.name not in ("$PACKER_GND", "$PACKER_VCC")}
            if len(roots) == 1:
                CLOCK_ROOTS[name] = roots.pop()
    return CLOCK_ROOTS[name]


def capture_clocks(user):
    """Return the clock roots that can capture a user input, or an empty set when unknown."""
    # Take both clocks of a block RAM, because in the 36-bit mode the DIB inputs are
    # written on CLKA, and the check times them so
    nets = port_nets(user.cell)
    if user.cell.type == "TRELLIS_FF":
        ports = ["CLK"]
    elif user.cell.type == "DP16KD":
        ports = ["CLKA", "CLKB"]
    elif user.cell.type == "MULT18X18D":
        ports = ["CLK0", "CLK1", "CLK2", "CLK3"]
    else:
        ports = []
    return {clock_root(nets[port]) for port in ports if port in nets}


def crossing(launch_clock, user):
    """Tell whether an arc runs between two clocks, which the hold check does not time.
    A capture whose clock is unknown (LUT RAM) is taken as the launch clock's."""
    clocks = capture_clocks(user)
    return launch_clock is not None and bool(clocks) and launch_clock not in clocks


def repair_arc(net, paths, keys, required):
    """Detour the wire above a group of users until they arrive required ns late."""
    wires = paths[keys[0]][1]
    times = arrival(net, wires)
    for low_end in (required, times[wires[0]] + FALLBACK_NS):
        result = detour_above(net, paths, keys, wires, times, low_end)
        if result[1] is not None:
            return result
    return result


def detour_above(net, paths, keys, wires, times, required):
    below = {}
    for key, (user, traced) in paths.items():
        for wire in traced:
            below.setdefault(wire, []).append(key)

    # Delay the sink wire, or a wire higher up whose users all take the delay safely
    for index in range(len(wires) - 1):
        target = wires[index]
        under = below[target]
        if not all(direct(paths[key][0]) for key in under):
            break
        reach = {key: arrival(net, paths[key][1])[paths[key][1][0]] - times[target] for key in under}
        cut = next((step for step in range(index, len(wires)) if len(below[wires[step]]) > len(under)),
                   len(wires) - 1)
        removed = [net.wires[wire].pip for wire in wires[index:cut]]
        for wire in wires[index:cut]:
            ctx.unbindWire(wire)

        # Leave the kept route from the branch point or any wire before it
        low = required - (times[wires[0]] - times[target])
        high = LONGEST_NS - max(reach.values())
        for branch in wires[cut:]:
            lead = times[branch]
            total, pips = detour(branch, target, low - lead, high - lead)
            if pips is not None:
                for pip in pips:
                    ctx.bindPip(pip, net, STRENGTH_STRONG)
                return (times[wires[0]], lead + total + (times[wires[0]] - times[target]),
                        lead + total + max(reach.values()), len(under))
        for pip in reversed(removed):
            ctx.bindPip(pip, net, STRENGTH_STRONG)
    return times[wires[0]], None, None, 0


def movable(wire, active):
    """Return the net on a wire if the router placed it there and it may be moved."""
    other = ctx.getBoundWireNet(wire)
    if other is None or other.name in active or other.name.startswith("$glbnet$"):
        return None
    if other.driver.cell is None or other.driver.cell.type in ("DCCA", "DCSC"):
        return None
    if other.wires[wire].pip is None or other.wires[wire].strength != STRENGTH_WEAK:
        return None
    return other


def subtree(net, wire):
    """Return the routed users of a net below a wire, and the wires that serve only them."""
    users, wires = [], set()
    for key, (user, traced) in user_paths(net).items():
        if wire in traced:
            users.append((key, traced[0], arrival(net, traced)[traced[0]]))
            wires.update(traced[:traced.index(wire) + 1])
    return users, wires


def rewind(journal, mark):
    while len(journal) > mark:
        entry = journal.pop()
        if entry[0] == "bound":
            ctx.unbindPip(entry[1])
        elif entry[0] == "sourced":
            ctx.unbindWire(entry[1])
        elif entry[0] == "source":
            ctx.bindWire(entry[1], entry[2], entry[3])
        elif entry[0] == "placed":
            _, cell, old_bel, strength = entry
            ctx.unbindBel(cell.bel)
            ctx.bindBel(old_bel, cell, strength)
        else:
            ctx.bindPip(entry[1], entry[2], entry[3])


def joins(net, sink, low, high, active, limit):
    """Search uphill from a sink for routes onto the tree of its net within [low, high] ns
    that take exactly limit wires of other nets."""
    best = {(sink, 0): 0.0}
    through = {(sink, 0): None}
    queue = [(0.0, 0, sink)]
    found = []
    lead = {}
    while queue and len(best) < SEARCH_LIMIT:
        time, taken, wire = heapq.heappop(queue)
        if time > best.get((wire, taken), float("inf")) or time > high:
            continue
        for pip in ctx.getPipsUphill(wire):
            following = ctx.getPipSrcWire(pip)
            reach = time + delay(pip)
            if following in net.wires:
                if following not in lead:
                    lead[following] = arrival(net, trace(net, following))[following]
                if taken == limit and ctx.checkPipAvail(pip) and low <= lead[following] + reach <= high:
                    found.append((lead[following] + reach, pip, (wire, taken)))
                continue
            if ctx.checkWireAvail(following):
                count = taken
            elif taken < limit and movable(following, active) is not None:
                count = taken + 1
            else:
                continue
            if not ctx.checkPipAvail(pip):
                holder = ctx.getBoundPipNet(pip)
                if holder is None or taken == 0 or holder.wires[wire].pip != pip:
                    continue
            if reach < best.get((following, count), float("inf")):
                best[(following, count)] = reach
                through[(following, count)] = (pip, (wire, taken))
                heapq.heappush(queue, (reach, count, following))
    routes = []
    for total, pip, state in sorted(found, key=lambda entry: entry[0]):
        pips = [pip]
        while through[state] is not None:
            pip, state = through[state]
            pips.append(pip)
        routes.append((total, pips))
    return routes


def connect(net, sink, low, high, depth, active, journal, lines):
    """Route a freed sink back onto its net, moving other nets up to depth levels deep."""
    widest = 0 if depth == 0 else MOVED_WIRES if depth == MOVED_DEPTH else 1
    for limit in range(widest + 1):
        seen = set()
        for total, pips in joins(net, sink, low, high, active, limit):
            used = [ctx.getPipDstWire(pip) for pip in pips]
            if len(set(used)) != len(used):
                continue
            taken = frozenset(wire for wire in used if not ctx.checkWireAvail(wire))
            if taken in seen:
                continue
            seen.add(taken)
            if len(seen) > MOVED_TRIES:
                break
            mark, written = len(journal), len(lines)

            # Free each taken wire with everything its net routes below it
            victims = []
            for wire in taken:
                other = ctx.getBoundWireNet(wire)
                if other is None:
                    continue
                users, freed = subtree(other, wire)
                if not users or len(users) > MOVED_USERS:
                    break
                for wire in freed:
                    journal.append(("freed", other.wires[wire].pip, other, other.wires[wire].strength))
                    ctx.unbindWire(wire)
                victims.append((other, users))
            else:
                if all(ctx.checkPipAvail(pip) and ctx.checkWireAvail(ctx.getPipDstWire(pip)) for pip in pips):
                    for pip in pips:
                        ctx.bindPip(pip, net, STRENGTH_STRONG)
                        journal.append(("bound", pip))

                    # Route the moved users again, never earlier and at most MOVED_EXTRA_NS later
                    done = True
                    for other, users in victims:
                        for key, user_sink, before in users:
                            if user_sink in other.wires:
                                continue
                            after = connect(other, user_sink, before, before + MOVED_EXTRA_NS, depth - 1,
                                            active | {other.name}, journal, lines)
                            if after is None:
                                done = False
                                break
                            lines.append(f"moved {other.name} -> {key[0]}/{key[1]}: "
                                         f"{before:.3f} ns -> {after:.3f} ns")
                        if not done:
                            break
                    if done:
                        return total
            rewind(journal, mark)
            del lines[written:]
    return None


def rip_up_arc(net, paths, keys, low):
    """Detour a sink wire through wires of other nets, and route those nets again."""
    wires = paths[keys[0]][1]
    times = arrival(net, wires)
    cut = next((step for step, wire in enumerate(wires)
                if sum(wire in traced for user, traced in paths.values()) > len(keys)),
               len(wires) - 1)
    journal, lines = [], []
    for wire in wires[:cut]:
        journal.append(("freed", net.wires[wire].pip, net, net.wires[wire].strength))
        ctx.unbindWire(wire)
    after = connect(net, wires[0], low, LONGEST_NS, MOVED_DEPTH, {net.name}, journal, lines)
    if after is None:
        rewind(journal, 0)
        return None
    for line in lines:
        report(line)
    return times[wires[0]], after, len(lines)


def release(net, key, journal):
    """Free the wires of a net that serve one user alone, from its sink upwards."""
    paths = user_paths(net)
    if key not in paths:
        return
    shared = set()
    for other, (user, traced) in paths.items():
        if other != key:
            shared.update(traced)
    for wire in paths[key][1]:
        if wire in shared or net.wires[wire].pip is None:
            break
        journal.append(("freed", net.wires[wire].pip, net, net.wires[wire].strength))
        ctx.unbindWire(wire)


FLOP_BELS = {}


def flop_sites(centre):
    """Return the free flip-flop bels within RELOCATE_RADIUS tiles, nearest first."""
    if not FLOP_BELS:
        for bel in ctx.getBels():
            if ctx.getBelType(bel) == "TRELLIS_FF":
                FLOP_BELS.setdefault(tile(bel), []).append(bel)
    sites = []
    for dx in range(-RELOCATE_RADIUS, RELOCATE_RADIUS + 1):
        for dy in range(-RELOCATE_RADIUS, RELOCATE_RADIUS + 1):
            for bel in FLOP_BELS.get((centre[0] + dx, centre[1] + dy), []):
                if ctx.checkBelAvail(bel):
                    sites.append((abs(dx) + abs(dy), bel))
    return [bel for _, bel in sorted(sites)[:RELOCATE_TRIES]]


def relocate(net, keys, launch, need):
    """Place a capture register on another free flip-flop site and route its nets again.
    Return the move, or the reason why the register stays."""
    # Move only a register fed on M, without CE or LSR nets and with direct captures
    # alone on its output, because every arc that it touches then has a hold need
    if os.environ.get("HOLD_FIX_MOVE") == "0":
        return "register moves are off (HOLD_FIX_MOVE=0)"
    if len(keys) != 1 or keys[0][1] != "M":
        return "the sink is not the M input of one register"
    cell = ctx.cells[keys[0][0]]
    ports = port_nets(cell)
    if cell.type != "TRELLIS_FF" or set(ports) - {"M", "CLK", "Q"} or "Q" not in ports:
        extra = ", ".join(sorted(set(ports) - {"M", "CLK", "Q"})) or "no output"
        return f"the register cannot move, it has {extra}"
    output = ports["Q"]
    clock = ports.get("CLK")
    own_clock = clock_root(clock) if clock is not None else None
    outputs = list(user_paths(output).items())
    if len(outputs) != len(list(output.users)) or not all(direct(user) for key, (user, wires) in outputs):
        return "the register cannot move, its output feeds logic"

    def output_need(place, user):
        return 0.0 if crossing(own_clock, user) else max(need(place, tile(user.cell.bel)), 0.0)

    sink = ctx.getBelPinWire(cell.bel, "M")
    before = arrival(net, trace(net, sink))[sink]
    old_bel, strength = cell.bel, cell.belStrength
    for bel in flop_sites(tile(old_bel)):
        journal, lines = [], []

        # Free the register's routes and place it on the new site
        release(net, keys[0], journal)
        if clock is not None:
            release(clock, (cell.name, "CLK"), journal)
        for wire, bound in list(items(output.wires)):
            journal.append(("freed", bound.pip, output, bound.strength) if bound.pip is not None
                           else ("source", wire, output, bound.strength))
        ctx.ripupNet(output.name)
        ctx.unbindBel(old_bel)
        ctx.bindBel(bel, cell, strength)
        journal.append(("placed", cell, old_bel, strength))
        if not ctx.isBelLocationValid(bel, False):
            rewind(journal, 0)
            continue
        source = ctx.getBelPinWire(bel, "Q")
        ctx.bindWire(source, output, STRENGTH_STRONG)
        journal.append(("sourced", source))

        # Route clock, data and every user of the output, each data arc to its own need
        place = tile(bel)
        routed = True
        if clock is not None:
            wire = ctx.getBelPinWire(bel, "CLK")
            routed = wire in clock.wires or connect(
                clock, wire, 0.0, LONGEST_NS, 0, {clock.name}, journal, lines) is not None
        after = connect(net, ctx.getBelPinWire(bel, "M"), max(need(launch, place), 0.0), LONGEST_NS,
                        MOVED_DEPTH, {net.name}, journal, lines) if routed else None
        routed = after is not None
        for key, (user, wires) in outputs:
            if not routed:
                break
            wire = ctx.getBelPinWire(user.cell.bel, user.port)
            if wire not in output.wires:
                routed = connect(output, wire, output_need(place, user), LONGEST_NS,
                                 MOVED_DEPTH, {output.name}, journal, lines) is not None
        if routed:
            # Write the new site into the placement that --write saves, because nextpnr
            # exports its attributes before this script runs
            cell.setAttr("NEXTPNR_BEL", bel)
            for line in lines:
                report(line)
            return before, after, old_bel, bel, len(outputs)
        rewind(journal, 0)
    return f"the register cannot move, none of {len(flop_sites(tile(old_bel)))} free sites within " \
           f"{RELOCATE_RADIUS} tiles is legal and routable"


def check_sources():
    """Stop on a net whose routes do not start at its driver, as in a placement that was
    written after a register was moved, since the routes saved with it are the router's."""
    for name, net in items(ctx.nets):
        driver = net.driver
        if driver.cell is None or driver.cell.type != "TRELLIS_FF" or not net.wires:
            continue
        source = ctx.getBelPinWire(driver.cell.bel, driver.port)
        if source and source not in net.wires:
            raise RuntimeError(f"hold_fix: routes of {name} do not start at {driver.cell.name}/{driver.port}; "
                               "a placement written after a register was moved cannot be repaired again")


def snapshot(path):
    """Write every cell's type, parameters and connections and every net's driver and
    users, in the form that flow/netlist_compare.py reads from a --write file."""
    cells, nets = {}, {}
    for name, cell in items(ctx.cells):
        cells[name] = {"type": cell.type,
                       "parameters": {key: str(value) for key, value in items(cell.params)},
                       "connections": {port: net.name for port, net in port_nets(cell).items()}}
    for name, net in items(ctx.nets):
        users = []
        for user in net.users:
            users.append(f"{user.cell.name}/{user.port}")
        driver = net.driver
        nets[name] = {"driver": f"{driver.cell.name}/{driver.port}" if driver.cell is not None else None,
                      "users": sorted(users)}
    with open(path, "w") as handle:
        json.dump({"cells": cells, "nets": nets}, handle, sort_keys=True)
    report(f"netlist before the repair written to {path}: {len(cells)} cells, {len(nets)} nets")


def repair():
    # A snapshot that fails is reported and left out, so that the comparison after the
    # run fails on the missing file while the repair still runs
    if os.environ.get("HOLD_FIX_NETLIST"):
        try:
            snapshot(os.environ["HOLD_FIX_NETLIST"])
        except Exception as error:
            report(f"ERROR netlist snapshot not written: {error!r}")
            if os.path.exists(os.environ["HOLD_FIX_NETLIST"]):
                os.remove(os.environ["HOLD_FIX_NETLIST"])
    check_sources()
    tree = read_taps(os.environ.get("HOLD_FIX_GLOBALS", GLOBALS))

    # The planted hold test repairs arcs within one tap as well
    every_tree = os.environ.get("HOLD_FIX_EVERY_TREE") == "1"

    # Within one tap tree the check takes less skew, and clock to output exceeds the
    # hold limit by at least HOLD_SLOP_NS on both grades
    def need(launch, capture):
        if every_tree or tree(*launch)[0] != tree(*capture)[0]:
            return REQUIRED_NS
        return tile_skew(launch, capture, GLOBAL_SKEW, tree)[0] + HOLD_MARGIN - HOLD_SLOP_NS

    arcs = detoured = moves = crossings = 0
    longest = 0.0
    failed, partial = [], []
    for name, net in list(items(ctx.nets)):
        driver = net.driver
        if driver.cell is None or driver.cell.type != "TRELLIS_FF" or driver.port != "Q":
            continue
        launch = tile(driver.cell.bel)
        launch_net = port_nets(driver.cell).get("CLK")
        launch_clock = clock_root(launch_net) if launch_net is not None else None
        tried, logged = set(), set()
        while True:
            paths = user_paths(net)

            # Users in one slice can share their sink wire (LSR, CE), so take them together
            groups = {}
            for key, (user, wires) in paths.items():
                capture = tile(user.cell.bel)
                if not direct(user) or launch is None or capture is None:
                    continue
                groups.setdefault(wires[0], []).append((key, need(launch, capture), user))
            pending = []
            for sink, members in groups.items():
                if sink in tried:
                    continue

                # Leave arcs between clocks as routed, because the hold check does not time them
                timed = [(key, level) for key, level, user in members if not crossing(launch_clock, user)]
                short = arrival(net, paths[members[0][0]][1])[sink]
                if (len(timed) < len(members) and sink not in logged
                        and short < max(level for key, level, user in members)):
                    logged.add(sink)
                    crossings += len(members) - len(timed)
                    for key, level, user in members:
                        if crossing(launch_clock, user):
                            report(f"between clocks, left as routed: {name} -> {key[0]}/{key[1]}: {short:.3f} ns, "
                                   f"launch clock {launch_clock}, capture clock "
                                   f"{', '.join(sorted(capture_clocks(user)))}")
                if not timed:
                    tried.add(sink)
                    continue
                required = max(level for key, level in timed)
                keys = [key for key, level in timed]
                if required > 0 and short < required:
                    pending.append((sink, keys, required))
                else:
                    tried.add(sink)
            if not pending:
                break
            sink, keys, required = pending[0]
            tried.add(sink)
            arcs += len(keys)
            label = f"{name} -> " + ", ".join(f"{cell}/{port}" for cell, port in keys)
            before, after, latest, moved = repair_arc(net, paths, keys, required)
            if after is None:
                ripped = rip_up_arc(net, paths, keys, required) or \
                    rip_up_arc(net, paths, keys, before + FALLBACK_NS)
                if ripped is None:
                    moved = relocate(net, keys, launch, need)
                    if isinstance(moved, str):
                        failed.append(f"{label}: {before:.3f} ns of routing against {required:.3f} ns needed "
                                      f"(short by {required - before:.3f} ns); no free detour, no route over "
                                      f"{MOVED_WIRES} wires of other nets, and {moved}; route kept")
                        continue
                    before, after, old_bel, bel, users = moved
                    moves += 1
                    longest = max(longest, after)
                    report(f"{label}: {before:.3f} ns -> {after:.3f} ns, register moved from {old_bel} "
                           f"to {bel}, {users} users of its output routed again")
                    continue
                before, after, moved = ripped
                detoured += len(keys)
                longest = max(longest, after)
                report(f"{label}: {before:.3f} ns -> {after:.3f} ns"
                       + (f", {moved} users of other nets moved" if moved else ", second search"))
            else:
                detoured += len(keys)
                longest = max(longest, latest)
                report(f"{label}: {before:.3f} ns -> {after:.3f} ns"
                       + (f", {moved} users delayed together" if moved > len(keys) else ""))

            # A detour from the fallback window can stay below the need
            if after < required - 0.0005:
                partial.append(f"{label}: {after:.3f} ns of routing against {required:.3f} ns needed (short by "
                               f"{required - after:.3f} ns); no detour within the window, a longer one taken")
    report(f"{arcs} direct arcs below their skew and {HOLD_MARGIN:.3f} ns hold margin, {detoured} detoured "
           f"({len(partial)} still below their need), {moves} registers moved, {len(failed)} not repaired, "
           f"longest detour {longest:.3f} ns; {crossings} arcs between clocks left as routed")
    for line in partial:
        report(f"below need: {line}")
    for line in failed:
        report(f"not rerouted: {line}")


repair()
