# Hold repair tests

from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "hold_fix.py"
WEAK, STRONG = "weak", "strong"


class Bound:
    def __init__(self, pip, strength):
        self.pip = pip
        self.strength = strength


class PortRef:
    def __init__(self, cell, port):
        self.cell = cell
        self.port = port


class PortInfo:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, celltype, bel):
        self.name = name
        self.type = celltype
        self.bel = bel
        self.belStrength = WEAK
        self.ports = {}
        self.params = {}
        self.attrs = {"NEXTPNR_BEL": bel}

    def setAttr(self, key, value):
        self.attrs[key] = value


class Net:
    def __init__(self, name):
        self.name = name
        self.driver = PortRef(None, None)
        self.users = []
        self.wires = {}


class Delay:
    def __init__(self, picoseconds):
        self.picoseconds = picoseconds

    def minDelay(self):
        return self.picoseconds


class Context:
    """A routing graph with the calls of the nextpnr Python API that the repair uses."""

    def __init__(self):
        self.cells, self.nets = {}, {}
        self.pips = {}
        self.pin_wires = {}
        self.bel_types = {}
        self.bel_cells = {}
        self.illegal = set()
        self.wire_nets, self.pip_nets = {}, {}

    # Build the graph
    def pip(self, source, sink, picoseconds):
        self.pips[f"{source}->{sink}"] = (source, sink, picoseconds)

    def bel(self, name, celltype, pins):
        self.bel_types[name] = celltype
        for port, wire in pins.items():
            self.pin_wires[(name, port)] = wire

    def cell(self, name, celltype, bel):
        cell = self.cells[name] = Cell(name, celltype, bel)
        self.bel_cells[bel] = cell
        return cell

    def net(self, name, driver, port, users, route):
        net = self.nets[name] = Net(name)
        net.driver = PortRef(driver, port)
        driver.ports[port] = PortInfo(net)
        for cell, user_port in users:
            net.users.append(PortRef(cell, user_port))
            cell.ports[user_port] = PortInfo(net)
        self.bindWire(self.getBelPinWire(driver.bel, port), net, WEAK)
        for source, sink in route:
            self.bindPip(f"{source}->{sink}", net, WEAK)
        return net

    # Delays
    def getPipDelay(self, pip):
        return Delay(self.pips[pip][2])

    def getDelayNS(self, delay):
        return delay / 1000.0

    # Graph
    def getPipSrcWire(self, pip):
        return self.pips[pip][0]

    def getPipDstWire(self, pip):
        return self.pips[pip][1]

    def getPipsUphill(self, wire):
        return [pip for pip, (source, sink, _) in self.pips.items() if sink == wire]

    def getPipsDownhill(self, wire):
        return [pip for pip, (source, sink, _) in self.pips.items() if source == wire]

    def getBelPinWire(self, bel, port):
        return self.pin_wires.get((bel, port), "")

    # Routing
    def checkWireAvail(self, wire):
        return wire not in self.wire_nets

    def checkPipAvail(self, pip):
        return pip not in self.pip_nets

    def getBoundWireNet(self, wire):
        return self.wire_nets.get(wire)

    def getBoundPipNet(self, pip):
        return self.pip_nets.get(pip)

    def bindWire(self, wire, net, strength):
        assert wire not in self.wire_nets, wire
        self.wire_nets[wire] = net
        net.wires[wire] = Bound(None, strength)

    def bindPip(self, pip, net, strength):
        wire = self.pips[pip][1]
        assert wire not in self.wire_nets and pip not in self.pip_nets, pip
        self.wire_nets[wire] = net
        self.pip_nets[pip] = net
        net.wires[wire] = Bound(pip, strength)

    def unbindWire(self, wire):
        net = self.wire_nets.pop(wire)
        bound = net.wires.pop(wire)
        if bound.pip is not None:
            del self.pip_nets[bound.pip]

    def unbindPip(self, pip):
        self.unbindWire(self.pips[pip][1])

    def ripupNet(self, name):
        for wire in list(self.nets[name].wires):
            self.unbindWire(wire)

    # Placement
    def getBels(self):
        return list(self.bel_types)

    def getBelType(self, bel):
        return self.bel_types[bel]

    def checkBelAvail(self, bel):
        return bel not in self.bel_cells

    def bindBel(self, bel, cell, strength):
        assert bel not in self.bel_cells, bel
        self.bel_cells[bel] = cell
        cell.bel, cell.belStrength = bel, strength

    def unbindBel(self, bel):
        cell = self.bel_cells.pop(bel)
        cell.bel = None

    def isBelLocationValid(self, bel, explain):
        return bel not in self.illegal


def flop_bel(context, bel):
    prefix = bel.replace("/", "_").replace(".", "_")
    context.bel(bel, "TRELLIS_FF", {port: f"{prefix}_{port}" for port in ("M", "CLK", "Q", "CE")})
    return prefix


def boxed_in_capture(with_site=True, with_enable=False, capture_clock=None, short_detour=False):
    """Return a register feeding a register across the tap boundary of columns 43 and
    44 over the only route into its M input, which is 0.33 ns long, with every other
    feed held by a net that the repair must not move. A free site at X43/Y48 can be
    reached over 0.50 ns, and X43/Y47 slice B is free but not legal. With capture_clock
    the capture register takes its clock from a second global buffer, fed from the
    launch clock's source ("same") or from another PLL output ("other")."""
    context = Context()
    launch = flop_bel(context, "X44/Y47/SLICED.FF1")
    capture = flop_bel(context, "X43/Y47/SLICED.FF1")
    sink = flop_bel(context, "X42/Y47/SLICEA.FF0")
    near = flop_bel(context, "X43/Y47/SLICEB.FF1")
    site = flop_bel(context, "X43/Y48/SLICEA.FF0")
    context.illegal.add("X43/Y47/SLICEB.FF1")
    context.bel("X40/Y47/DCC", "DCCA", {"CLKO": "clock_out"})

    # Data into the boxed-in M input
    context.pip(f"{launch}_Q", "hop", 50)
    context.pip("hop", "m_feed", 260)
    context.pip("m_feed", f"{capture}_M", 20)
    context.pip("other_out", "busy", 10)
    context.pip("busy", "m_feed", 20)
    if short_detour:
        context.pip(f"{launch}_Q", "slow", 360)
        context.pip("slow", "m_feed", 30)

    # Capture output into the next register, and the clock network
    context.pip(f"{capture}_Q", "out_hop", 50)
    context.pip("out_hop", f"{sink}_M", 300)
    for prefix in (launch, capture, sink, near, site):
        context.pip("clock_out", f"{prefix}_CLK", 0)

    # Free wires towards the two free sites
    context.pip(f"{launch}_Q", "long", 400)
    context.pip("long", f"{site}_M", 100)
    context.pip("long", f"{near}_M", 100)
    context.pip(f"{near}_Q", f"{sink}_M", 300)
    if with_site:
        context.pip(f"{site}_Q", f"{sink}_M", 300)

    cells = {name: context.cell(name, "TRELLIS_FF", bel) for name, bel in
             (("launch", "X44/Y47/SLICED.FF1"), ("capture", "X43/Y47/SLICED.FF1"),
              ("sink", "X42/Y47/SLICEA.FF0"))}
    buffer = context.cell("gbuf", "DCCA", "X40/Y47/DCC")
    other = context.cell("other", "TRELLIS_COMB", "X43/Y46/SLICEA.K0")
    context.bel("X43/Y46/SLICEA.K0", "TRELLIS_COMB", {"F": "other_out"})
    if capture_clock is None:
        context.net("clock", buffer, "CLKO", [(cell, "CLK") for cell in cells.values()],
                    [("clock_out", f"{prefix}_CLK") for prefix in (launch, capture, sink)])
    else:
        second = context.cell("gbuf2", "DCCA", "X40/Y48/DCC")
        context.bel("X40/Y48/DCC", "DCCA", {"CLKO": "clock2_out"})
        for prefix in (capture, near, site):
            context.pip("clock2_out", f"{prefix}_CLK", 0)
        context.net("clock", buffer, "CLKO", [(cells["launch"], "CLK"), (cells["sink"], "CLK")],
                    [("clock_out", f"{prefix}_CLK") for prefix in (launch, sink)])
        context.net("clock2", second, "CLKO", [(cells["capture"], "CLK")], [("clock2_out", f"{capture}_CLK")])
        pll = context.cell("pll", "EHXPLLL", "X0/Y0/PLL")
        sources = {"same": (("pll_op", buffer), ("pll_op", second)),
                   "other": (("pll_op", buffer), ("pll_os", second))}[capture_clock]
        for name, user in sources:
            net = context.nets.get(name)
            if net is None:
                net = context.nets[name] = Net(name)
                net.driver = PortRef(pll, "CLKOP" if name == "pll_op" else "CLKOS")
                pll.ports[net.driver.port] = PortInfo(net)
            net.users.append(PortRef(user, "CLKI"))
            user.ports["CLKI"] = PortInfo(net)
    context.net("data", cells["launch"], "Q", [(cells["capture"], "M")],
                [(f"{launch}_Q", "hop"), ("hop", "m_feed"), ("m_feed", f"{capture}_M")])
    context.net("output", cells["capture"], "Q", [(cells["sink"], "M")],
                [(f"{capture}_Q", "out_hop"), ("out_hop", f"{sink}_M")])
    held = context.net("held", other, "F", [], [("other_out", "busy")])
    held.wires["busy"].strength = STRONG
    if with_enable:
        enable = context.cell("enable", "TRELLIS_COMB", "X43/Y46/SLICEB.K0")
        context.bel("X43/Y46/SLICEB.K0", "TRELLIS_COMB", {"F": "enable_out"})
        net = Net("enable")
        net.driver = PortRef(enable, "F")
        net.users.append(PortRef(cells["capture"], "CE"))
        cells["capture"].ports["CE"] = PortInfo(net)
        context.nets["enable"] = net
    return context


def repair(context, tmp_path, monkeypatch):
    log = tmp_path / "hold_fix.log"
    monkeypatch.setenv("HOLD_FIX_LOG", str(log))
    monkeypatch.delenv("HOLD_FIX_EVERY_TREE", raising=False)
    exec(compile(SCRIPT.read_text(), str(SCRIPT), "exec"),
         {"ctx": context, "STRENGTH_WEAK": WEAK, "STRENGTH_STRONG": STRONG, "__file__": str(SCRIPT),
          "__name__": "hold_fix"})
    text = log.read_text()
    print(text)
    return text


def arrival(context, net, wire):
    total = 0.0
    while net.wires[wire].pip is not None:
        total += context.getPipDelay(net.wires[wire].pip).minDelay() / 1000.0
        wire = context.getPipSrcWire(net.wires[wire].pip)
    return total


def snapshot(context):
    return ({name: cell.bel for name, cell in context.cells.items()},
            {name: {wire: bound.pip for wire, bound in net.wires.items()} for name, net in context.nets.items()})


def test_boxed_in_capture_is_moved_to_a_legal_site(tmp_path, monkeypatch):
    context = boxed_in_capture()
    report = repair(context, tmp_path, monkeypatch)
    capture = context.cells["capture"]
    assert capture.bel == "X43/Y48/SLICEA.FF0", report
    assert capture.attrs["NEXTPNR_BEL"] == "X43/Y48/SLICEA.FF0"
    assert "register moved from X43/Y47/SLICED.FF1 to X43/Y48/SLICEA.FF0" in report
    assert "not rerouted" not in report

    # Data, clock and output reach the new site, and the old site keeps no route
    data, clock, output = (context.nets[name] for name in ("data", "clock", "output"))
    assert arrival(context, data, "X43_Y48_SLICEA_FF0_M") == pytest.approx(0.50)
    assert "X43_Y48_SLICEA_FF0_CLK" in clock.wires
    assert arrival(context, output, "X42_Y47_SLICEA_FF0_M") == pytest.approx(0.30)
    assert "X43_Y48_SLICEA_FF0_Q" in output.wires
    for wire in ("X43_Y47_SLICED_FF1_M", "X43_Y47_SLICED_FF1_CLK", "X43_Y47_SLICED_FF1_Q", "hop", "m_feed"):
        assert context.checkWireAvail(wire), wire
    assert context.nets["held"].wires["busy"].pip == "other_out->busy"


def test_capture_without_a_routable_site_is_left_as_it_was(tmp_path, monkeypatch):
    context = boxed_in_capture(with_site=False)
    before = snapshot(context)
    report = repair(context, tmp_path, monkeypatch)
    assert "not rerouted: data -> capture/M" in report
    assert snapshot(context) == before


def test_capture_with_a_clock_enable_is_not_moved(tmp_path, monkeypatch):
    context = boxed_in_capture(with_enable=True)
    before = snapshot(context)
    report = repair(context, tmp_path, monkeypatch)
    assert "not rerouted: data -> capture/M" in report
    assert snapshot(context) == before


def test_routes_that_miss_their_driver_stop_the_repair(tmp_path, monkeypatch):
    context = boxed_in_capture()
    context.unbindBel("X43/Y47/SLICED.FF1")
    context.bindBel("X43/Y48/SLICEA.FF0", context.cells["capture"], WEAK)
    with pytest.raises(RuntimeError, match="routes of output do not start at capture/Q"):
        repair(context, tmp_path, monkeypatch)


def test_capture_on_another_clock_is_left_as_routed(tmp_path, monkeypatch):
    context = boxed_in_capture(capture_clock="other")
    before = snapshot(context)
    report = repair(context, tmp_path, monkeypatch)
    assert "between clocks, left as routed: data -> capture/M: 0.330 ns, launch clock pll_op, " \
           "capture clock pll_os" in report
    assert "0 direct arcs below their skew" in report
    assert "1 arcs between clocks left as routed" in report
    assert snapshot(context) == before


def test_capture_on_a_second_buffer_of_one_clock_is_repaired(tmp_path, monkeypatch):
    context = boxed_in_capture(capture_clock="same")
    report = repair(context, tmp_path, monkeypatch)
    assert context.cells["capture"].bel == "X43/Y48/SLICEA.FF0", report
    assert "1 registers moved" in report
    assert "0 arcs between clocks" in report


def test_short_arc_gives_its_shortfall_and_reason(tmp_path, monkeypatch):
    context = boxed_in_capture(with_enable=True)
    report = repair(context, tmp_path, monkeypatch)
    assert "not rerouted: data -> capture/M: 0.330 ns of routing against 0.450 ns needed (short by 0.120 ns)" \
        in report
    assert "the register cannot move, it has CE" in report
    assert "1 not repaired" in report


def test_moves_can_be_turned_off(tmp_path, monkeypatch):
    monkeypatch.setenv("HOLD_FIX_MOVE", "0")
    context = boxed_in_capture()
    before = snapshot(context)
    report = repair(context, tmp_path, monkeypatch)
    assert "register moves are off (HOLD_FIX_MOVE=0)" in report
    assert snapshot(context) == before


def written(context):
    """Return the design of a context in the form of nextpnr --write."""
    bits = {name: index + 2 for index, name in enumerate(context.nets)}
    cells = {}
    for name, cell in context.cells.items():
        directions = {}
        for port, info in cell.ports.items():
            directions[port] = "output" if info.net.driver.cell is cell and info.net.driver.port == port \
                else "input"
        cells[name] = {"type": cell.type, "parameters": dict(cell.params), "port_directions": directions,
                       "connections": {port: [bits[info.net.name]] for port, info in cell.ports.items()}}
    netnames = {name: {"bits": [bit]} for name, bit in bits.items()}
    return {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                "cells": cells, "netnames": netnames}}}


def test_moved_register_keeps_its_connectivity(tmp_path, monkeypatch):
    import json
    import subprocess
    import sys
    context = boxed_in_capture()
    context.cells["capture"].params["SRMODE"] = "LSR_OVER_CE"
    monkeypatch.setenv("HOLD_FIX_NETLIST", str(tmp_path / "before.json"))
    report = repair(context, tmp_path, monkeypatch)
    assert "register moved" in report
    assert "netlist before the repair written" in report
    compare = SCRIPT.parent / "netlist_compare.py"
    after = tmp_path / "placed.json"
    after.write_text(json.dumps(written(context)))
    result = subprocess.run([sys.executable, str(compare), str(tmp_path / "before.json"), str(after)],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stdout
    assert "netlist: PASS" in result.stdout

    # A capture register fed from another net after the repair must fail
    context.cells["capture"].ports["M"] = PortInfo(context.nets["output"])
    after.write_text(json.dumps(written(context)))
    result = subprocess.run([sys.executable, str(compare), str(tmp_path / "before.json"), str(after)],
                            capture_output=True, text=True)
    assert result.returncode == 1, result.stdout
    assert "netlist: cell capture connections: M 'data' -> 'output'" in result.stdout


def ram_capture(write_clock):
    """Return a register feeding the DIB3 input of a block RAM across the tap boundary of
    columns 43 and 44 over 0.33 ns, with a free detour of 0.50 ns. CLKA runs on the launch
    clock ("same") or on another PLL output ("other"), CLKB on the other output."""
    context = Context()
    launch = flop_bel(context, "X44/Y47/SLICED.FF1")
    context.bel("X43/Y47/EBR", "DP16KD", {port: f"ram_{port}" for port in ("DIB3", "CLKA", "CLKB")})
    context.bel("X40/Y47/DCC", "DCCA", {"CLKO": "clock_out"})
    context.bel("X40/Y48/DCC", "DCCA", {"CLKO": "clock2_out"})
    context.pip(f"{launch}_Q", "hop", 50)
    context.pip("hop", "ram_DIB3", 280)
    context.pip(f"{launch}_Q", "long", 400)
    context.pip("long", "ram_DIB3", 100)
    context.pip("clock_out", f"{launch}_CLK", 0)
    context.pip("clock_out", "ram_CLKA", 0)
    context.pip("clock2_out", "ram_CLKA", 0)
    context.pip("clock2_out", "ram_CLKB", 0)

    register = context.cell("launch", "TRELLIS_FF", "X44/Y47/SLICED.FF1")
    ram = context.cell("ram", "DP16KD", "X43/Y47/EBR")
    first = context.cell("gbuf", "DCCA", "X40/Y47/DCC")
    second = context.cell("gbuf2", "DCCA", "X40/Y48/DCC")
    on_first = [(register, "CLK")] + ([(ram, "CLKA")] if write_clock == "same" else [])
    on_second = [(ram, "CLKB")] + ([(ram, "CLKA")] if write_clock == "other" else [])
    context.net("clock", first, "CLKO", on_first, [("clock_out", f"{launch}_CLK")]
                + ([("clock_out", "ram_CLKA")] if write_clock == "same" else []))
    context.net("clock2", second, "CLKO", on_second, [("clock2_out", "ram_CLKB")]
                + ([("clock2_out", "ram_CLKA")] if write_clock == "other" else []))
    context.net("data", register, "Q", [(ram, "DIB3")], [(f"{launch}_Q", "hop"), ("hop", "ram_DIB3")])
    pll = context.cell("pll", "EHXPLLL", "X0/Y0/PLL")
    for name, port, user in (("pll_os", "CLKOS", first), ("pll_op", "CLKOP", second)):
        net = context.nets[name] = Net(name)
        net.driver = PortRef(pll, port)
        pll.ports[port] = PortInfo(net)
        net.users.append(PortRef(user, "CLKI"))
        user.ports["CLKI"] = PortInfo(net)
    return context


def test_ram_input_written_on_the_launch_clock_is_repaired(tmp_path, monkeypatch):
    # In the 36-bit mode DIB is written on CLKA, so the arc is within one clock
    context = ram_capture("same")
    report = repair(context, tmp_path, monkeypatch)
    assert "data -> ram/DIB3: 0.330 ns -> 0.500 ns" in report
    assert "0 arcs between clocks" in report


def test_ram_input_on_two_other_clocks_is_left_as_routed(tmp_path, monkeypatch):
    context = ram_capture("other")
    report = repair(context, tmp_path, monkeypatch)
    assert "between clocks, left as routed: data -> ram/DIB3: 0.330 ns, launch clock pll_os, " \
           "capture clock pll_op" in report
    assert "1 arcs between clocks left as routed" in report


def test_detour_below_the_need_is_reported(tmp_path, monkeypatch):
    # Only a 0.41 ns detour is free, above the 0.39 ns fallback and below the 0.45 ns need
    context = boxed_in_capture(short_detour=True)
    report = repair(context, tmp_path, monkeypatch)
    assert "data -> capture/M: 0.330 ns -> 0.410 ns" in report
    assert "below need: data -> capture/M: 0.410 ns of routing against 0.450 ns needed (short by 0.040 ns)" \
        in report
    assert "1 detoured (1 still below their need)" in report
