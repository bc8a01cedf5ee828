#!/usr/bin/env python3
"""Put the asynchronous resets of the named nets on the primary clock network.

  flow/reset_globals.py IN_JSON OUT_JSON NET...

For each net, a DCCA global buffer is inserted behind the net's driver, and every
TRELLIS_FF reset input (LSR) of the net moves onto the buffer's output. Every other
user stays on the net as it was, because the global network reaches the clock, reset
and enable inputs of a slice but not the LUT inputs. nextpnr routes a DCCA output that
drives non-clock inputs on one of the eight globals that reach the fabric, and the
six clocks of the image leave two of them.

The buffer of net NAME is the cell NAME_dcc and its output the net NAME_glb.
"""
import json
import sys


class ResetGlobalError(Exception):
    pass


def promote(top, net):
    """Insert the buffer of one net into the top module; return (moved, kept) users."""
    netnames = top["netnames"]
    if net not in netnames:
        raise ResetGlobalError(f"no net {net} in the netlist")
    bits = netnames[net]["bits"]
    if len(bits) != 1 or not isinstance(bits[0], int):
        raise ResetGlobalError(f"{net} is not a single driven bit")
    if f"{net}_dcc" in top["cells"]:
        raise ResetGlobalError(f"{net} already has a buffer")
    bit = bits[0]

    drivers = [name for name, cell in top["cells"].items()
               for port, connected in cell["connections"].items()
               if bit in connected and cell["port_directions"].get(port) == "output"]
    if len(drivers) != 1:
        raise ResetGlobalError(f"{net} has {len(drivers)} drivers")
    if top["cells"][drivers[0]]["type"] != "TRELLIS_FF":
        raise ResetGlobalError(f"{net} is driven by a {top['cells'][drivers[0]]['type']}, not a register")

    new_bit = max(b for entry in netnames.values() for b in entry["bits"] if isinstance(b, int)) + 1
    moved = kept = 0
    for cell in top["cells"].values():
        for port, connected in cell["connections"].items():
            if bit not in connected or cell["port_directions"].get(port) != "input":
                continue
            if cell["type"] == "TRELLIS_FF" and port == "LSR":
                cell["connections"][port] = [new_bit if b == bit else b for b in connected]
                moved += 1
            else:
                kept += 1
    if moved == 0:
        raise ResetGlobalError(f"{net} drives no register reset")

    top["cells"][f"{net}_dcc"] = {
        "hide_name": 0, "type": "DCCA", "parameters": {}, "attributes": {},
        "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
        "connections": {"CLKI": [bit], "CE": ["1"], "CLKO": [new_bit]}}
    netnames[f"{net}_glb"] = {"hide_name": 0, "bits": [new_bit], "attributes": {}}
    return moved, kept


def main(argv):
    if len(argv) < 4:
        print(__doc__.strip().splitlines()[2])
        return 2
    source, target, nets = argv[1], argv[2], argv[3:]
    design = json.load(open(source))
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print(f"reset_globals: ERROR {source} has {len(tops)} top modules")
        return 1
    try:
        for net in nets:
            moved, kept = promote(tops[0], net)
            print(f"reset_globals: {net}: {moved} register resets onto {net}_glb, "
                  f"{kept} other inputs left on {net}")
    except ResetGlobalError as error:
        print(f"reset_globals: ERROR {error}")
        return 1
    json.dump(design, open(target, "w"))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
