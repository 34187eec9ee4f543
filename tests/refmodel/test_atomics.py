# Atomics of the field image, and the golden image's refusal of them

import copy

import pytest

from conftest import log_of, scenario
from rnic_ref.atomics import WordEvent, serial_order
from rnic_ref.example import to_text
from rnic_ref.scenario import build
from rnic_ref.scoreboard import check
from rnic_ref.wire import (NAK_ACCESS, NAK_INVALID, NAK_OPERATIONAL, OP_ACK, OP_ATOMIC_ACK, OP_CMP_SWAP, OP_FETCH_ADD,
                           OP_NAK, atomic_payload, decode, encode)

FRAME = 256
WORD = FRAME * 4096 + 0x40
NEIGHBOURS = "a0a1a2a3a4a5a6a7" + "ffffffff00000000" + "b0b1b2b3b4b5b6b7"


def region(rights="rwa"):
    return [{"index": 1, "key_tag": "0x12345", "pd": 7, "rights": rights, "length": 8192,
             "page_list": "0x0F10000", "frames": [FRAME, FRAME + 1]}]


def body(events, image=1, rights="rwa", ports=1, credit=1, **extra):
    qps = [{"port": port, "qp": 1, "pd": 7, "credit": credit} for port in range(ports)]
    preload = [{"addr": hex(WORD - 8), "data": NEIGHBOURS}]
    return scenario(events, region(rights), qps, parameters={"atomics": image}, preload=preload, **extra)


def fetch_add(t, psn, add, port=0, offset=0x40, **fields):
    return dict({"t": t, "op": "fetch_add", "port": port, "qp": 1, "psn": psn, "region": 1, "offset": offset,
                 "add": add}, **fields)


def frames_of(entries, opcode=None):
    found = []
    for index, entry in enumerate(entries):
        if entry["kind"] == "tx_frame":
            frame, _ = decode(bytes.fromhex(entry["bytes"]))
            if opcode is None or frame.opcode == opcode:
                found.append((index, frame))
    return found


def rewrite(entries, index, frame):
    entries[index] = dict(entries[index], bytes=encode(frame).hex())


def set_word(entries, address, value):
    for half in range(2):
        for entry in entries:
            if entry["kind"] == "sdram" and entry["addr"] == address + 4 * half:
                entry["data"] = ((value >> 32 * half) & 0xFFFFFFFF).to_bytes(4, "little").hex()


def final_word(entries, address):
    data = {entry["addr"]: bytes.fromhex(entry["data"]) for entry in entries if entry["kind"] == "sdram"}
    return int.from_bytes(data[address] + data[address + 4], "little")


def judge(lines, entries, say, expect):
    mismatches = check(lines, to_text(entries))
    for mismatch in mismatches[:4]:
        say(f"  reported: {mismatch}")
    if expect is None:
        assert mismatches == []
    else:
        assert any(expect in mismatch for mismatch in mismatches), mismatches


def test_golden_image_refuses_atomics(say):
    say("the golden image answers FETCH_ADD with NAK 0x02 and never an ATOMIC_ACK")
    lines = build(body([fetch_add(0, 0, 1)], image=0))
    entries = log_of(lines)
    naks = frames_of(entries, OP_NAK)
    assert [(frame.psn, frame.syndrome) for _, frame in naks] == [(0, NAK_INVALID)]
    judge(lines, entries, say, None)

    say("an ATOMIC_ACK from the golden image is reported")
    index, frame = naks[0]
    frame.opcode, frame.syndrome, frame.length, frame.payload = OP_ATOMIC_ACK, 0, 8, bytes(8)
    rewrite(entries, index, frame)
    judge(lines, entries, say, "is not a response")


def test_fetch_add_carries_across_halves(say):
    say("FETCH_ADD 1 on 0x00000000ffffffff returns it and leaves 0x0000000100000000, neighbours kept")
    lines = build(body([fetch_add(0, 0, 1)]))
    entries = log_of(lines)
    acks = frames_of(entries, OP_ATOMIC_ACK)
    assert [int.from_bytes(frame.payload, "little") for _, frame in acks] == [0xFFFFFFFF]
    assert final_word(entries, WORD) == 0x100000000
    judge(lines, entries, say, None)

    say("a final word without the carry is reported")
    wrong = copy.deepcopy(entries)
    set_word(wrong, WORD, 0)
    judge(lines, wrong, say, "no serial order")

    say("a changed neighbour byte is reported")
    wrong = copy.deepcopy(entries)
    set_word(wrong, WORD + 8, 0xB7B6B5B4B3B2B1B0 ^ 0xFF)
    judge(lines, wrong, say, "SDRAM byte 0x0100048 holds")

    say("an ATOMIC_ACK with another word is reported")
    wrong = copy.deepcopy(entries)
    index, frame = acks[0]
    frame.payload = (0xFFFFFFFE).to_bytes(8, "little")
    rewrite(wrong, index, frame)
    judge(lines, wrong, say, "no serial order")


@pytest.mark.parametrize("compare, result", [(0xFFFFFFFF, 0x1122334455667788), (0x1234, 0xFFFFFFFF)])
def test_cmp_swap(say, compare, result):
    say(f"CMP_SWAP compare 0x{compare:x} on 0xffffffff leaves 0x{result:x}")
    event = {"t": 0, "op": "cmp_swap", "port": 0, "qp": 1, "psn": 0, "region": 1, "offset": 0x40,
             "compare": hex(compare), "swap": "0x1122334455667788"}
    lines = build(body([event]))
    entries = log_of(lines)
    assert final_word(entries, WORD) == result
    judge(lines, entries, say, None)

    say("the other outcome of the compare is reported")
    set_word(entries, WORD, 0xFFFFFFFF if result != 0xFFFFFFFF else 0x1122334455667788)
    judge(lines, entries, say, "no serial order")


@pytest.mark.parametrize("change, code", [
    ({"offset": 0x44}, NAK_INVALID),
    ({"length_field": 16}, NAK_INVALID),
    ({"data": "0102030405060708090a"}, NAK_INVALID),
    ({"read": {"region": 1, "offset": 0, "length": 8}}, NAK_INVALID),
    ({"key_tag": "0x54321"}, NAK_ACCESS),
    ({"offset": 0x2000}, NAK_ACCESS),
    ({"rights": "rw"}, NAK_ACCESS),
    ({"credit": 0}, NAK_INVALID),
])
def test_atomic_checks(say, change, code):
    change = dict(change)
    rights = change.pop("rights", "rwa")
    credit = change.pop("credit", 1)
    say(f"an atomic with {change or {'rights': rights, 'credit': credit}} gets NAK 0x{code:02x} and writes nothing")
    lines = build(body([fetch_add(0, 0, 1, **change)], rights=rights, credit=credit))
    entries = log_of(lines)
    assert [(frame.psn, frame.syndrome) for _, frame in frames_of(entries, OP_NAK)] == [(0, code)]
    assert not frames_of(entries, OP_ATOMIC_ACK)
    judge(lines, entries, say, None)

    say("an ATOMIC_ACK in place of the NAK is reported")
    index, frame = frames_of(entries, OP_NAK)[0]
    frame.opcode, frame.syndrome, frame.length, frame.payload = OP_ATOMIC_ACK, 0, 8, bytes(8)
    rewrite(entries, index, frame)
    judge(lines, entries, say, "unexpected ATOMIC_ACK")


def test_bad_crc_writes_nothing(say):
    say("a FETCH_ADD with a bad trailer CRC is dropped, and a changed word is reported")
    lines = build(body([fetch_add(0, 0, 1, corrupt="trailer")]))
    entries = log_of(lines)
    assert not frames_of(entries)
    judge(lines, entries, say, None)
    set_word(entries, WORD, 0x100000000)
    judge(lines, entries, say, "SDRAM byte 0x0100040 holds")


def test_replay_from_saved_word(say):
    say("a FETCH_ADD repeated after its ATOMIC_ACK is answered with the saved word and adds nothing")
    lines = build(body([fetch_add(0, 0, 5), fetch_add(20000, 0, 5)]))
    entries = log_of(lines)
    acks = frames_of(entries, OP_ATOMIC_ACK)
    assert [frame.payload for _, frame in acks] == [(0xFFFFFFFF).to_bytes(8, "little")] * 2
    assert final_word(entries, WORD) == 0xFFFFFFFF + 5
    judge(lines, entries, say, None)

    say("a replay with another word is reported")
    wrong = copy.deepcopy(entries)
    index, frame = acks[1]
    frame.payload = (0xFFFFFFFF + 5).to_bytes(8, "little")
    rewrite(wrong, index, frame)
    judge(lines, wrong, say, "replays 0x0000000100000004")

    say("a repeat that was executed again is reported")
    wrong = copy.deepcopy(entries)
    set_word(wrong, WORD, 0xFFFFFFFF + 10)
    judge(lines, wrong, say, "no serial order")

    say("a missing replay is reported")
    wrong = copy.deepcopy(entries)
    del wrong[acks[1][0]]
    judge(lines, wrong, say, "missing ATOMIC_ACK")


def test_repeat_while_in_flight_is_dropped(say):
    say("a FETCH_ADD repeated before its original was answered may get no answer")
    lines = build(body([fetch_add(0, 0, 5), fetch_add(0, 0, 5)]))
    entries = log_of(lines)
    assert len(frames_of(entries, OP_ATOMIC_ACK)) == 1
    judge(lines, entries, say, None)


def test_channel_error_forbids_the_answer(say):
    say("an atomic failed with NAK 0x04 by a channel reset has no ATOMIC_ACK, and its repeat no replay")
    channel = (0 + (WORD >> 6) % 3) % 3
    events = [fetch_add(0, 0, 5), fetch_add(3000, 0, 5), {"t": 600, "op": "channel_reset", "channel": channel}]
    lines = build(body(events))
    entries = log_of(lines, {(0, 1, 0): (0, NAK_OPERATIONAL)})
    assert [(frame.psn, frame.syndrome) for _, frame in frames_of(entries, OP_NAK)] == [(0, NAK_OPERATIONAL)]
    judge(lines, entries, say, None)

    say("either final word is accepted, because the write may or may not have landed")
    set_word(entries, WORD, 0xFFFFFFFF + 5)
    judge(lines, entries, say, None)

    say("an ATOMIC_ACK after the NAK 0x04 is reported")
    index = next(index for index, _ in frames_of(entries, OP_NAK))
    frame = decode(bytes.fromhex(entries[index]["bytes"]))[0]
    frame.opcode, frame.syndrome, frame.length, frame.payload = OP_ATOMIC_ACK, 0, 8, (0xFFFFFFFF).to_bytes(8, "little")
    entries.insert(index + 1, dict(entries[index], t=entries[index]["t"] + 500, bytes=encode(frame).hex()))
    judge(lines, entries, say, "after the fatal NAK")


def four_ports(host=()):
    events = [fetch_add(100 * port, 0, 1 << (8 * port), port=port) for port in range(4)]
    events += [fetch_add(30000 + 100 * port, 1, 1 << (8 * port), port=port) for port in range(4)]
    return build(body(events + list(host), ports=4))


def swap_acks(entries, first, second):
    acks = frames_of(entries, OP_ATOMIC_ACK)
    (index_a, frame_a), (index_b, frame_b) = acks[first], acks[second]
    frame_a.payload, frame_b.payload = frame_b.payload, frame_a.payload
    rewrite(entries, index_a, frame_a)
    rewrite(entries, index_b, frame_b)


def test_four_ports_any_serial_order(say):
    say("four ports adding to one word: the arrival order and any other order are accepted")
    lines = four_ports()
    entries = log_of(lines)
    assert final_word(entries, WORD) == 0xFFFFFFFF + 2 * 0x01010101
    judge(lines, entries, say, None)

    say("port 1 first and port 0 second is another legal order")
    acks = frames_of(entries, OP_ATOMIC_ACK)
    (index_0, frame_0), (index_1, frame_1) = acks[0], acks[1]
    frame_1.payload = (0xFFFFFFFF).to_bytes(8, "little")
    frame_0.payload = (0xFFFFFFFF + 0x100).to_bytes(8, "little")
    rewrite(entries, index_0, frame_0)
    rewrite(entries, index_1, frame_1)
    judge(lines, entries, say, None)

    say("two ATOMIC_ACKs with the same word are reported")
    wrong = copy.deepcopy(entries)
    index, frame = frames_of(wrong, OP_ATOMIC_ACK)[2]
    frame.payload = (0xFFFFFFFF).to_bytes(8, "little")
    rewrite(wrong, index, frame)
    judge(lines, wrong, say, "both returned 0x00000000ffffffff")

    say("a final word off the exact sum is reported")
    wrong = copy.deepcopy(entries)
    set_word(wrong, WORD, 0xFFFFFFFF + 2 * 0x01010101 - 1)
    judge(lines, wrong, say, "no serial order")

    say("an order against the times, a second round seen before the first, is reported")
    wrong = copy.deepcopy(entries)
    swap_acks(wrong, 0, 7)
    judge(lines, wrong, say, "no serial order")


def test_host_read_of_the_word(say):
    say("a host read of the word while four ports add must show a value of the serial order")
    read = {"t": 15000, "op": "host_read", "addr": hex(WORD)}
    lines = four_ports([read])
    entries = log_of(lines)
    judge(lines, entries, say, None)
    index = next(index for index, entry in enumerate(entries) if entry["kind"] == "host_read")
    say(f"host read returned 0x{entries[index]['data']:08x}, a value between the rounds")
    entries[index] = dict(entries[index], data=(entries[index]["data"] + 1) & 0xFFFFFFFF)
    judge(lines, entries, say, "no serial order")


def test_solver_orders_and_windows(say):
    say("the order search respects windows, stream order, optional accesses and host lanes")
    add = atomic_payload(OP_FETCH_ADD, 1)
    first = WordEvent("atomic", 0, 100, "a", stream="q", order=1, opcode=OP_FETCH_ADD, operands=add, value=None)
    second = WordEvent("atomic", 50, 200, "b", stream="r", order=1, opcode=OP_FETCH_ADD, operands=add, value=5)
    assert serial_order(5, [first, second], 7) is not None
    second.value = 6
    assert serial_order(5, [first, second], 7) is not None
    late = WordEvent("atomic", 300, 400, "c", opcode=OP_FETCH_ADD, operands=add, value=5)
    assert serial_order(5, [first, late], 7) is None
    write = WordEvent("write", 0, 10, "w", stream="host", order=1, lanes={4: 1})
    assert serial_order(0, [write], 1 << 32) is not None
    optional = WordEvent("atomic", 0, 10, "o", optional=True, opcode=OP_CMP_SWAP,
                         operands=atomic_payload(OP_CMP_SWAP, 9, 0))
    assert serial_order(0, [optional], 0) is not None
    assert serial_order(0, [optional], 9) is not None
    assert serial_order(0, [optional], 8) is None


def test_ack_coverage_waits_for_the_atomic_ack(say):
    say("an ACK that passes an atomic before its ATOMIC_ACK is reported")
    lines = build(body([fetch_add(0, 0, 1), {"t": 300, "op": "write", "port": 0, "qp": 1, "psn": 1, "region": 1,
                                               "offset": 0x100, "length": 8}]))
    entries = log_of(lines)
    judge(lines, entries, say, None)
    index, ack = frames_of(entries, OP_ATOMIC_ACK)[0]
    frame = decode(bytes.fromhex(entries[index]["bytes"]))[0]
    early = copy.deepcopy(frame)
    early.opcode, early.length, early.payload, early.acknowledged_psn, early.psn = OP_ACK, 0, b"", 0, 0
    entries.insert(index, dict(entries[index], t=entries[index]["t"] - 200, bytes=encode(early).hex()))
    judge(lines, entries, say, "was an atomic not yet answered")
