# Sequencer, safety and record matching model tests

import pytest

from model import constants as c
from model import records
from model.records import HIGH, LOW

START = 10_000
TABLE = [(line % 8) | (((line + 3) % 8) << 4) for line in range(512)]


def running(table=TABLE):
    """A sequencer that has seen its index tick and was resumed."""
    sequencer = records.Sequencer(table)
    sequencer.tick(START, index=True)
    sequencer.write(START + 1, "heartbeat")
    assert sequencer.write(START + 1, "resume", sequencer.stop_number) == records.OK
    return sequencer


def fires(sequencer):
    return [command for command in sequencer.commands if command["kind"] == "fire"]


# Ticks and firing

@pytest.mark.parametrize("gap, accepted", [(1849, False), (1850, True)])
def test_tick_minimum_period(gap, accepted):
    sequencer = running()
    sequencer.tick(START + 2000)
    assert sequencer.tick(START + 2000 + gap) == accepted
    assert sequencer.skipped == (0 if accepted else 1)
    assert sequencer.line == 2
    print(f"ticks: a tick {gap} cycles after the last accepted one is {'accepted' if accepted else 'skipped'}")


def test_high_firing_follows_tick():
    sequencer = running()
    tick = START + 1953
    sequencer.tick(tick)
    sequencer.advance(tick + 1500)
    low, high = fires(sequencer)[-2:]
    assert low["record"]["band"] == LOW and high["record"]["band"] == HIGH
    assert 0 <= low["start"] - tick < 10
    assert 977 <= high["start"] - tick < 977 + 10
    assert high["record"]["code"] == TABLE[1] & 7 and low["record"]["code"] == TABLE[1] >> 4
    print(f"firing: low at +{low['start'] - tick}, high at +{high['start'] - tick} cycles")


def test_skipped_tick_keeps_line_numbers():
    sequencer = running()
    times = [START + 1953, START + 1953 + 1000, START + 2 * 1953]
    for time in times:
        sequencer.tick(time)
    sequencer.advance(times[-1] + 1500)
    lines = sorted({command["record"]["line"] for command in fires(sequencer)})
    assert lines == [1, 3] and sequencer.skipped == 1
    print(f"ticks: lines fired {lines}, one skipped")


# Stops and resume

@pytest.mark.parametrize("gap, late", [(2146, False), (2147, True)])
def test_encoder_late_limit(gap, late):
    sequencer = running()
    sequencer.tick(START + gap)
    stopped = any(cause == records.ENCODER_LATE and time > START for time, cause, _ in sequencer.stops)
    assert stopped == late
    print(f"encoder: next tick after {gap} cycles, stop {stopped}")


def test_encoder_coast_down_stops_at_first_late_tick():
    sequencer = running()
    time = START
    for period_us in (39.06, 42.5, 46.5, 50.9):
        time += round(period_us * 50)
        sequencer.tick(time)
    late = [stop for stop in sequencer.stops if stop[1] == records.ENCODER_LATE and stop[0] > START]
    expected = START + round(39.06 * 50) + round(42.5 * 50) + records.LATE_LIMIT
    print(f"encoder: coast-down stop at {late[0][0]}, expected {expected}")
    assert late[0][0] == expected and not sequencer.firing


def test_power_on_and_ctrl_reset_send_stop():
    sequencer = records.Sequencer()
    sequencer.ctrl_reset(5000)
    assert [(c["kind"], c["start"]) for c in sequencer.commands] == [("stop", 0), ("stop", 5000)]
    assert sequencer.stop_number == 1 and not sequencer.firing
    print("stop: one STOP after power-on and one after a ctrl reset")


def test_heartbeat_limit():
    sequencer = records.Sequencer()
    sequencer.write(100, "heartbeat")
    sequencer.advance(100 + 5_000_000 - 1)
    assert records.HEARTBEAT_MISSED not in sequencer.active
    sequencer.advance(100 + 5_000_000)
    assert records.HEARTBEAT_MISSED in sequencer.active
    print("heartbeat: cause active exactly 5,000,000 cycles after the last write")


def test_stop_completes_command_on_wire_and_withdraws_high():
    sequencer = running()
    tick = START + 1953
    sequencer.tick(tick)
    sequencer.set_cause(tick + 20, records.LOCK_LOST)
    sequencer.advance(tick + 3000)
    kinds = [(command["kind"], command["record"] and command["record"]["band"]) for command in sequencer.commands]
    print(f"stop: commands after a stop in the low FIRE {kinds}")
    assert kinds[-2:] == [("fire", LOW), ("stop", None)]
    assert sequencer.commands[-1]["start"] >= sequencer.commands[-2]["start"] + records.COMMAND_CYCLES
    assert all(record["band"] == LOW for record in sequencer.records[-1:])


def test_stop_withdraws_command_waiting_for_its_symbol():
    sequencer = running()
    tick = START + 1960
    sequencer.tick(tick)

    # The high FIRE is requested at +977 and waits for the symbol boundary at +980
    sequencer.set_cause(tick + 978, records.HOST_STOP)
    sequencer.advance(tick + 3000)
    kinds = [command["kind"] for command in sequencer.commands if command["start"] >= tick]
    print(f"stop: commands after a stop at +978 {kinds}")
    assert kinds == ["fire", "stop"] and len(sequencer.records) == 1


def test_resume_rules():
    sequencer = running()
    number = sequencer.stop_number
    sequencer.set_cause(START + 100, records.LOCK_LOST)
    assert sequencer.stop_number == number + 1 and not sequencer.firing

    # Refused with the old number, refused while the cause is active
    assert sequencer.write(START + 200, "resume", number) == records.REFUSED
    assert sequencer.write(START + 200, "resume", number + 1) == records.REFUSED
    sequencer.set_cause(START + 300, records.LOCK_LOST, False)
    assert sequencer.write(START + 400, "resume", number + 1) == records.OK
    assert sequencer.firing and sequencer.latched == 0

    # A repeated resume after a newer stop is refused
    sequencer.write(START + 500, "host_stop")
    assert sequencer.write(START + 600, "resume", number + 1) == records.REFUSED
    print("resume: refused when stale or while a cause is active, accepted otherwise")


def test_ctrl_reset_is_a_stop_and_keeps_the_stop_number():
    sequencer = running()
    before = sequencer.stop_number
    sequencer.ctrl_reset(START + 500)
    assert sequencer.stop_number == before + 1
    assert sequencer.latched & (1 << records.CTRL_RESET)
    assert sequencer.write(START + 600, "resume", before) == records.REFUSED
    assert sequencer.write(START + 600, "resume", before + 1) == records.OK

    # No firing until the next index tick gives the line number again
    sequencer.tick(START + 2500)
    assert fires(sequencer) == [] or all(c["start"] < START + 500 for c in fires(sequencer))
    sequencer.tick(START + 4500, index=True)
    assert fires(sequencer)[-1]["record"]["line"] == 0

    # The heartbeat timer runs on from the last write before the reset
    sequencer.advance(START + 1 + 5_000_000)
    assert records.HEARTBEAT_MISSED in sequencer.active
    print("ctrl reset: counts as a stop, pre-reset resume refused, firing waits for the index")


def test_tag_tells_apart_lines_across_ctrl_resets():
    sequencer = running()
    sequencer.tick(START + 1953)
    sequencer.advance(START + 1953 + 1500)
    before = [command["record"] for command in fires(sequencer)]
    sequencer.ctrl_reset(START + 4000)
    assert sequencer.write(START + 4100, "resume", sequencer.stop_number) == records.OK
    sequencer.tick(START + 6000, index=True)
    sequencer.tick(START + 8000)
    sequencer.advance(START + 9500)
    after = [command["record"] for command in fires(sequencer)][len(before):]

    # Both records of a line share a tag, and the tag counts on through the reset
    tags = [record["tag"] for record in before + after]
    assert tags == [1, 1, 2, 2, 3, 3]
    assert (before[-1]["line"], before[-1]["rev"]) == (after[-1]["line"], after[-1]["rev"]) == (1, 1)

    # A held low result of line 1 before the reset does not pair with line 1 after it
    assembler = records.LineAssembler()
    assembler.low_done(before[-2])
    assert assembler.high_done(after[-1]) is None and assembler.dropped == 1
    assembler.low_done(after[-2])
    assert assembler.high_done(after[-1]) is after[-2]
    print(f"tags: {tags}, line 1 rev 1 pairs only within its own firing")


# Banks

def load_code(bank, time, target, code, taps):
    return [bank.load(time, target, code, tap) for tap in taps]


def test_bank_rules():
    taps = c.HC_TAPS
    assert taps == 110
    bank = records.Bank(8, taps)
    assert load_code(bank, 0, 0, 3, [0]) == [records.REFUSED]
    assert load_code(bank, 0, 1, 3, [0]) == [records.OK]
    assert bank.commit(10, 0) == records.OK and bank.active == 0
    assert bank.commit(10, 1) == records.OK and bank.active == 1

    # The bank that went inactive is busy for 100 us, over every tap of the code map
    assert load_code(bank, 10 + 5000 - 1, 0, 0, [0, 99, 100, taps - 1]) == [records.REFUSED] * 4
    assert load_code(bank, 10 + 5000, 0, 0, range(taps)) == [records.OK] * taps
    assert bank.written(0)

    # A partly written bank cannot be committed; a repeated commit changes nothing
    assert bank.commit(20_000, 0) == records.REFUSED
    assert bank.commit(20_000, 1) == records.OK and bank.active == 1
    for code in range(1, 8):
        load_code(bank, 20_000, 0, code, range(50))
    assert bank.written_mask() == 0b00000001 and bank.commit(20_001, 0) == records.REFUSED

    # Repeated or out-of-order taps do not count; the rest of each code completes it
    load_code(bank, 20_002, 0, 1, [taps - 1] * 50)
    assert not bank.written(1)
    for code in range(1, 8):
        load_code(bank, 20_002, 0, code, range(50, taps))
    assert bank.written_mask() == 0xFF and bank.commit(20_003, 0) == records.OK and bank.active == 0
    print("banks: active load refused, busy guard, partial commit refused, repeated commit harmless")


def test_bank_refuses_a_short_code():
    taps = c.HC_TAPS
    bank = records.Bank(8, taps)
    assert bank.commit(0, 1) == records.OK

    # Load taps 0 to 99 of every code into the inactive bank, as a host of 100-tap codes would
    for code in range(8):
        assert load_code(bank, 5000, 0, code, range(100)) == [records.OK] * 100
    assert bank.written_mask() == 0 and bank.commit(5001, 0) == records.REFUSED and bank.active == 1

    # Load every tap again in order, and the commit goes through
    for code in range(8):
        load_code(bank, 5002, 0, code, range(taps))
    assert bank.written_mask() == 0xFF and bank.commit(5003, 0) == records.OK and bank.active == 0
    print(f"banks: taps 0 to 99 leave a code unwritten, taps 0 to {taps - 1} write it")


# Worked cases

def test_case_a_fast_motor_lost_low_window():
    period = 1855
    lost_line = 6
    sequencer = records.Sequencer(TABLE)
    ticks = [(START + k * period, k == 0) for k in range(12)]

    def resume(sequencer, time):
        if time > START and not sequencer.firing:
            sequencer.write(time - 1, "heartbeat")
            sequencer.write(time - 1, "resume", sequencer.stop_number)

    lines, matcher, assembler, _ = records.run_lines(sequencer, ticks, lost_windows={(lost_line, LOW)}, extra=resume)
    numbers = [high["line"] for _, high in lines]
    print(f"case a: lines out {numbers}, stale {matcher.stale}, dropped {assembler.dropped}")
    assert sequencer.skipped == 0
    assert numbers == [line for line in range(1, 12) if line != lost_line]
    for low, high in lines:
        assert low["line"] == high["line"]
        assert high["code"] == TABLE[high["line"]] & 7 and low["code"] == TABLE[high["line"]] >> 4
    assert matcher.stale == 1 and matcher.no_record == 0 and assembler.dropped == 1


def test_case_b_commit_then_load_during_line():
    sequencer = running()
    tick = START + 1953
    for code in range(8):
        for tap in range(c.HC_TAPS):
            sequencer.write(START + 2, "hcode_load", bank=1, item=code, tap=tap)
    sequencer.tick(tick)
    assert sequencer.write(tick + 50, "hcode_commit", 1) == records.OK
    status = sequencer.write(tick + 250, "hcode_load", bank=0, item=0, tap=0)
    last_taps = [sequencer.write(tick + 250, "hcode_load", bank=0, item=0, tap=tap) for tap in range(100, c.HC_TAPS)]
    sequencer.tick(tick + 1953)
    sequencer.advance(tick + 4000)
    banks = {(r["line"], r["band"]): r["code_bank"] for r in sequencer.records}
    print(f"case b: load at 5 us status {status}, banks {banks}")
    assert status == records.REFUSED and last_taps == [records.REFUSED] * (c.HC_TAPS - 100)
    assert banks[(1, HIGH)] == 0 and banks[(2, HIGH)] == 1

    # The busy guard must outlast the last read of a bank by a line ticked before the commit
    last_read = (records.HIGH_DELAY + records.SYMBOL_CYCLES + records.COMMAND_CYCLES + records.PIM_DELAY
                 + records.LINK_LATENCY + records.WINDOW_CYCLES + records.UNIT_BUDGET
                 + records.COMPOUND_TAIL)
    print(f"case b: last read {last_read} cycles after the tick, guard {records.BUSY_GUARD}")
    assert last_read < records.BUSY_GUARD
    assert status == records.REFUSED and sequencer.write(tick + last_read, "hcode_load",
                                                         bank=0, item=0, tap=0) == records.REFUSED

    # Every tap of bank 0 loads once the guard has run out
    free = tick + 50 + records.BUSY_GUARD
    assert [sequencer.write(free, "hcode_load", bank=0, item=0, tap=tap)
            for tap in range(c.HC_TAPS)] == [records.OK] * c.HC_TAPS
    assert sequencer.hcode.written(0)


# Matching

def record(band, line, fire_time):
    return {"band": band, "line": line, "rev": 1, "code": 0, "code_bank": 0,
            "weight_bank": 0, "fire_time": fire_time, "spare": 0}


@pytest.mark.parametrize("age, taken", [(925, True), (926, False)])
def test_stale_age(age, taken):
    matcher = records.RecordMatcher()
    matcher.push(record(LOW, 7, 1000))
    result = matcher.window(LOW, 1000 + age)
    assert (result is not None) == taken
    print(f"matching: record aged {age} cycles {'taken' if taken else 'discarded'}")


def test_matching_by_band_and_drops():
    matcher = records.RecordMatcher()
    matcher.push(record(LOW, 1, 0))
    matcher.push(record(HIGH, 1, 977))
    assert matcher.window(HIGH, 1100)["line"] == 1
    assert matcher.window(LOW, 1100) is None and matcher.stale == 1 and matcher.no_record == 1
    print("matching: other band untouched, a missing record drops the window")


def test_window_dropped_busy_takes_its_own_record():
    matcher = records.RecordMatcher()

    # Hold the window of line 6 by 496 cycles, as a back-to-back PIM does
    fire = 10_000
    held = fire + 150 + 496
    matcher.push(record(HIGH, 6, fire))
    assert matcher.window(HIGH, held)["line"] == 6

    # Start line 7 while line 6 is still read, then line 8 on time
    matcher.push(record(HIGH, 7, fire + 1953))
    busy = matcher.window(HIGH, fire + 1953 + 150)
    matcher.push(record(HIGH, 8, fire + 2 * 1953))
    taken = matcher.window(HIGH, fire + 2 * 1953 + 150)
    print(f"matching: line 7 dropped busy ({matcher.busy_drops}), line 8 takes line "
          f"{taken and taken['line']}, {matcher.stale} stale, {matcher.no_record} without record")
    assert busy is None and matcher.busy_drops == 1
    assert taken is not None and taken["line"] == 8
    assert matcher.stale == 0 and matcher.no_record == 0


def test_window_dropped_busy_discards_stale_records_first():
    matcher = records.RecordMatcher()
    assert matcher.window(LOW, 1000) is None and matcher.no_record == 1

    # Queue a record that is stale by the busy window, then the busy window's own
    matcher.push(record(LOW, 4, 900))
    matcher.push(record(LOW, 5, 1750))
    assert matcher.window(LOW, 1900) is None
    print(f"matching: busy window at 1900 leaves {len(matcher.queues[LOW])} records, "
          f"{matcher.stale} stale, {matcher.busy_drops} busy, {matcher.no_record} without record")
    assert matcher.busy_drops == 1 and matcher.stale == 1 and matcher.no_record == 1
    assert not matcher.queues[LOW]


@pytest.mark.parametrize("gap, outcome", [(1585, "busy"), (1586, "unsure"), (1749, "unsure"), (1750, "started")])
def test_busy_buffer_read_time_range(gap, outcome):
    matcher = records.RecordMatcher()
    matcher.push(record(HIGH, 1, 0))
    matcher.window(HIGH, 150)
    matcher.push(record(HIGH, 2, gap))
    taken = matcher.window(HIGH, 150 + gap)
    found = "busy" if matcher.busy_drops else "unsure" if matcher.unsure else "started"
    print(f"matching: window {gap} cycles after the last one of its band is {found}")
    assert found == outcome
    assert (taken is None) == (outcome == "busy")
