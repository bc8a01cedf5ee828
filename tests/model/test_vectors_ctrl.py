# Vector writer tests of ctrl resets, short revolutions and LAG_INIT

from pathlib import Path

import pytest

from model import constants, net, records, vectors

CASES = Path(__file__).resolve().parents[1] / "cases"


def short_case(faults, **settings):
    case = dict(vectors.DEFAULTS, lines=12, first_line=2, index_every=2, line_period_ns=39062.5,
                fire_table="cycle", faults=faults)
    case.update(settings)
    vectors.check_case(case)
    return case


def fired(planned):
    return [(tick, record["line"], record["rev"], record["band"])
            for tick, record in zip(planned["window_ticks"], planned["windows"])]


def test_fire_on_the_line_at_a_ctrl_reset_is_kept():
    sequencer = records.Sequencer()
    sequencer.write(0, "heartbeat")
    sequencer.write(1, "resume", sequencer.stop_number)
    sequencer.tick(100, index=True)
    sequencer.advance(100 + records.HIGH_DELAY + 20)
    high = sequencer.records[-1]
    assert high["band"] == records.HIGH
    sequencer.ctrl_reset(high["fire_time"] + 3)
    stops = [command for command in sequencer.commands if command["kind"] == "stop"]
    print(f"ctrl reset 3 cycles into the FIRE at {high['fire_time']}: STOP at {stops[-1]['start']}")
    assert high in sequencer.records
    assert stops[-1]["start"] >= high["fire_time"] + records.COMMAND_CYCLES


def test_fire_waiting_for_its_boundary_is_withdrawn():
    sequencer = records.Sequencer()
    sequencer.write(0, "heartbeat")
    sequencer.write(1, "resume", sequencer.stop_number)
    sequencer.tick(101, index=True)
    request = 101 + records.HIGH_DELAY
    start = -(-request // records.SYMBOL_CYCLES) * records.SYMBOL_CYCLES
    assert start > request
    sequencer.ctrl_reset(start)
    print(f"ctrl reset at the boundary {start}: records {[r['band'] for r in sequencer.records]}")
    assert [record["band"] for record in sequencer.records] == [records.LOW]


def test_revolution_counts_again_after_a_ctrl_reset():
    _, _, planned = vectors.build(short_case([{"kind": "ctrl_reset", "line": 5}]))
    print(f"short revolutions: {fired(planned)[::2]}")
    assert [entry[:3] for entry in fired(planned)[::2]] == [
        (2, 0, 2), (3, 1, 2), (4, 0, 3), (5, 1, 3), (6, 0, 1), (7, 1, 1), (8, 0, 2), (9, 1, 2), (10, 0, 3),
        (11, 1, 3)]


def test_line_fired_before_a_ctrl_reset_is_sent():
    case = short_case([{"kind": "ctrl_reset", "line": 4, "fire_offset_ns": 60}])
    windows, datagrams, planned = vectors.build(case)
    ticks = sorted(set(planned["datagram_ticks"]))
    print(f"ctrl reset 60 ns into the FIRE of tick 4: lines of ticks {ticks} sent")
    assert ticks == [2, 3, 4, 6, 7, 8, 9, 10, 11]


def test_late_resume_skips_the_index_tick():
    case = short_case([{"kind": "ctrl_reset", "line": 5, "resume_late": True}])
    _, _, planned = vectors.build(case)
    ticks = sorted(set(planned["window_ticks"]))
    print(f"late resume: fired ticks {ticks}")
    assert ticks == [2, 3, 4, 5, 7, 8, 9, 10, 11]


def test_each_tick_has_its_own_echoes():
    windows, _, planned = vectors.build(short_case([]))
    high = [samples for (_, _, band, _, samples) in windows if band == records.HIGH]
    assert all((first != second).any() for first, second in zip(high, high[2:]))


@pytest.mark.parametrize("value", [20000, -20000])
def test_lag_init_beyond_the_limit_reaches_the_model(value):
    case = short_case([], lines=5, lag_init=value)
    _, datagrams, _ = vectors.build(case)
    headers = [net.parse_line_payload(payload) for _, _, part, payload in datagrams if part == 0]
    print(f"LAG_INIT {value}: lag at block 0 {[header['lag0'] for header in headers]}, "
          f"flags {[header['flags'] for header in headers]}")
    first = headers[0]
    assert first["lag0"] == value
    assert first["flags"] & net.FLAG_LAG_SATURATED and first["flags"] & net.FLAG_RESTARTED
    assert abs(headers[1]["lag0"]) <= constants.LAG_LIMIT


def test_lag_init_step_on_a_restarted_line_is_refused():
    case = short_case([{"kind": "ctrl_reset", "line": 4}], lag_init_steps=[{"line": 4, "value": 100}])
    with pytest.raises(ValueError, match="meets a restarted line"):
        vectors.build(case)


# Windows dropped in one firing, where line numbers repeat across ctrl resets

def drops(ticks, band):
    return [{"kind": "drop_window", "line": tick, "band": band, "by_tick": True} for tick in ticks]


def test_window_dropped_by_tick_leaves_the_same_line_of_another_firing():
    # Ticks 5 and 7 both fire line 1 of revolution 1 after a late resume
    case = short_case([{"kind": "ctrl_reset", "line": 3, "resume_late": True},
                       {"kind": "ctrl_reset", "line": 5, "resume_late": True}] + drops([5], records.HIGH))
    windows, datagrams, planned = vectors.build(case)
    sent = [(sent["line"], sent["rev"], band) for band, sent, _, _ in planned["matched"]]
    print(f"drop by tick: fired ticks {sorted(set(planned['window_ticks']))}, "
          f"lines sent of ticks {sorted(set(planned['datagram_ticks']))}")
    assert [entry[:3] for entry in fired(planned)[::2]][2:4] == [(5, 1, 1), (7, 1, 1)]
    assert sent.count((1, 1, records.HIGH)) == 1 and sent.count((1, 1, records.LOW)) == 2
    assert 5 not in planned["datagram_ticks"] and 7 in planned["datagram_ticks"]
    assert planned["unpaired"] == []


def test_low_result_never_pairs_with_another_firing():
    # Lose the high-band window of tick 5 and the low-band window of tick 7, both line 1 of revolution 1
    case = short_case([{"kind": "ctrl_reset", "line": 3, "resume_late": True},
                       {"kind": "ctrl_reset", "line": 5, "resume_late": True}]
                      + drops([5], records.HIGH) + drops([7], records.LOW), counters=True)
    _, _, planned = vectors.build(case)
    print(f"held low: lines sent of ticks {sorted(set(planned['datagram_ticks']))}, unpaired {planned['unpaired']}")
    assert 7 not in planned["datagram_ticks"] and planned["unpaired"] == [(7, 1, 1, 1)]
    assert planned["assembler"].dropped == 1


def test_held_low_case_drops_the_eighth_line_after_it():
    case = vectors.load_case(CASES / "ci_held_low.json")
    _, datagrams, planned = vectors.build(case)
    ticks = sorted(set(planned["datagram_ticks"]))
    print(f"ci_held_low: lines sent of ticks {ticks}, unpaired {planned['unpaired']}, "
          f"stale {planned['matcher'].stale}")
    assert [entry[:3] for entry in fired(planned)[::2] if entry[0] in (7, 15)] == [(7, 1, 1), (15, 1, 1)]
    assert ticks == [2, 3, 4, 5, 16, 17, 18, 19, 20, 21]
    assert [entry[0] for entry in planned["unpaired"]] == list(range(8, 16))
    assert all(entry[3] == 1 for entry in planned["unpaired"]) and planned["assembler"].dropped == 8
    assert (1, 1) not in {(line, rev) for line, rev, _, _ in datagrams}


@pytest.mark.parametrize("fault, message", [
    ({"kind": "flip_band", "line": 4, "band": 0, "group": 1, "by_tick": True}, "only on drop_window"),
    ({"kind": "drop_window", "line": 4, "band": 0, "by_tick": 1}, "true or false"),
])
def test_bad_by_tick_is_refused(fault, message):
    with pytest.raises(ValueError, match=message):
        short_case([fault])
    print(f"refused: {fault}")


@pytest.mark.parametrize("fault", [
    {"kind": "drop_window", "line": 6, "band": 0, "by_tick": True},
    {"kind": "drop_window", "line": 4, "band": 1},
])
def test_drop_of_a_window_never_fired_is_refused(fault):
    # A late resume after tick 5 leaves tick 6 unfired, and revolutions of two lines never fire line 4
    case = short_case([{"kind": "ctrl_reset", "line": 5, "resume_late": True}, fault])
    with pytest.raises(ValueError, match="finds no FIRE to ignore"):
        vectors.plan(case)
    print(f"refused: {fault}")
