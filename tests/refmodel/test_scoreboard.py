# The checker accepts correct observations and rejects wrong ones

import copy

import pytest

from conftest import case, case_names, log_of, scenario
from rnic_ref.adapter import Adapter
from rnic_ref.example import to_text
from rnic_ref.scenario import build
from rnic_ref.scoreboard import check
from rnic_ref.wire import NAK_ACCESS, NAK_OPERATIONAL, OP_ACK, OP_NAK, OP_READ_RESPONSE, decode, encode

LINES = {}


def lines_of(name):
    if name not in LINES:
        LINES[name] = build(case(name))
    return LINES[name]


def frames(entries, port=None, opcode=None, qpn=None):
    found = []
    for index, entry in enumerate(entries):
        if entry["kind"] != "tx_frame" or (port is not None and entry["port"] != port):
            continue
        frame, _ = decode(bytes.fromhex(entry["bytes"]))
        if (opcode is None or frame.opcode == opcode) and (qpn is None or frame.qpn == qpn):
            found.append((index, frame))
    return found


def rewrite(entries, index, frame):
    entries[index] = dict(entries[index], bytes=encode(frame).hex())


def judge(name, entries, say, expect):
    mismatches = check(lines_of(name), to_text(entries))
    for mismatch in mismatches[:4]:
        say(f"  reported: {mismatch}")
    if expect is None:
        assert mismatches == []
    else:
        assert any(expect in mismatch for mismatch in mismatches), mismatches
    return mismatches


@pytest.mark.parametrize("name", case_names())
def test_correct_log_passes(say, name):
    say(f"a correct adapter's log of ref_{name} gives no mismatch")
    entries = log_of(lines_of(name))
    judge(name, entries, say, None)


def test_wrong_payload_byte(say):
    say("one wrong byte in a READ_RESPONSE payload is reported")
    entries = log_of(lines_of("basic"))
    index, frame = frames(entries, 0, OP_READ_RESPONSE)[0]
    frame.payload = frame.payload[:5] + bytes([frame.payload[5] ^ 0x40]) + frame.payload[6:]
    rewrite(entries, index, frame)
    judge("basic", entries, say, "byte 5 is")


def test_ack_covering_uncompleted_request(say):
    entries = log_of(lines_of("basic"))
    index, frame = frames(entries, 0, OP_ACK)[0]
    say(f"the first ACK (PSN {frame.psn}) claims PSN 102, before the read PSN 101 arrived")
    frame.psn = frame.acknowledged_psn = 102
    rewrite(entries, index, frame)
    judge("basic", entries, say, "covers PSN 0x000065, which had not arrived")

    say("an ACK claiming the extension's read PSN 103 before its READ_RESPONSE is reported")
    entries = log_of(lines_of("basic"))
    index, frame = [item for item in frames(entries, 0, OP_ACK) if item[1].psn == 102][0]
    frame.psn = frame.acknowledged_psn = 103
    rewrite(entries, index, frame)
    judge("basic", entries, say, "covers PSN 0x000067, which was a read not yet answered")

    say("a NAK whose acknowledged PSN covers the failed request is reported")
    entries = log_of(lines_of("naks"))
    index, frame = frames(entries, 1, OP_NAK, qpn=0x100 + 15)[0]
    frame.acknowledged_psn = frame.psn
    rewrite(entries, index, frame)
    judge("naks", entries, say, "which did not complete")


def test_missing_and_wrong_nak(say):
    say("a missing NAK is reported")
    entries = log_of(lines_of("naks"))
    index, frame = frames(entries, 2, OP_NAK, qpn=0x100 + 7)[0]
    del entries[index]
    judge("naks", entries, say, "missing NAK 0x03 PSN 0x000000")

    say("a NAK with the wrong code is reported")
    entries = log_of(lines_of("naks"))
    index, frame = frames(entries, 2, OP_NAK, qpn=0x100 + 7)[0]
    frame.syndrome = 2
    rewrite(entries, index, frame)
    judge("naks", entries, say, "unexpected NAK 0x02")

    say("a missing sequence NAK is reported")
    entries = log_of(lines_of("sequence"))
    index, _ = [item for item in frames(entries, 2, OP_NAK) if item[1].syndrome == 1][0]
    del entries[index]
    judge("sequence", entries, say, "missing NAK 0x01 PSN 0x000001")


def test_write_where_none_is_allowed(say):
    say("data at the target of a write that failed its key check is reported")
    entries = log_of(lines_of("naks"))
    entries.insert(-1, {"kind": "sdram", "addr": 256 * 4096, "data": "01020304"})
    judge("naks", entries, say, "SDRAM byte 0x0100000 holds 0x01, expected 0x00")

    say("data from a frame with a bad CRC is reported")
    entries = log_of(lines_of("naks"))
    entries.insert(-1, {"kind": "sdram", "addr": 256 * 4096 + 256, "data": "ff"})
    judge("naks", entries, say, "SDRAM byte 0x0100100")


def test_acknowledgment_order_and_coverage(say):
    say("an acknowledged PSN that goes backwards is reported")
    entries = log_of(lines_of("sequence"))
    index, frame = frames(entries, 2)[-1]
    frame.acknowledged_psn = 0
    if frame.opcode == OP_ACK:
        frame.psn = 0
    rewrite(entries, index, frame)
    judge("sequence", entries, say, "goes back")

    say("a run whose acknowledgments never reach the last request is reported")
    entries = log_of(lines_of("basic"))
    index, _ = frames(entries, 1, OP_READ_RESPONSE)[0]
    del entries[index]
    mismatches = judge("basic", entries, say, "acknowledgments never reach PSN 0x000001")
    assert any("missing READ_RESPONSE" in mismatch for mismatch in mismatches)

    say("an acknowledgment later than settle_ns after the request is reported")
    entries = log_of(lines_of("basic"))
    for index, _ in frames(entries, 1):
        entries[index]["t"] += 60000
    judge("basic", entries, say, "beyond settle_ns")


def test_duplicate_write_needs_an_ack(say):
    body = scenario([
        {"t": 0, "op": "write", "port": 0, "qp": 1, "psn": 0, "region": 1, "offset": 0, "length": 8},
        {"t": 100000, "op": "write", "port": 0, "qp": 1, "psn": 0, "region": 1, "offset": 0, "length": 8},
    ])
    lines = build(body)
    LINES["duplicate"] = lines
    entries = log_of(lines)
    say("a repeated WRITE answered by an ACK passes")
    judge("duplicate", entries, say, None)
    say("without that ACK it is reported")
    index, _ = frames(entries, 0, OP_ACK)[-1]
    del entries[index]
    judge("duplicate", entries, say, "was not acknowledged again")


def test_completions_and_events(say):
    say("a WRITE_NOTIFY completion with a wrong immediate is reported")
    entries = log_of(lines_of("basic"))
    entry = [entry for entry in entries if entry["kind"] == "completion" and entry["words"][0] & 0xFF == 2][0]
    entry["words"] = [entry["words"][0], entry["words"][1], 0xDEADBEEE, entry["words"][3]]
    judge("basic", entries, say, "missing completion WRITE_NOTIFY")

    say("a missing QP error event is reported")
    entries = log_of(lines_of("naks"))
    index = [index for index, entry in enumerate(entries) if entry["kind"] == "event"][0]
    del entries[index]
    judge("naks", entries, say, "missing event QP error")

    say("a QP error event with the wrong code is reported")
    entries = log_of(lines_of("naks"))
    entry = [entry for entry in entries if entry["kind"] == "event" and entry["words"][1] == 0x207][0]
    entry["words"] = [0x0201, 0x207]
    judge("naks", entries, say, "not expected")

    say("an event nobody caused is reported")
    entries = log_of(lines_of("naks"))
    entries.insert(-1, {"t": 500000, "kind": "event", "words": [0x0102, 0]})
    judge("naks", entries, say, "event [00000102 00000000]")


def notify_then_nak():
    return build(scenario([
        {"t": 0, "op": "host_write", "register": "IRQ_ENABLE", "data": 1},
        {"t": 5000, "op": "write_notify", "port": 0, "qp": 1, "psn": 0, "region": 1, "offset": 0, "length": 200,
         "immediate": "0x5100"},
        {"t": 5000, "op": "write", "port": 0, "qp": 1, "psn": 1, "region": 1, "offset": 512, "length": 0},
    ]))


def test_completion_before_acknowledging_nak(say):
    lines = notify_then_nak()
    # Without ACK_REQ the WRITE_NOTIFY needs no ACK of its own, so the NAK is the first frame to cover it
    entries = [entry for entry in log_of(lines) if entry["kind"] != "tx_frame"
               or decode(bytes.fromhex(entry["bytes"]))[0].opcode != OP_ACK]
    nak = [entry for entry in entries if entry["kind"] == "tx_frame"
           and decode(bytes.fromhex(entry["bytes"]))[0].opcode == OP_NAK][0]
    completion = [entry for entry in entries if entry["kind"] == "completion" and entry["words"][0] & 0xFF == 2][0]
    fall = [entry for entry in entries if entry["kind"] == "irq" and entry["t"] == completion["t"] - 1][0]
    say("a WRITE_NOTIFY completion whose HIRQ_n fall comes before the NAK acknowledging it passes")
    assert check(lines, to_text(entries)) == []

    say("one that HIRQ_n shows posted after the NAK left is reported")
    fall["t"] = nak["t"] + 500
    completion["t"] = nak["t"] + 1500
    mismatches = check(lines, to_text(sorted(entries, key=lambda entry: entry.get("t", float("inf")))))
    say(f"  reported: {mismatches}")
    assert len(mismatches) == 1 and "made HIRQ_n fall at" in mismatches[0] and "NAK 0x02" in mismatches[0]

    say("one without its own HIRQ_n fall cannot be ordered, which is reported")
    entries.remove(fall)
    mismatches = check(lines, to_text(entries))
    assert len(mismatches) == 1 and "queued behind another entry" in mismatches[0]

    say("with IRQ_ENABLE at 3 the events share HIRQ_n, so the order is not judged")
    lines = [line for line in lines if not (line.kind == "write" and line.address == 0xC00000C and line.value == 1)]
    assert check(lines, to_text(entries)) == []


def test_strict_frame_fields(say):
    say("an ACK with a nonzero key is reported")
    entries = log_of(lines_of("basic"))
    index, frame = frames(entries, 0, OP_ACK)[0]
    frame.key = 5
    rewrite(entries, index, frame)
    judge("basic", entries, say, "transport.key")

    say("a response for no known QP is reported")
    entries = log_of(lines_of("basic"))
    index, frame = frames(entries, 0, OP_ACK)[0]
    frame.qpn = 0x7777
    rewrite(entries, index, frame)
    judge("basic", entries, say, "that no QP of the port serves")

    say("a response sent from the wrong source MAC is reported")
    entries = log_of(lines_of("basic"))
    index, frame = frames(entries, 0, OP_ACK)[0]
    frame.source_mac ^= 1
    rewrite(entries, index, frame)
    judge("basic", entries, say, "source MAC")


def test_response_timing_and_extras(say):
    say("a READ_RESPONSE before its request ended is reported")
    entries = log_of(lines_of("basic"))
    index, _ = frames(entries, 1, OP_READ_RESPONSE)[0]
    entries[index]["t"] -= 1500
    entries.sort(key=lambda entry: entry.get("t", 10**12))
    judge("basic", entries, say, "before its request ended")

    say("a second copy of a READ_RESPONSE is reported")
    entries = log_of(lines_of("basic"))
    index, _ = frames(entries, 0, OP_READ_RESPONSE)[0]
    entries.insert(index + 1, copy.deepcopy(entries[index]))
    judge("basic", entries, say, "unexpected READ_RESPONSE")

    say("a frame after the fatal NAK of its QP is reported")
    entries = log_of(lines_of("naks"))
    index, frame = frames(entries, 2, OP_NAK, qpn=0x100 + 7)[0]
    frame.opcode, frame.syndrome, frame.psn = OP_ACK, 0, frame.acknowledged_psn
    entries.insert(index + 1, dict(entries[index], t=entries[index]["t"] + 10, bytes=encode(frame).hex()))
    judge("naks", entries, say, "after the fatal NAK")


def test_log_problems(say):
    entries = log_of(lines_of("basic"))
    say("a log without its end record fails")
    judge("basic", entries[:-1], say, "no end record")
    say("an unparsable log line fails")
    text = to_text(entries) + "{not json\n"
    assert any("cannot parse" in mismatch for mismatch in check(lines_of("basic"), text))
    say("a stimulus line that ran late fails")
    judge("basic", entries + [{"t": 1, "kind": "late", "line": 7}], say, "line 7 ran late")
    say("a wrong host read value fails")
    entry = [entry for entry in entries if entry["kind"] == "host_read"][0]
    entry["data"] ^= 1
    judge("basic", entries, say, "not an allowed value")


def test_either_value_where_order_is_free(say):
    base = 300 * 4096
    entries = log_of(lines_of("two_ports"))
    sdram = {entry["addr"]: entry for entry in entries if entry["kind"] == "sdram"}
    model = Adapter(lines_of("two_ports"), {})
    say("either port's bytes are accepted where the two writes overlap")
    for choice in (min, max):
        word = bytes(choice(model.memory.final_values(base + 32 + lane)) for lane in range(4))
        sdram[base + 32]["data"] = word.hex()
        judge("two_ports", entries, say, None)
    say("a value that neither wrote is reported")
    sdram[base + 32]["data"] = "5a5a5a5a"
    judge("two_ports", entries, say, "SDRAM byte 0x012c020 holds 0x5a")


def test_no_old_frame_after_invalidation(say):
    say("data of a write after the invalidation completed, found in the old frame, is reported")
    entries = log_of(lines_of("invalidate"))
    sdram = {entry["addr"]: entry for entry in entries if entry["kind"] == "sdram"}
    new, old = 258 * 4096 + 128, 256 * 4096 + 128
    for offset in range(0, 64, 4):
        data = sdram.pop(new + offset)["data"]
        entries.remove([entry for entry in entries if entry.get("addr") == new + offset and entry["kind"] == "sdram"][0])
        entries.insert(-1, {"kind": "sdram", "addr": old + offset, "data": data})
    judge("invalidate", entries, say, "SDRAM byte 0x0100080")


def test_timing_dependent_failures_are_resolved(say):
    lines = lines_of("channel_reset")
    say("a NAK 0x04 for PSN 1 of a write in flight at a channel reset is accepted")
    entries = log_of(lines, {(0, 1, 0): (1, NAK_OPERATIONAL)})
    assert any(frame.opcode == OP_NAK and frame.psn == 1 for _, frame in frames(entries, 0))
    judge("channel_reset", entries, say, None)
    say("but then the QP error event is required")
    index = [index for index, entry in enumerate(entries) if entry["kind"] == "event" and entry["words"][0] & 0xFF == 1][0]
    del entries[index]
    judge("channel_reset", entries, say, "missing event QP error port 0 QP 1")

    say("the revoked key may fail early with NAK 0x03, and that is accepted")
    entries = log_of(lines_of("invalidate"), {(1, 2, 0): (0, NAK_ACCESS)})
    judge("invalidate", entries, say, None)


def test_read_credit_judged_from_responses(say):
    body = scenario([
        {"t": 0, "op": "read", "port": 0, "qp": 1, "psn": 0, "region": 1, "offset": 0, "length": 64},
        {"t": 5000, "op": "read", "port": 0, "qp": 1, "psn": 1, "region": 1, "offset": 64, "length": 64},
    ], qps=[{"port": 0, "qp": 1, "pd": 7, "credit": 1}])
    lines = build(body)
    LINES["credit"] = lines
    entries = log_of(lines)
    say("two reads within credit 1, the first answered before the second arrived, pass")
    judge("credit", entries, say, None)
    say("a NAK 0x02 for the second read is then reported, because the credit was free")
    second_end = [line for line in lines if line.kind == "frame"][1].end
    index, frame = [item for item in frames(entries, 0, OP_READ_RESPONSE) if item[1].psn == 1][0]
    frame.opcode, frame.syndrome, frame.length, frame.payload, frame.acknowledged_psn = OP_NAK, 2, 0, b"", 0
    rewrite(entries, index, frame)
    entries[index]["t"] = second_end + 400
    entries.insert(-1, {"t": second_end + 500, "kind": "event", "words": [0x0201, 1]})
    judge("credit", entries, say, "unexpected NAK 0x02 PSN 0x000001")
    say("the same NAK is accepted when the first response left after the second read arrived")
    first, _ = [item for item in frames(entries, 0, OP_READ_RESPONSE) if item[1].psn == 0][0]
    entries[first]["t"] = second_end + 200
    entries.sort(key=lambda entry: entry.get("t", 10**12))
    judge("credit", entries, say, None)


def test_scoreboard_object(say):
    from rnic_ref import Scoreboard
    board = Scoreboard(lines_of("two_ports"))
    say("the scoreboard's prediction lists either value where two ports overlap")
    final = board.final_sdram()
    assert len(final[300 * 4096 + 40]) == 2 and len(final[300 * 4096]) == 1
    say("and its check accepts a correct log and rejects one without the end record")
    entries = log_of(lines_of("two_ports"))
    assert board.check(to_text(entries)) == []
    assert board.check(to_text(entries[:-1])) != []
