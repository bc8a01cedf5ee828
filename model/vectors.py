# Top-level test vector writer

import json
import sys
from pathlib import Path

import numpy as np

from model import constants, defaults, link, net, records

START_CYCLES = 10_000
GUARD_CYCLES = 2
PACKET_FAULTS = ("drop_window", "flip_band", "parity_error")
ETH_RESETS = ("eth_tx_reset", "eth_rx_reset")
FAULT_KINDS = PACKET_FAULTS + ETH_RESETS + ("stop", "lane_hold", "proc_reset", "pause", "back_to_back", "ctrl_reset")
STOP_SCENARIOS = ("host_stop", "link_dropout", "link_reset", "late_tick", "ctrl_reset", "lane_hold", "heartbeat")

# Testbench actions after a tick
ACTION_AFTER_TICK_US = 22.0
RESET_CYCLES = 20

# A resume after a ctrl reset, and a LAG_INIT write behind it, take up to 8 us after the reset
RESUME_CYCLES = 400
LATE_RESUME_US = 5.0

# Allow 0.5 us to 6 us from a write's send time to its effect, since a stop by reset
# first reads STOP_NUMBER and the request then crosses the Ethernet receiver
REGISTER_DELAY = (25, 300)
DROPOUT_OFFSET_US = 34.5
DROPOUT_CYCLES = 100
PROC_RESET_OFFSET_US = 35.0
LATE_FACTOR = 1.2
PAUSE_OFFSET_US = 20.0
HOLD_OFFSET_US = 34.5
HEARTBEAT_MARK_US = 25.0
ETH_RESET_OFFSET_US = 14.0

# A code load may take this long in the image after the time that the model gives it.
# The loaded codes are the default codes rotated by three and cut to the 100 taps of the
# shorter code.
CODE_STEP_KINDS = ("load", "commit")
CODE_LOAD_SPAN = 2500
SHORT_CODE_TAPS = 100

# A power-on reset before firing follows loads of bank 1 of every memory with other
# values and their commits. The power-on reset brings back the default codes, weights
# and settings, so the lines that follow read none of the loaded values.
BANK_MEMORIES = ("hcode", "lcode", "weights")
POWER_ON_HOLD_US = 25.0
LOADED_SETTINGS = {0x90: 0x0140, 0x91: 2100, 0x92: 450}
DEFAULT_SETTINGS = {0x90: constants.LAG_INIT_DEFAULT, 0x91: constants.KP_DEFAULT, 0x92: constants.KI_DEFAULT}

# A held window starts this many frames before the next one is due, which it then delays
BACK_TO_BACK_FRAMES = 30
FRAME_NS = 320

# Limits of the image that decide which lines a fault loses
RELOCK_LIMIT = 2500
CLOCK_LOSS_CYCLES = 50
LINE_DEADLINE = 10_000
SEND_CYCLES = 2 * (8 + 14 + 20 + 8 + net.PAYLOAD_BYTES + 4 + net.GAP_BYTES) * 8 // records.CTRL_NS

# A lane loses lock at the fifth bad header, so the PIM holds whole frames (16 cycles each)
FRAME_CYCLES = 16
LOSS_FRAMES = 5
LOCK_LOSS_LATENCY = 20

# An eth_tx reset holds the line ring for a few cycles after the RESET pulse, and a
# reply may go out between two lines
ETH_HOLD_CYCLES = 10
CONTROL_CYCLES = 2 * (8 + 64 + net.GAP_BYTES) * 8 // records.CTRL_NS

DEFAULTS = {
    "scene": "layered",
    "seed": 1,
    "lines": 6,
    "first_line": 2,
    "line_period_ns": 39062,
    "link_ppm": 0,
    "link_ppm_ramp": 0,
    "osc_ppm": 0,
    "eth_ppm": 0,
    "jitter_ps": 0,
    "skew_ps": [0] * link.LANES,
    "fire_table": "zero",
    "faults": [],
    "scene_options": {},
    "counters": False,
    "code_steps": [],
    "index_every": records.LINES_PER_REVOLUTION,
    "lag_init": 0,
    "lag_init_steps": [],
    "power_on_reset": False,
    "arp_bursts": [],
    "sweep_check": False,
}


def load_case(path):
    """Read a case file.

    A case names the scene, seed, number of encoder ticks (lines, the first one an
    index tick), the first fired line, the line period, the PIM link offset and its
    ramp, the oscillator and host RGMII clock offsets (osc_ppm, eth_ppm), jitter and
    per-lane skew, the firing table rule and a list of faults.

    Packet faults are {kind, line, band} and, except for drop_window, group, lane and
    packet: drop_window makes the PIM ignore that FIRE, flip_band inverts a band bit
    at the PIM before the parity is formed, and parity_error inverts a sent parity bit.
    {"kind": "stop", "line": L, "resume": R, "scenario": S} stops firing after the
    high-band FIRE of line L in the way S names and resumes it before line R (no
    resume after a ctrl reset). {"kind": "proc_reset", "line": L} pulses the proc_clk
    reset in mid-traffic after line L's high-band window. {"kind": "pause", "line": L,
    "us": T} makes the host send PAUSE after line L's tick and release it T us later.
    {"kind": "lane_hold", "line": L, "lane": K, "frames": N, "resume": R, "offset_us": T}
    holds lane K low for N whole frames from T us after line L's tick, so the lane
    loses lock while the link clock runs, and resumes firing before line R.
    {"kind": "eth_tx_reset" or "eth_rx_reset", "line": L, "offset_us": T} pulses that
    domain's reset through RESET T us after line L's tick while firing goes on.
    {"kind": "back_to_back", "line": L, "band": B} makes the PIM hold the window of line
    L, band B until the next window is nearly due, so that the next window follows its
    last group without an idle group. The image loses the next window.
    A case with "counters": true makes the testbench check the drop counters at the end.
    "code_steps" lists high-band code loads and commits, {"line": L, "do": "load", "bank": B,
    "taps": N, "codes": [C, ...]} loading taps 0 to N - 1 of the listed codes (all eight by
    default) into bank B, and {"line": L, "do": "commit", "bank": B}. The steps of a line start ACTION_AFTER_TICK_US after its tick and
    run in order, and the model gives each its status and the BANK_STATUS read after it.
    A stop of the heartbeat scenario makes the host send its last HEARTBEAT so that the
    100 ms limit ends offset_us (25 us by default) after line L's tick.
    "power_on_reset": true makes the host load bank 1 of the high-band and low-band codes
    and of the weights with other values, commit them and pulse RESET_N before the
    encoder starts, and then commit bank 1 of all three again. "arp_bursts" lists pairs
    of ARP requests from two other hosts, {"line": L} while a datagram of that line is on
    the wire, or {"line": L, "during": "pause", "offset_us": T} T us into the PAUSE sent
    after line L. "sweep_check": true makes the testbench poll the lane status through
    the start-up sweep.

    {"kind": "ctrl_reset", "line": L} pulses the ctrl_clk reset through RESET
    ACTION_AFTER_TICK_US after tick L, and {"kind": "ctrl_reset", "line": L, "fire_offset_ns": T}
    makes it start T ns after the first bit of tick L's high-band FIRE. The host resumes
    1 us after the reset starts, or with "resume_late": true LATE_RESUME_US after tick
    L + 1, so that an index tick passes unfired.
    "index_every": N gives an index tick every N ticks, and the windows of every tick then
    hold echoes of their own. "lag_init" is written to LAG_INIT before firing, and each
    {"line": L, "value": V} of "lag_init_steps" writes V after the actions of tick L.

    A fault's line counts ticks from the first index tick, so it can lie in a later
    revolution. The PIM and the matching know windows by line number only, so a packet
    fault or a lost line must not have its number fired in two revolutions. A drop_window
    with "by_tick": true is the exception: the PIM ignores only the FIRE of that band on
    tick L, so its line number may fire again, also in the same revolution after a ctrl
    reset.
    """
    case = dict(DEFAULTS)
    case.update(json.loads(Path(path).read_text()))
    check_case(case)
    return case


def check_case(case):
    """Refuse a case whose faults the testbench cannot run or the writer cannot predict."""
    if len(case["skew_ps"]) != link.LANES:
        raise ValueError("skew_ps needs one value per lane")
    if not 0 <= case["first_line"] < min(case["lines"], records.LINES_PER_REVOLUTION):
        raise ValueError("need 0 <= first_line < lines and first_line < 512")
    for fault in case["faults"]:
        if fault["kind"] not in FAULT_KINDS:
            raise ValueError(f"unknown fault kind {fault['kind']}")
        last = case["lines"] - (1 if fault["kind"] in PACKET_FAULTS else 2)
        if not case["first_line"] <= fault["line"] <= last:
            raise ValueError(f"{fault['kind']} on line {fault['line']} is outside lines {case['first_line']} to {last}")
        if fault["kind"] == "back_to_back" and fault.get("band") not in (records.LOW, records.HIGH):
            raise ValueError("back_to_back needs a band")
        if "by_tick" in fault and (fault["kind"] != "drop_window" or not isinstance(fault["by_tick"], bool)):
            raise ValueError(f"by_tick is true or false, and only on drop_window, not on {fault['kind']}")
        if fault["kind"] == "flip_band" and _place(fault) == (0, 0, 0):
            raise ValueError("a band flip in the start packet would refile the window; not supported")
        if fault["kind"] == "lane_hold":
            if not 0 <= fault.get("lane", -1) < link.LANES:
                raise ValueError("lane_hold needs a lane from 0 to 7")
            if fault.get("frames", 0) < LOSS_FRAMES:
                raise ValueError(f"lane_hold needs at least {LOSS_FRAMES} frames to lose lock")

    _check_ctrl_resets(case)

    # Keep the stops in order, each gap closed before the next stop
    stops = _stops(case)
    for scenario in [stop["scenario"] for stop in stops]:
        if scenario not in STOP_SCENARIOS:
            raise ValueError(f"unknown stop scenario {scenario}")
    previous = case["first_line"]
    for stop in stops:
        if stop["line"] < previous:
            raise ValueError(f"stop at line {stop['line']} overlaps the stop before it")
        if stop["scenario"] == "ctrl_reset":
            if "resume" in stop:
                raise ValueError("a ctrl reset numbers lines only from the next index tick, so it takes no resume")
            if stop is not stops[-1]:
                raise ValueError("a ctrl reset must be the last stop")
            previous = case["lines"]
            continue
        if not stop["line"] + 2 <= stop.get("resume", -1) < case["lines"]:
            raise ValueError(f"stop at line {stop['line']} needs a resume line from line + 2 to lines - 1")
        previous = stop["resume"]
    if sum(stop["scenario"] == "late_tick" for stop in stops) > 1:
        raise ValueError("the encoder model delays one tick only")
    if sum(fault["kind"] == "pause" for fault in case["faults"]) > 1:
        raise ValueError("the host model sends one PAUSE only")

    _check_code_steps(case)
    _check_arp_bursts(case)

    # Predict the counters only where no reset clears them and no window is aborted or flagged.
    # A ctrl reset keeps the proc counters and loses no window.
    if case["counters"] and any(fault["kind"] not in ("drop_window", "back_to_back", "ctrl_reset")
                                for fault in case["faults"]):
        raise ValueError("counters are checked only with dropped and back-to-back windows and ctrl resets")


def _check_ctrl_resets(case):
    """Refuse ctrl resets and LAG_INIT steps that the testbench cannot place."""
    if not 2 <= case["index_every"] <= records.LINES_PER_REVOLUTION:
        raise ValueError(f"index_every {case['index_every']} is outside 2 to 512")
    for fault in _faults(case, "ctrl_reset"):
        if "fire_offset_ns" in fault and not 20 <= fault["fire_offset_ns"] <= 500:
            raise ValueError(f"ctrl reset on tick {fault['line']} needs fire_offset_ns from 20 to 500")
    if any(stop["scenario"] == "ctrl_reset" for stop in _stops(case)) and _faults(case, "ctrl_reset"):
        raise ValueError("a ctrl_reset stop and ctrl_reset faults are not run together")
    for step in case["lag_init_steps"]:
        if not -32768 <= step["value"] <= 32767 or not case["first_line"] <= step["line"] <= case["lines"] - 2:
            raise ValueError(f"LAG_INIT step {step} needs a 16-bit value and a tick within the case")


def _check_code_steps(case):
    """Refuse code steps that the testbench cannot run."""
    for step in case["code_steps"]:
        if step.get("do") not in CODE_STEP_KINDS or step.get("bank") not in (0, 1):
            raise ValueError(f"code step {step} needs do load or commit and bank 0 or 1")
        if step["do"] == "load" and not 1 <= step.get("taps", 0) <= constants.HC_TAPS:
            raise ValueError(f"code load {step} needs taps from 1 to {constants.HC_TAPS}")
        if not set(_step_codes(step)) <= set(range(constants.CODES)) or not _step_codes(step):
            raise ValueError(f"code load {step} names codes outside 0 to {constants.CODES - 1}")
        if not case["first_line"] <= step["line"] <= case["lines"] - 2:
            raise ValueError(f"code step on line {step['line']} is outside lines {case['first_line']} "
                             f"to {case['lines'] - 2}")
    if [step["line"] for step in case["code_steps"]] != sorted(step["line"] for step in case["code_steps"]):
        raise ValueError("code steps must be in line order")
    if any(fault["kind"] == "pause" for fault in case["faults"]) and case["code_steps"]:
        raise ValueError("code steps and a PAUSE are not run together")


def _check_arp_bursts(case):
    """Refuse ARP bursts that the testbench cannot place."""
    pauses = {fault["line"]: fault["us"] for fault in _faults(case, "pause")}
    for burst in case["arp_bursts"]:
        if not case["first_line"] <= burst.get("line", -1) <= case["lines"] - 2:
            raise ValueError(f"ARP burst {burst} needs a line from first_line to lines - 2")
        if burst.get("during", "line") not in ("line", "pause"):
            raise ValueError(f"ARP burst {burst} comes during a line or a pause")
        if burst.get("during") == "pause" and not 0 < burst.get("offset_us", 0) < pauses.get(burst["line"], 0) - 5:
            raise ValueError(f"ARP burst {burst} needs the PAUSE of its line, at least 5 us before its end")
    order = [(burst["line"], burst.get("offset_us", 0)) for burst in case["arp_bursts"]]
    if order != sorted(order) or len(set(order)) != len(order):
        raise ValueError("ARP bursts must be in line order, one burst a line outside a PAUSE")


def bank_status(sequencer):
    """Return BANK_STATUS [19:0] of the bank model."""
    return (sequencer.hcode.active | sequencer.lcode.active << 1 | sequencer.weights.active << 2
            | sequencer.hcode.written_mask() << 3 | sequencer.lcode.written_mask() << 11
            | sequencer.weights.written_mask() << 19)


def loaded_bank_words():
    """Return the words that the power-on case loads into bank 1 of each memory.

    The high-band codes are those of the code steps, the low-band codes are rotated by
    three, and the weights of the two bands change places.
    """
    low = np.roll(defaults.low_codes(), 3, axis=0)
    weights = defaults.weights()[:, ::-1]
    return {"hcode": loaded_codes().reshape(-1, 2), "lcode": low.reshape(-1, 2),
            "weights": weights.reshape(-1, 2)}


def power_on_states():
    """Return BANK_STATUS after the loads and commits, after the power-on reset and after the commits that follow."""
    sequencer = records.Sequencer()
    for memory, bank in zip(BANK_MEMORIES, (sequencer.hcode, sequencer.lcode, sequencer.weights)):
        for item in range(bank.items):
            for tap in range(bank.taps):
                if sequencer.write(0, f"{memory}_load", bank=1, item=item, tap=tap) != records.OK:
                    raise ValueError(f"load of {memory} {item} tap {tap} into bank 1 refused")
        if sequencer.write(0, f"{memory}_commit", 1) != records.OK:
            raise ValueError(f"commit of {memory} bank 1 refused")
    loaded = bank_status(sequencer)

    # Start again from power-on, where both banks hold the defaults
    sequencer = records.Sequencer()
    power_on = bank_status(sequencer)
    for memory in BANK_MEMORIES:
        if sequencer.write(0, f"{memory}_commit", 1) != records.OK:
            raise ValueError(f"commit of {memory} bank 1 after power-on refused")
    return loaded, power_on, bank_status(sequencer)


def _step_codes(step):
    return step.get("codes", list(range(constants.CODES)))


def loaded_codes():
    """Return the eight codes that a code load writes, 110 taps each."""
    codes = np.zeros((constants.CODES, constants.HC_TAPS, 2), np.int64)
    default = defaults.high_codes()
    for code in range(constants.CODES):
        codes[code, :SHORT_CODE_TAPS] = default[(code + 3) % constants.CODES, :SHORT_CODE_TAPS]
    return codes


def _code_step(sequencer, time, step):
    """Apply a code step to the sequencer and keep its status and the BANK_STATUS after it."""
    bank = step["bank"]
    if step["do"] == "commit":
        switches = bank != sequencer.hcode.active
        status = sequencer.write(time, "hcode_commit", bank)
        if status == records.OK and switches and not step["first"]:
            raise ValueError(f"the commit on line {step['line']} takes effect at a time the model cannot give")
    else:

        # Keep the busy guard on one side of the whole load
        if sequencer.hcode.busy(time) != sequencer.hcode.busy(time + CODE_LOAD_SPAN):
            raise ValueError(f"the code load on line {step['line']} may meet the end of the busy guard")
        statuses = {sequencer.write(time, "hcode_load", bank=bank, item=code, tap=tap)
                    for code in _step_codes(step) for tap in range(step["taps"])}
        if len(statuses) != 1:
            raise ValueError(f"the code load on line {step['line']} gets more than one status")
        status = statuses.pop()
    step["time"] = time
    step["status"] = status
    step["bank_status"] = (sequencer.hcode.active | sequencer.lcode.active << 1 | sequencer.weights.active << 2
                           | sequencer.hcode.written_mask() << 3)


def _code_memory(steps):
    """Return the high-band code memory after power-on and after each accepted load, as (time, codes)."""
    memory = defaults.config()["hcodes"].copy()
    snapshots = [(-1, memory.copy())]
    for step in steps:
        if step["do"] == "load" and step["status"] == records.OK:
            for code in _step_codes(step):
                memory[step["bank"], code, : step["taps"]] = loaded_codes()[code, : step["taps"]]
            snapshots.append((step["time"], memory.copy()))
    return snapshots


def _place(fault):
    return fault.get("group", 0), fault.get("lane", 0), fault.get("packet", 0)


def _stops(case):
    """Return the stops in line order, a lane hold counted as a stop of its own scenario."""
    stops = [dict(fault) for fault in case["faults"] if fault["kind"] == "stop"]
    for stop in stops:
        stop.setdefault("scenario", "host_stop")
    stops += [dict(fault, scenario="lane_hold") for fault in case["faults"] if fault["kind"] == "lane_hold"]
    return sorted(stops, key=lambda stop: stop["line"])


def _offset(case, fault, default_us):
    """Return the offset of a fault after its tick in ctrl_clk cycles."""
    return round(ctrl_cycles(case, fault.get("offset_us", default_us) * 1000))


def _faults(case, kind):
    return sorted((fault for fault in case["faults"] if fault["kind"] == kind), key=lambda fault: fault["line"])


def fire_table(case):
    rule = case["fire_table"]
    if rule == "zero":
        return [0] * records.LINES_PER_REVOLUTION
    if rule == "cycle":
        return [(line % 8) | (((line + 3) % 8) << 4) for line in range(records.LINES_PER_REVOLUTION)]
    if isinstance(rule, dict):
        table = [0] * records.LINES_PER_REVOLUTION
        for line, value in rule.items():
            table[int(line)] = value
        return table
    raise ValueError(f"unknown fire_table rule {rule}")


def ctrl_cycles(case, ns):
    """Convert a time of the testbench to ctrl_clk cycles of the offset oscillator."""
    return ns * (1.0 + case["osc_ppm"] * 1.0e-6) / records.CTRL_NS


def tick_times(case):
    """Encoder ticks in ctrl_clk cycles, the first one an index tick."""
    period = ctrl_cycles(case, case["line_period_ns"])

    # Keep clear of the skip and late limits, since synchronising a tick moves it by a cycle
    if not records.MIN_PERIOD + GUARD_CYCLES <= period <= records.LATE_LIMIT - GUARD_CYCLES:
        raise ValueError(f"line period {case['line_period_ns']} ns is within a cycle of a limit")

    # Delay the tick after a late_tick stop, and every tick after it with it
    late = [stop["line"] + 1 for stop in _stops(case) if stop["scenario"] == "late_tick"]
    delay = [(LATE_FACTOR - 1.0) * period if late and k >= late[0] else 0.0 for k in range(case["lines"])]
    return [(START_CYCLES + round(k * period + delay[k]), k % case["index_every"] == 0)
            for k in range(case["lines"])]


def _after_tick(ticks, line, offset):
    """Return the earliest and latest effect of a register write sent offset cycles after a tick."""
    sent = ticks[line][0] + offset
    return sent + REGISTER_DELAY[0], sent + REGISTER_DELAY[1] + RESET_CYCLES


def _actions(case, ticks):
    """List the sequencer actions of the case as (time, name, cause) in time order.

    Each stop also gives the range of times in which it can hit the link or processing,
    as (line, scenario, earliest, latest) in the second list.
    """
    actions = [(ticks[case["first_line"]][0] - 1, "resume", None)]
    hits = []
    action_after_tick = round(ctrl_cycles(case, ACTION_AFTER_TICK_US * 1000))
    for stop in _stops(case):
        line = stop["line"]
        scenario = stop["scenario"]
        earliest, latest = _after_tick(ticks, line, action_after_tick)
        clear = latest
        if scenario == "host_stop":
            actions.append((latest, "host_stop", None))
        elif scenario == "link_reset":
            clear = latest + RELOCK_LIMIT
            actions.append((latest, "cause_on", records.LOCK_LOST))
            actions.append((clear, "cause_off", records.LOCK_LOST))
            hits.append((line, scenario, earliest, latest))
        elif scenario == "link_dropout":
            earliest = ticks[line][0] + round(ctrl_cycles(case, DROPOUT_OFFSET_US * 1000))
            latest = earliest + DROPOUT_CYCLES + RESET_CYCLES
            clear = latest + RELOCK_LIMIT
            actions.append((earliest + CLOCK_LOSS_CYCLES, "cause_on", records.CLOCK_LOST))
            actions.append((clear, "cause_off", records.CLOCK_LOST))
            hits.append((line, scenario, earliest, latest))
        elif scenario == "late_tick":
            earliest = latest = clear = ticks[line][0] + records.LATE_LIMIT
        elif scenario == "heartbeat":

            # Send the last heartbeat so that the 100 ms mark falls after this line's high-band FIRE
            sent = ticks[line][0] + _offset(case, stop, HEARTBEAT_MARK_US) - records.HEARTBEAT_LIMIT
            if sent <= ticks[case["first_line"]][0]:
                raise ValueError(f"the last heartbeat before line {line} comes before firing starts")
            earliest = sent + REGISTER_DELAY[0] + records.HEARTBEAT_LIMIT
            latest = clear = sent + REGISTER_DELAY[1] + records.HEARTBEAT_LIMIT
            actions.append((sent + REGISTER_DELAY[1], "heartbeat", None))
        elif scenario == "lane_hold":
            held = ticks[line][0] + _offset(case, stop, HOLD_OFFSET_US)
            earliest = held + (LOSS_FRAMES - 1) * FRAME_CYCLES
            latest = held + (LOSS_FRAMES + 1) * FRAME_CYCLES + LOCK_LOSS_LATENCY
            clear = held + (stop["frames"] + 1) * FRAME_CYCLES + RELOCK_LIMIT
            actions.append((latest, "cause_on", records.LOCK_LOST))
            actions.append((clear, "cause_off", records.LOCK_LOST))
            hits.append((line, scenario, held, held + FRAME_CYCLES))
        elif scenario == "ctrl_reset":
            actions.append((latest, "ctrl_reset", None))
            actions.append((latest + 1, "resume", None))

        # Check that no firing can meet the stop, since its outcome would depend on the exact cycle
        if earliest - ticks[line][0] < records.HIGH_DELAY + records.SYMBOL_CYCLES + records.COMMAND_CYCLES:
            raise ValueError(f"{scenario} after line {line} can meet its high-band FIRE")
        if latest + records.SYMBOL_CYCLES + records.COMMAND_CYCLES >= ticks[line + 1][0]:
            raise ValueError(f"{scenario} after line {line} can meet the next tick at this line period")
        if "resume" in stop:
            resume = max(ticks[stop["resume"] - 1][0] + action_after_tick, clear + 1)
            if resume > ticks[stop["resume"]][0] - 2 * CLOCK_LOSS_CYCLES:
                raise ValueError(f"resume before line {stop['resume']} cannot follow the relock at this period")
            actions.append((resume, "resume", None))
    actions += _ctrl_reset_actions(case, ticks, action_after_tick)
    for fault in _faults(case, "proc_reset"):
        earliest, latest = _after_tick(ticks, fault["line"], round(ctrl_cycles(case, PROC_RESET_OFFSET_US * 1000)))
        hits.append((fault["line"], "proc_reset", earliest, latest))
    for kind in ETH_RESETS:
        for fault in _faults(case, kind):
            earliest, latest = _after_tick(ticks, fault["line"], _offset(case, fault, ETH_RESET_OFFSET_US))
            hits.append((fault["line"], kind, earliest, latest))

    # Run the code steps of a line one after another from the action time after its tick
    for index, step in enumerate(case["code_steps"]):
        first = index == 0 or case["code_steps"][index - 1]["line"] != step["line"]
        actions.append((ticks[step["line"]][0] + action_after_tick + index, "code_step",
                        dict(step, first=first)))

    # Commit bank 1 of every memory after a power-on reset, before the encoder starts
    if case["power_on_reset"]:
        actions += [(1 + index, "bank_commit", memory) for index, memory in enumerate(BANK_MEMORIES)]

    # Keep register writes out of a PAUSE, since their replies wait for its end
    for pause in _faults(case, "pause"):
        held_from, held_to = _pause_times(case, ticks, pause)
        writes = [time for time, name, _ in actions if name in ("resume", "host_stop", "ctrl_reset", "heartbeat")]
        writes += [earliest for line, scenario, earliest, _ in hits
                   if scenario in ("link_reset", "proc_reset") + ETH_RESETS]
        if any(held_from - REGISTER_DELAY[1] <= time <= held_to + REGISTER_DELAY[1] for time in writes):
            raise ValueError(f"a stop, resume or reset falls in the PAUSE after line {pause['line']}")
    if any(time >= ticks[-1][0] for time, _, _ in actions):
        raise ValueError("the last stop or resume comes after the last tick")
    return sorted(actions, key=lambda action: action[0]), hits


def _ctrl_reset_actions(case, ticks, action_after_tick):
    """Return the ctrl resets of the case and the resume after each.

    A reset after the high-band FIRE is placed from the model's start of that command.
    The testbench measures its own start and fails a reset that comes before it.
    """
    actions = []
    for fault in _faults(case, "ctrl_reset"):
        tick = ticks[fault["line"]][0]
        if "fire_offset_ns" in fault:
            start = -(-(tick + records.HIGH_DELAY) // records.SYMBOL_CYCLES) * records.SYMBOL_CYCLES
            earliest = latest = start + max(1, round(ctrl_cycles(case, fault["fire_offset_ns"])))
        else:
            earliest, latest = _after_tick(ticks, fault["line"], action_after_tick)
            if earliest - tick < records.HIGH_DELAY + records.SYMBOL_CYCLES + records.COMMAND_CYCLES:
                raise ValueError(f"ctrl reset after tick {fault['line']} can meet its high-band FIRE")

        # Resume well before the next tick, which the testbench also checks
        if latest + records.SYMBOL_CYCLES + records.COMMAND_CYCLES + RESUME_CYCLES >= ticks[fault["line"] + 1][0]:
            raise ValueError(f"ctrl reset after tick {fault['line']} and its resume can meet the next tick")
        actions.append((latest, "ctrl_reset", None))
        if fault.get("resume_late"):
            resume = ticks[fault["line"] + 1][0] + round(ctrl_cycles(case, LATE_RESUME_US * 1000)) + REGISTER_DELAY[1]
            if resume + RESUME_CYCLES >= ticks[fault["line"] + 2][0]:
                raise ValueError(f"late resume after tick {fault['line']} can meet tick {fault['line'] + 2}")
            actions.append((resume, "resume", None))
        else:
            actions.append((latest + 1, "resume", None))
    for step in case["lag_init_steps"]:
        if not any(fault["line"] == step["line"] for fault in _faults(case, "ctrl_reset")):
            raise ValueError(f"LAG_INIT step on tick {step['line']} needs a ctrl reset on that tick")
    return actions


def _pause_times(case, ticks, pause):
    start = ticks[pause["line"]][0] + round(ctrl_cycles(case, PAUSE_OFFSET_US * 1000))
    return start, start + round(ctrl_cycles(case, pause["us"] * 1000))


def _apply(sequencer, time, name, cause):
    if name == "resume":
        sequencer.write(time, "heartbeat")
        if sequencer.write(time, "resume", sequencer.stop_number) != records.OK:
            raise ValueError(f"resume at cycle {time} refused, causes {sorted(sequencer.active)} active")
    elif name == "host_stop":
        sequencer.write(time, "host_stop")
    elif name == "heartbeat":
        sequencer.write(time, "heartbeat")
    elif name == "cause_on":
        sequencer.set_cause(time, cause, True)
    elif name == "cause_off":
        sequencer.set_cause(time, cause, False)
    elif name == "ctrl_reset":
        sequencer.ctrl_reset(time)
    elif name == "code_step":
        _code_step(sequencer, time, cause)
    elif name == "bank_commit":
        if sequencer.write(time, f"{cause}_commit", 1) != records.OK:
            raise ValueError(f"commit of {cause} bank 1 refused at cycle {time}")


def _sequence(case, ticks, actions, lost=(), aborted=(), held=None, lost_firings=()):
    sequencer = records.Sequencer(fire_table(case))
    pending = list(actions)

    def act(sequencer, time):
        while pending and pending[0][0] < time:
            _apply(sequencer, *pending.pop(0))

    lines, matcher, assembler, matched = records.run_lines(sequencer, ticks, lost, aborted, extra=act,
                                                           held_windows=held, lost_firings=lost_firings)
    return sequencer, lines, matcher, assembler, matched


def _window_times(record):
    """Return the start of a window at the link and the earliest and latest end of its read."""
    start = record["fire_time"] + records.COMMAND_CYCLES + records.PIM_DELAY
    read = start + records.LINK_LATENCY
    return start, read + records.READ_MIN[record["band"]], read + records.UNIT_BUDGET


def _held_window(record, held_min, held_max):
    """Tell whether a lane hold surely aborts a window (True), surely misses it (False) or may do either (None).

    The hold aborts a window that started before the first held frame and is still
    arriving at the fifth, where the lane loses lock. Held frames that come before the
    loss are delivered as data, so a hold that starts in the last frames of a window
    would corrupt it without an abort.
    """
    start_min = record["fire_time"] + records.COMMAND_CYCLES + records.PIM_DELAY
    start_max = start_min + FRAME_CYCLES
    loss_max = held_max + (LOSS_FRAMES - 1) * FRAME_CYCLES
    if start_max < held_min and loss_max <= start_min + records.WINDOW_CYCLES - FRAME_CYCLES:
        return True
    if held_min >= start_max + records.WINDOW_CYCLES or start_min > loss_max + LOCK_LOSS_LATENCY:
        return False
    return None


def _on_wire(record, earliest, latest):
    """Tell whether the line of a high-band window is surely being sent from the host's request to the reset.

    The host sends a read and the RESET write at earliest less the shortest register
    delay. The read's reply then waits behind the line, which holds the port until its
    second datagram is sent, and the reset must drop it.
    """
    _, read_min, read_max = _window_times(record)
    committed_max = read_max + records.COMPOUND_TAIL
    sent_min = read_min + records.COMPOUND_TAIL + SEND_CYCLES
    return committed_max <= earliest - REGISTER_DELAY[0] and sent_min > latest + ETH_HOLD_CYCLES


def _unsent_window(record, earliest, latest):
    """Tell whether an eth_tx reset surely loses the line of a high-band window, surely misses it or may do either.

    The reset loses a line that is open in the line memory or waiting or being sent while
    the ring is held. A line opens with its first compounded point, after its high-band
    window starts, and is committed at the end of the compounding.
    """
    start, read_min, read_max = _window_times(record)
    committed_max = read_max + records.COMPOUND_TAIL
    sent_min = read_min + records.COMPOUND_TAIL + SEND_CYCLES
    sent_max = committed_max + SEND_CYCLES + CONTROL_CYCLES
    held_to = latest + ETH_HOLD_CYCLES
    if committed_max <= earliest + RESET_CYCLES and sent_min > held_to:
        return True
    if start > held_to or sent_max < earliest:
        return False
    return None


def _hit_lines(case, ticks, windows, hits):
    """Return the lines that resets, dropouts and lane holds lose, and fail where that is not certain.

    A link reset or dropout loses a line when one of its windows is fired before it and
    still being read after it. A proc reset loses every line whose low-band FIRE comes
    before it and whose second datagram is not yet sent. A lane hold loses a line whose
    window it aborts. These lines are dropped in processing, so the next line restarts
    its tracker. An eth_tx reset loses the lines in the line memory, which were already
    tracked; they are returned in the second set.
    """
    lost = set()
    unsent = set()
    for line, scenario, earliest, latest in hits:
        unsure = set()
        for record in windows:
            if scenario == "lane_hold" or scenario == "eth_tx_reset":
                if scenario == "lane_hold":
                    verdict = _held_window(record, earliest, latest)
                elif record["band"] == records.HIGH:
                    verdict = _unsent_window(record, earliest, latest)
                else:
                    continue
                if verdict:
                    (lost if scenario == "lane_hold" else unsent).add(record["line"])
                elif verdict is None:
                    unsure.add(record["line"])
                continue
            if scenario == "eth_rx_reset":
                continue
            _, read_min, read_max = _window_times(record)
            if scenario == "proc_reset":
                if record["band"] != records.LOW:
                    continue
                high = [other for other in windows if (other["line"], other["rev"], other["band"])
                        == (record["line"], record["rev"], records.HIGH)]
                if high:
                    _, high_min, high_max = _window_times(high[0])
                    read_min = high_min + records.COMPOUND_TAIL + SEND_CYCLES
                    read_max = high_max + records.COMPOUND_TAIL + SEND_CYCLES
            surely = record["fire_time"] < earliest and read_min > latest
            clear = record["fire_time"] > latest or read_max < earliest
            if surely:
                lost.add(record["line"])
            elif not clear:
                unsure.add(record["line"])

        # Keep a line on the wire through an eth_tx reset, so that the reply to the read before it waits
        if scenario == "eth_tx_reset" and not any(_on_wire(record, earliest, latest) for record in windows
                                                  if record["band"] == records.HIGH):
            raise ValueError(f"eth_tx reset after line {line} may find no line on the wire")

        # Accept a window that may be hit only on a line that is lost in any case
        if unsure - lost - unsent:
            raise ValueError(f"{scenario} after line {line} may or may not lose line {min(unsure - lost - unsent)}")

        # Keep a proc reset away from the lines that a PAUSE holds in the line memory
        for pause in _faults(case, "pause"):
            held_from, held_to = _pause_times(case, ticks, pause)
            if scenario == "proc_reset" and earliest < held_to + LINE_DEADLINE and latest > held_from:
                raise ValueError(f"proc reset after line {line} can flush lines that the PAUSE holds")
            if scenario == "eth_tx_reset" and earliest < held_to + LINE_DEADLINE and latest > held_from:
                raise ValueError(f"eth_tx reset after line {line} can flush lines that the PAUSE holds")
    return lost, unsent


def _back_to_back(case, windows, ticks):
    """Return the PIM delay in ns of each held window, the same delays in cycles by window
    and the windows that follow the held ones.

    The held window still takes its own record, which must stay well under the stale age.
    Its read ends later, so a later window of its band can find the buffer busy. The
    matching model decides that and drops such a window with its record.
    """
    delays = []
    cycles = {}
    followers = set()
    order = sorted(windows, key=lambda record: record["fire_time"])
    dropped = {(record["line"], record["band"]) for record in windows if _dropped_firing(case, ticks, record)}
    for fault in _faults(case, "back_to_back"):
        held = [index for index, record in enumerate(order)
                if (record["line"], record["band"]) == (fault["line"], fault["band"])]
        if not held or held[0] + 1 >= len(order):
            raise ValueError(f"back_to_back on line {fault['line']} band {fault['band']} has no next window")
        record, following = order[held[0]], order[held[0] + 1]
        if {(record["line"], record["band"]), (following["line"], following["band"])} & dropped:
            raise ValueError(f"back_to_back on line {fault['line']} meets a dropped window")
        span_ns = ((following["fire_time"] - record["fire_time"]) & records.TIME_MASK) * records.CTRL_NS
        delay_ns = span_ns / (1.0 + case["osc_ppm"] * 1.0e-6) - BACK_TO_BACK_FRAMES * FRAME_NS
        delay = ctrl_cycles(case, delay_ns)
        age = records.COMMAND_CYCLES + records.PIM_DELAY + records.LINK_LATENCY + delay
        if age > records.STALE_AGE - records.MIN_PERIOD // 8:
            raise ValueError(f"back_to_back on line {fault['line']} makes its record {age:.0f} cycles old")
        delays.append((fault["line"], fault["band"], round(delay_ns)))
        cycles[(fault["line"], fault["band"])] = round(delay)
        followers.add((following["line"], following["band"]))

        # Check the held band's buffer before the held window
        same = [other for other in order if other["band"] == record["band"]]
        position = same.index(record)
        if position > 0 and _window_times(same[position - 1])[2] >= _window_times(record)[0] + delay:
            raise ValueError(f"back_to_back on line {fault['line']} may find its own buffer busy")
    return delays, cycles, followers


def plan(case):
    """Run the sequencer and matching; return the fired windows and the paired lines."""
    ticks = tick_times(case)
    actions, hits = _actions(case, ticks)

    # Find the windows that resets and dropouts lose, from a first run without them
    sequencer = _sequence(case, ticks, actions)[0]
    hit, unsent = _hit_lines(case, ticks, sequencer.records, hits)

    # Refuse a lost or faulted line whose number fires again, since windows are matched by line number
    revolutions = {}
    for record in sequencer.records:
        revolutions.setdefault(record["line"], set()).add(record["rev"])
    numbers = [(f"{fault['kind']} on tick {fault['line']}", fault["line"] % records.LINES_PER_REVOLUTION)
               for fault in case["faults"] if fault["kind"] in PACKET_FAULTS and not fault.get("by_tick")]
    numbers += [(f"lost line {line}", line) for line in sorted(hit | unsent)]
    for name, line in numbers:
        if len(revolutions.get(line, ())) > 1:
            raise ValueError(f"{name}: line {line} fires in more than one revolution")

    # Refuse a dropped window that is never fired, since the drop would then test nothing
    for fault in _faults(case, "drop_window"):
        if not any(_dropped_firing(case, ticks, record, [fault]) for record in sequencer.records):
            raise ValueError(f"drop_window on tick {fault['line']} band {fault['band']} finds no FIRE to ignore")

    # Lose the window that follows a held one without an idle group
    held, cycles, lost = _back_to_back(case, sequencer.records, ticks)
    lost_firings = {(fault["line"], fault["band"]) for fault in _faults(case, "drop_window") if fault.get("by_tick")}
    for fault in case["faults"]:
        key = (fault["line"] % records.LINES_PER_REVOLUTION, fault.get("band"))
        if fault["kind"] == "drop_window" and not fault.get("by_tick"):
            lost.add(key)
        elif fault["kind"] == "parity_error" and _place(fault) == (0, 0, 0):
            lost.add(key)
    aborted = {(line, band) for line in hit for band in (records.LOW, records.HIGH)}

    sequencer, lines, matcher, assembler, matched = _sequence(case, ticks, actions, lost, aborted, cycles,
                                                              lost_firings)

    # Refuse a window that may or may not find its buffer busy, since the read time decides it
    if matcher.unsure:
        band, time = matcher.unsure[0]
        raise ValueError(f"the window of band {band} at cycle {time} may or may not find its buffer busy")
    return {"sequencer": sequencer, "windows": list(sequencer.records), "lines": lines,
            "matched": matched, "matcher": matcher, "assembler": assembler, "ticks": ticks,
            "lost_lines": sorted(hit | unsent), "unsent_lines": sorted(unsent), "held": held,
            "dropped_windows": {(fault["line"] % records.LINES_PER_REVOLUTION, fault["band"])
                                for fault in _faults(case, "drop_window") if not fault.get("by_tick")},
            "dropped_firings": lost_firings,
            "code_steps": [cause for _, name, cause in actions if name == "code_step"]}


def build(case):
    """Return the windows and the expected datagrams of a case."""
    from model.dsp import Chain
    from model.scene import make_scene

    planned = plan(case)
    table = fire_table(case)

    # Key the echoes by line, or by tick where short revolutions fire a line number many times
    per_tick = case["index_every"] < records.LINES_PER_REVOLUTION
    key = (lambda record: _record_tick(planned["ticks"], record)) if per_tick else (lambda record: record["line"])
    fired = sorted({key(record) for record in planned["windows"]})
    span = list(range(fired[0], fired[-1] + 1))
    numbers = [tick % case["index_every"] for tick in span] if per_tick else span
    scene = make_scene(case["scene"], case["seed"], len(span), first_line=fired[0],
                       high_codes=[table[line] & 7 for line in numbers],
                       low_codes=[(table[line] >> 4) & 7 for line in numbers], **case["scene_options"])
    samples = {}
    for index, echo in zip(span, scene):
        samples[(index, records.LOW)] = np.asarray(echo["low"], dtype=np.int64)
        samples[(index, records.HIGH)] = np.asarray(echo["high"], dtype=np.int64)

    # Parity flags of windows with an error outside the start packet
    parity_flags = {}
    for fault in case["faults"]:
        if fault["kind"] == "parity_error" and _place(fault) != (0, 0, 0):
            bit = net.FLAG_HIGH_PARITY if fault["band"] == records.HIGH else net.FLAG_LOW_PARITY
            line = fault["line"] % records.LINES_PER_REVOLUTION
            parity_flags[line] = parity_flags.get(line, 0) | bit

    # Process the matched windows in order; the chain drops unpaired and aborted lines
    chain = Chain({"lag_init": case["lag_init"]})
    planned["datagram_ticks"] = []
    planned["unpaired"] = []
    steps = sorted((step["line"], step["value"]) for step in case["lag_init_steps"])
    low = None
    datagrams = []
    code_memory = _code_memory(planned["code_steps"])
    for band, sent, record, abort in planned["matched"]:
        window = samples[(key(sent), band)]

        # Read the codes that the memory held when the line fired
        chain.config["hcodes"] = [codes for time, codes in code_memory if time < record["fire_time"]][-1]
        if band == records.LOW:
            low = (chain.low(window, record), abort)
            continue
        paired = low is not None and records.identity(low[0].record) == records.identity(record)

        # Start a restarted line from the LAG_INIT written before its tick, as written
        tick = _record_tick(planned["ticks"], record)
        chain.config["lag_init"] = ([case["lag_init"]] + [value for line, value in steps if line < tick])[-1]
        if any(line == tick for line, _ in steps) and chain.start_state(record["line"])[1]:
            raise ValueError(f"LAG_INIT step on tick {tick} meets a restarted line")
        result = chain.high(window, record, low[0] if paired else None,
                            parity_flags.get(record["line"], 0), abort or (paired and low[1]))
        low = None

        # Keep the lines dropped for lack of their low-band result, and whether the PIM sent that window
        if result.dropped and not paired:
            unsent = ((tick, records.LOW) in planned["dropped_firings"]
                      or (record["line"], records.LOW) in planned["dropped_windows"])
            planned["unpaired"].append((tick, record["line"], record["rev"], int(unsent)))
        if result.dropped:
            continue
        if record["line"] in planned["unsent_lines"]:
            continue
        header = dict(result.header)
        header["fire_time"] = record["fire_time"]
        for part in range(2):
            datagrams.append((record["line"], record["rev"], part,
                              net.line_payload(header, part, result.points)))
            planned["datagram_ticks"].append(tick)

    windows = [(record["line"], record["rev"], record["band"], record["code"],
                samples[(key(record), record["band"])]) for record in planned["windows"]]
    planned["window_ticks"] = [_record_tick(planned["ticks"], record) for record in planned["windows"]]
    return windows, datagrams, planned


def _record_tick(ticks, record):
    """Return the tick whose firing a record is, the last tick before its FIRE."""
    return max(index for index, (time, _) in enumerate(ticks) if time <= record["fire_time"])


def _dropped_firing(case, ticks, record, faults=None):
    """Tell whether a drop_window fault makes the PIM ignore the FIRE of a record."""
    for fault in _faults(case, "drop_window") if faults is None else faults:
        if fault["band"] != record["band"]:
            continue
        if fault.get("by_tick") and _record_tick(ticks, record) == fault["line"]:
            return True
        if not fault.get("by_tick") and record["line"] == fault["line"] % records.LINES_PER_REVOLUTION:
            return True
    return False


def _fault_values(case, kind):
    values = []
    for fault in (_stops(case) if kind == "stop" else _faults(case, kind)):
        if kind == "drop_window":
            if not fault.get("by_tick"):
                values.append(f"{fault['line'] % records.LINES_PER_REVOLUTION}:{fault['band']}")
        elif kind == "stop":
            values.append(f"{fault['line']}:{fault.get('resume', 0)}")
        elif kind == "proc_reset":
            values.append(f"{fault['line']}")
        elif kind == "lane_hold":
            offset = round(fault.get("offset_us", HOLD_OFFSET_US) * 1000)
            values.append(f"{fault['line']}:{fault['lane']}:{fault['frames']}:{offset}")
        elif kind in ETH_RESETS:
            values.append(f"{fault['line']}:{round(fault.get('offset_us', ETH_RESET_OFFSET_US) * 1000)}")
        elif kind in PACKET_FAULTS:
            group, lane, packet = _place(fault)
            values.append(f"{fault['line'] % records.LINES_PER_REVOLUTION}:{fault['band']}:{group}:{lane}:{packet}")
    return values or ["none"]


def write(case, outdir):
    windows, datagrams, planned = build(case)
    outdir = Path(outdir)
    outdir.mkdir(parents=True, exist_ok=True)

    # Write the windows in firing order
    with open(outdir / "windows.hex", "w") as hex_file, open(outdir / "windows.txt", "w") as text:
        for index, ((line, rev, band, code, samples), tick) in enumerate(zip(windows, planned["window_ticks"])):
            hex_file.write("".join(f"{int(value) & link.SAMPLE_MASK:04x}\n" for value in samples))
            text.write(f"{index} {line} {rev} {band} {code} {tick}\n")

    # Write the expected datagram payloads
    with open(outdir / "expected.hex", "w") as hex_file, open(outdir / "expected.txt", "w") as text:
        for index, ((line, rev, part, payload), tick) in enumerate(zip(datagrams, planned["datagram_ticks"])):
            hex_file.write("".join(f"{byte:02x}\n" for byte in payload))
            text.write(f"{index} {line} {rev} {part} {tick}\n")

    # Write the testbench settings, one key and one value a line
    table = fire_table(case)
    fired = sorted({record["line"] for record in planned["windows"]})
    settings = [
        ("generator", "model.vectors"),
        ("lines", case["lines"]),
        ("first_line", case["first_line"]),
        ("line_period_ns", case["line_period_ns"]),
        ("link_ppm", case["link_ppm"]),
        ("link_ppm_ramp", case["link_ppm_ramp"]),
        ("osc_ppm", case["osc_ppm"]),
        ("eth_ppm", case["eth_ppm"]),
        ("jitter_ps", case["jitter_ps"]),
    ]
    settings += [(f"skew_ps_{lane}", case["skew_ps"][lane]) for lane in range(link.LANES)]
    settings += [("seed", case["seed"]), ("windows", len(windows)), ("datagrams", len(datagrams))]
    for kind in PACKET_FAULTS + ETH_RESETS + ("stop", "lane_hold", "proc_reset"):
        settings += [(kind, value) for value in _fault_values(case, kind)]

    # Give the testbench the scenario of each stop and the times that the model assumed
    settings += [(f"scenario_{stop['line']}", stop["scenario"]) for stop in _stops(case)]
    settings += [("dropout_offset_us", DROPOUT_OFFSET_US), ("proc_reset_offset_us", PROC_RESET_OFFSET_US),
                 ("late_factor", LATE_FACTOR)]
    settings += [(f"heartbeat_mark_us_{stop['line']}", stop.get("offset_us", HEARTBEAT_MARK_US))
                 for stop in _stops(case) if stop["scenario"] == "heartbeat"]
    for pause in _faults(case, "pause"):
        settings += [("pause_line", pause["line"]), ("pause_us", pause["us"])]
    settings += [("lost_line", line) for line in planned["lost_lines"]] or [("lost_line", "none")]
    settings += [("index_every", case["index_every"]), ("lag_init", case["lag_init"])]
    settings += [("lag_init_step", f"{step['line']}:{step['value']}") for step in case["lag_init_steps"]]
    settings += [("ctrl_reset", f"{fault['line']}:{fault.get('fire_offset_ns', 0)}:{int(fault.get('resume_late', False))}")
                 for fault in _faults(case, "ctrl_reset")]
    if _faults(case, "ctrl_reset"):
        settings += [("late_resume_us", LATE_RESUME_US)]
    settings += [("fire_entry", f"{line}:{table[line]}") for line in fired]

    # Give the held windows and the counters only to the cases that use them
    settings += [("back_to_back", f"{line}:{band}:{delay}") for line, band, delay in planned["held"]]
    settings += [("drop_window_tick", f"{fault['line']}:{fault['band']}")
                 for fault in _faults(case, "drop_window") if fault.get("by_tick")]
    settings += [("unpaired_line", ":".join(str(value) for value in entry)) for entry in planned["unpaired"]]
    if case["counters"]:
        matcher = planned["matcher"]
        settings += [("counter_no_record", matcher.no_record), ("counter_stale", matcher.stale),
                     ("counter_busy", matcher.busy_drops), ("counter_aborted", 0), ("counter_parity", 0),
                     ("counter_unpaired", planned["assembler"].dropped)]

    # Give the code steps with the model's outcome, and the words that a load writes
    if planned["code_steps"]:
        settings += [("code_step_offset_us", ACTION_AFTER_TICK_US)]
        settings += [("code_step", f"{step['line']}:{CODE_STEP_KINDS.index(step['do'])}:{step['bank']}:"
                                   f"{step.get('taps', 0)}:{sum(1 << code for code in _step_codes(step))}:"
                                   f"{step['status']}:{step['bank_status']}")
                     for step in planned["code_steps"]]
        with open(outdir / "hcode_load.hex", "w") as words:
            for real, imag in loaded_codes().reshape(-1, 2):
                words.write(f"{(int(real) & 0xFFFF) << 16 | (int(imag) & 0xFFFF):08x}\n")
    # Give the power-on reset with the model's bank states, and the words that its loads write
    if case["power_on_reset"]:
        loaded, power_on, committed = power_on_states()
        settings += [("power_on_hold_us", POWER_ON_HOLD_US), ("bank_status_loaded", loaded),
                     ("bank_status_power_on", power_on), ("bank_status_committed", committed)]
        settings += [("power_on_setting", f"{address}:{LOADED_SETTINGS[address]}:{DEFAULT_SETTINGS[address]}")
                     for address in sorted(LOADED_SETTINGS)]
        for memory, words in loaded_bank_words().items():
            with open(outdir / f"{memory}_bank1.hex", "w") as out:
                out.writelines(f"{(int(first) & 0xFFFF) << 16 | (int(second) & 0xFFFF):08x}\n" for first, second in words)
    if case["sweep_check"]:
        settings += [("sweep_check", 1)]
    for burst in case["arp_bursts"]:
        during = burst.get("during", "line")
        settings += [("arp_burst", f"{burst['line']}:{int(during == 'pause')}:{round(burst.get('offset_us', 0) * 1000)}")]
    with open(outdir / "tb_config.txt", "w") as config:
        config.writelines(f"{key} {value}\n" for key, value in settings)
    return windows, datagrams


def main(argv):
    if len(argv) != 2:
        print("usage: python3 -m model.vectors CASE.json OUTDIR", file=sys.stderr)
        return 2
    case = load_case(argv[0])
    print(f"vectors: {argv[0]}: {case['lines']} ticks, firing from line {case['first_line']}")
    windows, datagrams = write(case, argv[1])
    print(f"vectors: wrote {len(windows)} windows and {len(datagrams)} datagrams to {argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
