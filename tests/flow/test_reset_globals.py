# Tests of the reset promotion onto the primary clock network

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "reset_globals.py"


def ff(q=None, d=None, lsr=None, clk=2):
    connections = {"CLK": [clk]}
    directions = {"CLK": "input"}
    for port, bit, direction in (("Q", q, "output"), ("DI", d, "input"), ("LSR", lsr, "input")):
        if bit is not None:
            connections[port] = [bit]
            directions[port] = direction
    return {"hide_name": 0, "type": "TRELLIS_FF", "parameters": {}, "attributes": {},
            "port_directions": directions, "connections": connections}


def lut(a, z):
    return {"hide_name": 0, "type": "LUT4", "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "Z": "output"}, "connections": {"A": [a], "Z": [z]}}


def design():
    """A reset register (bit 3) resetting two registers and feeding one LUT."""
    cells = {
        "sync": ff(q=3, d=4),
        "first": ff(q=5, d=6, lsr=3),
        "second": ff(q=7, d=6, lsr=3),
        "logic": lut(3, 8),
        "driven_by_logic": lut(5, 9),
        "reset_by_logic": ff(q=10, d=6, lsr=9),
    }
    netnames = {name: {"hide_name": 0, "bits": [bit], "attributes": {}}
                for name, bit in (("clk", 2), ("rst", 3), ("d", 4), ("q1", 5), ("d6", 6), ("q2", 7),
                                  ("z", 8), ("lut_rst", 9), ("q3", 10))}
    netnames["bus"] = {"hide_name": 0, "bits": [5, 7], "attributes": {}}
    return {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                "cells": cells, "netnames": netnames}}}


def run(tmp_path, source, *nets):
    path = tmp_path / "in.json"
    path.write_text(json.dumps(source))
    out = tmp_path / "out.json"
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), str(out), *nets],
                            capture_output=True, text=True)
    written = json.loads(out.read_text()) if out.exists() else None
    return result.returncode, result.stdout, written


def test_register_resets_move_and_logic_stays(tmp_path):
    code, output, written = run(tmp_path, design(), "rst")
    assert code == 0, output
    assert "rst: 2 register resets onto rst_glb, 1 other inputs left on rst" in output
    top = written["modules"]["top"]
    buffer = top["cells"]["rst_dcc"]
    assert buffer["type"] == "DCCA"
    assert buffer["connections"]["CLKI"] == [3] and buffer["connections"]["CE"] == ["1"]
    new_bit = buffer["connections"]["CLKO"][0]
    assert new_bit == 11 and top["netnames"]["rst_glb"]["bits"] == [new_bit]
    assert top["cells"]["first"]["connections"]["LSR"] == [new_bit]
    assert top["cells"]["second"]["connections"]["LSR"] == [new_bit]
    assert top["cells"]["logic"]["connections"]["A"] == [3]
    assert top["cells"]["sync"]["connections"]["Q"] == [3]


def test_missing_net_fails(tmp_path):
    code, output, written = run(tmp_path, design(), "rst", "no_such_reset")
    assert code == 1 and "ERROR no net no_such_reset" in output and written is None


def test_net_driven_by_logic_fails(tmp_path):
    code, output, _ = run(tmp_path, design(), "lut_rst")
    assert code == 1 and "driven by a LUT4, not a register" in output


def test_net_without_register_resets_fails(tmp_path):
    code, output, _ = run(tmp_path, design(), "q1")
    assert code == 1 and "q1 drives no register reset" in output


def test_bus_fails(tmp_path):
    code, output, _ = run(tmp_path, design(), "bus")
    assert code == 1 and "bus is not a single driven bit" in output


def test_second_promotion_fails(tmp_path):
    code, output, _ = run(tmp_path, design(), "rst", "rst")
    assert code == 1 and "rst already has a buffer" in output
