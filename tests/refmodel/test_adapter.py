# Responder behaviour of the transaction-level model

import pytest

from conftest import case, epoch_of, run, scenario
from rnic_ref import registers as reg
from rnic_ref.adapter import Adapter, ModelError
from rnic_ref.memory import MAY, MUST, NEVER
from rnic_ref.scenario import build, pattern
from rnic_ref.wire import NAK_ACCESS, NAK_INVALID, NAK_OPERATIONAL, NAK_SEQUENCE


def payload(record):
    assert all(len(values) == 1 for values in record.payload), "payload not unique"
    return bytes(next(iter(values)) for values in record.payload)


def test_basic_case(say):
    lines, model = run(case("basic"))
    first = epoch_of(model, 0, 1)
    say("port 0 QP 1 executes PSN 100 to 103 in order, all required")
    assert [record.psn for record in first.records] == [100, 101, 102, 103]
    assert all(record.status == MUST for record in first.records)
    say("READ PSN 101 returns bytes 16 to 79 written by PSN 100")
    assert payload(first.reads[0]) == pattern(101, 256)[16:80]
    say("the extension's read (PSN 103) runs after its write and sees it, then zeros")
    assert payload(first.reads[1]) == pattern(103, 32) + bytes(16)
    second = epoch_of(model, 1, 3)
    say("WRITE_NOTIFY posts a completion with port, QP index, immediate and PSN")
    completion = second.records[0].completion
    assert completion.words == [0x00010002, 0x103, 0xDEADBEEF, 0] and completion.effective == MUST
    say("the read inside region 2's last page returns the notified data")
    assert payload(second.reads[0]) == pattern(10, 100)[4:94]
    say("host reads: SDRAM word and ID register")
    assert model.host_reads[0].byte_sets == [{value} for value in pattern(101, 4)]
    assert model.host_reads[1].value == 0xCA7A0100


NAKS = {
    (0, 1): (0, NAK_INVALID, "unknown opcode"),
    (0, 2): (0, NAK_INVALID, "length field differs from payload"),
    (0, 3): (0, NAK_INVALID, "crosses a 4 KB page"),
    (0, 4): (0, NAK_INVALID, "address bits 63:28 set"),
    (0, 5): (0, NAK_INVALID, "READ_EXT on a READ_REQUEST"),
    (0, 6): (0, NAK_INVALID, "read beyond credit 0"),
    (2, 7): (0, NAK_ACCESS, "wrong key tag"),
    (2, 8): (0, NAK_ACCESS, "protection domain differs"),
    (2, 9): (0, NAK_ACCESS, "write to a read-only region"),
    (2, 10): (0, NAK_ACCESS, "past the region end inside its last page"),
    (3, 11): (0, NAK_ACCESS, "page not mapped"),
    (3, 12): (0, NAK_ACCESS, "region not valid"),
    (3, 13): (0, NAK_ACCESS, "frame 49152"),
    (3, 14): (1, NAK_INVALID, "extension read beyond credit 0"),
    (1, 15): (1, NAK_ACCESS, "extension read with a wrong key tag"),
}


@pytest.fixture(scope="module")
def naks_model():
    return run(case("naks"))[1]


@pytest.mark.parametrize("port, qp", sorted(NAKS))
def test_nak_paths(say, naks_model, port, qp):
    psn, code, reason = NAKS[(port, qp)]
    say(f"port {port} QP {qp}: {reason} gives NAK 0x{code:02x} at PSN {psn}")
    epoch = epoch_of(naks_model, port, qp)
    assert [(nak.psn, nak.codes, nak.status) for nak in epoch.fatal_naks] == [(psn, {code}, MUST)]
    say("the QP moves to ERROR and posts one error event with the code")
    assert epoch.final_state == reg.QP_ERROR
    events = [event for event in naks_model.events if event.key == ("qp", reg.qp_index(port, qp))]
    assert [(event.codes, event.effective) for event in events] == [({code}, MUST)]
    say("the failing request writes nothing")
    failing = [record for record in epoch.records if record.nak is not None]
    assert failing[0].status == NEVER and not failing[0].writes
    assert not epoch.sequence_naks


def test_extension_write_stays_after_read_access_error(say, naks_model):
    say("a read extension failing its key check leaves its write required")
    epoch = epoch_of(naks_model, 1, 15)
    assert epoch.records[0].status == MUST and epoch.records[0].writes
    say("so does one failing its read credit, because a NAK 0x02 takes effect in issue order")
    assert epoch_of(naks_model, 3, 14).records[0].status == MUST


def test_requests_after_error_are_dropped(say, naks_model):
    say("a request to a QP in ERROR is dropped without a response")
    epoch = epoch_of(naks_model, 0, 1)
    assert len(epoch.records) == 1
    assert any(reason == "QP not ready" for _, reason in naks_model.dropped)


def test_silent_drops(say, naks_model):
    reasons = [reason for _, reason in naks_model.dropped]
    for expected in ("ethernet.fcs", "transport.crc", "ipv4.checksum", "UDP port", "not addressed to the port", "QP number"):
        say(f"a frame failing {expected} is dropped silently")
        assert any(expected in reason for reason in reasons)
    say("the PSN 0 that follows the bad copies still executes, and nothing else")
    epoch = epoch_of(naks_model, 1, 16)
    assert [record.psn for record in epoch.records] == [0, 1]
    assert not epoch.fatal_naks and not epoch.sequence_naks
    assert epoch.records[0].writes[0].address == 256 * 4096 + 384


def test_extension_with_bad_opcode(say):
    say("an extension whose opcode is not 0x03 gives NAK 0x02 with the read's PSN")
    body = scenario([{"t": 0, "op": "write", "port": 0, "qp": 1, "psn": 10, "region": 1, "offset": 0, "length": 16,
                      "read": {"region": 1, "offset": 0, "length": 16, "opcode": 1}}],
                    qps=[{"port": 0, "qp": 1, "pd": 7, "credit": 2, "psn": 10}])
    _, model = run(body)
    epoch = epoch_of(model, 0, 1)
    assert [(nak.psn, nak.codes) for nak in epoch.fatal_naks] == [(11, {NAK_INVALID})]
    say("and the write of the same frame still executes")
    assert epoch.records[0].status == MUST and epoch.records[0].writes


def test_read_credit(say):
    say("credit 1: a second read right behind a 1 KB read gets NAK 0x02 for certain")
    body = scenario([
        {"t": 0, "op": "read", "port": 0, "qp": 1, "psn": 0, "region": 1, "offset": 0, "length": 1024},
        {"t": 0, "op": "read", "port": 0, "qp": 1, "psn": 1, "region": 1, "offset": 0, "length": 64},
    ], qps=[{"port": 0, "qp": 1, "pd": 7, "credit": 1}])
    _, model = run(body)
    epoch = epoch_of(model, 0, 1)
    assert [(nak.psn, nak.codes, nak.status) for nak in epoch.fatal_naks] == [(1, {NAK_INVALID}, MUST)]
    say("a second read 5 µs later may or may not exceed the credit")
    body["events"][1]["t"] = 5000
    lines = build(body)
    open_model = Adapter(lines)
    epoch = epoch_of(open_model, 0, 1)
    assert [(fork.record.psn, fork.codes) for fork in epoch.forks] == [(1, {NAK_INVALID})]
    assert epoch.fatal_naks[0].status == MAY
    say("after settle_ns the first read is answered for certain")
    body["events"][1]["t"] = 60000
    assert not epoch_of(Adapter(build(body)), 0, 1).forks


def test_sequence_and_duplicates(say):
    _, model = run(case("sequence"))
    epoch = epoch_of(model, 2, 200)
    say("PSN 2 ahead of 1 gives one sequence NAK with PSN 1, and PSN 3 behind it is dropped silently")
    assert [nak.psn for nak in epoch.sequence_naks] == [1, 4]
    assert all(nak.codes == {NAK_SEQUENCE} for nak in epoch.sequence_naks)
    say("the in-order requests run once each, PSN 0 to 4")
    assert [record.psn for record in epoch.records] == [0, 1, 2, 3, 4]
    say("the duplicate WRITE PSN 0 is re-acknowledged and never executed")
    assert [duplicate.psn for duplicate in epoch.duplicates] == [0]
    assert all(write.data == pattern(1, 128) for write in epoch.records[0].writes)
    assert sum(1 for access in model.memory.accesses if access.stream == epoch.stream) == 4
    say("the duplicate READ PSN 3 runs again and returns the current data")
    reads = epoch.reads
    assert [(read.psn, read.duplicate) for read in reads] == [(3, False), (3, True), (3, True)]
    memory = pattern(1, 128)[64:] + pattern(4, 64)
    assert payload(reads[0]) == memory and payload(reads[1]) == memory
    say("the last repeat, after WRITE PSN 4, sees its bytes 96 to 127")
    assert payload(reads[2]) == memory[:32] + pattern(50, 32) + memory[64:]


def test_psn_wrap(say):
    _, model = run(case("wrap"))
    epoch = epoch_of(model, 3, 255)
    say("PSN runs 0xfffffe, 0xffffff, 0, and the extension read takes PSN 1")
    assert [record.psn for record in epoch.records] == [0xFFFFFE, 0xFFFFFF, 0, 1, 2]
    assert [record.index for record in epoch.records] == [0, 1, 2, 3, 4]
    say("the extension read sees all three writes across the wrap")
    data = pattern(0xFFFFFE + 3 * 7 + 255, 64) + pattern(0xFFFFFF + 3 * 7 + 255, 64) + pattern(0 + 3 * 7 + 255, 64)
    assert payload(epoch.records[3]) == data
    say("a WRITE of 0xfffffe after the wrap is a duplicate, PSN 16 is ahead of 3")
    assert [duplicate.psn for duplicate in epoch.duplicates] == [0xFFFFFE]
    assert [nak.psn for nak in epoch.sequence_naks] == [3]
    say("the WRITE_NOTIFY across the wrap carries PSN 0xffffff")
    assert epoch.records[1].completion.words[3] == 0xFFFFFF


def test_invalidation_outcomes(say):
    lines = build(case("invalidate"))
    model = Adapter(lines, {})
    epoch = epoch_of(model, 0, 1)
    say("a write that arrives before the invalidation completes may use the old or the new frame")
    assert sorted(access.address for access in epoch.records[1].writes) == [256 * 4096 + 64, 258 * 4096 + 64]
    assert all(access.status == MAY for access in epoch.records[1].writes)
    say("page 1 was not invalidated and keeps its frame")
    assert [access.address for access in epoch.records[2].writes] == [257 * 4096]
    say("a write after the completion uses only the new frame")
    assert [(access.address, access.status) for access in epoch.records[3].writes] == [(258 * 4096 + 128, MUST)]
    say("the read of the new frame sees zero or the early write at bytes 64 to 127")
    read = epoch.records[4]
    assert all(values == {0} for values in read.payload[:64])
    assert all(len(values) == 2 and 0 in values for values in read.payload[64:128])

    revoked = epoch_of(Adapter(lines), 1, 2)
    say("with the old key, a write before the revoke completes may pass or get NAK 0x03")
    assert [(fork.record.psn, fork.codes) for fork in revoked.forks] == [(0, {NAK_ACCESS})]
    say("and a write long after it must get NAK 0x03")
    assert [(nak.psn, nak.status) for nak in revoked.fatal_naks] == [(0, MAY), (1, MAY)]
    assert epoch_of(model, 1, 2).fatal_naks[-1].status == MUST


def test_invalidation_completion_time_decides(say):
    lines = build(case("invalidate"))
    command = [command for command in Adapter(lines).commands if command.tag == 6][0]
    say("when the revoke is seen complete before the old-key write arrives, that write must fail")
    model = Adapter(lines, {}, {command.sequence: command.time + 100})
    epoch = epoch_of(model, 1, 2)
    assert not epoch.forks
    assert [(nak.psn, nak.status) for nak in epoch.fatal_naks] == [(0, MUST)]
    say("when it is never seen complete, the old mapping stays possible")
    model = Adapter(lines, {}, {})
    assert epoch_of(model, 1, 2).forks


def test_two_ports_one_address(say):
    _, model = run(case("two_ports"))
    base = 300 * 4096
    say("bytes written by ports 0 and 2 in one window may hold either value")
    for offset in range(32, 64):
        assert model.memory.final_values(base + offset) == {pattern(10, 64)[offset], pattern(20, 64)[offset - 32]}
    say("a host write into the same bytes adds a third possible value")
    assert model.memory.final_values(base + 64) == {pattern(20, 64)[32], 0x44}
    say("writes 100 µs apart leave only the later one")
    for offset in range(64):
        assert model.memory.final_values(base + 512 + offset) == {pattern(40, 64)[offset]}
    assert model.host_reads[0].byte_sets == [{value} for value in pattern(40, 4)]


def test_port_loss(say):
    _, model = run(case("port_loss"))
    say("port 1 posts port-down (code 0x01, clock) and port-up events")
    port_events = [(event.words[0], event.effective) for event in model.events if event.key == ("port", 1)]
    assert port_events == [(0x0102, MUST), (0x0003, MUST)]
    say("every READY QP of port 1 fails with one code 0x04 event, the RESET one does not")
    errors = sorted(event.words[1] for event in model.events if event.key[0] == "qp")
    assert errors == [0x101, 0x102]
    assert all(event.codes == {NAK_OPERATIONAL} for event in model.events if event.key[0] == "qp")
    say("frames received while the port is closed are dropped")
    assert [reason for _, reason in model.dropped].count("port closed") == 2
    say("port 0 carries on untouched")
    assert epoch_of(model, 0, 1).final_state == reg.QP_READY
    assert all(record.status == MUST for record in epoch_of(model, 0, 1).records)
    say("the re-armed QP works again, the QP left in ERROR drops")
    assert [record.psn for record in epoch_of(model, 1, 1, 1).records] == [50]
    assert epoch_of(model, 1, 2).final_state == reg.QP_ERROR


def test_port_loss_weakens_requests_in_flight(say):
    body = scenario([
        {"t": 0, "op": "write", "port": 0, "qp": 1, "psn": 0, "region": 1, "offset": 0, "length": 64},
        {"t": 2000, "op": "link_down", "port": 0, "how": "status"},
    ])
    _, model = run(body)
    epoch = epoch_of(model, 0, 1)
    say("a write just before the loss may or may not have reached the SDRAM")
    assert epoch.records[0].status == MAY
    assert model.memory.final_values(256 * 4096) == {0, pattern(1, 64)[0]}
    say("link loss by status posts port-down code 0x02")
    assert [event.words[0] for event in model.events if event.key == ("port", 0)] == [0x0202]


def test_channel_reset(say):
    lines = build(case("channel_reset"))
    open_model = Adapter(lines)
    epoch = epoch_of(open_model, 0, 1)
    say("writes in flight during a channel reset may fail with NAK 0x04")
    assert [(fork.record.psn, fork.codes) for fork in epoch.forks] == [(0, {NAK_OPERATIONAL}), (1, {NAK_OPERATIONAL})]
    say("the channel error event is required")
    assert [(event.words, event.effective) for event in open_model.events if event.key == ("channel", 1)] == [([0x0104, 1], MUST)]
    say("taking the failure at PSN 1 makes its NAK and the QP error required")
    model = Adapter(lines, {(0, 1, 0): (1, NAK_OPERATIONAL)})
    epoch = epoch_of(model, 0, 1)
    assert [(nak.psn, nak.codes, nak.status) for nak in epoch.fatal_naks] == [(1, {NAK_OPERATIONAL}, MUST)]
    assert epoch.final_state == reg.QP_ERROR
    say("chunks of the failed write may have landed")
    assert epoch.records[1].status == MAY and epoch.records[0].status == MUST
    say("a write long after the reset is not at risk")
    assert not epoch_of(model, 3, 1).forks


def test_core_reset(say):
    _, model = run(case("core_reset"))
    first = epoch_of(model, 2, 4)
    say("a core reset puts the QP in RESET and makes the write in flight optional")
    assert first.final_state == reg.QP_RESET
    assert [record.status for record in first.records] == [MUST, MAY]
    say("a frame before the registers are written again is dropped")
    assert any(reason == "not addressed to the port" for _, reason in model.dropped)
    say("after the host sets up again, traffic runs from the new PSN")
    second = epoch_of(model, 2, 4, 1)
    assert [record.psn for record in second.records] == [1000, 1001]
    assert payload(second.records[1]) == pattern(1000 + 14 + 4, 256)


def test_commands(say):
    body = scenario([
        {"t": 0, "op": "invalidate", "region": 1, "first_page": 65535, "pages": 2, "tag": 9},
        {"t": 2000, "op": "nop", "tag": 10},
        {"t": 4000, "op": "qp", "port": 1, "qp": 9, "state": "ready", "credit": 1, "tag": 11},
        {"t": 8000, "op": "invalidate", "region": 33, "first_page": 0, "pages": 0, "tag": 12},
    ])
    lines, model = run(body)
    words = {(item.words[0] >> 16) & 0xFF: item.words for item in model.completions}
    say("an INVALIDATE past page 65,535 completes with status 0x02 and names its region")
    assert words[9] == [0x00090201, 1, 0, 0]
    say("NOP completes with status 0, QP_WRITE names its QP index")
    assert words[10] == [0x000A0001, 0, 0, 0]
    assert words[11] == [0x000B0001, 0x109, 0, 0]
    assert words[12] == [0x000C0001, 33, 0, 0]


def test_model_refuses_what_it_does_not_define(say):
    say("two QPs of one port with one remote QP are refused")
    body = scenario([], qps=[{"port": 0, "qp": 1, "remote_qpn": 5}, {"port": 0, "qp": 2, "remote_qpn": 5,
                                                                       "remote_ip": "10.1.0.1", "remote_udp": 49153}])
    with pytest.raises(ModelError):
        run(body)
    say("read credits above 4 on a port are refused")
    with pytest.raises(ModelError):
        run(scenario([], qps=[{"port": 0, "qp": 1, "credit": 3}, {"port": 0, "qp": 2, "credit": 2}]))
    say("a port write into a page list is refused")
    regions = [{"index": 1, "key_tag": 1, "pd": 0, "rights": "rw", "length": 4096, "page_list": "0x0100000", "frames": [256]}]
    with pytest.raises(ModelError):
        run(scenario([{"t": 0, "op": "write", "port": 0, "qp": 1, "psn": 0, "region": 1, "offset": 0, "length": 8}],
                     regions=regions, qps=[{"port": 0, "qp": 1}]))


def test_host_reset(say):
    from rnic_ref.stimulus import parse
    text = "\n".join([
        "# host reset",
        "100 write c00000c 00000003 f",
        "200 write c000014 00001234 f",
        "300 write 0001000 a1b2c3d4 f",
        "400 host_reset 1000",
        "3000 read c00000c",
        "3500 read c000014",
        "70000 read 0001000",
        "90000 end",
    ]) + "\n"
    model = Adapter(parse(text))
    say("HRST_n clears the host-domain IRQ_ENABLE and keeps the core's UDP_PORT")
    assert [read.value for read in model.host_reads[:2]] == [0, 0x1234]
    say("an SDRAM write posted just before HRST_n still takes effect")
    assert model.host_reads[2].byte_sets == [{0xD4}, {0xC3}, {0xB2}, {0xA1}]
    say("a register write with a byte lane disabled is ignored")
    model = Adapter(parse("# lanes\n100 write c000014 00001234 7\n300 read c000014\n900 end\n"))
    assert model.host_reads[0].value == 4792


def test_port_reset_by_host(say):
    body = scenario([
        {"t": 0, "op": "write", "port": 0, "qp": 1, "psn": 0, "region": 1, "offset": 0, "length": 64},
        {"t": 70000, "op": "port_reset", "port": 0},
    ])
    _, model = run(body)
    say("a port reset by the host posts port-down with code 0x03, then port-up")
    assert [event.words[0] for event in model.events if event.key == ("port", 0)] == [0x0302, 0x0003]
    say("and fails the port's READY QPs with code 0x04")
    assert [(event.words[1], event.codes) for event in model.events if event.key[0] == "qp"] == [(1, {NAK_OPERATIONAL})]
    say("a write long before the reset stays required")
    assert epoch_of(model, 0, 1).records[0].status == MUST


def test_image_id(say):
    from rnic_ref.stimulus import parse
    text = "# image\n{}100 read c000000\n900 end\n"
    say("ID reads 0xCA7A0100 on the golden image and 0xCA7A0200 on the field image")
    assert Adapter(parse(text.format(""))).host_reads[0].value == 0xCA7A0100
    assert Adapter(parse(text.format("0 param atomics 1\n"))).host_reads[0].value == 0xCA7A0200


def qp_read_body(read_at, write_at=0):
    qps = [{"port": 2, "qp": 17, "pd": "0x5a", "credit": 3, "psn": "0x345678", "remote_qpn": "0x00abcd",
            "remote_ip": "192.168.7.21", "remote_mac": "06:15:2a:3f:40:51", "remote_udp": 49500}]
    regions = [{"index": 1, "key_tag": 5, "pd": "0x5a", "rights": "rw", "length": 4096, "page_list": "0x0F10000",
                "frames": [256]}]
    return scenario([
        {"t": write_at, "op": "write", "port": 2, "qp": 17, "psn": "0x345678", "region": 1, "offset": 0, "length": 64,
         "ack": True},
        {"t": read_at, "op": "qp_read", "port": 2, "qp": 17, "tag": "0x51"},
        {"t": read_at + 5000, "op": "host_read", "register": "0x060"},
    ] + [{"t": read_at + 5000, "op": "host_read", "register": hex(0x60 + 4 * word)} for word in range(1, 8)]
        + [{"t": read_at + 10000, "op": "qp_read", "port": 1, "qp": 3},
           {"t": read_at + 15000, "op": "host_read", "register": "0x064"}], regions=regions, qps=qps)


def test_qp_read(say):
    _, model = run(qp_read_body(60000))
    say("QP_READ of a quiet queue pair copies its host fields, state, PSNs and an empty read count")
    assert [read.value for read in model.host_reads[:8]] == [
        0x00005A31, 0x00345679, 0x0000ABCD, 0xC0A80715, 0x2A3F4051, 0xC15C0615, 0x00345678, 0]
    say("its completion names the QP index")
    assert model.completions[-2].words == reg.command_completion(0x51, reg.STATUS_OK, 2 * 256 + 17)
    say("a context that no QP_WRITE set is not checked")
    assert not model.host_reads[8].checked

    _, model = run(qp_read_body(30000))
    say("within settle_ns of a request only the host's remote fields are checked")
    assert [read.checked for read in model.host_reads[:8]] == [False, False, True, True, True, True, False, False]
