#!/usr/bin/env python3
"""Structural clock-domain-crossing check of the whole design."""
import argparse
import fnmatch
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

ROOT = pathlib.Path(__file__).resolve().parent.parent
ASYNC = "async"

# Clock roots: primitive outputs and the one clock pin used directly
CLOCK_ROOT_PINS = {
    ("EHXPLLL", "CLKOP"), ("EHXPLLL", "CLKOS"), ("EHXPLLL", "CLKOS2"), ("EHXPLLL", "CLKOS3"),
    ("ECLKSYNCB", "ECLKO"), ("CLKDIVF", "CDIVX"),
}
CLOCK_PORTS = {"RGMII_RXC"}
CLOCK_ONLY_PORTS = {"CLK25", "LINK_CLK", "RGMII_RXC"}

# Input pins: source-synchronous ones take their forwarded clock
PORT_DOMAINS = {
    "LINK_D": "link_eclk",
    "RGMII_RXD": "eth_rx_clk",
    "RGMII_RX_CTL": "eth_rx_clk",
    "ENC_LINE": ASYNC,
    "ENC_INDEX": ASYNC,
    "RESET_N": ASYNC,
    "PHY_MDIO": ASYNC,
}

# Clocked primitives: clock pin, pins sampled by it, asynchronous reset pins.
# The gearbox samples its data on the edge clock and the rest on SCLK.
CLOCKED_PRIMITIVES = {
    "IDDRX2F": {"clock": "SCLK", "data": ["ALIGNWD"], "reset": ["RST"], "edge": ("ECLK", ["D"])},
    "IDDRX1F": {"clock": "SCLK", "data": ["D"], "reset": ["RST"]},
    "ODDRX1F": {"clock": "SCLK", "data": ["D0", "D1"], "reset": ["RST"]},
    "MULT18X18D": {"clock": "CLK0", "data": None, "reset": []},
}
CLOCK_PRIMITIVES = {"EHXPLLL", "ECLKSYNCB", "CLKDIVF"}
CLOCK_INPUT_PINS = {"CLKI", "CLKFB", "ECLKI"}
ASYNC_OUTPUTS = {("EHXPLLL", "LOCK"), ("EHXPLLL", "INTLOCK"), ("EHXPLLL", "REFCLK"),
                 ("EHXPLLL", "CLKINTFB"), ("DELAYF", "CFLAG")}

# Receiving registers of the crossing library: module, register, the register
# of the same instance that it may sample (None: any single bit)
LIBRARY_RECEIVERS = {
    ("sync_bit", "stage"): None,
    ("gray_sync", "gray_meta"): "gray",
    ("cdc_handshake", "dst_data"): "held",
    ("async_fifo", "rd_gray_meta"): "rd_gray",
    ("async_fifo", "wr_gray_meta"): "wr_gray",
    ("dp_ram", "rd_data"): "mem",
    ("block_ram", "word"): "mem",
    ("block_ram", "port_b"): "array",
}

# Crossings outside the library, each with its reason
EXCEPTIONS = [
    {
        "dst": "u_eth.u_core.u_time.gray_meta",
        "src": "u_eth.u_core.u_time.gray",
        "reason": "Gray-coded copy of the low half of ctrl_time into eth_tx_clk. It has the "
                  "structure of gray_sync (unreset Gray source register, two async_reg stages) "
                  "and converts back in two registered bytes to meet 125 MHz.",
    },
]


# Clock periods in ns, and the names nextpnr gives the global nets
PERIODS = {"link_clk": 10.0, "proc_clk": 10.0, "ctrl_clk": 20.0, "eth_tx_clk": 8.0,
           "eth_rx_clk": 8.0}
ROUTED_NAMES = {"RGMII_RXC$TRELLIS_IO_IN": "eth_rx_clk"}
ROUTED_LINE = re.compile(r"Info: Max delay posedge \$glbnet\$(\S+)\s+-> posedge \$glbnet\$(\S+)\s*: ([0-9.]+) ns")


def log(message):
    print(f"cdc: {message}", flush=True)


def split_path(name):
    """Split a hierarchical name at the dots outside brackets."""
    parts, depth, current = [], 0, ""
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return parts


def library_modules(root):
    """Map each crossing library file to the one module it defines."""
    modules = {}
    for path in sorted((root / "rtl/common").glob("*.sv")):
        names = re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M)
        if len(names) != 1:
            sys.exit(f"cdc: FAIL {path.name} defines {len(names)} modules, the check needs one")
        modules[str(path.relative_to(root))] = names[0]
    return modules


def synthesise(root, out):
    files = subprocess.run([sys.executable, "flow/files.py"], cwd=root, check=True,
                           capture_output=True, text=True).stdout.split()
    datdir = subprocess.run(["yosys-config", "--datdir"], check=True, capture_output=True,
                            text=True).stdout.strip()
    (out / "files.f").write_text("\n".join(files) + "\n")
    env = dict(os.environ, CDC_OUT=str(out), CDC_FILES=str(out / "files.f"),
               CDC_CELLS=f"{datdir}/ecp5/cells_bb.v {ROOT}/flow/dp16kd.v")
    log(f"synthesising {len(files)} files to a generic netlist in {out}")
    started = time.time()
    result = subprocess.run(["yosys", "-q", "-l", str(out / "yosys.log"), "-c",
                             str(ROOT / "flow/cdc_netlist.tcl")], cwd=root, env=env)
    if result.returncode != 0:
        sys.exit(f"cdc: FAIL yosys exited with {result.returncode}, see {out / 'yosys.log'}")
    log(f"netlist written in {time.time() - started:.0f} s")
    return json.loads((out / "cdc_netlist.json").read_text())


class Element:
    """A flop, memory, clocked primitive, pin or asynchronous primitive output."""

    def __init__(self, name, kind, cell_type, src=""):
        self.name = name
        self.kind = kind
        self.cell_type = cell_type
        self.src = src
        self.clock = None
        self.width = 1
        self.groups = {}
        self.lib = None


class Design:
    def __init__(self, netlist, lib_files):
        self.top = netlist["modules"]["ivus_top"]
        self.boxes = netlist["modules"]
        self.lib_files = lib_files
        self.elements = []
        self.driver = {}
        self.errors = []
        self.net_names = defaultdict(list)
        for name, net in self.top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.net_names[bit].append(name)
        self.build()

    def directions(self, cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        ports = self.boxes.get(cell["type"], {}).get("ports", {})
        return {pin: port["direction"] for pin, port in ports.items()}

    def add(self, element):
        element.id = len(self.elements)
        self.elements.append(element)
        return element

    def library_of(self, name, src):
        module = self.lib_files.get(src.split(":")[0])
        if module is None:
            return None
        parts = split_path(name)
        return (module, ".".join(parts[:-1]), parts[-1])

    def build(self):
        cells = self.top["cells"]
        self.cells = cells

        # Pins
        for name, port in self.top["ports"].items():
            if port["direction"] in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name)

        # Drivers of every cell output
        for name, cell in cells.items():
            ctype = cell["type"]
            src = cell["attributes"].get("src", "")
            dirs = self.directions(cell)
            conns = cell["connections"]
            if ctype in ("$dff", "$aldff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe",
                         "$sdffce", "$aldffe"):
                element = self.add(Element(name.replace("$driver$", ""), "ff", ctype, src))
                element.width = len(conns["Q"])
                element.clock_bits = conns["CLK"]
                element.polarity = int(cell["parameters"].get("CLK_POLARITY", "1"), 2)
                element.groups["data"] = [b for pin in ("D", "EN", "SRST") for b in conns.get(pin, [])]
                element.groups["reset"] = conns.get("ARST", []) + conns.get("ALOAD", [])
                element.groups["async_data"] = conns.get("AD", [])
                element.lib = self.library_of(element.name, src)
                element.q_bits = conns["Q"]
                element.d_bits = conns["D"]
                for bit in conns["Q"]:
                    self.driver[bit] = ("elem", element.id)
            elif ctype in ("$dlatch", "$adlatch", "$sr", "$dffsr", "$dffsre", "$ff", "$mem",
                           "$memrd", "$memwr", "$memrd_v2", "$memwr_v2"):
                self.errors.append(f"unsupported cell {ctype} {name} ({src})")
            elif ctype == "$mem_v2":
                self.add_memory(name, cell, src)
            elif ctype in CLOCKED_PRIMITIVES:
                self.add_primitive(name, cell, src, dirs)
            elif ctype == "DP16KD":
                self.add_block_ram(name, cell, src)
            elif ctype in CLOCK_PRIMITIVES or ctype == "DELAYF":
                if ctype == "DELAYF":
                    self.add_delay(name, cell, src)
                for pin, direction in dirs.items():
                    if direction != "output":
                        continue
                    for bit in conns.get(pin, []):
                        if (ctype, pin) in CLOCK_ROOT_PINS:
                            self.driver[bit] = ("root", name, pin)
                        elif (ctype, pin) in ASYNC_OUTPUTS:
                            element = self.add(Element(f"{name}.{pin}", "async", ctype, src))
                            element.clock = ASYNC
                            self.driver[bit] = ("elem", element.id)
                        else:
                            self.driver[bit] = ("comb", name)
            elif ctype.startswith("$_") or "ff" in ctype or "latch" in ctype:
                self.errors.append(f"unsupported cell {ctype} {name} ({src})")
            elif ctype.startswith("$"):
                for pin, direction in dirs.items():
                    if direction == "output":
                        for bit in conns[pin]:
                            # Keep the pin as the source of an inout port that a tristate drives
                            if ctype == "$tribuf" and self.driver.get(bit, ("",))[0] == "port":
                                continue
                            self.driver[bit] = ("comb", name)
            else:
                self.errors.append(f"unknown cell type {ctype} {name}")

    def add_memory(self, name, cell, src):
        params = cell["parameters"]
        conns = cell["connections"]
        element = self.add(Element(name, "mem", "$mem_v2", src))
        element.lib = self.library_of(name, src)
        write_ports = int(params["WR_PORTS"], 2)
        read_enable = params["RD_CLK_ENABLE"]
        if "1" in read_enable:
            self.errors.append(f"memory {name} has a clocked read port; the check expects "
                               "read registers as separate flops")
        element.write_ports = write_ports
        element.clock_bits = conns["WR_CLK"] if write_ports else []
        element.polarity = 1
        element.groups["data"] = conns["WR_EN"] + conns["WR_ADDR"] + conns["WR_DATA"]
        element.groups["reset"] = []
        element.width = int(params["WIDTH"], 2)
        element.read_inputs = conns["RD_ADDR"] + conns["RD_EN"]
        for bit in conns["RD_DATA"]:
            self.driver[bit] = ("memread", element.id)

    def add_block_ram(self, name, cell, src):
        """Split a DP16KD into its array on CLKA and one read port per clock."""
        conns = cell["connections"]
        params = cell["parameters"]

        def pins(*prefixes):
            return [b for pin, bits in conns.items() if pin.rstrip("0123456789") in prefixes
                    for b in bits]

        # Refuse port B writes and inverted clocks, which the split below leaves out
        if any(b not in ("0", 0) for b in conns.get("WEB", ["0"])) or \
                any(isinstance(b, int) for b in pins("DIB")):
            self.errors.append(f"{name}: a DP16KD written on port B is not modelled ({src})")
        for key in ("CLKAMUX", "CLKBMUX"):
            if params.get(key, key[:4]) != key[:4]:
                self.errors.append(f"{name}: {key}={params.get(key)} is not modelled")
        asynchronous = params.get("RESETMODE", "SYNC") == "ASYNC"

        # Write the array on CLKA
        array = self.add(Element(f"{name}.array", "prim", "DP16KD", src))
        array.lib = self.library_of(array.name, src)
        array.clock_bits = conns["CLKA"]
        array.polarity = 1
        array.groups["data"] = pins("ADA", "DIA", "WEA", "CEA", "CSA")
        array.groups["reset"] = []
        array_bit = -1 - array.id
        self.driver[array_bit] = ("elem", array.id)

        # Read the array on each port's clock, through its latch and output register
        for port in ("a", "b"):
            side = port.upper()
            reader = self.add(Element(f"{name}.port_{port}", "prim", "DP16KD", src))
            reader.lib = self.library_of(reader.name, src)
            reader.clock_bits = conns[f"CLK{side}"]
            reader.polarity = 1
            controls = [f"AD{side}", f"CE{side}", f"OCE{side}", f"CS{side}", f"WE{side}"]
            reset = pins(f"RST{side}")
            reader.groups["data"] = pins(*controls) + [array_bit] + ([] if asynchronous else reset)
            reader.groups["reset"] = reset if asynchronous else []
            for bit in pins(f"DO{side}"):
                if isinstance(bit, int):
                    self.driver[bit] = ("elem", reader.id)

    def add_delay(self, name, cell, src):
        # The delay line is steered from the clock of the input cell that it
        # feeds, the gearbox of a lane or the IDDRX1F of an RGMII input
        conns = cell["connections"]
        element = self.add(Element(name, "delay", "DELAYF", src))
        element.output_bits = set(b for b in conns["Z"] if isinstance(b, int))
        element.groups["data"] = conns["LOADN"] + conns["MOVE"] + conns["DIRECTION"]
        element.groups["reset"] = []

    def add_primitive(self, name, cell, src, dirs):
        ctype = cell["type"]
        spec = CLOCKED_PRIMITIVES[ctype]
        conns = cell["connections"]
        params = cell["parameters"]
        element = self.add(Element(name, "prim", ctype, src))
        element.clock_bits = conns[spec["clock"]]
        element.polarity = 1
        if ctype == "MULT18X18D":
            for key in ("REG_INPUTA_CLK", "REG_INPUTB_CLK", "REG_OUTPUT_CLK"):
                if params.get(key, "NONE") != "CLK0":
                    self.errors.append(f"{name}: {key}={params.get(key)} is not modelled")
            data = [b for pin, d in dirs.items() if d == "input" and not pin.startswith("CLK")
                    for b in conns.get(pin, [])]
        else:
            data = [b for pin in spec["data"] for b in conns.get(pin, [])]
        element.groups["data"] = data
        element.groups["reset"] = [b for pin in spec["reset"] for b in conns.get(pin, [])]
        if "edge" in spec:
            edge_pin, edge_data = spec["edge"]
            element.edge_clock_bits = conns[edge_pin]
            element.groups["edge_data"] = [b for pin in edge_data for b in conns.get(pin, [])]
        for pin, direction in dirs.items():
            if direction == "output":
                for bit in conns.get(pin, []):
                    self.driver[bit] = ("elem", element.id)

    # Clocks
    def clock_name(self, bit):
        if not isinstance(bit, int):
            raise ValueError(f"constant clock {bit!r}")
        driver = self.driver.get(bit)
        if driver is None:
            raise ValueError("undriven clock")
        if driver[0] == "port" and driver[1] in CLOCK_PORTS:
            pass
        elif driver[0] == "root":
            pass
        elif driver[0] == "elem":
            raise ValueError(f"clock driven by the register {self.elements[driver[1]].name}")
        else:
            raise ValueError(f"clock driven by {driver[0]} {driver[1]}")
        names = [n for n in self.net_names[bit] if "." not in n]
        preferred = [n for n in names if re.search(r"_clk(90)?$", n)]
        return (preferred or names or [f"{driver[1]}"])[0]

    def assign_clocks(self):
        for element in sorted(self.elements, key=lambda e: e.kind == "delay"):
            if element.kind in ("async", "port"):
                continue
            if element.kind == "mem" and element.write_ports == 0:
                element.clock = "const"
                continue
            if element.kind == "delay":
                readers = [e for e in self.elements if e.kind == "prim" and
                           element.output_bits & set(e.groups.get("edge_data", []) +
                                                     e.groups.get("data", []))]
                if len(readers) != 1 or readers[0].clock is None:
                    self.errors.append(f"cannot name the control clock of {element.name}")
                else:
                    element.clock = readers[0].clock
                continue
            try:
                clocks = {self.clock_name(bit) for bit in element.clock_bits}
                if len(clocks) != 1:
                    raise ValueError(f"several clocks {sorted(clocks)}")
                clock = clocks.pop()
                if not element.polarity:
                    clock += "(falling)"
                element.clock = clock
                if hasattr(element, "edge_clock_bits"):
                    element.edge_clock = self.clock_name(element.edge_clock_bits[0])
            except ValueError as error:
                self.errors.append(f"cannot name the clock of {element.name} ({element.src}): {error}")

        # Clock primitive controls must be tied off
        for name, cell in self.cells.items():
            if cell["type"] in CLOCK_PRIMITIVES:
                for pin, direction in self.directions(cell).items():
                    if direction == "input" and pin not in CLOCK_INPUT_PINS:
                        if any(isinstance(b, int) for b in cell["connections"].get(pin, [])):
                            self.errors.append(f"{name}.{pin} is not a constant")

    # Cones
    def port_element(self, port):
        if not hasattr(self, "port_elements"):
            self.port_elements = {}
        if port not in self.port_elements:
            element = self.add(Element(port, "port", "pin"))
            if port in CLOCK_ONLY_PORTS:
                element.clock = f"clock pin {port}"
                self.errors.append(f"clock pin {port} reaches a data or reset cone")
            elif port not in PORT_DOMAINS:
                element.clock = "unknown"
                self.errors.append(f"input pin {port} has no domain in PORT_DOMAINS")
            else:
                element.clock = PORT_DOMAINS[port]
            self.port_elements[port] = element
        return self.port_elements[port]

    def comb_inputs(self, key):
        kind, ref = key
        if kind == "memread":
            return self.elements[ref].read_inputs
        cell = self.cells[ref]
        if cell["type"] == "DELAYF":
            return cell["connections"]["A"]
        dirs = self.directions(cell)
        return [b for pin, d in dirs.items() if d == "input" for b in cell["connections"][pin]]

    def sources(self, bits, memo):
        """Element ids feeding the bits through combinational logic."""
        result = set()
        for bit in bits:
            if not isinstance(bit, int):
                continue
            driver = self.driver.get(bit)
            if driver is None:
                continue
            if driver[0] == "elem":
                result.add(driver[1])
            elif driver[0] == "port":
                result.add(self.port_element(driver[1]).id)
            elif driver[0] == "root":
                self.errors.append(f"clock {driver[1]}.{driver[2]} used as data")
            else:
                result |= self.cone(("memread", driver[1]) if driver[0] == "memread"
                                    else ("comb", driver[1]), memo)
        return result

    def cone(self, start, memo):
        """Sources of a combinational cell, iteratively, memoised per cell."""
        if start in memo:
            return memo[start]
        stack = [(start, False)]
        on_stack = set()
        while stack:
            key, expanded = stack.pop()
            if key in memo:
                continue
            children = []
            for bit in self.comb_inputs(key):
                if isinstance(bit, int):
                    driver = self.driver.get(bit)
                    if driver and driver[0] in ("comb", "memread"):
                        children.append((driver[0], driver[1]))
            if not expanded:
                if key in on_stack:
                    self.errors.append(f"combinational loop through {key[1]}")
                    memo[key] = frozenset()
                    continue
                on_stack.add(key)
                stack.append((key, True))
                stack.extend((c, False) for c in children if c not in memo)
                continue
            result = set()
            for bit in self.comb_inputs(key):
                if not isinstance(bit, int):
                    continue
                driver = self.driver.get(bit)
                if driver is None:
                    continue
                if driver[0] in ("comb", "memread"):
                    result |= memo.get((driver[0], driver[1]), frozenset())
                elif driver[0] == "elem":
                    result.add(driver[1])
                elif driver[0] == "port":
                    result.add(self.port_element(driver[1]).id)
                elif driver[0] == "root":
                    self.errors.append(f"clock {driver[1]}.{driver[2]} used as data")
            if key[0] == "memread":
                result.add(key[1])
            memo[key] = frozenset(result)
            on_stack.discard(key)
        return memo[start]

    def source_bit_count(self, bit):
        """Number of source bits behind one bit, for the glitch rule."""
        if not isinstance(bit, int) or self.driver.get(bit, ("",))[0] in ("elem", "port"):
            return 1
        seen, stack, count = set(), [bit], 0
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            driver = self.driver.get(current)
            if driver is None:
                continue
            if driver[0] in ("elem", "port"):
                count += 1
            elif driver[0] in ("comb", "memread"):
                stack.extend(self.comb_inputs((driver[0], driver[1])))
        return count


# Reset cones may hold only these cells, so that each of their sources asserts the reset
RESET_CONE_CELLS = {"$or", "$logic_or", "$reduce_or", "$reduce_bool", "$not", "$logic_not", "$pos"}

# First stages of the synchronisers, which sample a changing source by design
SAMPLING_STAGES = {("sync_bit", "stage"), ("gray_sync", "gray_meta"),
                   ("async_fifo", "rd_gray_meta"), ("async_fifo", "wr_gray_meta")}


def is_reset_stage(element):
    return bool(element.lib) and element.lib[0] in ("reset_sync", "reset_hold") and \
        element.lib[2] == "stage"


class ResetCheck:
    """Registers that keep their value through a reset but load from logic it clears."""

    def __init__(self, design):
        self.design = design
        self.output_of = {}
        for name, cell in design.cells.items():
            for pin, direction in design.directions(cell).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"].get(pin, [])):
                        if isinstance(bit, int):
                            self.output_of[bit] = (name, index)
        self.q_index = {}
        for element in design.elements:
            for index, bit in enumerate(getattr(element, "q_bits", [])):
                if isinstance(bit, int):
                    self.q_index[bit] = index
        self.bit_memo = {}
        self.value_memo = defaultdict(dict)
        self.root_clock = {}
        self.root_flop = {}

    @staticmethod
    def operand(cell, port, index):
        bits = cell["connections"][port]
        if index < len(bits):
            return bits[index]
        signed = int(cell["parameters"].get(f"{port}_SIGNED", "0"), 2)
        return bits[-1] if signed and bits else "0"

    # Reset requests
    def roots(self, bits):
        """Requests that assert the bits, and the reset synchronisers on the way."""
        requests, chain = set(), set()
        for bit in bits:
            bit_requests, bit_chain = self.bit_roots(bit)
            requests |= bit_requests
            chain |= bit_chain
        return frozenset(requests), frozenset(chain)

    def bit_roots(self, bit):
        key = bit
        if not isinstance(bit, int):
            return frozenset(), frozenset()
        if key in self.bit_memo:
            return self.bit_memo[key]
        self.bit_memo[key] = (frozenset(), frozenset())
        design = self.design
        driver = design.driver.get(bit)
        result = (frozenset(), frozenset())
        if driver is None:
            design.errors.append(f"undriven bit {bit} in a reset cone")
        elif driver[0] == "port":
            label = f"pin {driver[1]}"
            self.root_clock[label] = design.port_element(driver[1]).clock
            result = (frozenset({label}), frozenset())
        elif driver[0] == "elem":
            element = design.elements[driver[1]]
            if is_reset_stage(element):
                requests, chain = self.roots(element.groups["reset"])
                result = (requests, chain | {element.lib[1]})
            elif element.kind == "async":
                self.root_clock[element.name] = ASYNC
                result = (frozenset({element.name}), frozenset())
            elif element.kind == "ff":
                index = self.q_index[bit]
                label = element.name if element.width == 1 else f"{element.name}[{index}]"
                self.root_clock[label] = element.clock
                self.root_flop[label] = (element, index)
                requests, chain = self.roots(element.groups["reset"])
                result = (requests | {label}, chain)
            else:
                design.errors.append(f"cannot classify {element.name} in a reset cone")
        elif driver[0] == "comb":
            name, index = self.output_of[bit]
            cell = design.cells[name]
            ctype = cell["type"]
            if ctype not in RESET_CONE_CELLS:
                design.errors.append(f"cannot classify the {ctype} cell {name} in a reset cone "
                                     f"({cell['attributes'].get('src', '')})")
            elif ctype in ("$or", "$not", "$pos"):
                ports = [p for p in ("A", "B") if p in cell["connections"]]
                result = self.roots([self.operand(cell, p, index) for p in ports])
            else:
                result = self.roots([b for p in ("A", "B") for b in cell["connections"].get(p, [])])
        else:
            design.errors.append(f"cannot classify the {driver[0]} {driver[1]} in a reset cone")
        self.bit_memo[key] = result
        return result

    def cleared_by(self, element):
        if element.kind in ("ff", "prim"):
            return self.roots(element.groups["reset"])
        return frozenset(), frozenset()

    # Three-valued evaluation of a cone, None for unknown
    def value(self, bit, forced, memo):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        if bit in forced:
            return forced[bit]
        if bit in memo:
            return memo[bit]
        memo[bit] = None
        result = None
        driver = self.design.driver.get(bit)
        if driver is not None and driver[0] == "comb":
            name, index = self.output_of[bit]
            result = self.cell_value(self.design.cells[name], index, forced, memo)
        memo[bit] = result
        return result

    def cell_value(self, cell, index, forced, memo):
        ctype = cell["type"]
        conns = cell["connections"]

        def value(bit):
            return self.value(bit, forced, memo)

        def reduced(port):
            values = [value(b) for b in conns[port]]
            return 1 if 1 in values else (0 if all(v == 0 for v in values) else None)

        if ctype == "$mux":
            select = value(conns["S"][0])
            if select is not None:
                return value(conns["B" if select else "A"][index])
            low, high = value(conns["A"][index]), value(conns["B"][index])
            return low if low == high else None
        if ctype == "$pmux":
            width = len(conns["A"])
            selects = [value(b) for b in conns["S"]]
            if all(s == 0 for s in selects):
                return value(conns["A"][index])
            if selects.count(1) == 1 and None not in selects:
                return value(conns["B"][selects.index(1) * width + index])
            return None
        if ctype in ("$pos", "$buf"):
            return value(self.operand(cell, "A", index))
        if ctype == "$not":
            a = value(self.operand(cell, "A", index))
            return None if a is None else 1 - a
        if ctype in ("$and", "$or", "$xor", "$xnor"):
            a, b = value(self.operand(cell, "A", index)), value(self.operand(cell, "B", index))
            if ctype == "$and":
                return 0 if 0 in (a, b) else (1 if a == b == 1 else None)
            if ctype == "$or":
                return 1 if 1 in (a, b) else (0 if a == b == 0 else None)
            if None in (a, b):
                return None
            return a ^ b if ctype == "$xor" else 1 - (a ^ b)
        if ctype in ("$reduce_or", "$reduce_bool", "$logic_not", "$logic_and", "$logic_or",
                     "$reduce_and", "$eq", "$ne"):
            if index > 0:
                return 0
            if ctype in ("$reduce_or", "$reduce_bool"):
                return reduced("A")
            if ctype == "$logic_not":
                a = reduced("A")
                return None if a is None else 1 - a
            if ctype == "$reduce_and":
                values = [value(b) for b in conns["A"]]
                return 0 if 0 in values else (1 if all(v == 1 for v in values) else None)
            if ctype in ("$logic_and", "$logic_or"):
                a, b = reduced("A"), reduced("B")
                if ctype == "$logic_and":
                    return 0 if 0 in (a, b) else (1 if a == b == 1 else None)
                return 1 if 1 in (a, b) else (0 if a == b == 0 else None)
            width = max(len(conns["A"]), len(conns["B"]))
            pairs = [(value(self.operand(cell, "A", i)), value(self.operand(cell, "B", i)))
                     for i in range(width)]
            if any(a is not None and b is not None and a != b for a, b in pairs):
                equal = 0
            elif all(a is not None and b is not None for a, b in pairs):
                equal = 1
            else:
                return None
            return equal if ctype == "$eq" else 1 - equal
        return None

    def source_bits(self, bit):
        """Register and pin bits behind one bit."""
        seen, stack, found = set(), [bit], set()
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            driver = self.design.driver.get(current)
            if driver is not None and driver[0] == "comb":
                cell = self.design.cells[self.output_of[current][0]]
                stack.extend(b for pin, d in self.design.directions(cell).items() if d == "input"
                             for b in cell["connections"][pin])
            else:
                found.add(current)
        return sorted(found)

    def implies(self, request, other):
        """True if every input that sets the request flop sets the other at the same edge."""
        if request not in self.root_flop or other not in self.root_flop:
            return False
        (flop, index), (other_flop, other_index) = self.root_flop[request], self.root_flop[other]
        if flop.clock != other_flop.clock:
            return False
        inputs = self.source_bits(flop.d_bits[index])
        if len(inputs) > 8:
            return False
        for pattern in range(1 << len(inputs)):
            forced = {bit: (pattern >> k) & 1 for k, bit in enumerate(inputs)}
            memo = {}
            if self.value(flop.d_bits[index], forced, memo) == 1 and \
                    self.value(other_flop.d_bits[other_index], forced, memo) != 1:
                return False
        return True

    def held_by(self, element, stage):
        """True if the stage's reset forces every load input of the element."""
        if element.kind == "mem":
            bits = self.design.cells[element.name]["connections"]["WR_EN"]
            wanted = {0}
        else:
            bits = element.groups["data"]
            wanted = {0, 1}
        forced = {b: 1 for b in stage.q_bits if isinstance(b, int)}
        memo = self.value_memo[stage.id]
        return all(self.value(b, forced, memo) in wanted for b in bits)

    def run(self, memo):
        """Return the loads of registers with a reset that miss a request of their sources,
        and the registers without a reset that were passed over."""
        design = self.design
        findings, unreset = [], set()
        for element in design.elements:
            if element.kind not in ("ff", "prim", "mem") or element.clock in (None, "const"):
                continue
            if is_reset_stage(element):
                continue
            bits = list(element.groups["data"]) + list(element.groups.get("edge_data", []))
            sources = [design.elements[i] for i in sorted(design.sources(bits, memo))]
            sampling = bool(element.lib) and (element.lib[0], element.lib[2]) in SAMPLING_STAGES or \
                any(fnmatch.fnmatchcase(element.name, e["dst"]) for e in EXCEPTIONS)

            # Own reset, asynchronous or forced through the load inputs
            own, own_chain = self.cleared_by(element)
            own, own_chain = set(own), set(own_chain)
            for source in sources:
                if is_reset_stage(source) and self.held_by(element, source):
                    requests, chain = self.roots(source.groups["reset"])
                    own |= requests
                    own_chain |= chain | {source.lib[1]}

            # Sources that a request from another clock clears while the element keeps its value
            for source in sources:
                if source.id == element.id or (sampling and source.clock != element.clock):
                    continue
                requests, chain = self.cleared_by(source)
                missing = sorted(r for r in requests - own
                                 if self.root_clock.get(r) != element.clock and
                                 not any(self.implies(r, o) for o in own))
                if not missing:
                    continue
                if not own:
                    unreset.add(element.name)
                    continue
                findings.append((element, source, missing, sorted(own_chain), sorted(chain)))
        return findings, unreset

def classify(design, element, group, source, exceptions_used):
    """Return (legal, method, instance) for one crossing."""
    lib = element.lib
    src_lib = source.lib
    if group == "reset":
        if lib and lib[0] == "reset_sync" and lib[2] == "stage":
            return True, "reset_sync", lib[1]
    elif lib and (lib[0], lib[2]) in LIBRARY_RECEIVERS:
        partner = LIBRARY_RECEIVERS[(lib[0], lib[2])]
        if partner is None:
            return True, lib[0], lib[1]
        if src_lib and src_lib[0] == lib[0] and src_lib[1] == lib[1] and src_lib[2] == partner:
            return True, lib[0], lib[1]
    if group == "data" and src_lib and src_lib[0] == "async_fifo" and src_lib[2] == "mem":
        read_side = design.by_name.get(f"{src_lib[1]}.rd_bin")
        if read_side is not None and read_side.clock == element.clock:
            return True, "async_fifo", src_lib[1]
    for index, exception in enumerate(EXCEPTIONS):
        if fnmatch.fnmatchcase(element.name, exception["dst"]) and \
                fnmatch.fnmatchcase(source.name, exception["src"]):
            exceptions_used.add(index)
            return True, "exception", element.name
    return False, "none", ""


def check(root, out):
    started = time.time()
    out.mkdir(parents=True, exist_ok=True)
    lib_files = library_modules(root)
    log(f"crossing library: {', '.join(sorted(lib_files.values()))}")
    netlist = synthesise(root, out)
    design = Design(netlist, lib_files)
    counts = defaultdict(int)
    for element in design.elements:
        counts[element.kind] += 1
    log(f"{counts['ff']} flop cells, {counts['mem']} memories, {counts['prim']} clocked primitives")
    design.assign_clocks()
    design.by_name = {e.name: e for e in design.elements}

    # Flops per clock
    per_clock = defaultdict(lambda: defaultdict(int))
    for element in design.elements:
        if element.kind in ("ff", "prim", "mem", "delay") and element.clock:
            per_clock[element.clock][element.kind] += element.width if element.kind == "ff" else 1
    for clock in sorted(per_clock):
        counts = per_clock[clock]
        if clock == "const":
            log(f"{counts['mem']} memories without a write port (ROM)")
        else:
            log(f"clock {clock}: {counts['ff']} flop bits, {counts['mem']} memories, "
                f"{counts['prim'] + counts['delay']} primitives")

    # Check every register input cone
    memo = {}
    rows = defaultdict(lambda: [0, set()])
    faults = []
    exceptions_used = set()
    synchronised = defaultdict(dict)
    checked = 0
    for element in list(design.elements):
        if element.kind not in ("ff", "prim", "mem", "delay") or element.clock in (None, "const"):
            continue
        checked += 1
        groups = dict(element.groups)
        edge_bits = groups.pop("edge_data", None)
        targets = [(g, bits, element.clock) for g, bits in groups.items()]
        if edge_bits is not None:
            targets.append(("data", edge_bits, element.edge_clock))
        for group, bits, clock in targets:
            if group == "async_data":
                if any(isinstance(b, int) for b in bits):
                    design.errors.append(f"{element.name}: asynchronous load of a non-constant value")
                continue
            for source_id in sorted(design.sources(bits, memo)):
                source = design.elements[source_id]
                if source.clock in (clock, "const"):
                    continue
                legal, method, instance = classify(design, element, group, source, exceptions_used)
                kind = "reset" if group == "reset" else "data"
                if legal:
                    key = (source.clock, clock, method, instance, kind)
                    rows[key][0] += 1
                    rows[key][1].add(element.name)
                    if method == "sync_bit":
                        sampled = tuple(b for b in element.groups["data"]
                                        if design.driver.get(b) == ("elem", source.id))
                        synchronised[source.id][instance] = sampled
                        stage_input = [b for b in element.groups["data"]][0:1]
                        count = design.source_bit_count(stage_input[0]) if stage_input else 1
                        if count > 1:
                            faults.append((source.clock, clock, element.name, source.name,
                                           f"logic of {count} bits in front of the synchroniser"))
                else:
                    faults.append((source.clock, clock, element.name, source.name,
                                   f"unlisted {kind} crossing"))
    log(f"{checked} registers and memories checked in {time.time() - started:.0f} s")

    # Bits of one register must not cross through separate synchronisers
    for source_id, instances in sorted(synchronised.items()):
        source = design.elements[source_id]
        bits = {b for sampled in instances.values() for b in sampled}
        if len(instances) > 1 and source.width > 1 and len(bits) != 1:
            faults.append((source.clock, "", ", ".join(sorted(instances)), source.name,
                           f"{len(instances)} bits of one register synchronised separately"))

    # Crossing table
    print()
    print(f"{'from':<12} {'to':<12} {'kind':<6} {'method':<14} instance")
    print("-" * 100)
    for key in sorted(rows, key=lambda k: (k[0], k[1], k[2], k[3])):
        source_clock, clock, method, instance, kind = key
        print(f"{source_clock:<12} {clock:<12} {kind:<6} {method:<14} {instance}")
    print()
    print(f"{len(rows)} listed crossings")
    for index, exception in enumerate(EXCEPTIONS):
        print(f"exception {exception['dst']}: {exception['reason']}")
        if index not in exceptions_used:
            design.errors.append(f"exception {exception['dst']} matches no crossing")
    print()

    # Registers kept through a reset that clears their sources
    resets = ResetCheck(design)
    findings, unreset = resets.run(memo)
    table = defaultdict(set)
    lines = []
    for element, source, requests, own_chain, chain in findings:
        chain = ([source.lib[1]] if is_reset_stage(source) else []) + \
            [c for c in chain if set(requests) &
             resets.roots(design.by_name[f"{c}.stage"].groups["reset"])[0]]
        own = ", ".join(own_chain) or "its load logic"
        faults.append((" ".join(requests), element.clock, element.name, source.name,
                       f"kept through a reset that clears its source through {', '.join(chain)}"))
        table[(element.clock, ", ".join(requests), ", ".join(chain))].add(element.name)
        lines.append(f"FAULT {element.name} ({element.clock}, reset by {own}) loads from "
                     f"{source.name}, which {', '.join(requests)} clears through {', '.join(chain)}\n")
    log(f"reset check: {len(findings)} loads of a register with a reset of its own from logic "
        f"that another reset clears, into {len(set(f[0].name for f in findings))} registers")
    if table:
        print(f"{'kept in':<12} {'cleared by':<34} {'count':>5}  through")
        print("-" * 100)
        for (clock, requests, chain), names in sorted(table.items()):
            print(f"{clock:<12} {requests:<34} {len(names):>5}  {chain}")
    print(f"{len(unreset)} registers and memories without a reset load from logic that a reset of "
          "another clock clears; their content is taken as lost at that reset")
    print()
    (out / "resets.txt").write_text("".join(sorted(lines)) +
                                    "".join(f"UNRESET {name}\n" for name in sorted(unreset)))

    for source_clock, clock, name, source_name, reason in faults:
        print(f"FAULT {source_clock} -> {clock}: {name} from {source_name}: {reason}")
    for error in dict.fromkeys(design.errors):
        print(f"ERROR {error}")
    (out / "crossings.txt").write_text(
        "".join(f"{k[0]} {k[1]} {k[4]} {k[2]} {k[3]}\n" for k in sorted(rows)) +
        "".join(f"FAULT {f[0]} {f[1]} {f[2]} {f[3]} {f[4]}\n" for f in faults) +
        "".join(f"ERROR {e}\n" for e in dict.fromkeys(design.errors)))
    log(f"finished in {time.time() - started:.0f} s")
    return not faults and not design.errors, faults


def routed(log_path):
    """Hold the routed delay of each clock pair to the shorter of its two periods."""
    text = pathlib.Path(log_path).read_text()
    section = text[text.rfind("Max frequency for clock"):] if "Max frequency" in text else ""
    pairs = ROUTED_LINE.findall(section)
    if not pairs:
        log(f"FAIL no clock-pair delays in {log_path}")
        return False
    passed = True
    for source, sink, delay in pairs:
        source = ROUTED_NAMES.get(source, source)
        sink = ROUTED_NAMES.get(sink, sink)
        if source not in PERIODS or sink not in PERIODS:
            log(f"FAIL no period for the pair {source} -> {sink}")
            passed = False
            continue
        bound = min(PERIODS[source], PERIODS[sink])
        verdict = "ok" if float(delay) <= bound else "OVER"
        passed &= verdict == "ok"
        log(f"routed {source:<11} -> {sink:<11} {float(delay):6.2f} ns, bound {bound:4.1f} ns: {verdict}")
    return passed


def copy_tree(tree):
    """Copy the RTL and the file list into a fresh tree, and return its top file."""
    if tree.exists():
        shutil.rmtree(tree)
    (tree / "flow").mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", tree / "rtl")
    shutil.copy(ROOT / "flow/files.py", tree / "flow/files.py")
    return tree / "rtl/top/ivus_top.sv"


def plant(out):
    """Copy the tree, feed one flop straight from another clock, expect a fault."""
    tree = out / "planted"
    top = copy_tree(tree)
    text = top.read_text()
    line = "  assign LED = {cause_present, firing, &lane_locked, ctrl_time[24]};"
    if line not in text:
        sys.exit("cdc: FAIL the planted crossing no longer applies to ivus_top.sv")
    text = text.replace(line, "  logic planted;\n\n  always_ff @(posedge proc_clk) planted <= ctrl_time[24];\n\n"
                        "  assign LED = {cause_present, firing, &lane_locked, planted};")
    top.write_text(text)
    log("planted a proc_clk flop fed from ctrl_time[24] in a copy of the tree")
    passed, faults = check(tree, out / "planted-run")
    caught = any(f[2] == "planted" and f[0] == "ctrl_clk" and f[1] == "proc_clk" for f in faults)
    log("planted crossing " + ("caught" if caught and not passed else "MISSED"))
    return caught and not passed


def plant_reset(out):
    """Copy the tree, load a power-on flop from a flop of the eth_tx reset, expect a fault."""
    tree = out / "planted-reset"
    top = copy_tree(tree)
    text = top.read_text()
    line = "  assign LED = {cause_present, firing, &lane_locked, ctrl_time[24]};"
    if line not in text:
        sys.exit("cdc: FAIL the planted reset load no longer applies to ivus_top.sv")
    planted = """  logic planted_toggle, planted_copy;

  always_ff @(posedge eth_tx_clk or posedge eth_tx_rst)
    if (eth_tx_rst) planted_toggle <= 1'b0;
    else            planted_toggle <= !planted_toggle;

  always_ff @(posedge eth_tx_clk or posedge eth_tx_por_rst)
    if (eth_tx_por_rst) planted_copy <= 1'b0;
    else                planted_copy <= planted_toggle;

  assign LED = {cause_present, firing, &lane_locked, ctrl_time[24] ^ planted_copy};"""
    top.write_text(text.replace(line, planted))
    log("planted an eth_tx_por_rst flop loaded from an eth_tx_rst flop in a copy of the tree")
    passed, faults = check(tree, out / "planted-reset-run")
    caught = any(f[2] == "planted_copy" and f[3] == "planted_toggle" and f[1] == "eth_tx_clk"
                 for f in faults)
    log("planted reset load " + ("caught" if caught and not passed else "MISSED"))
    return caught and not passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/cdc", help="build folder")
    parser.add_argument("--root", default=str(ROOT), help="tree to check")
    parser.add_argument("--routed", metavar="NEXTPNR_LOG",
                        help="only hold the clock-pair delays of a routed run to their bounds")
    parser.add_argument("--plant", action="store_true",
                        help="also check a copy with a planted raw crossing and one with a "
                             "planted reset load, each of which must fail")
    args = parser.parse_args()
    if args.routed:
        passed = routed(args.routed)
        print("cdc: routed delays " + ("PASS" if passed else "FAIL"), flush=True)
        sys.exit(0 if passed else 1)
    out = pathlib.Path(args.out).resolve()
    passed, _ = check(pathlib.Path(args.root).resolve(), out)
    print("cdc: " + ("PASS" if passed else "FAIL"), flush=True)
    if args.plant:
        if not plant(out):
            print("cdc: FAIL the planted crossing was not caught")
            sys.exit(1)
        if not plant_reset(out):
            print("cdc: FAIL the planted reset load was not caught")
            sys.exit(1)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
