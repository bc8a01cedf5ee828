#!/usr/bin/env python3
"""Scenarios for the Ethernet unit testbench: write a script, then check the output."""
import argparse
import pathlib
import struct
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))
from model import net  # noqa: E402

OP_FRAME, OP_LINE, OP_REPLY, OP_END, OP_RESET, OP_WAIT_READY, OP_ANSWER, OP_RESET_LATE = 1, 2, 3, 4, 5, 6, 7, 8
BYTE_NS = 8
CTRL_NS = 20
URGENT_AGE = 8000
DEADLINE_AGE = 10000
HOST_PORT = 40000
OTHER_MAC = bytes.fromhex("0249565553aa")
OTHER_IP = bytes([192, 168, 10, 77])


class Script:
    def __init__(self):
        self.rows = []
        self.lines = []

    def frame(self, at, frame):
        wire = net.wire_bytes(frame)
        self.rows.append(f"{OP_FRAME} {at} {len(wire)} " + " ".join(f"{b:02x}" for b in wire))

    def line(self, at, header, points, age=0):
        self.lines.append((header, points))
        fields = [header["line"], header["rev"], header["flags"], header["lag0"] & 0xFFFF,
                  header["high_code"], header["low_code"], header["code_bank"], header["weight_bank"], age]
        self.rows.append(f"{OP_LINE} {at} {len(points)} " + " ".join(str(f) for f in fields) + " "
                         + " ".join(f"{int(p):04x}" for p in points))

    def reply(self, at, words, answer=False):
        op = OP_ANSWER if answer else OP_REPLY
        self.rows.append(f"{op} {at} {len(words)} " + " ".join(f"{w:03x}" for w in words))

    def reset(self, at, mask, length_ns):
        self.rows.append(f"{OP_RESET} {at} {mask} {length_ns}")

    def reset_late(self, at, mask, length_ns, delay_ns):
        """Pulse a reset delay_ns after at, while the next rows go on."""
        self.rows.append(f"{OP_RESET_LATE} {at} {mask} {length_ns} {delay_ns}")

    def wait_ready(self, at):
        self.rows.append(f"{OP_WAIT_READY} {at} 0")

    def end(self, at):
        self.rows.append(f"{OP_END} {at} 0")

    def write(self, path):
        path.write_text("\n".join(self.rows) + "\n")


# Helpers

def header(line, rev=0x1234, flags=0, lag0=0, high_code=0, low_code=0, code_bank=0, weight_bank=0):
    return {"line": line, "rev": rev, "flags": flags, "lag0": lag0, "high_code": high_code,
            "low_code": low_code, "code_bank": code_bank, "weight_bank": weight_bank}


def model_header(h, fire_time):
    return {"line": h["line"], "rev": h["rev"], "flags": h["flags"], "lag0": h["lag0"],
            "codes": net.codes_field(h["high_code"], h["low_code"], h["code_bank"], h["weight_bank"]),
            "fire_time": fire_time}


def stream_words(mac, ip, port, payload):
    data = mac + ip + struct.pack(">H", port) + payload
    return [(0x200 if i == 0 else 0) | (0x100 if i == len(data) - 1 else 0) | b for i, b in enumerate(data)]


def request_frame(payload, port=net.REGISTER_PORT, source_port=HOST_PORT, bad_checksum=False,
                  destination_ip=net.IMAGE_IP):
    ip = bytearray(net.ipv4_packet(net.HOST_IP, destination_ip,
                                   net.udp_datagram(source_port, port, payload), 0x4242))
    if bad_checksum:
        ip[10] ^= 0x01
    return net.ethernet_frame(net.IMAGE_MAC, net.HOST_MAC, net.ETHERTYPE_IPV4, bytes(ip))


def reply_frame(payload, identification, mac=net.HOST_MAC, ip=net.HOST_IP, port=HOST_PORT):
    udp = net.udp_datagram(net.REGISTER_PORT, port, payload)
    return net.ethernet_frame(mac, net.IMAGE_MAC, net.ETHERTYPE_IPV4,
                              net.ipv4_packet(net.IMAGE_IP, ip, udp, identification))


def random_points(seed, count=1024):
    return np.random.default_rng(seed).integers(0, 1 << 16, count)


# Output readers

def read_frames(out):
    frames = []
    for row in (out / "tx_frames.txt").read_text().split("\n"):
        if not row.strip():
            continue
        parts = row.split()
        start_ns, start_time, gap, error, count = (int(v) for v in parts[:5])
        frames.append({"start_ns": start_ns, "start_time": start_time, "gap": gap, "error": error,
                       "bytes": bytes(int(v, 16) for v in parts[5:5 + count])})
    return frames


def read_lines(out):
    rows = []
    for row in (out / "lines.txt").read_text().split("\n"):
        if row.strip():
            line, fire_time, ready, committed = (int(v) for v in row.split())
            rows.append({"line": line, "fire_time": fire_time, "ready": ready, "committed": committed})
    return rows


def read_counters(out):
    counters = {}
    for row in (out / "counters.txt").read_text().split("\n"):
        if row.strip():
            name, value = row.split()
            counters[name] = int(value)
    return counters


def read_requests(out):
    words = []
    for row in (out / "requests.txt").read_text().split("\n"):
        if row.strip():
            first, last, data = row.split()
            words.append((int(first) << 9) | (int(last) << 8) | int(data, 16))
    return words


class Checker:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition

    def frame_equal(self, got, expected, name):
        wire = net.wire_bytes(expected)
        if got["bytes"] == wire:
            return True
        where = next((i for i, (a, b) in enumerate(zip(got["bytes"], wire)) if a != b),
                     min(len(got["bytes"]), len(wire)))
        self.failures.append(f"{name}: {len(got['bytes'])} bytes against {len(wire)}, first difference "
                             f"at byte {where}")
        return False

    def valid_frame(self, got, name):
        self.expect(got["error"] == 0, f"{name}: error flag set")
        body = net.check_frame(got["bytes"])
        self.expect(got["bytes"][:8] == net.PREAMBLE, f"{name}: bad preamble")
        return self.expect(body is not None, f"{name}: bad FCS") and body

    def counters(self, counters, expected):
        for name, value in expected.items():
            self.expect(counters.get(name) == value, f"counter {name} is {counters.get(name)}, not {value}")


def line_header_of(frame_body):
    """Return the line payload fields of a line frame body (without FCS)."""
    return net.parse_line_payload(frame_body[42:])


# Scenarios

def case_datagrams(script):
    script.line(2000, header(5, flags=0b1010, lag0=-300, high_code=5, low_code=2, code_bank=1),
                random_points(1))
    script.line(2000, header(6, rev=0xFEDC, flags=1, lag0=77, high_code=7, low_code=7, weight_bank=1),
                random_points(2))
    script.end(60000)


def check_datagrams(out, check, planted_fault=False):
    frames, lines, counters = read_frames(out), read_lines(out), read_counters(out)
    check.expect(len(frames) == 4, f"{len(frames)} frames, not 4")
    cases = [(header(5, flags=0b1010, lag0=-300, high_code=5, low_code=2, code_bank=1), random_points(1)),
             (header(6, rev=0xFEDC, flags=1, lag0=77, high_code=7, low_code=7, weight_bank=1), random_points(2))]
    identification = 0
    for index, (h, points) in enumerate(cases):
        if planted_fault and index == 1:
            points = points.copy()
            points[700] ^= 0x0010
        expected = net.line_frames(model_header(h, lines[index]["fire_time"]), points, identification)
        identification += 2
        for part in range(2):
            number = 2 * index + part
            if number < len(frames):
                check.frame_equal(frames[number], expected[part], f"line {h['line']} part {part}")
                check.expect(frames[number]["error"] == 0, f"frame {number}: error flag")
    if len(frames) == 4:
        check.expect(frames[1]["gap"] == 12, f"gap between the halves is {frames[1]['gap']}, not 12")
        check.expect(all(f["gap"] >= 12 for f in frames[1:]), "gap under 12 byte times")
    check.counters(counters, {"lines_committed": 2, "datagrams_sent": 4, "lines_late": 0,
                              "lines_dropped_full": 0})


def pause(quanta):
    return net.pause_frame(net.HOST_MAC, quanta)


def case_ring_full(script):
    script.frame(2000, pause(0xFFFF))
    for line in range(18):
        script.line(4000, header(line), random_points(100 + line, 4))
    script.frame(60000, pause(0))
    script.line(120000, header(18), random_points(118, 4))
    script.end(400000)


def check_ring_full(out, check):
    frames, counters = read_frames(out), read_counters(out)
    release_ns = 60000
    check.expect(len(frames) == 34, f"{len(frames)} frames, not 34")
    check.expect(all(f["start_ns"] > release_ns for f in frames), "a frame left during the PAUSE")
    expected_lines = [line for line in range(16) for _ in range(2)] + [18, 18]
    got_lines = []
    for number, frame in enumerate(frames):
        body = check.valid_frame(frame, f"frame {number}")
        if body:
            fields = line_header_of(body)
            got_lines.append(fields["line"])
            check.expect(fields["part"] == number % 2, f"frame {number}: part {fields['part']}")
    check.expect(got_lines == expected_lines, f"lines sent {got_lines}")
    check.counters(counters, {"lines_committed": 17, "lines_dropped_full": 2, "datagrams_sent": 34,
                              "lines_flushed": 0, "pause_frames": 2})


def case_pause_deadline(script):
    script.frame(2000, pause(0xFFFF))
    script.line(3000, header(9), random_points(9))
    script.end(230000)


def check_pause_deadline(out, check):
    frames, lines, counters = read_frames(out), read_lines(out), read_counters(out)
    if not check.expect(len(frames) == 2, f"{len(frames)} frames, not 2"):
        return
    fire_time = lines[0]["fire_time"]
    start_age = frames[0]["start_time"] - fire_time
    end_age = frames[1]["start_time"] + len(frames[1]["bytes"]) * BYTE_NS // CTRL_NS - fire_time
    print(f"pause_deadline: line leaves at age {start_age} cycles, ends at age {end_age} cycles")
    check.expect(URGENT_AGE <= start_age <= URGENT_AGE + 40, f"line left at age {start_age}, not just after "
                 f"{URGENT_AGE}")
    check.expect(end_age < DEADLINE_AGE, f"line ended at age {end_age}, after the deadline")
    for number, frame in enumerate(frames):
        check.valid_frame(frame, f"frame {number}")
    check.counters(counters, {"pause_overrides": 1, "lines_late": 0, "datagrams_sent": 2})


def case_pause_honoured(script):
    script.frame(2000, pause(100))
    script.line(3000, header(10), random_points(10))
    script.end(100000)


def check_pause_honoured(out, check):
    frames, lines, counters = read_frames(out), read_lines(out), read_counters(out)
    if not check.expect(len(frames) == 2, f"{len(frames)} frames, not 2"):
        return
    pause_end_ns = 2000 + len(net.wire_bytes(pause(100))) * BYTE_NS + 100 * 512
    start_age = frames[0]["start_time"] - lines[0]["fire_time"]
    print(f"pause_honoured: pause ends near {pause_end_ns} ns, line leaves at {frames[0]['start_ns']} ns")
    check.expect(pause_end_ns - 100 <= frames[0]["start_ns"] <= pause_end_ns + 400,
                 f"line left at {frames[0]['start_ns']} ns, pause ends near {pause_end_ns} ns")
    check.expect(start_age < URGENT_AGE, f"line left at age {start_age}")
    check.counters(counters, {"pause_overrides": 0, "datagrams_sent": 2})


def arp_request(sender_mac=net.HOST_MAC, sender_ip=net.HOST_IP, target_ip=net.IMAGE_IP):
    return net.arp_request(sender_mac, sender_ip, target_ip)


def case_fcs_error(script):
    bad_fcs = bytearray(arp_request())
    bad_fcs[-1] ^= 0x80
    bad_data = bytearray(arp_request())
    bad_data[30] ^= 0x04
    script.frame(2000, bytes(bad_fcs))
    script.frame(4000, bytes(bad_data))
    script.frame(10000, arp_request())
    script.end(20000)


def check_fcs_error(out, check):
    frames, counters = read_frames(out), read_counters(out)
    if check.expect(len(frames) == 1, f"{len(frames)} frames, not 1"):
        check.frame_equal(frames[0], net.arp_reply(arp_request()), "ARP reply")
        check.expect(frames[0]["start_ns"] > 10000, "a reply left before the good request")
    check.counters(counters, {"fcs_errors": 2, "frames_good": 1, "arp_replies_sent": 1, "arp_requests": 1})


def case_arp(script):
    script.frame(2000, arp_request(target_ip=bytes([192, 168, 10, 99])))
    script.frame(4000, arp_request(sender_mac=OTHER_MAC, sender_ip=OTHER_IP))
    script.end(12000)


def check_arp(out, check):
    frames, counters = read_frames(out), read_counters(out)
    if check.expect(len(frames) == 1, f"{len(frames)} frames, not 1"):
        expected = net.arp_reply(arp_request(sender_mac=OTHER_MAC, sender_ip=OTHER_IP))
        check.frame_equal(frames[0], expected, "ARP reply")
    check.counters(counters, {"frames_good": 2, "arp_requests": 1, "arp_replies_sent": 1})


ARP_QUEUE = 16
ARP_SPACING_NS = 672


def queue_host(number):
    return bytes([0x02, 0x49, 0x56, 0x55, 0x54, 0x10 + number]), bytes([192, 168, 10, 100 + number])


def case_arp_queue(script):
    script.line(2000, header(50), random_points(50))
    script.frame(15000, arp_request(sender_mac=OTHER_MAC, sender_ip=OTHER_IP))
    script.frame(15000 + ARP_SPACING_NS, arp_request())
    script.frame(40000, pause(0xFFFF))
    for number in range(ARP_QUEUE + 2):
        mac, ip = queue_host(number)
        script.frame(41000 + ARP_SPACING_NS * number, arp_request(sender_mac=mac, sender_ip=ip))
    script.frame(60000, pause(0))
    script.end(100000)


def check_arp_queue(out, check):
    frames, counters = read_frames(out), read_counters(out)
    order = []
    for number, frame in enumerate(frames):
        body = check.valid_frame(frame, f"frame {number}")
        if not body:
            continue
        if struct.unpack(">H", body[12:14])[0] == net.ETHERTYPE_ARP:
            order.append(f"A{body[5]:02x}")
        else:
            fields = line_header_of(body)
            order.append(f"L{fields['line']}.{fields['part']}")
    print("arp_queue: order " + " ".join(order))
    hosts = [queue_host(number) for number in range(ARP_QUEUE)]
    expected = (["L50.0", "L50.1", f"A{OTHER_MAC[5]:02x}", f"A{net.HOST_MAC[5]:02x}"]
                + [f"A{mac[5]:02x}" for mac, _ in hosts])
    check.expect(order == expected, f"order {' '.join(order)}, not {' '.join(expected)}")
    replies = [f for f in frames if f["bytes"][8 + 12:8 + 14] == struct.pack(">H", net.ETHERTYPE_ARP)]
    requests = [arp_request(sender_mac=OTHER_MAC, sender_ip=OTHER_IP), arp_request()]
    requests += [arp_request(sender_mac=mac, sender_ip=ip) for mac, ip in hosts]
    for number, (got, request) in enumerate(zip(replies, requests)):
        check.frame_equal(got, net.arp_reply(request), f"ARP reply {number}")
    released = [f for f in replies[2:] if f["start_ns"] < 60000]
    check.expect(not released, f"{len(released)} ARP replies left during the PAUSE")
    check.counters(counters, {"arp_requests": ARP_QUEUE + 4, "arp_replies_sent": ARP_QUEUE + 2,
                              "datagrams_sent": 2, "pause_frames": 2})


def loopback_requests():
    write = net.register_request(0x01020304, net.OP_WRITE, 0x0014, [0xDEADBEEF, 0x00000001])
    read = net.register_request(0x0A0B0C0D, net.OP_READ, 0x1000, count=64)
    write_reply = net.register_reply(0x01020304, net.OP_WRITE, 2, 0x0014, net.STATUS_OK)
    read_reply = net.register_reply(0x0A0B0C0D, net.OP_READ, 64, 0x1000, net.STATUS_OK, 0,
                                    [0x11111111 * (i % 15) for i in range(64)])
    return write, read, write_reply, read_reply


def case_register(script):
    write, read, write_reply, read_reply = loopback_requests()
    script.frame(2000, request_frame(write, port=5002))
    script.frame(3000, request_frame(write, bad_checksum=True))
    script.frame(4000, request_frame(write, destination_ip=OTHER_IP))
    script.frame(5000, request_frame(write))
    script.reply(5000, stream_words(net.HOST_MAC, net.HOST_IP, HOST_PORT, write_reply), answer=True)
    script.frame(12000, request_frame(read, source_port=HOST_PORT + 1))
    script.reply(12000, stream_words(net.HOST_MAC, net.HOST_IP, HOST_PORT + 1, read_reply), answer=True)
    script.end(40000)


def check_register(out, check):
    frames, counters, words = read_frames(out), read_counters(out), read_requests(out)
    write, read, write_reply, read_reply = loopback_requests()
    expected_words = (stream_words(net.HOST_MAC, net.HOST_IP, HOST_PORT, write)
                      + stream_words(net.HOST_MAC, net.HOST_IP, HOST_PORT + 1, read))
    check.expect(words == expected_words, f"request stream of {len(words)} words differs from the "
                 f"expected {len(expected_words)}")
    if check.expect(len(frames) == 2, f"{len(frames)} frames, not 2"):
        check.frame_equal(frames[0], reply_frame(write_reply, 0), "write reply")
        check.frame_equal(frames[1], reply_frame(read_reply, 1, port=HOST_PORT + 1), "read reply")
    check.counters(counters, {"requests_accepted": 2, "requests_dropped": 0, "replies_sent": 2,
                              "replies_dropped": 0, "frames_good": 5})


def case_priority(script):
    first = net.register_reply(1, net.OP_READ, 8, 0x0000, net.STATUS_OK, 0, list(range(8)))
    second = net.register_reply(2, net.OP_READ, 8, 0x0000, net.STATUS_OK, 0, list(range(8, 16)))
    script.frame(2000, pause(0xFFFF))
    for line in range(3):
        script.line(3000, header(line), random_points(200 + line, 4))
    script.reply(4000, stream_words(net.HOST_MAC, net.HOST_IP, HOST_PORT, first))
    script.reply(4000, stream_words(net.HOST_MAC, net.HOST_IP, HOST_PORT, second))
    script.frame(10000, arp_request())
    script.frame(30000, pause(0))
    script.end(90000)


def check_priority(out, check):
    frames = read_frames(out)
    order = []
    for number, frame in enumerate(frames):
        body = check.valid_frame(frame, f"frame {number}")
        if not body:
            continue
        port = struct.unpack(">H", body[34:36])[0]
        if struct.unpack(">H", body[12:14])[0] == net.ETHERTYPE_ARP:
            order.append("A")
        elif port == net.LINE_PORT:
            fields = line_header_of(body)
            order.append(f"L{fields['line']}.{fields['part']}")
        else:
            order.append(f"R{struct.unpack('>I', body[42:46])[0]}")
    print("priority: order " + " ".join(order))
    check.expect(order == ["A", "L0.0", "L0.1", "R1", "L1.0", "L1.1", "R2", "L2.0", "L2.1"],
                 f"order {' '.join(order)}")


def case_tx_reset(script):
    script.line(2000, header(20), random_points(20))
    script.reset(14000, 4, 200)
    script.wait_ready(14300)
    script.line(14300, header(21), random_points(21))
    script.end(60000)


def check_tx_reset(out, check):
    frames, lines, counters = read_frames(out), read_lines(out), read_counters(out)
    cut = [f for f in frames if f["start_ns"] < 14300]
    after = [f for f in frames if f["start_ns"] >= 14300]
    check.expect(len(cut) >= 1 and net.check_frame(cut[-1]["bytes"]) is None,
                 "the frame cut by the reset still carries a good FCS")
    if check.expect(len(after) == 2, f"{len(after)} frames after the reset, not 2"):
        expected = net.line_frames(model_header(header(21), lines[1]["fire_time"]), random_points(21), 0)
        for part in range(2):
            check.frame_equal(after[part], expected[part], f"line 21 part {part}")
    check.expect(lines[1]["ready"] == 1, "ring not ready when the line after the reset was written")
    check.counters(counters, {"lines_committed": 2, "lines_flushed": 1, "datagrams_sent": 2})


def case_proc_reset(script):
    script.frame(2000, pause(0xFFFF))
    script.line(3000, header(30), random_points(30, 4))
    script.reset(6000, 1, 100)
    script.wait_ready(6200)
    script.line(6200, header(31), random_points(31))
    script.frame(20000, pause(0))
    script.end(50000)


def check_proc_reset(out, check):
    frames, lines, counters = read_frames(out), read_lines(out), read_counters(out)
    if check.expect(len(frames) == 2, f"{len(frames)} frames, not 2"):
        expected = net.line_frames(model_header(header(31), lines[1]["fire_time"]), random_points(31), 0)
        for part in range(2):
            check.frame_equal(frames[part], expected[part], f"line 31 part {part}")
    check.counters(counters, {"lines_committed": 1, "datagrams_sent": 2})


def case_proc_reset_line(script):
    script.reset_late(3000, 1, 100, 4000)
    script.line(3000, header(40), random_points(40))
    script.wait_ready(7500)
    script.line(7500, header(41), random_points(41))
    script.end(40000)


def check_proc_reset_line(out, check):
    frames, lines, counters = read_frames(out), read_lines(out), read_counters(out)
    if not check.expect(len(lines) == 2, f"{len(lines)} lines written, not 2"):
        return
    check.expect(lines[0]["committed"] == 0, "line 40 was committed, so the reset missed the write")
    check.expect(lines[1]["committed"] == 1 and lines[1]["ready"] == 1,
                 "line 41 was not written into a ready ring")
    if check.expect(len(frames) == 2, f"{len(frames)} frames, not 2"):
        expected = net.line_frames(model_header(header(41), lines[1]["fire_time"]), random_points(41), 0)
        for part in range(2):
            check.frame_equal(frames[part], expected[part], f"line 41 part {part}")
    check.counters(counters, {"lines_committed": 1, "lines_lost_reset": 1, "datagrams_sent": 2,
                              "lines_flushed": 0})


def long_request():
    return net.register_request(0x51525354, net.OP_WRITE, 0x1000, [0x01010101 * i for i in range(64)])


def short_request():
    return net.register_request(0x61626364, net.OP_WRITE, 0x0014, [0xCAFEF00D])


def case_ctrl_reset(script):
    script.frame(2000, request_frame(long_request()))
    script.reset(7000, 2, 100)
    script.frame(12000, request_frame(short_request()))
    script.end(20000)


def check_ctrl_reset(out, check):
    counters, words = read_counters(out), read_requests(out)
    cut = stream_words(net.HOST_MAC, net.HOST_IP, HOST_PORT, long_request())
    after = stream_words(net.HOST_MAC, net.HOST_IP, HOST_PORT, short_request())
    requests = []
    for word in words:
        if word & 0x200 or not requests:
            requests.append([])
        requests[-1].append(word)
    sizes = " ".join(str(len(r)) for r in requests)
    print(f"ctrl_reset: requests of {sizes} words reach ctrl_clk, the cut one has {len(cut)}")
    if check.expect(len(requests) == 2, f"{len(requests)} requests reach ctrl_clk, not 2"):
        head = requests[0]
        check.expect(0 < len(head) < len(cut) and head == cut[:len(head)] and not any(w & 0x100 for w in head),
                     "the words before the reset are not a strict start of the cut request")
        check.expect(requests[1] == after, "the request after the reset differs")
    check.counters(counters, {"requests_accepted": 2, "requests_dropped": 0, "frames_good": 2})


def case_rx_reset(script):
    write, read, write_reply, _ = loopback_requests()
    script.frame(2000, request_frame(read))
    script.reset(2300, 8, 100)
    script.frame(2400, request_frame(write))
    script.end(12000)


def check_rx_reset(out, check):
    counters, words = read_counters(out), read_requests(out)
    write, _, _, _ = loopback_requests()
    expected = stream_words(net.HOST_MAC, net.HOST_IP, HOST_PORT, write)
    check.expect(words == expected, f"request stream of {len(words)} words, expected only the "
                 f"{len(expected)} words of the request after the reset")
    check.counters(counters, {"requests_accepted": 1, "frames_good": 1})


def case_planted_fault(script):
    case_datagrams(script)


def check_planted_fault(out, check):
    inner = Checker()
    check_datagrams(out, inner, planted_fault=True)
    print("planted_fault: checker reports: " + "; ".join(inner.failures))
    check.expect(any("line 6 part 1" in f for f in inner.failures),
                 "a changed point in line 6 part 1 was not caught")


CASES = {
    "datagrams": (case_datagrams, check_datagrams),
    "ring_full": (case_ring_full, check_ring_full),
    "pause_deadline": (case_pause_deadline, check_pause_deadline),
    "pause_honoured": (case_pause_honoured, check_pause_honoured),
    "fcs_error": (case_fcs_error, check_fcs_error),
    "arp": (case_arp, check_arp),
    "arp_queue": (case_arp_queue, check_arp_queue),
    "register": (case_register, check_register),
    "priority": (case_priority, check_priority),
    "tx_reset": (case_tx_reset, check_tx_reset),
    "proc_reset": (case_proc_reset, check_proc_reset),
    "rx_reset": (case_rx_reset, check_rx_reset),
    "proc_reset_line": (case_proc_reset_line, check_proc_reset_line),
    "ctrl_reset": (case_ctrl_reset, check_ctrl_reset),
    "planted_fault": (case_planted_fault, check_planted_fault),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["list", "script", "check"])
    parser.add_argument("case", nargs="?")
    parser.add_argument("out", nargs="?", type=pathlib.Path)
    args = parser.parse_args()
    if args.action == "list":
        print(" ".join(CASES))
        return 0
    make, check = CASES[args.case]
    if args.action == "script":
        args.out.mkdir(parents=True, exist_ok=True)
        script = Script()
        make(script)
        script.write(args.out / "script.txt")
        return 0
    checker = Checker()
    try:
        check(args.out, checker)
    except (OSError, ValueError, IndexError, KeyError) as error:
        checker.failures.append(f"check could not run: {error!r}")
    for failure in checker.failures:
        print(f"{args.case}: {failure}")
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
