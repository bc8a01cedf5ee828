# Vector writer tests

from pathlib import Path

import numpy as np
import pytest

from model import defaults, link, net, records, vectors

CASES = Path(__file__).resolve().parents[1] / "cases"


@pytest.mark.parametrize("name", sorted(path.name for path in CASES.glob("*.json")))
def test_case_files_load(name):
    case = vectors.load_case(CASES / name)
    vectors.tick_times(case)
    print(f"case {name}: {case['lines']} ticks from line {case['first_line']}, {len(case['faults'])} faults")


def test_smoke_plan_fires_every_line_in_order():
    case = vectors.load_case(CASES / "smoke.json")
    planned = vectors.plan(case)
    table = vectors.fire_table(case)
    order = [(record["line"], record["band"]) for record in planned["windows"]]
    assert order == [(line, band) for line in range(2, 6) for band in (records.LOW, records.HIGH)]
    for low, high in planned["lines"]:
        assert high["rev"] == 1 and low["code"] == table[low["line"]] >> 4 and high["code"] == table[high["line"]] & 7
    print(f"smoke: firing order {order}")


def read_hex(path, width):
    values = [int(value, 16) for value in path.read_text().split()]
    return np.array(values, dtype=np.int64).reshape(-1, width)


def test_smoke_files(tmp_path):
    case = vectors.load_case(CASES / "smoke.json")
    vectors.write(case, tmp_path)
    windows = read_hex(tmp_path / "windows.hex", 2048)
    expected = read_hex(tmp_path / "expected.hex", 1040)
    assert windows.shape == (8, 2048) and windows.max() < 1 << 14
    assert expected.shape == (8, 1040)
    assert [line.split() for line in (tmp_path / "windows.txt").read_text().splitlines()][1] == ["1", "2", "1", "1", "2", "2"]

    settings = [line.split() for line in (tmp_path / "tb_config.txt").read_text().splitlines()]
    assert all(len(pair) == 2 for pair in settings)
    keys = dict(settings)
    assert keys["lines"] == "6" and keys["first_line"] == "2" and keys["skew_ps_1"] == "1500"
    assert keys["drop_window"] == "none" and keys["datagrams"] == "8"

    for index, row in enumerate(expected):
        payload = net.parse_line_payload(bytes(int(value) for value in row))
        assert (payload["line"], payload["part"]) == (2 + index // 2, index % 2)
    print(f"smoke: {len(windows)} windows and {len(expected)} datagrams written")


def test_fault_effects(tmp_path):
    case = vectors.load_case(CASES / "faults.json")
    windows, datagrams, planned = vectors.build(case)
    headers = {}
    for line, _, part, payload in datagrams:
        headers[line] = net.parse_line_payload(payload)
    print(f"faults: lines out {sorted(headers)}, flags {[(line, headers[line]['flags']) for line in sorted(headers)]}")
    assert sorted(headers) == [2, 3, 5, 6, 7, 8, 9]
    assert headers[5]["flags"] & net.FLAG_RESTARTED
    assert headers[6]["flags"] & (net.FLAG_RESTARTED | net.FLAG_HIGH_PARITY) == 0
    assert headers[8]["flags"] & net.FLAG_HIGH_PARITY
    assert planned["matcher"].stale == 1 and planned["assembler"].dropped == 1

    # Send the faulted windows through the link model
    by_key = {(line, band): samples for line, _, band, _, samples in windows}
    for fault in case["faults"]:
        if fault["kind"] == "drop_window":
            continue
        transmitter = link.PimTransmitter()
        place = [(fault["group"], fault["lane"], fault["packet"])]
        groups = [transmitter.idle_group() for _ in range(30)]
        groups += transmitter.window_groups(by_key[(fault["line"], fault["band"])], fault["band"],
                                            **{fault["kind"]: place})
        groups += [transmitter.idle_group() for _ in range(4)]
        received, _ = link.receive(link.serialise(groups, [0, 1, 0, 1, 1, 0, 1, 1]))
        assert len(received) == 1 and received[0]["band"] == fault["band"]
        assert received[0]["parity_error"] == (fault["kind"] == "parity_error")
        assert np.array_equal(received[0]["samples"], by_key[(fault["line"], fault["band"])])
        print(f"faults: {fault['kind']} on line {fault['line']} received as the writer expects")


def small_case(faults, **settings):
    case = dict(vectors.DEFAULTS, lines=10, first_line=2, fire_table="cycle", faults=faults)
    case.update(settings)
    vectors.check_case(case)
    return case


def lines_out(datagrams):
    """Return the lines of the expected datagrams with the flags of each."""
    return {line: net.parse_line_payload(payload)["flags"] for line, _, part, payload in datagrams if part == 0}


def restarted(datagrams):
    return sorted(line for line, flags in lines_out(datagrams).items() if flags & net.FLAG_RESTARTED)


@pytest.mark.parametrize("scenario, out", [
    ("host_stop", [2, 3, 4, 7, 8, 9]),
    ("link_reset", [2, 3, 7, 8, 9]),
    ("link_dropout", [2, 3, 7, 8, 9]),
    ("late_tick", [2, 3, 4, 7, 8, 9]),
])
def test_stop_and_resume(scenario, out):
    case = small_case([{"kind": "stop", "line": 4, "resume": 7, "scenario": scenario}])
    windows, datagrams, planned = vectors.build(case)
    fired = sorted({line for line, _, _, _, _ in windows})
    print(f"{scenario}: fired {fired}, out {sorted(lines_out(datagrams))}, restarted {restarted(datagrams)}")
    assert fired == [2, 3, 4, 7, 8, 9]
    assert sorted(lines_out(datagrams)) == out
    assert restarted(datagrams) == [2, 7]
    assert planned["lost_lines"] == [line for line in (2, 3, 4) if line not in out]


def test_late_tick_delays_later_ticks():
    case = small_case([{"kind": "stop", "line": 4, "resume": 7, "scenario": "late_tick"}])
    ticks = [time for time, _ in vectors.tick_times(case)]
    period = case["line_period_ns"] / records.CTRL_NS
    steps = np.diff(ticks)
    print(f"late tick: steps {steps.tolist()}")
    assert abs(steps[4] - vectors.LATE_FACTOR * period) <= 1
    assert all(abs(step - period) <= 1 for index, step in enumerate(steps) if index != 4)


def test_ctrl_reset_ends_firing():
    case = small_case([{"kind": "stop", "line": 4, "scenario": "ctrl_reset"}])
    windows, datagrams, planned = vectors.build(case)
    fired = sorted({line for line, _, _, _, _ in windows})
    print(f"ctrl reset: fired {fired}, out {sorted(lines_out(datagrams))}")
    assert fired == [2, 3, 4] and sorted(lines_out(datagrams)) == [2, 3, 4]

    # The resume after the reset is accepted, and only the end of the ticks stops firing again
    causes = [cause for _, cause, _ in planned["sequencer"].stops]
    assert causes[-2:] == [records.CTRL_RESET, records.ENCODER_LATE] and not planned["sequencer"].line_valid


def test_proc_reset_loses_the_line_in_processing():
    case = small_case([{"kind": "proc_reset", "line": 4}], line_period_ns=42500)
    windows, datagrams, planned = vectors.build(case)
    fired = sorted({line for line, _, _, _, _ in windows})
    print(f"proc reset: fired {fired}, out {sorted(lines_out(datagrams))}, restarted {restarted(datagrams)}")
    assert fired == list(range(2, 10))
    assert sorted(lines_out(datagrams)) == [2, 3, 5, 6, 7, 8, 9]
    assert restarted(datagrams) == [2, 5] and planned["lost_lines"] == [4]


@pytest.mark.parametrize("faults, settings, message", [
    ([{"kind": "stop", "line": 4, "resume": 5}], {}, "needs a resume line"),
    ([{"kind": "stop", "line": 4, "resume": 7, "scenario": "power_cut"}], {}, "unknown stop scenario"),
    ([{"kind": "stop", "line": 4, "resume": 7, "scenario": "ctrl_reset"}], {}, "takes no resume"),
    ([{"kind": "stop", "line": 3, "scenario": "ctrl_reset"}, {"kind": "stop", "line": 5, "resume": 7}], {},
     "must be the last stop"),
    ([{"kind": "stop", "line": 3, "resume": 6}, {"kind": "stop", "line": 5, "resume": 8}], {}, "overlaps"),
    ([{"kind": "stop", "line": 2, "resume": 4, "scenario": "late_tick"},
      {"kind": "stop", "line": 5, "resume": 7, "scenario": "late_tick"}], {}, "one tick only"),
    ([{"kind": "pause", "line": 2, "us": 100}, {"kind": "pause", "line": 5, "us": 100}], {}, "one PAUSE only"),
    ([{"kind": "stop", "line": 9, "resume": 11}], {}, "outside lines"),
])
def test_bad_faults_are_refused(faults, settings, message):
    with pytest.raises(ValueError, match=message):
        vectors.check_case(dict(vectors.DEFAULTS, lines=10, first_line=2, faults=faults, **settings))
    print(f"refused: {message}")


@pytest.mark.parametrize("faults, settings, message", [
    ([{"kind": "proc_reset", "line": 4}], {}, "may or may not lose line 3"),
    ([{"kind": "stop", "line": 4, "resume": 6, "scenario": "link_reset"}], {}, "cannot follow the relock"),
    ([{"kind": "pause", "line": 2, "us": 100}, {"kind": "proc_reset", "line": 6}], {"line_period_ns": 42500},
     "PAUSE holds"),
    ([{"kind": "pause", "line": 2, "us": 100}, {"kind": "stop", "line": 4, "resume": 7}], {}, "falls in the PAUSE"),
])
def test_unpredictable_faults_are_refused(faults, settings, message):
    case = small_case(faults, **settings)
    with pytest.raises(ValueError, match=message):
        vectors.plan(case)
    print(f"refused: {message}")


def test_ci_faults_case(tmp_path):
    case = vectors.load_case(CASES / "ci_faults.json")
    windows, datagrams = vectors.write(case, tmp_path)
    out = lines_out(datagrams)
    fired = sorted({line for line, _, _, _, _ in windows})
    print(f"ci_faults: fired {fired}, out {sorted(out)}, restarted {restarted(datagrams)}")

    # Expect the dropped window, the proc reset and the link reset to cost one line each
    assert fired == list(range(2, 27)) + list(range(29, 36))
    assert sorted(out) == [line for line in fired if line not in (4, 21, 26)]
    assert restarted(datagrams) == [2, 5, 22, 29]
    assert out[7] & net.FLAG_LOW_PARITY and out[6] & (net.FLAG_HIGH_PARITY | net.FLAG_LOW_PARITY) == 0

    settings = [line.split() for line in (tmp_path / "tb_config.txt").read_text().splitlines()]
    assert all(len(pair) == 2 for pair in settings)
    values = {}
    for key, value in settings:
        values.setdefault(key, []).append(value)
    assert values["stop"] == ["26:29", "35:0"] and values["proc_reset"] == ["21"]
    assert values["scenario_26"] == ["link_reset"] and values["scenario_35"] == ["ctrl_reset"]
    assert values["pause_line"] == ["9"] and values["lost_line"] == ["21", "26"]
    assert float(values["link_ppm_ramp"][0]) != 0


# High-band code loads and commits

def test_code_steps_switch_banks_at_ticks():
    case = vectors.load_case(CASES / "ci_code_commit.json")
    planned = vectors.plan(case)
    statuses = [step["status"] for step in planned["code_steps"]]
    print(f"code steps: statuses {statuses}")
    assert statuses == [records.OK, records.REFUSED, records.OK, records.OK, records.REFUSED, records.OK, records.OK]
    banks = {record["line"]: record["code_bank"] for record in planned["windows"] if record["band"] == records.HIGH}
    assert all(bank == (1 if 5 <= line <= 18 else 0) for line, bank in banks.items())

    # Check that the lines after the last commit read the loaded codes, zero in taps 100 to 109
    memory = vectors._code_memory(planned["code_steps"])
    assert np.array_equal(memory[-1][1][0], vectors.loaded_codes())
    assert not vectors.loaded_codes()[:, 100:].any() and vectors.loaded_codes()[:, :100].any(axis=(1, 2)).all()
    print(f"code steps: high-band banks by line {banks}")


@pytest.mark.parametrize("steps, message", [
    ([{"line": 3, "do": "commit", "bank": 1}, {"line": 6, "do": "load", "bank": 0, "taps": 110},
      {"line": 6, "do": "commit", "bank": 0}], "cannot give"),
    ([{"line": 3, "do": "commit", "bank": 1}, {"line": 5, "do": "load", "bank": 0, "taps": 110}], "busy guard"),
    ([{"line": 3, "do": "load", "bank": 1, "taps": 111}], "needs taps"),
    ([{"line": 5, "do": "commit", "bank": 1}, {"line": 3, "do": "commit", "bank": 0}], "line order"),
])
def test_bad_code_steps_are_refused(steps, message):
    with pytest.raises(ValueError, match=message):
        vectors.plan(small_case([], code_steps=steps))
    print(f"refused: {message}")


def test_back_to_back_counters_come_from_the_matcher(tmp_path):
    case = vectors.load_case(CASES / "ci_back_to_back.json")
    windows, datagrams = vectors.write(case, tmp_path)
    planned = vectors.plan(case)
    matcher = planned["matcher"]
    matched = sorted((sent["line"], band) for band, sent, _, _ in planned["matched"])
    settings = dict(line.split() for line in (tmp_path / "tb_config.txt").read_text().splitlines()
                    if line.startswith("counter_"))
    print(f"back_to_back: matched {matched}, stale {matcher.stale}, busy {matcher.busy_drops}, "
          f"counters {settings}")

    # Lose the windows after the held ones (3 high, 7 low), drop 7 high busy with its record
    assert (7, records.HIGH) not in matched and (8, records.HIGH) in matched
    assert matcher.busy_drops == 1 and matcher.stale == 3 and matcher.no_record == 0
    assert settings["counter_busy"] == "1" and settings["counter_stale"] == "3"
    assert sorted(lines_out(datagrams)) == [2, 5, 6, 8, 9]


# Power-on reset in mid-run

def test_power_on_reset_brings_back_the_defaults(tmp_path):
    case = vectors.load_case(CASES / "ci_power_on.json")
    loaded, power_on, committed = vectors.power_on_states()
    print(f"power-on: BANK_STATUS {loaded:05x} after the loads, {power_on:05x} after the reset, {committed:05x} after the commits")
    assert (loaded, power_on, committed) == (0x00007, 0xffff8, 0x00007)
    planned = vectors.plan(case)
    assert all(record["code_bank"] == 1 and record["weight_bank"] == 1 for record in planned["windows"])

    # Check that every loaded word differs from its default, so a line on the loaded values fails
    default = defaults.config()
    words = vectors.loaded_bank_words()
    for memory, key in (("hcode", "hcodes"), ("lcode", "lcodes"), ("weights", "weights")):
        differs = (words[memory] != default[key][1].reshape(-1, 2)).any(axis=1)
        print(f"power-on: {memory}, {differs.sum()} of {differs.size} loaded words differ from the defaults")
        assert differs.mean() > 0.5
    vectors.write(case, tmp_path)
    settings = (tmp_path / "tb_config.txt").read_text().split("\n")
    assert "bank_status_power_on 1048568" in settings and "power_on_setting 144:320:0" in settings


@pytest.mark.parametrize("bursts, message", [
    ([{"line": 4, "during": "pause", "offset_us": 20}], "needs the PAUSE"),
    ([{"line": 5}, {"line": 4}], "line order"),
    ([{"line": 40}], "needs a line"),
])
def test_bad_arp_bursts_are_refused(bursts, message):
    with pytest.raises(ValueError, match=message):
        vectors.plan(small_case([], arp_bursts=bursts))
    print(f"refused: {message}")
