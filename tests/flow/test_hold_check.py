# Hold check tests

import json
import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "hold_check.py"

HEADER = """(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
"""


def flop(name, hold="(200:210:220)"):
    return f"""  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) {hold})
      (SETUPHOLD (negedge DI) (posedge CLK) (0:0:0) {hold})
    )
  )
"""


def lut(name):
    return f"""  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH A F (150:160:170) (150:160:170))
        (IOPATH B F (150:160:170) (150:160:170))
      )
    )
  )
"""


def design(connections, cells):
    """Return SDF text with the given top-level connections and cells."""
    lines = "\n".join(f"        (INTERCONNECT {a} {b} ({d}) ({d}))" for a, b, d in connections)
    top = f"""  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
{lines}
      )
    )
  )
"""
    return HEADER + top + "".join(cells) + ")\n"


def run(tmp_path, text, *options):
    path = tmp_path / "case.sdf"
    path.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), *options],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def pad():
    return """  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk\\$tr_io)
  )
"""


def buffer(name):
    return f"""  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE {name})
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
"""


def global_flops(launch_buffer="gbuf", capture_buffer="gbuf", data="150:170:190"):
    """Return a launch and a capture flop clocked from one pad over global buffers."""
    connections = [("clk\\$tr_io/O", "gbuf/CLKI", "250:260:270"),
                   ("clk\\$tr_io/O", "other_gbuf/CLKI", "250:260:270"),
                   ("clk\\$tr_io/O", "fabric/A", "100:110:120"),
                   ("launch/Q", "capture/DI", data)]
    for flop_name, source in (("launch", launch_buffer), ("capture", capture_buffer)):
        if source == "fabric":
            connections.append(("fabric/F", f"{flop_name}/CLK", "240:250:260"))
        else:
            connections.append((f"{source}/CLKO", f"{flop_name}/CLK", "0:0:0"))
    return design(connections, [pad(), buffer("gbuf"), buffer("other_gbuf"), lut("fabric"),
                                flop("launch"), flop("capture")])


def two_flops(launch_clock, capture_clock, data="150:170:190"):
    """Return a launch and a capture flop with their own clock delays from one pad."""
    return design(
        [("clk\\$tr_io/O", "launch/CLK", launch_clock),
         ("clk\\$tr_io/O", "capture/CLK", capture_clock),
         ("launch/Q", "capture/DI", data)],
        [pad(), flop("launch"), flop("capture")])


def test_same_clock_arrival_passes(tmp_path):
    code, out = run(tmp_path, two_flops("500:550:600", "500:550:600"))
    assert code == 0, out
    # 0.500 + 0.300 + 0.150 - 0.500 - 0.220 - 0.050
    assert "worst slack 0.180 ns" in out


def test_clock_pin_interconnect_sets_the_skew(tmp_path):
    code, out = run(tmp_path, two_flops("500:550:600", "800:850:900"))
    assert code == 1, out
    # 0.500 + 0.300 + 0.150 - 0.800 - 0.220 - 0.050
    assert "worst slack -0.120 ns" in out
    assert "FAIL" in out


def test_margin_is_subtracted(tmp_path):
    code, out = run(tmp_path, two_flops("500:550:600", "500:550:600"), "--margin", "0.25")
    assert code == 1, out
    assert "worst slack -0.020 ns" in out
    assert "worst slack without the 0.250 ns margin 0.230 ns" in out


def test_margin_below_the_hold_margin_is_refused(tmp_path):
    code, out = run(tmp_path, two_flops("500:550:600", "500:550:600"), "--margin", "0.049")
    assert code == 2


def test_hold_margin_fails_a_path_that_clears_the_clocks(tmp_path):
    # 0.300 + 0.000 - 0.060 - 0.220 - 0.050, with the clocks alone the path would pass
    code, out = run(tmp_path, two_flops("0:0:0", "60:60:60", data="0:0:0"), "--paths", "0")
    assert code == 1, out
    assert "hold: below margin: capture/DI slack -0.030 ns, 0.020 ns without the margin, from launch/Q" in out
    assert "1 failing checks, worst slack without the 0.050 ns margin 0.020 ns" in out
    code, out = run(tmp_path, two_flops("0:0:0", "0:0:0", data="0:0:0"), "--paths", "0")
    assert code == 0, out
    assert "below margin" not in out


def test_capture_clock_through_lut_fails(tmp_path):
    text = design(
        [("clk\\$tr_io/O", "launch/CLK", "0:0:0"),
         ("clk\\$tr_io/O", "buf/A", "400:450:500"),
         ("buf/F", "capture/CLK", "300:350:400"),
         ("launch/Q", "capture/DI", "100:120:140")],
        [pad(), flop("launch"), flop("capture"), lut("buf")])
    code, out = run(tmp_path, text)
    assert code == 1, out
    # 0.300 + 0.100 - (0.400 + 0.150 + 0.300) - 0.220 - 0.050
    assert "worst slack -0.720 ns" in out


def test_gate_enable_from_a_register_is_not_a_clock(tmp_path):
    text = design(
        [("clk\\$tr_io/O", "launch/CLK", "0:0:0"),
         ("clk\\$tr_io/O", "enable/CLK", "0:0:0"),
         ("clk\\$tr_io/O", "gate/A", "0:0:0"),
         ("enable/Q", "gate/B", "100:100:100"),
         ("gate/F", "capture/CLK", "0:0:0"),
         ("launch/Q", "capture/DI", "150:170:190")],
        [pad(), flop("launch"), flop("enable"), flop("capture"), lut("gate")])
    code, out = run(tmp_path, text)
    assert code == 0, out
    # 0.300 + 0.150 - 0.150 - 0.220 - 0.050
    assert "worst slack 0.030 ns" in out
    assert "1 clock sources" in out


def test_two_clock_sources_on_one_pin_fail(tmp_path):
    text = design(
        [("clk\\$tr_io/O", "launch/CLK", "0:0:0"),
         ("clk\\$tr_io/O", "mux/A", "0:0:0"),
         ("other/O", "mux/B", "0:0:0"),
         ("mux/F", "capture/CLK", "0:0:0"),
         ("launch/Q", "capture/DI", "100:120:140")],
        [pad(), flop("launch"), flop("capture"), lut("mux")])
    code, out = run(tmp_path, text)
    assert code == 1, out
    assert "more than one source" in out


def test_crossing_is_counted_not_checked(tmp_path):
    text = design(
        [("clk\\$tr_io/O", "launch/CLK", "0:0:0"),
         ("other/O", "capture/CLK", "0:0:0"),
         ("clk\\$tr_io/O", "local/CLK", "0:0:0"),
         ("launch/Q", "capture/DI", "0:0:0"),
         ("launch/Q", "local/DI", "100:120:140")],
        [pad(), flop("launch"), flop("capture"), flop("local")])
    code, out = run(tmp_path, text)
    assert code == 0, out
    assert "1 endpoints reached only from other clocks" in out


@pytest.mark.parametrize("construct", [
    "(INCREMENT (IOPATH A F (1:1:1) (1:1:1)))",
    "(ABSOLUTE (PORT A (1:1:1) (1:1:1)))",
    "(ABSOLUTE (COND A (IOPATH A F (1:1:1))))",
])
def test_unread_construct_fails(tmp_path, construct):
    text = two_flops("0:0:0", "0:0:0").replace(
        "(CELLTYPE \"TRELLIS_IO\")", f"(CELLTYPE \"TRELLIS_IO\")\n    (DELAY {construct})")
    code, out = run(tmp_path, text)
    assert code == 1, out
    assert "ERROR" in out


def test_unreadable_value_fails(tmp_path):
    code, out = run(tmp_path, two_flops("0:0:0", "0:0:0", data="1:2"))
    assert code == 1, out
    assert "malformed delay value" in out


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "none.sdf")],
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "cannot read" in result.stdout


def test_no_register_path_fails(tmp_path):
    text = design([("clk\\$tr_io/O", "launch/CLK", "0:0:0")], [pad(), flop("launch")])
    code, out = run(tmp_path, text)
    assert code == 1, out
    assert "no flop-to-flop path" in out


def test_global_skew_default_is_subtracted(tmp_path):
    code, out = run(tmp_path, global_flops())
    assert code == 1, out
    # 0.250 + 0.300 + 0.150 - 0.250 - 0.220 - 0.450 - 0.050
    assert "worst slack -0.270 ns" in out
    assert "global clock skew margin 0.450 ns" in out
    assert "0.450  global clock skew, assumed" in out


@pytest.mark.parametrize("skew, slack, code", [
    ("0", "0.180", 0),
    ("0.179", "0.001", 0),
    ("0.181", "-0.001", 1),
])
def test_skew_larger_than_worst_slack_fails(tmp_path, skew, slack, code):
    result, out = run(tmp_path, global_flops(), "--skew", skew)
    assert result == code, out
    assert f"worst slack {slack} ns" in out
    assert "global clock skew: 1 checks, worst slack 0.230 before that margin" in out


def test_two_global_buffers_of_one_source_take_the_skew(tmp_path):
    code, out = run(tmp_path, global_flops("gbuf", "other_gbuf"), "--skew", "0.1")
    assert code == 0, out
    assert "worst slack 0.080 ns" in out


def test_insertion_when_only_the_capture_clock_is_global(tmp_path):
    code, out = run(tmp_path, global_flops("fabric", "gbuf"), "--insertion", "0.2")
    assert code == 0, out
    # 0.100 + 0.150 + 0.240 + 0.300 + 0.150 - 0.250 - 0.220 - 0.200 - 0.050
    assert "worst slack 0.220 ns" in out
    assert "global clock insertion: 1 checks" in out
    code, out = run(tmp_path, global_flops("fabric", "gbuf"))
    assert code == 1, out
    assert "worst slack -2.080 ns" in out


def test_no_clock_margin_when_only_the_launch_clock_is_global(tmp_path):
    code, out = run(tmp_path, global_flops("gbuf", "fabric"))
    assert code == 1, out
    # 0.250 + 0.300 + 0.150 - (0.100 + 0.150 + 0.240) - 0.220 - 0.050
    assert "worst slack -0.060 ns" in out
    assert "no clock margin: 1 checks" in out


def test_crossing_pair_is_listed(tmp_path):
    text = design(
        [("clk\\$tr_io/O", "launch/CLK", "0:0:0"),
         ("other/O", "capture/CLK", "0:0:0"),
         ("clk\\$tr_io/O", "local/CLK", "0:0:0"),
         ("launch/Q", "capture/DI", "0:0:0"),
         ("launch/Q", "local/DI", "100:120:140")],
        [pad(), flop("launch"), flop("capture"), flop("local")])
    code, out = run(tmp_path, text)
    assert code == 0, out
    assert "crossing from clk$tr_io/O to other/O reaches 1 endpoints, not checked" in out


@pytest.mark.parametrize("option", ["--skew", "--insertion", "--margin"])
def test_negative_margin_is_refused(tmp_path, option):
    code, out = run(tmp_path, global_flops(), option, "-0.1")
    assert code == 2


def placement(tmp_path, tiles):
    """Write a placed design with the given tile of each cell."""
    cells = {name: {"attributes": {"NEXTPNR_BEL": f"X{x}/Y{y}/SLICEA"}} for name, (x, y) in tiles.items()}
    path = tmp_path / "placed.json"
    path.write_text(json.dumps({"modules": {"top": {"attributes": {"top": "1"}, "cells": cells}}}))
    return str(path)


def test_skew_is_left_out_within_one_tile(tmp_path):
    placed = placement(tmp_path, {"launch": (10, 20), "capture": (10, 20)})
    code, out = run(tmp_path, global_flops(), "--placement", placed)
    assert code == 0, out
    assert "worst slack 0.180 ns" in out
    assert "global clock skew, same tile: 1 checks" in out


def test_skew_stays_between_tiles(tmp_path):
    placed = placement(tmp_path, {"launch": (10, 20), "capture": (30, 20)})
    code, out = run(tmp_path, global_flops(), "--placement", placed)
    assert code == 1, out
    assert "worst slack -0.270 ns" in out


def test_same_tile_launch_does_not_hide_another_tile(tmp_path):
    # A second launch from another tap, 0.05 ns later, still fails with the skew
    text = global_flops().replace('("launch/Q", "capture/DI", "100:120:140")', "")
    connections = [("clk\\$tr_io/O", "gbuf/CLKI", "250:260:270"),
                   ("gbuf/CLKO", "near/CLK", "0:0:0"), ("gbuf/CLKO", "far/CLK", "0:0:0"),
                   ("gbuf/CLKO", "capture/CLK", "0:0:0"),
                   ("near/Q", "join/A", "100:100:100"), ("far/Q", "join/B", "150:150:150"),
                   ("join/F", "capture/DI", "0:0:0")]
    text = design(connections, [pad(), buffer("gbuf"), lut("join"), flop("near"), flop("far"), flop("capture")])
    placed = placement(tmp_path, {"near": (5, 5), "far": (22, 5), "capture": (5, 5), "join": (5, 5)})
    code, out = run(tmp_path, text, "--placement", placed)
    assert code == 1, out
    # 0.250 + 0.300 + 0.150 + 0.150 - 0.250 - 0.220 - 0.450 - 0.050
    assert "worst slack -0.120 ns" in out


def test_unreadable_placement_fails(tmp_path):
    path = tmp_path / "placed.json"
    path.write_text("{}")
    code, out = run(tmp_path, global_flops(), "--placement", str(path))
    assert code == 1, out
    assert "no placed top module" in out


def test_skew_within_one_tap_grows_with_distance(tmp_path):
    # Columns 14 and 15 are both on the right branch of the tap in column 13
    placed = placement(tmp_path, {"launch": (14, 20), "capture": (15, 20)})
    code, out = run(tmp_path, global_flops(), "--placement", placed)
    assert code == 0, out
    # 0.230 - (0.100 + 0.045) - 0.050
    assert "worst slack 0.035 ns" in out
    assert "global clock skew, one tap: 1 checks" in out


def test_skew_within_one_tap_counts_rows(tmp_path):
    placed = placement(tmp_path, {"launch": (15, 20), "capture": (16, 21)})
    code, out = run(tmp_path, global_flops(), "--placement", placed)
    assert code == 1, out
    # 0.230 - (0.100 + 2 * 0.045) - 0.050
    assert "worst slack -0.010 ns" in out


def test_full_skew_across_taps(tmp_path):
    # Column 21 ends the right branch of column 13, column 22 starts the left branch of column 31
    placed = placement(tmp_path, {"launch": (21, 20), "capture": (22, 20)})
    code, out = run(tmp_path, global_flops(), "--placement", placed)
    assert code == 1, out
    assert "worst slack -0.270 ns" in out


def test_full_skew_across_spines(tmp_path):
    placed = placement(tmp_path, {"launch": (15, 46), "capture": (15, 47)})
    code, out = run(tmp_path, global_flops(), "--placement", placed)
    assert code == 1, out
    assert "worst slack -0.270 ns" in out


def test_skew_within_one_tap_is_capped(tmp_path):
    placed = placement(tmp_path, {"launch": (13, 0), "capture": (21, 40)})
    code, out = run(tmp_path, global_flops(), "--placement", placed)
    assert code == 1, out
    assert "worst slack -0.270 ns" in out


def test_missing_clock_taps_fail(tmp_path):
    placed = placement(tmp_path, {"launch": (14, 20), "capture": (15, 20)})
    code, out = run(tmp_path, global_flops(), "--placement", placed, "--globals", str(tmp_path / "none.json"))
    assert code == 1, out
    assert "no clock taps" in out


def test_passing_check_takes_its_tile_skew_for_the_worst_slack(tmp_path):
    # 0.250 + 0.300 + 0.500 - 0.250 - 0.220 - 0.050, less 0.450 with the full skew
    text = global_flops(data="500:520:540")
    code, out = run(tmp_path, text)
    assert code == 0, out
    assert "worst slack 0.080 ns" in out
    placed = placement(tmp_path, {"launch": (10, 20), "capture": (10, 20)})
    code, out = run(tmp_path, text, "--placement", placed)
    assert code == 0, out
    assert "worst slack 0.530 ns" in out
    assert "worst slack without the 0.050 ns margin 0.580 ns" in out


def open_clock_case(tmp_path, used):
    """Return an SDF with a flop whose clock pin has no net, and a placement that leaves it open."""
    connections = [("clk\\$tr_io/O", "launch/CLK", "500:550:600"),
                   ("clk\\$tr_io/O", "capture/CLK", "500:550:600"),
                   ("launch/Q", "capture/DI", "150:170:190")]
    if used:
        connections.append(("rom/Q", "launch/DI", "150:170:190"))
    text = design(connections, [pad(), flop("launch"), flop("capture"), flop("rom")])
    cells = {name: {"attributes": {"NEXTPNR_BEL": f"X{10 + index}/Y20/SLICEA"},
                    "connections": {"CLK": [] if name == "rom" else [2]}}
             for index, name in enumerate(("launch", "capture", "rom"))}
    path = tmp_path / "placed.json"
    path.write_text(json.dumps({"modules": {"top": {"attributes": {"top": "1"}, "cells": cells}}}))
    return text, str(path)


def test_undriven_clock_pin_fails_without_placement(tmp_path):
    text, _ = open_clock_case(tmp_path, used=False)
    code, out = run(tmp_path, text)
    assert code == 1, out
    assert "clock pin rom/CLK is not driven" in out


def test_unconnected_clock_pin_is_left_out(tmp_path):
    text, placed = open_clock_case(tmp_path, used=False)
    code, out = run(tmp_path, text, "--placement", placed)
    assert code == 0, out
    assert "1 clock pins unconnected in the placed design, 1 clock-to-output arcs and 2 checks left out" in out


def test_unconnected_clock_pin_with_a_used_output_fails(tmp_path):
    text, placed = open_clock_case(tmp_path, used=True)
    code, out = run(tmp_path, text, "--placement", placed)
    assert code == 1, out
    assert "output rom/Q is used, but its clock pin rom/CLK is unconnected" in out
