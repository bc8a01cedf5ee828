# Hold repair after routing
#
# Run by nextpnr-ecp5 with --post-route. The hold check takes the full global clock
# skew between registers on different tap trees, and a register that feeds a register
# just across a tap boundary over a direct route cannot meet it. Each such arc whose
# routed minimum delay is below REQUIRED_NS is ripped up from its branch point and
# routed again over a detour of REQUIRED_NS to LONGEST_NS. Only arcs from a slice
# register straight into a register, RAM or multiplier input are changed, so the
# detour adds at most LONGEST_NS to paths that have no logic, far from any setup limit.
import heapq
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_check import GLOBALS, read_taps  # noqa: E402

REQUIRED_NS = 0.45
LONGEST_NS = 0.80
SEARCH_LIMIT = 20000
CAPTURE_TYPES = ("TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D")
CLOCK_PORTS = ("CLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3")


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


def repair():
    tree = read_taps(os.environ.get("HOLD_FIX_GLOBALS", GLOBALS))

    # The planted hold test repairs arcs within one tap as well
    every_tree = os.environ.get("HOLD_FIX_EVERY_TREE") == "1"
    arcs = fixed = 0
    failed = []
    for name, net in list(items(ctx.nets)):
        driver = net.driver
        if driver.cell is None or driver.cell.type != "TRELLIS_FF" or driver.port != "Q":
            continue
        launch = tile(driver.cell.bel)
        # The user vector of the bindings takes a plain loop only
        users = []
        for user in net.users:
            users.append(user)
        paths = {}
        for user in users:
            wire = ctx.getBelPinWire(user.cell.bel, user.port)
            if wire in net.wires:
                paths[(user.cell.name, user.port)] = trace(net, wire)
        shared = {}
        for wires in paths.values():
            for wire in wires:
                shared[wire] = shared.get(wire, 0) + 1
        for user in users:
            capture = tile(user.cell.bel)
            key = (user.cell.name, user.port)
            if (user.cell.type not in CAPTURE_TYPES or user.port in CLOCK_PORTS or key not in paths
                    or launch is None or capture is None
                    or (tree(*launch)[0] == tree(*capture)[0] and not every_tree)):
                continue
            wires = paths[key]
            times = arrival(net, wires)
            if times[wires[0]] >= REQUIRED_NS:
                continue
            arcs += 1
            label = f"{name} -> {user.cell.name}/{user.port}"
            cut = next((index for index, wire in enumerate(wires) if shared[wire] > 1), len(wires) - 1)
            if cut == 0:
                failed.append(f"{label}: sink wire shared with another user")
                continue
            removed = [net.wires[wire].pip for wire in wires[:cut]]
            for wire in wires[:cut]:
                ctx.unbindWire(wire)

            # Leave the kept route from the branch point or any wire before it
            for branch in wires[cut:]:
                lead = times[branch]
                total, pips = detour(branch, wires[0], REQUIRED_NS - lead, LONGEST_NS - lead)
                if pips is not None:
                    break
            if pips is None:
                failed.append(f"{label}: no free detour, route kept")
                for pip in reversed(removed):
                    ctx.bindPip(pip, net, STRENGTH_STRONG)
                continue
            for pip in pips:
                ctx.bindPip(pip, net, STRENGTH_STRONG)
            fixed += 1
            report(f"{label}: {times[wires[0]]:.3f} ns -> {lead + total:.3f} ns")
    report(f"{arcs} direct arcs across tap trees below {REQUIRED_NS:.2f} ns, {fixed} rerouted")
    for line in failed:
        report(f"not rerouted: {line}")


repair()
