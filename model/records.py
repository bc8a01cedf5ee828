# Firing sequencer, safety and record matching

from bisect import bisect_right
from collections import deque

from model import commands
from model import constants as c

# Timing in ctrl_clk cycles (20 ns)
CTRL_NS = 20
HIGH_DELAY = 977
MIN_PERIOD = 1850
LATE_LIMIT = 2147
HEARTBEAT_LIMIT = 5_000_000
BUSY_GUARD = 5000
STALE_AGE = 925
COMMAND_CYCLES = commands.COMMAND_SYMBOLS * commands.SYMBOL_BITS
SYMBOL_CYCLES = commands.SYMBOL_BITS
LINES_PER_REVOLUTION = 512
TIME_MASK = (1 << 32) - 1
TAG_MASK = (1 << 16) - 1

# PIM timing assumed by the model
PIM_DELAY = 50
LINK_LATENCY = 50
WINDOW_CYCLES = 512
UNIT_BUDGET = 1700
COMPOUND_TAIL = 25
BAND_QUEUE = 8

# Stop causes
LOCK_LOST = 0
CLOCK_LOST = 1
ENCODER_LATE = 2
HEARTBEAT_MISSED = 3
CTRL_RESET = 4
HOST_STOP = 5
POWER_ON = 6
LEVEL_CAUSES = (LOCK_LOST, CLOCK_LOST, ENCODER_LATE, HEARTBEAT_MISSED)

# Register status
OK = 0
REFUSED = 3

# Register sequence numbers
SEQUENCE_MASK = (1 << 32) - 1
SEQUENCE_HALF = 1 << 31

LOW = 0
HIGH = 1

# Window reads follow the compression arrays, 3,072 and 1,792 proc_clk cycles a line
READ_MIN = {LOW: 896, HIGH: 1536}


class Bank:
    """Two banks of codes or weights with the load and commit rules."""

    def __init__(self, items, taps):
        self.items = items
        self.taps = taps
        self.active = 0
        self.next_tap = [taps] * items
        self.busy_until = 0

    def busy(self, time):
        return time < self.busy_until

    def written(self, item):
        return self.next_tap[item] == self.taps

    def load(self, time, bank, item, tap):
        if bank == self.active or self.busy(time):
            return REFUSED

        # Count a code as written once its taps came in ascending order
        if self.next_tap[item] == tap and not self.written(item):
            self.next_tap[item] += 1
        return OK

    def commit(self, time, bank):
        if bank == self.active:
            return OK
        if not all(self.written(item) for item in range(self.items)):
            return REFUSED
        self.active = bank
        self.next_tap = [0] * self.items
        self.busy_until = time + BUSY_GUARD
        return OK

    def written_mask(self):
        return sum(1 << item for item in range(self.items) if self.written(item))


class RequestFilter:
    """Sequence rule of the register engine.

    A write request is carried out only if its number equals the last write
    carried out or is newer in 32-bit serial-number arithmetic. Reads are always
    carried out. The number survives a ctrl reset and is 0 after power-on.
    """

    def __init__(self):
        self.last_sequence = 0
        self.dropped = 0

    def accept(self, sequence, write=True):
        if not write:
            return True
        age = (sequence - self.last_sequence) & SEQUENCE_MASK
        if age >= SEQUENCE_HALF:
            self.dropped += 1
            return False
        self.last_sequence = sequence & SEQUENCE_MASK
        return True


class Sequencer:
    """Event model of the firing sequencer, safety latch and command link.

    Call the methods in time order. Events in one cycle are taken in this order:
    causes, ticks, register writes.
    """

    def __init__(self, fire_table=None):
        self.fire_table = list(fire_table) if fire_table else [0] * LINES_PER_REVOLUTION
        self.hcode = Bank(8, c.HC_TAPS)
        self.lcode = Bank(8, c.LC_TAPS)
        self.weights = Bank(1, 1024)

        self.stop_number = 0
        self.latched = 1 << POWER_ON
        self.active = set()
        self.firing = False
        self.revolution = 0

        self.commands = []
        self.records = []
        self.armed = 0
        self.skipped = 0
        self.stops = []
        self.last_heartbeat = 0
        self.link_free = 0
        self._reset_state(0)

    def _reset_state(self, time):
        self.line = 0
        self.line_valid = False
        self.timer_start = None
        self.pending = []

        # A reset always sends one STOP
        self._issue(time, "stop")

    # Command link

    def _issue(self, request, kind, record=None):
        start = max(request, self.link_free)
        start = -(-start // SYMBOL_CYCLES) * SYMBOL_CYCLES
        if kind == "fire":
            data = commands.fire_bytes(record["band"], record["code"], record["line"], record["rev"])
            record["fire_time"] = start & TIME_MASK
            self.records.append(record)
        else:
            data = commands.stop_bytes()
        self.commands.append({"start": start, "kind": kind, "bytes": data, "record": record})
        self.link_free = start + COMMAND_CYCLES

    def advance(self, time):
        """Run timers and scheduled firings up to and including time."""
        while True:
            events = []
            if self.pending:
                events.append((self.pending[0][0], "fire"))
            if ENCODER_LATE not in self.active and self.timer_start is not None:
                events.append((self.timer_start + LATE_LIMIT, "late"))
            if HEARTBEAT_MISSED not in self.active:
                events.append((self.last_heartbeat + HEARTBEAT_LIMIT, "heartbeat"))
            events = [event for event in events if event[0] <= time]
            if not events:
                return
            when, kind = min(events)
            if kind == "fire":
                request, record = self.pending.pop(0)
                self._issue(request, "fire", record)
            elif kind == "late":
                self.set_cause(when, ENCODER_LATE, True)
            else:
                self.set_cause(when, HEARTBEAT_MISSED, True)

    # Safety

    def _stop(self, time, cause):
        self.latched |= 1 << cause
        self.stop_number = (self.stop_number + 1) & 0xFFFF
        self.stops.append((time, cause, self.stop_number))
        if self.firing:
            self.firing = False
            self.pending = []

            # A command already on the wire completes; later ones are withdrawn
            kept = [command for command in self.commands if command["start"] <= time]
            for command in self.commands[len(kept):]:
                if command["record"] is not None:
                    self.records.remove(command["record"])
            self.commands = kept
            self.link_free = max([time] + [c["start"] + COMMAND_CYCLES for c in kept])
            self._issue(time, "stop")

    def set_cause(self, time, cause, active=True):
        self.advance(time - 1)
        if cause in LEVEL_CAUSES:
            if active and cause not in self.active:
                self.active.add(cause)
                self._stop(time, cause)
            elif not active:
                self.active.discard(cause)
        elif active:
            self._stop(time, cause)

    def ctrl_reset(self, time):
        self.advance(time - 1)

        # Finish a command already on the line and keep its record, since the serialiser
        # sees only the power-on reset. A FIRE still waiting for its symbol boundary is withdrawn.
        withdrawn = [c for c in self.commands if c["start"] >= time]
        for command in withdrawn:
            if command["record"] is not None:
                self.records.remove(command["record"])
        self.commands = [c for c in self.commands if c["start"] < time]
        self.link_free = max([time] + [c["start"] + COMMAND_CYCLES for c in self.commands])
        self.firing = False
        self.active.discard(ENCODER_LATE)
        self._stop(time, CTRL_RESET)
        self._reset_state(time)

        # Number revolutions again from the next index tick
        self.revolution = 0

    # Encoder

    def tick(self, time, index=False):
        self.advance(time)
        if index:
            self.line = 0
            self.revolution = (self.revolution + 1) & 0xFFFF
            self.line_valid = True
        elif self.line_valid:
            self.line = (self.line + 1) % LINES_PER_REVOLUTION

        # Skip a tick that comes before the minimum line period
        if self.timer_start is not None and time - self.timer_start < MIN_PERIOD:
            self.skipped += 1
            self.advance(time)
            return False
        self.timer_start = time
        self.active.discard(ENCODER_LATE)

        if self.firing and self.line_valid:
            entry = self.fire_table[self.line]
            self.armed = (self.armed + 1) & TAG_MASK
            common = {"line": self.line, "rev": self.revolution, "tag": self.armed,
                      "weight_bank": self.weights.active, "spare": 0}
            low = dict(common, band=LOW, code=(entry >> 4) & 7, code_bank=self.lcode.active)
            high = dict(common, band=HIGH, code=entry & 7, code_bank=self.hcode.active)
            self._issue(time, "fire", low)
            self.pending.append((time + HIGH_DELAY, high))
        self.advance(time)
        return True

    # Registers

    def write(self, time, register, value=0, bank=0, item=0, tap=0):
        self.advance(time)
        if register == "resume":
            if value != self.stop_number or self.active:
                return REFUSED
            self.firing = True
            self.latched = 0
            return OK
        if register == "host_stop":
            self._stop(time, HOST_STOP)
            return OK
        if register == "heartbeat":
            self.last_heartbeat = time
            self.active.discard(HEARTBEAT_MISSED)
            return OK
        memories = {"hcode": self.hcode, "lcode": self.lcode, "weights": self.weights}
        if register.endswith("_load"):
            return memories[register[:-5]].load(time, bank, item, tap)
        if register.endswith("_commit"):
            return memories[register[:-7]].commit(time, value & 1)
        raise ValueError(f"unknown register {register}")


class RecordMatcher:
    """Proc-side record queues and window matching."""

    def __init__(self):
        self.queues = {LOW: deque(), HIGH: deque()}
        self.stale = 0
        self.no_record = 0
        self.busy_drops = 0
        self.released = {LOW: (-1, -1), HIGH: (-1, -1)}
        self.unsure = []

    def push(self, record):
        queue = self.queues[record["band"]]

        # Drop the oldest record of a full band queue; it is stale by then
        if len(queue) == BAND_QUEUE:
            queue.popleft()
            self.stale += 1
        queue.append(record)

    def window(self, band, time):
        """Match a window that reaches processing at time; return its record or None.

        A window read takes from READ_MIN to UNIT_BUDGET cycles. A window that may or
        may not find its buffer still being read is listed in unsure and taken as started.
        """
        earliest, latest = self.released[band]
        if earliest <= time < latest:
            self.unsure.append((band, time))

        # Discard the band's stale records, for a window dropped busy as well
        queue = self.queues[band]
        while queue and ((time - queue[0]["fire_time"]) & TIME_MASK) > STALE_AGE:
            queue.popleft()
            self.stale += 1

        # Drop a window whose buffer is still being read, and the record it takes with it
        if time < earliest:
            self.busy_drops += 1
            if queue:
                queue.popleft()
            return None

        # Free the buffer once the read ends. The link judges it busy a link latency
        # before the window reaches processing, so that latency is added here.
        self.released[band] = (time + LINK_LATENCY + READ_MIN[band], time + LINK_LATENCY + UNIT_BUDGET)
        if not queue:
            self.no_record += 1
            return None
        return queue.popleft()


def identity(record):
    return record["line"], record["rev"], record["tag"]


class LineAssembler:
    """Pairs the low and high results of a line; an unpaired or aborted line is dropped."""

    def __init__(self):
        self.low = None
        self.dropped = 0

    def low_done(self, record, abort=False):
        self.low = (record, abort)

    def high_done(self, record, abort=False):
        low = self.low
        self.low = None
        if low is None or abort or low[1] or identity(low[0]) != identity(record):
            self.dropped += 1
            return None
        return low[0]


def run_lines(sequencer, ticks, lost_windows=(), aborted_windows=(), extra=None, held_windows=None,
              lost_firings=()):
    """Run ticks through the sequencer, the PIM windows and the matching.

    ticks is a list of (time, index). lost_windows and aborted_windows hold (line, band),
    and lost_firings holds (tick, band) of windows lost in the firing of one tick only.
    held_windows maps (line, band) to the cycles by which the PIM holds that window.
    extra(sequencer, time) is called before each tick for register writes or causes.
    Returns the paired lines as (low record, high record), the matcher, the assembler and
    every matched window in processing order as (band, sent record, matched record, abort).
    """
    for time, index in ticks:
        if extra is not None:
            extra(sequencer, time)
        sequencer.tick(time, index)
    sequencer.advance(ticks[-1][0] + 4 * MIN_PERIOD)

    matcher = RecordMatcher()
    assembler = LineAssembler()
    events = []
    tick_times = [time for time, _ in ticks]
    for record in sequencer.records:
        events.append((record["fire_time"], 0, "record", record))
        key = (record["line"], record["band"])
        tick = bisect_right(tick_times, record["fire_time"]) - 1
        if key not in lost_windows and (tick, record["band"]) not in lost_firings:
            start = record["fire_time"] + COMMAND_CYCLES + PIM_DELAY + LINK_LATENCY
            start += (held_windows or {}).get(key, 0)
            events.append((start, 1, "window", record))
    events.sort(key=lambda event: (event[0], event[1]))

    lines = []
    matched = []
    for time, _, kind, record in events:
        if kind == "record":
            matcher.push(record)
            continue
        band = record["band"]
        taken = matcher.window(band, time)
        if taken is None:
            continue
        abort = (record["line"], band) in aborted_windows
        matched.append((band, record, taken, abort))
        if band == LOW:
            assembler.low_done(taken, abort)
        else:
            low = assembler.high_done(taken, abort)
            if low is not None:
                lines.append((low, taken))
    return lines, matcher, assembler, matched
