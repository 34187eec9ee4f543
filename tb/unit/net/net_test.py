#!/usr/bin/env python3
"""UDP/IPv4 unit tests"""

import argparse
import dataclasses
import pathlib
import random
import subprocess
import sys
import zlib

OP_WRITE = 0x01
OP_WRITE_NOTIFY = 0x02
OP_READ_REQUEST = 0x03
OP_READ_RESPONSE = 0x04
OP_ACK = 0x05
OP_NAK = 0x06
OP_CMP_SWAP = 0x07
OP_FETCH_ADD = 0x08
ATOMICS = (OP_CMP_SWAP, OP_FETCH_ADD)
OP_ATOMIC_ACK = 0x09
FLAG_ACK_REQ = 0x01
FLAG_READ_EXT = 0x02

DROP_MAC_ERROR = 1
DROP_DESTINATION_MAC = 2
DROP_ETHERTYPE = 3
DROP_IP_FORMAT = 4
DROP_IP_CHECKSUM = 5
DROP_DESTINATION_IP = 6
DROP_PROTOCOL = 7
DROP_UDP_PORT = 8
DROP_LENGTH = 9
DROP_DESTINATION_QP = 10
DROP_RUNT = 11

# Receive side of the test port, built with PORT = 1
PORT = 1
RX_MAC = 0x02_00_00_00_00_01
RX_IP = 0x0A_00_00_01
UDP_PORT = 4792

# Transmit side
TX_MAC = 0x02_00_00_00_00_02
TX_IP = 0x0A_00_00_02
TX_UDP_PORT = 4793
CARRY_PORT_IP = 0xFFFFFFF7


# Reference arithmetic, written from the standards rather than from the RTL
def crc32(data):
    register = 0xFFFFFFFF
    for byte in data:
        register ^= byte
        for _ in range(8):
            register = (register >> 1) ^ (0xEDB88320 if register & 1 else 0)
    return register ^ 0xFFFFFFFF


def ip_checksum(header):
    total = 0
    for index in range(0, len(header), 2):
        total += (header[index] << 8) | header[index + 1]
    while total > 0xFFFF:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def be(value, size):
    return (value & ((1 << (8 * size)) - 1)).to_bytes(size, "big")


@dataclasses.dataclass
class Frame:
    opcode: int = OP_WRITE
    flags: int = 0
    qpn: int = (PORT << 8) | 0x21
    psn: int = 0x000100
    key: int = 0x00312345
    address: int = 0x0001000
    length: int = 0
    syndrome_ack: int = 0
    immediate: int = 0
    ext_opcode: int = OP_READ_REQUEST
    ext_key: int = 0
    ext_address: int = 0
    ext_length: int = 0
    payload: bytes = b""

    destination_mac: int = RX_MAC
    source_mac: int = 0x02_11_22_33_44_55
    ethertype: int = 0x0800
    version_ihl: int = 0x45
    flags_fragment: int = 0x4000
    protocol: int = 17
    source_ip: int = 0x0A_00_00_09
    destination_ip: int = RX_IP
    source_port: int = 5000
    destination_port: int = UDP_PORT
    ip_total: int = None
    udp_length: int = None
    checksum_flip: int = 0
    trailer_flip: int = 0
    flip_after_trailer: int = None
    extra: bytes = b""
    truncate: int = None
    mac_error: bool = False
    # Sent to a parser built with ATOMICS = 1
    field: bool = False

    # Expected outcome: None, a drop reason, or "malformed"
    outcome: object = None

    @property
    def extended(self):
        return bool(self.flags & FLAG_READ_EXT)

    def udp_size(self):
        if self.udp_length is not None:
            return self.udp_length
        return 8 + 30 + (24 if self.extended else 0) + len(self.payload) + 4

    def wire(self):
        udp_length = self.udp_size()
        ip_total = self.ip_total if self.ip_total is not None else udp_length + 20

        ip = bytearray(be(self.version_ihl, 1) + b"\x00" + be(ip_total, 2) + be(0x1234, 2)
                       + be(self.flags_fragment, 2) + be(64, 1) + be(self.protocol, 1)
                       + b"\x00\x00" + be(self.source_ip, 4) + be(self.destination_ip, 4))
        ip[10:12] = be(ip_checksum(ip) ^ self.checksum_flip, 2)

        transport = (be(self.opcode, 1) + be(self.flags, 1) + be(self.qpn, 3) + be(self.psn, 3)
                     + be(self.key, 4) + be(self.address, 8) + be(self.length, 2)
                     + be(self.syndrome_ack, 4) + be(self.immediate, 4))
        if self.extended:
            transport += (be(self.ext_opcode, 1) + b"\x00\x00\x00" + be(self.ext_key, 4)
                          + be(self.ext_address, 8) + be(self.ext_length, 2) + bytes(6))
        covered = bytearray(transport + self.payload)
        trailer = (crc32(covered) ^ self.trailer_flip).to_bytes(4, "little")
        if self.flip_after_trailer is not None:
            covered[self.flip_after_trailer] ^= 0x10

        data = (be(self.destination_mac, 6) + be(self.source_mac, 6) + be(self.ethertype, 2)
                + bytes(ip) + be(self.source_port, 2) + be(self.destination_port, 2)
                + be(udp_length, 2) + b"\x00\x00" + bytes(covered) + trailer + self.extra)
        if self.truncate is not None:
            data = data[:self.truncate]
        return data


def trailer_flag(data, fcs_bytes):
    """Trailer check of the MAC, made over bytes 42 to the FCS whatever the headers say."""
    end = len(data) - fcs_bytes
    if end < 42 + 4:
        return True
    return crc32(data[42:end - 4]) != int.from_bytes(data[end - 4:end], "little")


def fill_trailer(data):
    """Trailer as the MAC writes it over the last four bytes of a frame."""
    return data[:-4] + crc32(data[42:-4]).to_bytes(4, "little")


def beats_of(data, error=False, trailer_error=False):
    beats = []
    for start in range(0, len(data), 8):
        chunk = data[start:start + 8]
        last = start + 8 >= len(data)
        beats.append((int.from_bytes(chunk.ljust(8, b"\0"), "little"), (1 << len(chunk)) - 1,
                      last, error and last, trailer_error and last))
    return beats


def expected_rx(frame, fcs_bytes):
    """Events of one frame, and its drop reason if it has one."""
    if isinstance(frame.outcome, int):
        return [], frame.outcome

    data = frame.wire()
    extended = frame.extended
    udp_length = frame.udp_size()
    payload_length = udp_length - 42 - (24 if extended else 0)
    malformed = frame.outcome == "malformed"
    extension_malformed = frame.outcome == "extension_malformed"
    events = [("H", frame.opcode, frame.flags, frame.qpn & 0xFF, frame.psn, frame.key,
               frame.address & 0xFFFFFFF, frame.length & 0x7FF, frame.immediate, int(extended),
               frame.ext_key if extended else 0, frame.ext_address & 0xFFFFFFF if extended else 0,
               frame.ext_length & 0x7FF if extended else 0, frame.source_mac, frame.source_ip,
               frame.source_port, int(malformed), int(extension_malformed))]

    # Payload words up to the end of the payload or of a cut frame
    start = 72 + (24 if extended else 0)
    carries = (OP_WRITE, OP_WRITE_NOTIFY) + (ATOMICS if frame.field else ())
    if not malformed and frame.opcode in carries:
        available = max(0, min(payload_length, len(data) - start))
        for offset in range(0, available, 8):
            chunk = data[start + offset:start + min(offset + 8, available)]
            events.append(("P", int.from_bytes(chunk.ljust(8, b"\0"), "little"),
                           (1 << len(chunk)) - 1, int(offset + 8 >= available)))

    # Verdict, with the trailer flag taken from the MAC. A frame of good FCS whose end is not where
    # its IPv4 total length puts it fails the length check there, and is counted as a length drop.
    length_error = len(data) != 34 + udp_length + fcs_bytes
    crc_error = int(trailer_flag(data, fcs_bytes) and not length_error)
    good = not (frame.mac_error or length_error or crc_error)
    events.append(("V", int(good), int(frame.mac_error), crc_error, int(length_error), 0))
    return events, (DROP_LENGTH if length_error and not frame.mac_error else None)


# Case builders
def changed(frame, **changes):
    for name, value in changes.items():
        setattr(frame, name, value)
    return frame


def random_frame(generator, opcode, length=None, extended=False):
    frame = Frame(opcode=opcode)
    frame.qpn = (PORT << 8) | generator.randrange(256)
    frame.psn = generator.getrandbits(24)
    frame.key = generator.getrandbits(32)
    frame.address = generator.getrandbits(28)
    frame.source_mac = generator.getrandbits(48)
    frame.source_ip = generator.getrandbits(32)
    frame.source_port = generator.getrandbits(16)
    frame.flags = generator.choice((0, FLAG_ACK_REQ))
    if length is None:
        length = generator.randint(1, 1024)
    if opcode in (OP_WRITE, OP_WRITE_NOTIFY, OP_READ_RESPONSE):
        frame.payload = generator.randbytes(length)
        frame.length = length
    elif opcode == OP_READ_REQUEST:
        frame.length = length
    elif opcode in ATOMICS:
        frame.payload = generator.randbytes(16 if opcode == OP_CMP_SWAP else 8)
        frame.length = 8
        frame.address &= ~7
    else:
        frame.length = 0
        frame.address = 0
        frame.key = 0
        frame.syndrome_ack = generator.getrandbits(32)
    if opcode == OP_WRITE_NOTIFY:
        frame.immediate = generator.getrandbits(32)
    if extended:
        frame.flags |= FLAG_READ_EXT
        frame.ext_key = generator.getrandbits(32)
        frame.ext_address = generator.getrandbits(28)
        frame.ext_length = generator.randint(1, 1024)
    return frame


def good_frames(generator):
    frames = []
    lengths = list(range(1, 18)) + [63, 64, 65, 1000, 1023, 1024]
    for length in lengths:
        frames.append(random_frame(generator, OP_WRITE, length))
        frames.append(random_frame(generator, OP_WRITE_NOTIFY, length, extended=True))
        frames.append(random_frame(generator, OP_READ_REQUEST, length))
    for _ in range(8):
        frames.append(random_frame(generator, OP_WRITE, extended=True))
        frames.append(random_frame(generator, OP_WRITE_NOTIFY))
        frames.append(random_frame(generator, OP_READ_REQUEST))
    frames.append(random_frame(generator, OP_READ_REQUEST, 1))
    frames.append(random_frame(generator, OP_READ_REQUEST, 1024))
    generator.shuffle(frames)
    return frames


def drop_frames(generator):
    def case(reason, length=24, **changes):
        return changed(random_frame(generator, OP_WRITE, length), outcome=reason, **changes)

    short_udp = changed(random_frame(generator, OP_WRITE, 8, extended=True), udp_length=60,
                        outcome=DROP_LENGTH)

    return [
        case(DROP_DESTINATION_MAC, destination_mac=RX_MAC ^ 0x100),
        case(DROP_DESTINATION_MAC, destination_mac=0xFFFFFFFFFFFF),
        case(DROP_ETHERTYPE, ethertype=0x86DD),
        case(DROP_ETHERTYPE, ethertype=0x0806, truncate=60),
        case(DROP_IP_FORMAT, version_ihl=0x46),
        case(DROP_IP_FORMAT, version_ihl=0x65),
        case(DROP_IP_FORMAT, flags_fragment=0x2000),
        case(DROP_IP_FORMAT, flags_fragment=0x4001),
        case(DROP_IP_FORMAT, flags_fragment=0x0100),
        case(DROP_IP_CHECKSUM, checksum_flip=0x0001),
        case(DROP_IP_CHECKSUM, checksum_flip=0x8000),
        case(DROP_DESTINATION_IP, destination_ip=RX_IP ^ 0x00010000),
        case(DROP_DESTINATION_IP, destination_ip=RX_IP ^ 0x00000002),
        case(DROP_PROTOCOL, protocol=6),
        case(DROP_UDP_PORT, destination_port=UDP_PORT + 1),
        case(DROP_LENGTH, ip_total=20 + 8 + 30 + 24 + 4 + 1),
        case(DROP_LENGTH, udp_length=41),
        case(DROP_LENGTH, length=1030, udp_length=1091),
        short_udp,
        case(DROP_DESTINATION_QP, qpn=(1 << 10) | (PORT << 8) | 5),
        case(DROP_DESTINATION_QP, qpn=(1 << 23) | (PORT << 8) | 5),
        case(DROP_DESTINATION_QP, qpn=((PORT ^ 1) << 8) | 5),
        case(DROP_DESTINATION_QP, qpn=((PORT ^ 2) << 8) | 5),
        case(DROP_RUNT, truncate=40),
        case(DROP_RUNT, truncate=72),
        case(DROP_RUNT, length=8, flags=FLAG_READ_EXT, ext_length=8, truncate=96),
        case(DROP_MAC_ERROR, truncate=50, mac_error=True),
        case(DROP_MAC_ERROR, truncate=72, mac_error=True),
        case(DROP_DESTINATION_MAC, destination_mac=0x010203040506, truncate=30),
    ]


def malformed_frames(generator):
    def case(opcode=OP_WRITE, length=16, extended=False, **changes):
        frame = random_frame(generator, opcode, length, extended)
        return changed(frame, outcome="malformed", **changes)

    # A faulty extension fails only its read: the write keeps its payload and verdict
    def extension_case(**changes):
        frame = random_frame(generator, OP_WRITE, 16, True)
        return changed(frame, outcome="extension_malformed", **changes)

    # The first three keep a write's payload under an unknown opcode
    return [
        changed(case(), opcode=0x00),
        changed(case(), opcode=0x07),
        changed(case(), opcode=0xFF),
        case(opcode=OP_READ_RESPONSE, length=40),
        case(opcode=OP_READ_RESPONSE, length=1024),
        case(opcode=OP_ACK),
        case(opcode=OP_NAK),
        case(length=0, payload=b""),
        case(length=1025),
        case(opcode=OP_READ_REQUEST, length=0),
        case(opcode=OP_READ_REQUEST, length=1025),
        case(opcode=OP_READ_REQUEST, length=0xFFFF),
        case(opcode=OP_READ_REQUEST, length=64, payload=bytes(8)),
        case(length=100, payload=generator.randbytes(99)),
        case(opcode=OP_READ_RESPONSE, length=40, payload=generator.randbytes(41)),
        case(opcode=OP_ACK, payload=bytes(4)),
        case(opcode=OP_NAK, payload=bytes(8)),
        case(address=1 << 28),
        case(address=1 << 63),
        case(opcode=OP_READ_REQUEST, address=1 << 40),
        case(opcode=OP_READ_REQUEST, flags=FLAG_READ_EXT, ext_length=8),
        case(opcode=OP_ACK, flags=FLAG_READ_EXT, ext_length=8),
        extension_case(ext_opcode=OP_WRITE),
        extension_case(ext_length=0),
        extension_case(ext_length=1025),
        extension_case(ext_address=1 << 40),
        extension_case(ext_address=1 << 28),
    ]


def atomic_frames(generator, field):
    """Atomics, well formed for the field image, and each way the field image finds one malformed."""
    def case(opcode, malformed, **changes):
        frame = changed(random_frame(generator, opcode), field=field, **changes)
        return changed(frame, outcome="malformed" if malformed or not field else None)

    frames = []
    for opcode in ATOMICS:
        frames.append(case(opcode, False))
        frames.append(case(opcode, False, flags=FLAG_ACK_REQ))
        frames.append(case(opcode, True, length=16))
        frames.append(case(opcode, True, length=0))
        frames.append(case(opcode, True, address=(generator.getrandbits(28) & ~7) | generator.randint(1, 7)))
        frames.append(case(opcode, True, address=4))
        frames.append(case(opcode, True, flags=FLAG_READ_EXT, ext_length=8))
        frames.append(case(opcode, True, address=1 << 28))
    frames.append(case(OP_CMP_SWAP, True, payload=generator.randbytes(8)))
    frames.append(case(OP_CMP_SWAP, True, payload=generator.randbytes(24)))
    frames.append(case(OP_FETCH_ADD, True, payload=generator.randbytes(16)))
    frames.append(case(OP_FETCH_ADD, True, payload=b""))
    frames.append(changed(case(OP_FETCH_ADD, False), trailer_flip=1))
    frames.append(changed(case(OP_CMP_SWAP, False), truncate=72 + 12))
    return frames


def length_mismatch_frames(generator):
    """144-byte WRITEs whose IPv4 total length is off the frame, each between two good frames."""
    frames = [random_frame(generator, OP_WRITE, generator.randint(1, 40))]
    for delta in (1, -1, 8, 100, -40):
        for udp_follows in (True, False):
            frame = random_frame(generator, OP_WRITE, 64)
            frame.ip_total = 20 + 8 + 30 + 64 + 4 + delta
            if udp_follows:
                frame.udp_length = frame.ip_total - 20
            frames.append(changed(frame, outcome="length_mismatch"))
            frames.append(random_frame(generator, generator.choice((OP_WRITE, OP_READ_REQUEST)),
                                       generator.randint(1, 40)))
    for index, frame in enumerate(frames):
        frame.psn = 0x100000 + index
    return frames


def integrity_frames(generator):
    frames = []
    for length in (1, 2, 3, 4, 5, 6, 7, 8, 9, 500, 1024):
        frames.append(changed(random_frame(generator, OP_WRITE, length), trailer_flip=1 << (length % 32)))
    for length in (3, 13, 96):
        frames.append(changed(random_frame(generator, OP_WRITE_NOTIFY, length, extended=True),
                            flip_after_trailer=54 + generator.randrange(length)))
    frames.append(changed(random_frame(generator, OP_READ_REQUEST), flip_after_trailer=22))
    frames.append(changed(random_frame(generator, OP_WRITE, 77), mac_error=True))
    frames.append(changed(random_frame(generator, OP_READ_REQUEST), mac_error=True))
    frames.append(changed(random_frame(generator, OP_WRITE, 30), extra=bytes(4)))
    frames.append(changed(random_frame(generator, OP_WRITE, 5), extra=bytes(13)))
    frames.append(changed(random_frame(generator, OP_WRITE, 200), truncate=72 + 100))
    frames.append(changed(random_frame(generator, OP_WRITE, 200), truncate=72 + 96))
    frames.append(changed(random_frame(generator, OP_WRITE, 16), truncate=72 + 16 + 2))
    frames.append(changed(random_frame(generator, OP_WRITE, 5), truncate=72 + 5 + 3))
    frames.append(changed(random_frame(generator, OP_READ_REQUEST), truncate=73))
    frames.append(changed(random_frame(generator, OP_WRITE, 40, extended=True), truncate=97))
    return frames


# Simulation runs
class Run:
    def __init__(self, build):
        self.build = build

    def simulate(self, bench, arguments, timeout=60):
        command = ["vvp", "-n", str(self.build / f"{bench}.vvp")] + arguments
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
        if result.returncode != 0:
            raise RuntimeError(f"{bench} exited with {result.returncode}: {result.stderr.strip()}")


def read_log(path):
    lines = path.read_text().splitlines() if path.exists() else []
    log = [line.split() for line in lines if line]
    # Unknown bits would not parse as numbers, so turn them into errors here
    for index, line in enumerate(log):
        if line[0] in ("H", "P", "V", "D", "B", "S", "K") and any(
                character in field for field in line[1:] for character in "xXzZ"):
            log[index] = ["E", "unknown", "bits", "in"] + line
    return log


def write_rx_input(path, beat_list):
    with path.open("w") as handle:
        for data, keep, last, error, trailer_error, counted in beat_list:
            value = (data | (keep << 64) | (int(last) << 72) | (int(error) << 73) | (int(counted) << 74)
                     | (int(trailer_error) << 75))
            handle.write(f"{value:020x}\n")


def rx_input(frames, fcs_bytes):
    beat_list = []
    for frame in frames:
        events, _ = expected_rx(frame, fcs_bytes)
        payload_words = sum(1 for event in events if event[0] == "P")
        extended = frame.extended
        start_word = (72 + (24 if extended else 0)) // 8
        wire = frame.wire()
        beats = beats_of(wire, frame.mac_error, trailer_flag(wire, fcs_bytes))
        for index, (data, keep, last, error, trailer_error) in enumerate(beats):
            counted = start_word <= index < start_word + payload_words
            beat_list.append((data, keep, last, error, trailer_error, counted))
    return beat_list


def compare_rx(frames, log, fcs_bytes):
    """Check the log against the frames; returns a list of problems."""
    problems = [" ".join(line) for line in log if line[0] == "E"]
    if not any(line[0] == "C" for line in log):
        problems.append("simulation did not finish")

    def parse(line):
        if line[0] in ("H", "P", "V"):
            return tuple([line[0]] + [int(field, 16) for field in line[1:]])
        return None

    # Split the log at a reset
    reset_index = next((index for index, line in enumerate(log) if line[0] == "R"), None)
    before = log if reset_index is None else log[:reset_index]
    after = [] if reset_index is None else log[reset_index + 1:]

    def expectations(frame_list):
        events, drops = [], []
        for frame in frame_list:
            frame_events, reason = expected_rx(frame, fcs_bytes)
            events += frame_events
            if reason is not None:
                drops.append(reason)
        return events, drops

    def matches(observed, expected):
        if len(observed) != len(expected):
            return False
        for got, want in zip(observed, expected):
            if got[0] != want[0]:
                return False
            for index, (field_got, field_want) in enumerate(zip(got, want)):
                if field_want is None:
                    continue
                if got[0] == "P" and index == 1:
                    mask = sum(0xFF << (8 * lane) for lane in range(8) if (want[2] >> lane) & 1)
                    field_got &= mask
                    field_want &= mask
                if field_got != field_want:
                    return False
        return True

    def check_section(section, frame_list, prefix_only):
        observed = [parse(line) for line in section if line[0] in ("H", "P", "V")]
        drops = [int(line[1]) for line in section if line[0] == "D"]
        events, expected_drops = expectations(frame_list)
        if prefix_only:
            return matches(observed, events[:len(observed)]) and drops == expected_drops[:len(drops)]
        if not matches(observed, events):
            for position, (got, want) in enumerate(zip(observed, events)):
                if not matches([got], [want]):
                    problems.append(f"event {position}: got {got}, expected {want}")
                    break
            else:
                problems.append(f"{len(observed)} events, expected {len(events)}")
            return False
        if drops != expected_drops:
            problems.append(f"drop reasons {drops}, expected {expected_drops}")
            return False
        counts = [int(line[2]) for line in section if line[0] == "D"]
        if counts != list(range(1, len(counts) + 1)):
            problems.append(f"drop counts {counts}")
            return False
        return True

    if reset_index is None:
        check_section(before, frames, False)
        summary = next((line for line in log if line[0] == "C"), None)
        crc_errors = sum(1 for line in log if line[0] == "V" and int(line[3], 16))
        if summary is not None and int(summary[5]) != crc_errors:
            problems.append(f"CRC error count {summary[5]}, {crc_errors} verdicts with crc_error")
    else:
        # Frames before the reset may be cut short; frames after it must be exact
        resume = int(log[reset_index][1])
        boundaries = [0]
        for frame in frames:
            boundaries.append(boundaries[-1] + len(beats_of(frame.wire())))
        first_after = boundaries.index(resume) if resume in boundaries else None
        if first_after is None:
            problems.append(f"reset resumed at beat {resume}, not a frame start")
        else:
            if not check_section(before, frames[:first_after], True):
                problems.append("events before the reset are not a prefix of the expected ones")
            check_section(after, frames[first_after:], False)
    return problems


def report(name, problems, detail=""):
    if problems:
        for problem in problems[:5]:
            print(f"  {problem}")
        print(f"FAIL {name}")
        return False
    print(f"PASS {name}{detail}")
    return True


def run_rx(run, name, frames, arguments=(), fcs_bytes=0, bench="net_rx_tb", check=None,
           wires=None):
    work = run.build / name
    work.mkdir(parents=True, exist_ok=True)
    beat_list = rx_input(frames, fcs_bytes)
    if wires is not None:
        # Take the frames from elsewhere, keeping the payload marks of the expected frames
        beats = [beat for wire in wires for beat in beats_of(wire, False, trailer_flag(wire, fcs_bytes))]
        if len(beats) != len(beat_list):
            return report(name, [f"{len(beats)} beats given, {len(beat_list)} expected"])
        beat_list = [beat + (mark[5],) for beat, mark in zip(beats, beat_list)]
    write_rx_input(work / "in.hex", beat_list)
    with (work / "frames.txt").open("w") as handle:
        position = 0
        for index, frame in enumerate(frames):
            events, reason = expected_rx(frame, fcs_bytes)
            handle.write(f"{index} beat {position} events {len(events)} opcode {frame.opcode:#x} "
                         f"payload {len(frame.payload)} bytes {len(frame.wire())} "
                         f"outcome {frame.outcome}\n")
            position += len(beats_of(frame.wire()))
    print(f"{name}: {len(frames)} frames, {len(beat_list)} beats")
    try:
        run.simulate(bench, [f"+in={work / 'in.hex'}", f"+log={work / 'log.txt'}",
                             f"+beats={len(beat_list)}", f"+port_mac={RX_MAC:x}",
                             f"+port_ip={RX_IP:x}", f"+udp_port={UDP_PORT:x}", *arguments])
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        return report(name, [str(error)])
    log = read_log(work / "log.txt")
    problems = compare_rx(frames, log, fcs_bytes)
    detail = ""
    if check is not None and not problems:
        extra_problems, detail = check(log, beat_list, frames)
        problems += extra_problems
    return report(name, problems, detail)


def run_rx_counted(run, name, frames, arguments=()):
    """Every frame whose IPv4 total length does not match the frame must be dropped and counted
    once, with the header passed on or not, and every good frame must pass."""
    work = run.build / name
    work.mkdir(parents=True, exist_ok=True)
    beat_list = [beat + (False,) for frame in frames for beat in beats_of(frame.wire())]
    write_rx_input(work / "in.hex", beat_list)
    print(f"{name}: {len(frames)} frames, {len(beat_list)} beats")
    try:
        run.simulate("net_rx_tb", [f"+in={work / 'in.hex'}", f"+log={work / 'log.txt'}",
                                   f"+beats={len(beat_list)}", f"+port_mac={RX_MAC:x}",
                                   f"+port_ip={RX_IP:x}", f"+udp_port={UDP_PORT:x}", *arguments])
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        return report(name, [str(error)])
    log = read_log(work / "log.txt")
    problems = [" ".join(line) for line in log if line[0] == "E"]
    if not any(line[0] == "C" for line in log):
        problems.append("simulation did not finish")

    # Give each frame its header, verdict and drop pulses. A good frame always passes its header,
    # so the lines up to the next good header belong to the frame in between.
    by_psn = {frame.psn: index for index, frame in enumerate(frames)}
    seen = [{"header": False, "verdicts": [], "drops": []} for _ in frames]
    current = None
    counts = []
    for line in log:
        if line[0] == "H":
            current = by_psn.get(int(line[4], 16))
            if current is None:
                problems.append(f"header with unknown PSN {line[4]}")
                continue
            seen[current]["header"] = True
        elif line[0] == "V" and current is not None:
            seen[current]["verdicts"].append((int(line[1], 16), int(line[4], 16)))
        elif line[0] == "D":
            counts.append(int(line[2]))
            following = current + 1 if current is not None else 0
            if following < len(frames) and frames[following].outcome == "length_mismatch":
                seen[following]["drops"].append(int(line[1]))
            elif current is not None and frames[current].outcome == "length_mismatch":
                seen[current]["drops"].append(int(line[1]))
            else:
                problems.append(f"drop (reason {line[1]}) after frame {current}, which is a good frame")

    counted = 0
    for index, frame in enumerate(frames):
        record = seen[index]
        verdicts = record["verdicts"]
        if frame.outcome != "length_mismatch":
            if not record["header"] or verdicts[:1] != [(1, 0)]:
                problems.append(f"good frame {index} not passed with a good verdict")
            continue
        held = len(frame.wire()) - 14
        udp = frame.udp_size()
        passed = "header passed" if record["header"] else "header not passed"
        verdict = (f", verdict good {verdicts[0][0]} length_error {verdicts[0][1]}" if verdicts else "")
        if len(record["drops"]) == 1:
            counted += 1
        else:
            problems.append(f"IPv4 total length {frame.ip_total} with UDP length {udp} on a frame holding "
                            f"{held} IPv4 bytes: counted {len(record['drops'])} times, {passed}{verdict}")
        if any(good for good, _ in verdicts):
            problems.append(f"IPv4 total length {frame.ip_total} on a frame holding {held} IPv4 bytes "
                            f"given a good verdict")
    if counts != list(range(1, len(counts) + 1)):
        problems.append(f"drop counts {counts}")
    mismatched = sum(1 for frame in frames if frame.outcome == "length_mismatch")
    print(f"{name}: {counted} of {mismatched} frames with a wrong total length counted in drop_count")
    return report(name, problems)


def worst_case_frames(generator):
    # Payload lengths of 3 mod 8 leave seven checked bytes in the last word
    return [random_frame(generator, generator.choice((OP_WRITE, OP_WRITE_NOTIFY)), length)
            for length in [3, 11, 19, 27, 35, 1019] * 8]


def line_rate_check(log, beat_list, frames):
    summary = next(line for line in log if line[0] == "C")
    stalls = int(summary[3])
    average = stalls / len(frames)
    problems = [] if average <= 2.0 else [f"{stalls} stall cycles over {len(frames)} frames"]
    return problems, f" ({stalls} stall cycles over {len(frames)} frames, {len(beat_list)} beats)"


# Transmit side
@dataclasses.dataclass
class Request:
    opcode: int
    flags: int
    mac: int
    ip: int
    port: int
    qpn: int
    psn: int
    syndrome: int
    acknowledged: int
    length: int
    slot: int


def random_requests(generator, count, lengths=(), random_ip=False):
    requests = []
    for length in list(lengths) + [None] * count:
        opcode = OP_READ_RESPONSE if length is not None else generator.choice(
            (OP_READ_RESPONSE, OP_READ_RESPONSE, OP_ACK, OP_NAK))
        if opcode == OP_READ_RESPONSE and length is None:
            length = generator.randint(1, 1024)
        syndrome = 0 if opcode != OP_NAK else generator.randint(1, 4)
        ip = generator.getrandbits(32) if random_ip else RX_IP
        requests.append(Request(opcode, generator.choice((0, FLAG_ACK_REQ)), RX_MAC, ip,
                                UDP_PORT, (PORT << 8) | generator.randrange(256),
                                generator.getrandbits(24), syndrome, generator.getrandbits(24),
                                length if opcode == OP_READ_RESPONSE else 0,
                                generator.randrange(4)))
    return requests


def wrapping_address(generator, request, port_ip):
    """Destination address whose header sum, without the total length, is within
    the total length of 0xFFFF, so that the sum wraps at its last word."""
    total = 62 + (request.length if request.opcode == OP_READ_RESPONSE else 0)
    while True:
        ip = generator.getrandbits(32)
        words = [0x4500, 0x4000, 0x4011, port_ip >> 16, port_ip & 0xFFFF, ip >> 16, ip & 0xFFFF]
        partial = sum(words)
        while partial > 0xFFFF:
            partial = (partial & 0xFFFF) + (partial >> 16)
        if partial + total > 0xFFFF:
            return ip


def carries_payload(request, atomics):
    return request.opcode == OP_READ_RESPONSE or (atomics and request.opcode == OP_ATOMIC_ACK)


def expected_tx_frame(request, buffer, identification, port_ip=TX_IP, atomics=False):
    payload_length = request.length if carries_payload(request, atomics) else 0
    udp_length = 8 + 30 + payload_length + 4
    ip = bytearray(b"\x45\x00" + be(udp_length + 20, 2) + be(identification, 2)
                   + b"\x40\x00\x40\x11\x00\x00" + be(port_ip, 4) + be(request.ip, 4))
    ip[10:12] = be(ip_checksum(ip), 2)
    payload = b"".join(buffer[request.slot * 128 + word].to_bytes(8, "little")
                       for word in range(128))[:payload_length]
    transport = (be(request.opcode, 1) + be(request.flags, 1) + be(request.qpn, 3)
                 + be(request.psn, 3) + bytes(12) + be(payload_length, 2)
                 + be(request.syndrome, 1) + be(request.acknowledged, 3) + bytes(4))
    # The trailer leaves as zero bytes for the MAC to fill
    return (be(request.mac, 6) + be(TX_MAC, 6) + b"\x08\x00" + bytes(ip) + be(TX_UDP_PORT, 2)
            + be(request.port, 2) + be(udp_length, 2) + b"\x00\x00" + transport + payload
            + bytes(4))


def tx_frames_of(log):
    frames, beats, current = [], [], bytearray()
    problems = []
    for line in log:
        if line[0] != "B":
            continue
        data, keep, last, error = (int(field, 16) for field in line[1:])
        if error:
            problems.append("error flag set on a transmitted beat")
        if not last and keep != 0xFF:
            problems.append(f"partial keep {keep:02x} before the last beat")
        lanes = bin(keep + 1).count("1") == 1 and keep != 0
        if not lanes:
            problems.append(f"keep {keep:02x} is not contiguous from lane 0")
        count = bin(keep).count("1")
        current += data.to_bytes(8, "little")[:count]
        beats.append((data, keep, last))
        if last:
            frames.append(bytes(current))
            current = bytearray()
    if current:
        problems.append("frame left open at the end")
    return frames, beats, problems


def run_tx(run, name, requests, buffer, arguments=(), loop_back=False, port_ip=TX_IP, atomics=False):
    work = run.build / name
    work.mkdir(parents=True, exist_ok=True)
    with (work / "requests.txt").open("w") as handle:
        for request in requests:
            handle.write(f"{request.opcode:x} {request.flags:x} {request.mac:x} {request.ip:x} "
                         f"{request.port:x} {request.qpn:x} {request.psn:x} {request.syndrome:x} "
                         f"{request.acknowledged:x} {request.length:x} {request.slot:x}\n")
    (work / "buffer.hex").write_text("".join(f"{word:016x}\n" for word in buffer))
    print(f"{name}: {len(requests)} requests")
    try:
        run.simulate("net_tx_atomic_tb" if atomics else "net_tx_tb", [f"+requests={work / 'requests.txt'}",
                                   f"+buffer={work / 'buffer.hex'}", f"+log={work / 'log.txt'}",
                                   f"+port_mac={TX_MAC:x}", f"+port_ip={port_ip:x}",
                                   f"+udp_port={TX_UDP_PORT:x}", *arguments])
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        return report(name, [str(error)])

    log = read_log(work / "log.txt")
    problems = [" ".join(line) for line in log if line[0] == "E"]
    if not any(line[0] == "C" for line in log):
        problems.append("simulation did not finish")

    # Split at a reset: frames before it may be cut
    reset_index = next((index for index, line in enumerate(log) if line[0] == "R"), None)
    sections = [(log, requests, False)]
    if reset_index is not None:
        resume = int(log[reset_index][1])
        sections = [(log[:reset_index], requests[:resume], True),
                    (log[reset_index + 1:], requests[resume:], False)]

    checked = 0
    for section, section_requests, cut in sections:
        frames, _, beat_problems = tx_frames_of(section)
        if not cut:
            problems += beat_problems
        # The specification sends identification 0 on every frame
        expected = [expected_tx_frame(request, buffer, 0, port_ip, atomics) for request in section_requests]
        if cut:
            if frames != expected[:len(frames)]:
                problems.append("frames before the reset differ from the expected ones")
            continue
        if len(frames) != len(expected):
            problems.append(f"{len(frames)} frames, expected {len(expected)}")
        for index, (got, want) in enumerate(zip(frames, expected)):
            if got != want:
                first = next((position for position, (a, b) in enumerate(zip(got, want)) if a != b),
                             min(len(got), len(want)))
                problems.append(f"frame {index} differs at byte {first} "
                                f"(length {len(got)}, expected {len(want)})")
                break
            checked += 1
        slots = [int(line[1]) for line in section if line[0] == "S"]
        expected_slots = [request.slot for request in section_requests
                          if carries_payload(request, atomics)]
        if slots != expected_slots:
            problems.append(f"slot_done {slots[:8]}..., expected {expected_slots[:8]}...")

    if not report(name, problems, f" ({checked} frames checked byte by byte)"):
        return False
    if not loop_back:
        return True

    # Parse the builder's frames back with the receive parser, trailers filled as the MAC does
    frames, _, _ = tx_frames_of(log)
    rx_frames = []
    for request in requests:
        payload_length = request.length if request.opcode == OP_READ_RESPONSE else 0
        payload = b"".join(buffer[request.slot * 128 + word].to_bytes(8, "little")
                           for word in range(128))[:payload_length]
        # A responder refuses response opcodes, so every frame arrives marked malformed
        rx_frames.append(Frame(opcode=request.opcode, flags=request.flags, qpn=request.qpn,
                               psn=request.psn, key=0, address=0, length=payload_length,
                               syndrome_ack=(request.syndrome << 24) | request.acknowledged,
                               payload=payload, source_mac=TX_MAC, source_ip=TX_IP,
                               source_port=TX_UDP_PORT, outcome="malformed"))
    return run_rx(run, name + "_parsed", rx_frames, ("+in_rate=80", "+payload_rate=70"),
                  wires=[fill_trailer(frame) for frame in frames])


def reference_self_check():
    generator = random.Random(3)
    if crc32(b"123456789") != 0xCBF43926:
        return report("reference_model", ["bit-serial CRC32 misses the check value"])
    message = generator.randbytes(100)
    if trailer_flag(message[:-4] + crc32(message[42:-4]).to_bytes(4, "little"), 0):
        return report("reference_model", ["a good trailer is flagged"])
    if not trailer_flag(fill_trailer(message)[:50] + b"\x01" + fill_trailer(message)[51:], 0):
        return report("reference_model", ["a bad trailer is not flagged"])
    for size in range(0, 64):
        message = generator.randbytes(size)
        if crc32(message) != zlib.crc32(message):
            return report("reference_model", ["bit-serial CRC32 disagrees with zlib"])
    # Header from RFC 1071 style example: the checksum of a header with its checksum is zero
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    filled = header[:10] + be(ip_checksum(header), 2) + header[12:]
    if ip_checksum(header) != 0xB861 or ip_checksum(filled) != 0:
        return report("reference_model", ["IPv4 checksum reference is wrong"])
    return report("reference_model", [])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--only", help="run the tests whose name contains this")
    arguments = parser.parse_args()
    run = Run(arguments.build)
    generator = random.Random(1)

    good = good_frames(generator)
    drops = drop_frames(generator)
    malformed = malformed_frames(generator)
    integrity = integrity_frames(generator)

    # Interleave good frames so that every fault is followed by a recovery
    def interleave(cases):
        mixed = []
        for frame in cases:
            mixed.append(frame)
            mixed.append(random_frame(generator, generator.choice((OP_WRITE, OP_READ_REQUEST)),
                                      generator.randint(1, 40)))
        return mixed

    drop_mix = interleave(drops)
    malformed_mix = interleave(malformed)
    integrity_mix = interleave(integrity)
    mismatch = length_mismatch_frames(random.Random(7))
    everything = good + drop_mix + malformed_mix + integrity_mix
    generator.shuffle(everything)
    short = [random_frame(generator, OP_READ_REQUEST) for _ in range(60)]
    worst = worst_case_frames(generator)
    fcs_frames = [changed(random_frame(generator, OP_WRITE, length), extra=generator.randbytes(4))
                  for length in (1, 4, 5, 8, 100, 1024)]
    fcs_frames += [random_frame(generator, OP_WRITE, 12),
                   changed(random_frame(generator, OP_READ_REQUEST), extra=generator.randbytes(4))]
    buffer = [generator.getrandbits(64) for _ in range(512)]
    def field_interleave(cases):
        mixed = []
        for frame in cases:
            mixed.append(frame)
            mixed.append(changed(random_frame(generator, generator.choice((OP_WRITE, OP_READ_REQUEST) + ATOMICS),
                                              generator.randint(1, 40)), field=True))
        return mixed

    atomics_field = field_interleave(atomic_frames(generator, True))
    atomics_golden = interleave(atomic_frames(generator, False))
    tx_plain = random_requests(generator, 40, list(range(1, 18)) + [63, 64, 65, 1023, 1024])
    tx_busy = random_requests(generator, 60)
    tx_reset = random_requests(generator, 20)
    tx_loop = random_requests(generator, 40, (1, 7, 8, 1024))
    tx_carries = random_requests(generator, 40, (1, 1024), random_ip=True)
    for request in tx_carries[::2]:
        request.ip = wrapping_address(generator, request, CARRY_PORT_IP)

    # Atomic acknowledgments among reads and plain responses, each with its 8-byte word
    tx_atomic = random_requests(generator, 60, (1, 8, 1024))
    for request in tx_atomic[1::3]:
        request.opcode, request.syndrome, request.length = OP_ATOMIC_ACK, 0, 8

    tests = [
        ("reference_model", reference_self_check),
        ("rx_good_back_to_back", lambda: run_rx(run, "rx_good_back_to_back", good,
                                                 check=line_rate_check)),
        ("rx_short_back_to_back", lambda: run_rx(run, "rx_short_back_to_back", short,
                                                  check=line_rate_check)),
        ("rx_worst_back_to_back", lambda: run_rx(run, "rx_worst_back_to_back", worst,
                                                  check=line_rate_check)),
        ("rx_drops", lambda: run_rx(run, "rx_drops", drop_mix)),
        ("rx_malformed", lambda: run_rx(run, "rx_malformed", malformed_mix)),
        ("rx_integrity", lambda: run_rx(run, "rx_integrity", integrity_mix)),
        ("rx_length_mismatch", lambda: run_rx_counted(run, "rx_length_mismatch", mismatch)),
        ("rx_backpressure", lambda: run_rx(run, "rx_backpressure", everything,
                                            ("+in_rate=60", "+header_rate=50", "+payload_rate=60",
                                             "+verdict_rate=40", "+hold_every=300"))),
        ("rx_slow_transport", lambda: run_rx(run, "rx_slow_transport", short + good[:20],
                                              ("+header_rate=10", "+payload_rate=20",
                                               "+verdict_rate=10"))),
        ("rx_reset", lambda: run_rx(run, "rx_reset", good[:30], ("+reset_at=700",
                                                                  "+payload_rate=80"))),
        ("rx_atomics_field", lambda: run_rx(run, "rx_atomics_field", atomics_field, ("+payload_rate=70",),
                                             bench="net_rx_field_tb")),
        ("rx_atomics_golden", lambda: run_rx(run, "rx_atomics_golden", atomics_golden, ("+payload_rate=70",))),
        ("rx_fcs_in_stream", lambda: run_rx(run, "rx_fcs_in_stream", fcs_frames,
                                             ("+payload_rate=70",), fcs_bytes=4,
                                             bench="net_rx_fcs_tb")),
        ("tx_frames", lambda: run_tx(run, "tx_frames", tx_plain, buffer)),
        ("tx_backpressure", lambda: run_tx(run, "tx_backpressure", tx_busy, buffer,
                                           ("+out_rate=40", "+request_rate=50"))),
        ("tx_reset", lambda: run_tx(run, "tx_reset", tx_reset, buffer,
                                    ("+reset_at=900", "+out_rate=70"))),
        ("tx_loopback", lambda: run_tx(run, "tx_loopback", tx_loop, buffer, ("+out_rate=90",),
                                       loop_back=True)),
        # Addresses near all ones make the header sum carry out several times
        ("tx_checksum_carries", lambda: run_tx(run, "tx_checksum_carries", tx_carries, buffer,
                                               port_ip=CARRY_PORT_IP)),
        ("tx_atomic_ack", lambda: run_tx(run, "tx_atomic_ack", tx_atomic, buffer,
                                         ("+out_rate=70", "+request_rate=60"), atomics=True)),
        ("tx_atomic_ack_reset", lambda: run_tx(run, "tx_atomic_ack_reset", tx_atomic[:24], buffer,
                                               ("+reset_at=700", "+out_rate=70"), atomics=True)),
        # The golden builder sends the opcode with no payload and keeps the slot, as release 1.0 did
        ("tx_atomic_ack_golden", lambda: run_tx(run, "tx_atomic_ack_golden", tx_atomic, buffer)),
    ]

    failures = 0
    for name, test in tests:
        if arguments.only and arguments.only not in name:
            continue
        if not test():
            failures += 1
    print(f"net: {failures} test(s) failed" if failures else "net: all tests passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
