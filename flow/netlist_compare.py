#!/usr/bin/env python3
# Connectivity check of the repaired design
import argparse
import json
import sys

SHOWN = 20


class NetlistError(Exception):
    pass


def read_written(path):
    """Return cells and nets of a design that nextpnr wrote with --write."""
    try:
        modules = json.load(open(path))["modules"]
        top = next(module for module in modules.values() if module.get("attributes", {}).get("top"))
        written_cells, netnames = top["cells"], top["netnames"]
    except (OSError, ValueError, KeyError, StopIteration) as error:
        raise NetlistError(f"{path}: no top module with cells and nets ({error})")

    # Name every net by its bit, which nextpnr gives each net alone
    names = {}
    for name, net in netnames.items():
        bits = net.get("bits", [])
        if len(bits) != 1 or isinstance(bits[0], str):
            raise NetlistError(f"{path}: net {name} has bits {bits}, one numbered bit expected")
        if bits[0] in names:
            raise NetlistError(f"{path}: nets {names[bits[0]]} and {name} share bit {bits[0]}")
        names[bits[0]] = name

    cells = {}
    nets = {name: {"driver": None, "users": []} for name in netnames}
    for name, cell in written_cells.items():
        connections = {}
        for port, bits in cell.get("connections", {}).items():
            if not bits:
                continue
            if len(bits) != 1 or bits[0] not in names:
                raise NetlistError(f"{path}: port {name}/{port} has bits {bits}, one named net expected")
            net = connections[port] = names[bits[0]]
            direction = cell.get("port_directions", {}).get(port)
            if direction == "output":
                if nets[net]["driver"] is not None:
                    raise NetlistError(f"{path}: net {net} has two drivers")
                nets[net]["driver"] = f"{name}/{port}"
            elif direction in ("input", "inout"):
                nets[net]["users"].append(f"{name}/{port}")
            else:
                raise NetlistError(f"{path}: port {name}/{port} has no direction")
        cells[name] = {"type": cell.get("type"), "parameters": cell.get("parameters", {}),
                       "connections": connections}
    for net in nets.values():
        net["users"].sort()
    return cells, nets


def read_snapshot(path):
    """Return cells and nets as flow/hold_fix.py wrote them before the repair."""
    try:
        data = json.load(open(path))
        return data["cells"], data["nets"]
    except (OSError, ValueError, KeyError) as error:
        raise NetlistError(f"{path}: no netlist snapshot ({error})")


def differences(before, after):
    """Return one line for every difference of two (cells, nets) pairs."""
    lines = []
    for kind, old, new, fields in (("cell", before[0], after[0], ("type", "parameters", "connections")),
                                   ("net", before[1], after[1], ("driver", "users"))):
        for name in sorted(set(old) - set(new)):
            lines.append(f"{kind} {name} is missing after the repair")
        for name in sorted(set(new) - set(old)):
            lines.append(f"{kind} {name} is new after the repair")
        for name in sorted(set(old) & set(new)):
            for field in fields:
                if old[name].get(field) != new[name].get(field):
                    lines.append(f"{kind} {name} {field}: {describe(old[name].get(field), new[name].get(field))}")
    return lines


def describe(old, new):
    if isinstance(old, dict) and isinstance(new, dict):
        keys = sorted(key for key in set(old) | set(new) if old.get(key) != new.get(key))
        return "; ".join(f"{key} {old.get(key)!r} -> {new.get(key)!r}" for key in keys)
    return f"{old!r} -> {new!r}"


def main():
    parser = argparse.ArgumentParser(description="Compare the connectivity of the design that nextpnr wrote "
                                                 "after the hold repair with the one it had before.")
    parser.add_argument("before", help="snapshot written by flow/hold_fix.py (HOLD_FIX_NETLIST)")
    parser.add_argument("after", help="design written by nextpnr --write after the post-route scripts")
    args = parser.parse_args()
    try:
        before = read_snapshot(args.before)
        after = read_written(args.after)
    except NetlistError as error:
        print(f"netlist: ERROR {error}")
        return 1
    if not before[0] or not after[0]:
        print("netlist: ERROR a design without cells")
        return 1
    print(f"netlist: before the repair {len(before[0])} cells, {len(before[1])} nets ({args.before})")
    print(f"netlist: after the repair {len(after[0])} cells, {len(after[1])} nets ({args.after})")
    lines = differences(before, after)
    for line in lines[:SHOWN]:
        print(f"netlist: {line}")
    if len(lines) > SHOWN:
        print(f"netlist: {len(lines) - SHOWN} more differences not listed")
    connections = sum(len(cell["connections"]) for cell in after[0].values())
    if lines:
        print(f"netlist: FAIL {len(lines)} differences in cell types, parameters, connections or nets")
        return 1
    print(f"netlist: PASS every cell type, parameter and connection ({connections} ports) and every "
          "net driver and user are the same")
    return 0


if __name__ == "__main__":
    sys.exit(main())
