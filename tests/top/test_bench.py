# Checks of the top-level testbench itself

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "top"))
sys.path.insert(0, str(ROOT / "refmodel"))

import top_driver                                   # noqa: E402
from rnic_ref.scoreboard import Observation          # noqa: E402
from rnic_ref.stimulus import Line                   # noqa: E402
from rnic_ref.wire import build_request, OP_ACK, OP_READ_REQUEST, OP_WRITE, OP_READ_RESPONSE, OP_NAK, Frame, encode  # noqa: E402
from rnic_ref.wire import OP_ATOMIC_ACK, OP_FETCH_ADD, atomic_payload  # noqa: E402
from rnic_ref import registers as reg                # noqa: E402

MODEL_CHECKS = ["tx_good_frame", "tx_bad_fcs", "tx_short_preamble", "tx_short_gap", "tx_error_asserted",
                "tx_runt_frame", "tx_data_skew", "rx_frame_bytes", "rx_data_centred", "rx_idle_status",
                "rx_drift", "rx_link_down_status", "rx_clock_stopped", "rx_frame_refused_while_down",
                "monitor_write_burst", "monitor_read_burst", "monitor_burst_count", "sdram_model_power_up",
                "sdram_model_setup"]
MODEL_SOURCES = ["tb/top/top_tb_pkg.sv", "tb/models/sdram_model.sv", "tb/top/rgmii_phy_model.sv",
                 "tb/top/sdram_pin_monitor.sv", "tb/top/bench_check_tb.sv"]


@pytest.fixture(scope="module")
def model_results():
    folder = top_driver.BUILD / "bench_check"
    folder.mkdir(parents=True, exist_ok=True)
    print("bench check: building the model checks", flush=True)
    command = ["verilator", "--binary", "--timing", "-O2", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "bench_check_tb",
               "-Mdir", str(folder), "-o", "bench_check_tb"] + [str(ROOT / path) for path in MODEL_SOURCES]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if built.returncode != 0:
        return {"error": built.stdout[-2000:] + built.stderr[-2000:]}
    print("bench check: running with +phy1_ppm=100", flush=True)
    run = subprocess.run([str(folder / "bench_check_tb"), "+phy1_ppm=100", f"+bench={folder / 'bench.jsonl'}"],
                         cwd=folder, capture_output=True, text=True, timeout=120)
    print(run.stdout, flush=True)
    results = {"code": run.returncode}
    for text in run.stdout.splitlines():
        verdict, _, name = text.partition(" ")
        if verdict in ("PASS", "FAIL"):
            results[name.strip()] = verdict == "PASS"
    return results


@pytest.mark.parametrize("name", MODEL_CHECKS)
def test_model(model_results, name):
    assert "error" not in model_results, model_results.get("error")
    assert model_results["code"] == 0
    assert model_results.get(name) is True, f"{name} did not pass"


# Judgement of synthetic runs, each of which must be caught

class Fake:
    def __init__(self, scenario, lines, plan=(), base=0, settings=None):
        self.name = "synthetic"
        self.scenario = scenario
        self.lines = lines
        self.plan = list(plan)
        self.base = base
        self.settings = settings or {}
        self.image = "golden"


def observation(kind, time, **fields):
    record = {"kind": kind, "t": time}
    record.update(fields)
    item = Observation(0, record)
    item.time = time
    if kind == "tx_frame":
        item.raw = bytes.fromhex(fields["bytes"])
    return item


def completion(time, tag):
    return observation("completion", time, words=[reg.COMPLETION_COMMAND | tag << 16, 0, 0, 0])


def burst(time, channel, local, write=True, mask=0xFFFFFFFF):
    return {"kind": "burst", "t": time, "channel": channel, "write": int(write), "local": local, "mask": mask}


def test_frame_monitor_catches_late_access():
    print("a write burst into a freed frame after its INVALIDATE completed is reported")
    prepared = Fake({"freed": [{"tag": "0xB1", "frames": [600]}]}, [])
    observations = [completion(50000, 0xB1)]
    # Frame 600 starts at 0x258000: chunk 0x9600 is on channel 0 and the next chunk on channel 1
    bench = [burst(40000, 0, 0x258000), burst(60000, 1, 0x258040), burst(70000, 0, 0x258040)]
    failures = top_driver.monitor_checks(prepared, bench, observations)
    assert len(failures) == 1 and "frame 600" in failures[0] and "60000" in failures[0]


def test_frame_monitor_needs_the_completion():
    print("a freed frame whose INVALIDATE never completed cannot be checked, which fails")
    prepared = Fake({"freed": [{"tag": "0xB2", "frames": [600]}]}, [])
    failures = top_driver.monitor_checks(prepared, [], [completion(50000, 0xB1)])
    assert failures and "never completed" in failures[0]


def test_write_monitor_catches_failed_packet():
    print("a write burst that enables a byte of an untouched range is reported, a masked one is not")
    prepared = Fake({"untouched": [{"addr": "0x258010", "length": 16}]}, [])
    bench = [burst(1000, 0, 0x258000, mask=0x0000FFFF), burst(2000, 0, 0x258000, mask=0x00010000)]
    failures = top_driver.monitor_checks(prepared, bench, [])
    assert len(failures) == 1 and "0x0258010" in failures[0]


def request_line(number, time, port, opcode, psn, address, length, payload=b""):
    source = {"mac": "02:00:00:00:00:01", "ip": "10.1.0.1", "udp": 49153}
    destination = {"mac": "02:ca:7a:00:00:00", "ip": "10.0.0.1"}
    raw = build_request(source, destination, (port << 8) | 1, psn, opcode, key=0x00100005, address=address,
                        length=length, payload=payload)
    return Line(number, time, "frame", port=port, data=raw)


def qp_lines(credit):
    words = reg.stage_words(reg.QP_READY, credit, 0, 0, 0x101, 0x0A010001, 0x020000000001, 49153)
    lines = [Line(2 + index, 100, "write", address=reg.REGISTER_BASE + reg.QPC_STAGE + 4 * index, value=word)
             for index, word in enumerate(words)]
    command = reg.qp_write_command(0xA1, reg.qp_index(0, 1))
    lines += [Line(20 + index, 200, "write", address=reg.REGISTER_BASE + reg.COMMAND + 4 * index, value=word)
              for index, word in enumerate(command)]
    return lines


def response(time, opcode, psn, syndrome=0):
    frame = Frame(destination_mac=0x020000000001, opcode=opcode, qpn=0x101, psn=psn, syndrome=syndrome,
                  length=4 if opcode == OP_READ_RESPONSE else 0,
                  payload=b"\x00" * 4 if opcode == OP_READ_RESPONSE else b"")
    return observation("tx_frame", time, port=0, bytes=encode(frame).hex())


def test_requester_page_rule():
    print("a request that crosses a 4 KB page breaks a requester rule unless it is listed as intended")
    lines = qp_lines(1) + [request_line(40, 1000, 0, OP_WRITE, 0, 4090, 16, bytes(16))]
    failures = top_driver.requester_checks(Fake({}, lines), [])
    assert len(failures) == 1 and "crosses" in failures[0]
    allowed = Fake({"requester_exceptions": [{"port": 0, "qp": 1, "psn": 0}]}, lines)
    assert top_driver.requester_checks(allowed, []) == []


def test_requester_overlap_rule():
    print("a write over an unanswered read of its QP is reported, and not once the response has arrived")
    lines = qp_lines(1) + [request_line(40, 1000, 0, OP_READ_REQUEST, 0, 0, 64),
                           request_line(41, 3000, 0, OP_WRITE, 1, 32, 16, bytes(16))]
    failures = top_driver.requester_checks(Fake({}, lines), [])
    assert len(failures) == 1 and "unanswered read" in failures[0]
    assert top_driver.requester_checks(Fake({}, lines), [response(2000, OP_READ_RESPONSE, 0)]) == []


def test_requester_credit_rule():
    print("a second read beyond a credit of 1 is reported, and not after a fatal NAK ended the first")
    lines = qp_lines(1) + [request_line(40, 1000, 0, OP_READ_REQUEST, 0, 0, 64),
                           request_line(41, 3000, 0, OP_READ_REQUEST, 1, 128, 64)]
    failures = top_driver.requester_checks(Fake({}, lines), [])
    assert len(failures) == 1 and "read credit" in failures[0]
    assert top_driver.requester_checks(Fake({}, lines), [response(2000, OP_NAK, 0, 3)]) == []


def fetch_add_line(number, time, psn, address):
    return request_line(number, time, 0, OP_FETCH_ADD, psn, address, 8, atomic_payload(OP_FETCH_ADD, 1))


def atomic_ack(time, psn):
    frame = Frame(destination_mac=0x020000000001, opcode=OP_ATOMIC_ACK, qpn=0x101, psn=psn, length=8, payload=bytes(8))
    return observation("tx_frame", time, port=0, bytes=encode(frame).hex())


def test_requester_atomic_over_unanswered_read():
    print("READ PSN 20 of word X, then FETCH_ADD PSN 21 on X before READ_RESPONSE 20, breaks a requester rule")
    lines = qp_lines(2) + [request_line(40, 1000, 0, OP_READ_REQUEST, 20, 0x40, 8), fetch_add_line(41, 3000, 21, 0x40)]
    failures = top_driver.requester_checks(Fake({}, lines), [])
    print(f"  reported: {failures}")
    assert len(failures) == 1 and "sends an atomic over the unanswered read PSN 0x000014" in failures[0]
    print("the same FETCH_ADD after READ_RESPONSE 20 keeps the rules")
    assert top_driver.requester_checks(Fake({}, lines), [response(2000, OP_READ_RESPONSE, 20)]) == []


def test_requester_one_atomic_outstanding():
    print("a second atomic of a QP before the first one's ATOMIC_ACK is reported, a retransmission is not")
    lines = qp_lines(2) + [fetch_add_line(40, 1000, 0, 0x40), fetch_add_line(41, 3000, 1, 0x80)]
    failures = top_driver.requester_checks(Fake({}, lines), [])
    assert len(failures) == 1 and "second atomic while PSN 0x000000" in failures[0]
    assert top_driver.requester_checks(Fake({}, lines), [atomic_ack(2000, 0)]) == []
    repeated = qp_lines(1) + [fetch_add_line(40, 1000, 0, 0x40), fetch_add_line(41, 3000, 0, 0x40)]
    assert top_driver.requester_checks(Fake({}, repeated), []) == []


def test_requester_atomic_uses_read_credit():
    print("a read beside an outstanding atomic beyond a credit of 1 is reported")
    lines = qp_lines(1) + [fetch_add_line(40, 1000, 0, 0x40), request_line(41, 3000, 0, OP_READ_REQUEST, 1, 0x100, 8)]
    failures = top_driver.requester_checks(Fake({}, lines), [])
    assert len(failures) == 1 and "read credit of 1" in failures[0]
    assert top_driver.requester_checks(Fake({}, lines), [atomic_ack(2000, 0)]) == []


def test_atomic_checks_catch_their_faults():
    print("an access to a replayed atomic's chunk, a word written twice and a slow host read are reported")
    lines = qp_lines(1) + [fetch_add_line(40, 1000, 0, 0x40), fetch_add_line(41, 30000, 0, 0x40),
                           Line(42, 40000, "read", address=0x100040)]
    scenario = {"replay_quiet": [{"port": 0, "qp": 1, "psn": 0, "addr": "0x100040"}],
                "word_writes": [{"addr": "0x100040", "most": 1}], "host_read_bound": True,
                "answers": [{"port": 0, "qp": 1, "psn": 0, "opcode": "ATOMIC_ACK", "count": 2}]}
    observations = [atomic_ack(3000, 0), atomic_ack(32000, 0),
                    observation("host_read", 53000, addr=0x100040, data=0, start=40000)]
    observations[2].read_start = 40000
    bench = [burst(2000, 2, 0x100040, mask=0xFF), burst(31000, 2, 0x100040, write=False),
             burst(31500, 2, 0x100040, mask=0xFF)]
    prepared = Fake(scenario, lines)
    prepared.name = "synthetic"
    failures = top_driver.atomic_checks(prepared, bench, observations, print)
    print(f"  reported: {failures}")
    assert any("chunk 0x0100040 was accessed at 31000" in failure for failure in failures)
    assert any("written 2 times" in failure for failure in failures)
    assert any("took 13000 ns" in failure for failure in failures)
    assert not any("answers" in failure for failure in failures)
    print("with the repeat's accesses removed and a quick read, nothing is reported")
    observations[2] = observation("host_read", 45000, addr=0x100040, data=0, start=40000)
    observations[2].read_start = 40000
    assert top_driver.atomic_checks(prepared, bench[:1], observations, print) == []


def final_records(ready=101000):
    records = [{"kind": "sdram_ready", "t": ready, "channel": channel} for channel in range(3)]
    records += [{"kind": "sdram_errors", "channel": channel, "count": 0} for channel in range(3)]
    records.append({"kind": "host_cycles", "cycles": 10, "cut": 0, "hung": 0, "protocol_errors": 0})
    return records + [{"kind": "bench_errors", "count": 0}]


def test_bench_checks_pass_a_clean_run():
    print("a run with every final record and nothing wrong gives no failure")
    assert top_driver.bench_checks(Fake({}, []), final_records(), []) == []


def test_quiescence_invalidation_must_complete():
    print("a quiescence INVALIDATE without its completion is a use-count failure")
    prepared = Fake({}, [], settings={"quiesce_tags": [(0xF0, 1), (0xF1, 2)]})
    failures = top_driver.bench_checks(prepared, final_records(), [completion(9000, 0xF0)])
    assert failures == ["use-count balance: INVALIDATE of region 2 at quiescence never completed"]


def test_missing_final_records_fail():
    print("a bench log without its final records fails, and so do SDRAM model errors and bench errors")
    assert "the bench did not write its final records" in top_driver.bench_checks(Fake({}, []), [], [])
    records = final_records()
    records[3]["count"] = 2
    records[6]["hung"] = 1
    records.append({"kind": "error", "t": 5, "source": "phy0", "message": "FCS"})
    failures = top_driver.bench_checks(Fake({}, []), records, [])
    assert any("timing or protocol errors" in failure for failure in failures)
    assert any("hung cycles" in failure for failure in failures)
    assert any("phy0" in failure for failure in failures)


def test_traffic_before_sdram_ready_fails():
    print("a frame before the channels finish their power-up is a scenario error")
    lines = [request_line(2, 50000, 0, OP_WRITE, 0, 0, 16, bytes(16))]
    failures = top_driver.bench_checks(Fake({}, lines, settings={"expect_silence": True}), final_records(), [])
    assert any("before the channels are ready" in failure for failure in failures)


def test_silent_adapter_fails():
    print("frames sent with nothing transmitted back is a failure")
    lines = [request_line(2, 150000, 0, OP_WRITE, 0, 0, 16, bytes(16))]
    failures = top_driver.bench_checks(Fake({}, lines), final_records(), [])
    assert failures == ["frames were sent but the adapter transmitted nothing"]


def test_hammer_values():
    print("a hammered read that returns neither the register nor a refusal fails, and a missing window fails")
    prepared = Fake({}, [], plan=[("hammer", 1000, 5000, 0xC000014, [4792])])
    records = final_records() + [
        {"kind": "hammer", "t": 1200, "addr": 0xC000014, "data": 0xFFFFFFFF, "ok": 1},
        {"kind": "hammer", "t": 1300, "addr": 0xC000014, "data": 4792, "ok": 1}]
    assert top_driver.bench_checks(prepared, records, []) == []
    records.append({"kind": "hammer", "t": 1400, "addr": 0xC000014, "data": 0x1234, "ok": 1})
    assert len(top_driver.bench_checks(prepared, records, [])) == 1
    assert top_driver.bench_checks(prepared, final_records(), []) == [
        "no hammer read of 0xc000014 ran between 1000 and 5000 ns"]


def test_port_loss_bound():
    print("a port-up event later than 100 us after a short loss fails, and a missing one fails")
    lines = [Line(2, 10000, "link", port=2, name="clock", up=False), Line(3, 13500, "link", port=2, name="up")]
    up = lambda time: observation("event", time, words=[reg.EVENT_PORT_UP, 2])
    assert top_driver.port_loss_checks(Fake({}, lines), [up(40000)]) == []
    assert len(top_driver.port_loss_checks(Fake({}, lines), [up(130000)])) == 1
    assert len(top_driver.port_loss_checks(Fake({}, lines), [])) == 1


def lookup_run(answered, held, bound=66368):
    rule = {"ports": [3], "bound_ns": bound, "set": 9, "held_regions": [1033]}
    bench = [{"kind": "set_held", "set": 9, "t": 1000, "held": held},
             {"kind": "lookup", "port": 3, "t": 20000, "region": 1033, "offset": 0}]
    if answered is not None:
        bench.append({"kind": "lookup_answer", "port": 3, "t": answered, "status": 0})
    bench.append({"kind": "set_held", "set": 9, "t": 400000, "held": 0})
    return top_driver.lookup_wait_checks(Fake({"lookup_wait": rule}, []), bench)


def test_lookup_wait_bound():
    print("a LOOKUP answered beyond the bound or never fails, and one that met a set not held whole fails")
    assert lookup_run(60000, 4) == []
    late = lookup_run(100000, 4)
    assert len(late) == 1 and "answered 80000 ns later, beyond 66368 ns" in late[0]
    never = lookup_run(None, 4)
    assert len(never) == 1 and "never answered" in never[0]
    idle = lookup_run(30000, 3)
    assert len(idle) == 1 and "did not meet a busy set" in idle[0]
    assert len(top_driver.lookup_wait_checks(Fake({"lookup_wait": {"ports": [3], "bound_ns": 1}}, []), [])) == 1


def test_repeat_unrolls_events():
    print("a repeated event becomes count events, each a step further in every listed field")
    events = top_driver.expand_repeats([
        {"t": 100, "op": "read", "qp": 1, "psn": "0xfffffe", "offset": 0,
         "repeat": {"count": 3, "qp": 1, "psn": 1, "offset": 1024}},
        {"t": 200, "op": "nop"}])
    fields = [(event["qp"], event["psn"], event["offset"]) for event in events[:3]]
    assert fields == [(1, 0xFFFFFE, 0), (2, 0xFFFFFF, 1024), (3, 0, 2048)]
    assert events[3] == {"t": 200, "op": "nop"} and all("repeat" not in event for event in events)


# A 256-byte read of region 1 at offset 0 reads frame 600: chunks 0x258000 and 0x2580c0 on channel 0
CUT_SCENARIO = {"cut_reads": True, "regions": [{"index": 1, "frames": [600]}]}
WRITTEN = bytes((7 * index + 3) & 0xFF for index in range(256))


def cut_run(payload=None, syndrome=None, early=True, events=True):
    reset = Line(42, 22000, "write", address=reg.REGISTER_BASE + reg.CONTROL, value=1 << reg.CONTROL_CHANNEL_RESET_SHIFT)
    lines = qp_lines(1) + [request_line(40, 1000, 0, OP_WRITE, 0, 0, 256, WRITTEN),
                           request_line(41, 20000, 0, OP_READ_REQUEST, 1, 0, 256), reset]
    bench = [burst(21000 if early else 21950, 0, 0x258000, write=False), burst(21100, 1, 0x258040, write=False)]
    if syndrome is None:
        frame = Frame(destination_mac=0x020000000001, opcode=OP_READ_RESPONSE, qpn=0x101, psn=1, length=256,
                      payload=WRITTEN if payload is None else payload)
    else:
        frame = Frame(destination_mac=0x020000000001, opcode=OP_NAK, qpn=0x101, psn=1, syndrome=syndrome)
    observations = [observation("tx_frame", 30000, port=0, bytes=encode(frame).hex())]
    if events:
        observations.append(observation("event", 25000, words=[reg.EVENT_CHANNEL_ERROR | 1 << 8, 0]))
        observations.append(observation("event", 29000, words=[reg.EVENT_QP_ERROR | 4 << 8, 1]))
    return top_driver.cut_read_checks(Fake(CUT_SCENARIO, lines), bench, observations)


def test_cut_read_with_wrong_data_fails():
    print("a READ_RESPONSE that differs from the written bytes is named, with the chunk the reset cut off")
    assert cut_run() == []
    wrong = bytearray(WRITTEN)
    wrong[200:] = bytes(56)
    failures = cut_run(payload=bytes(wrong))
    assert len(failures) == 1 and "byte 200 is 0x00" in failures[0] and "0x02580c0" in failures[0]


def test_cut_read_nak_needs_its_events():
    print("NAK 0x04 passes with its queue-pair and channel error events, another code or a missing event fails")
    assert cut_run(syndrome=4) == []
    assert len(cut_run(syndrome=3)) == 1
    failures = cut_run(syndrome=4, events=False)
    assert any("no queue-pair error event" in failure for failure in failures)
    assert any("0 channel error events for channel 0" in failure for failure in failures)


def test_run_without_a_cut_read_fails():
    print("a run whose reset came before the first chunk had left tested nothing, which fails")
    failures = cut_run(early=False)
    assert failures and "tested nothing" in failures[-1]


def statistics_run(values, wanted):
    lines = [Line(2, 5000, "write", address=reg.REGISTER_BASE + reg.SNAPSHOT, value=1)]
    ack = encode(Frame(destination_mac=0x020000000001, opcode=OP_ACK, qpn=0x101, psn=3))
    observations = [observation("tx_frame", 4000, port=0, bytes=ack.hex())]
    for (port, counter), value in values.items():
        address = reg.REGISTER_BASE + top_driver.statistics_offset(port, counter)
        observations.append(observation("host_read", 6000 + 10 * len(observations), addr=address, data=value))
    return top_driver.statistics_checks(Fake({"statistics": {"t": 0, "ports": wanted}}, lines), [], observations), len(ack)


def test_statistics_name_the_wrong_counter():
    print("each counter read back is compared, and a wrong or missing one is named")
    values = {(port, counter): 0 for port in range(4) for counter in range(16)}
    values[(0, 6)] = 2
    values[(0, 12)] = 1
    values[(0, 9)] = 1
    failures, length = statistics_run(values, [{"RX_DUPLICATES": [2, 3], "TX_ACKS": "wire"}])
    assert failures == [f"statistics: port 0 TX_BYTES (counter 10) reads 0, expected {length}"]
    values[(0, 10)] = length
    values[(0, 6)] = 1
    del values[(3, 15)]
    failures, _ = statistics_run(values, [{"RX_DUPLICATES": [2, 3], "TX_ACKS": "wire", "TX_ACK": 1}])
    assert failures == ["statistics: port 0 lists TX_ACK, which is not a counter",
                        "statistics: port 0 RX_DUPLICATES (counter 6) reads 1, expected 2 or 3",
                        "statistics: port 3 PORT_LOSSES (counter 15) was not read back"]


def test_bench_log_must_parse(tmp_path):
    print("an unparsed bench log line is a failure")
    path = tmp_path / "bench.jsonl"
    path.write_text(json.dumps({"kind": "bench_errors", "count": 0}) + "\n{broken\n")
    failures = []
    top_driver.read_bench_log(path, failures)
    assert len(failures) == 1 and "does not parse" in failures[0]


# Every scenario must make sense to the model and keep the requester rules when answered at once

SCENARIOS = sorted((ROOT / "tests" / "cases").glob("top_*.json"))
RUNS = [(path, image) for path in SCENARIOS for image in top_driver.scenario_images(path)]


@pytest.mark.parametrize("path, image", RUNS, ids=[f"{image}-{path.stem}" for path, image in RUNS])
def test_scenario_is_consistent(path, image, tmp_path):
    from rnic_ref.adapter import Adapter
    from rnic_ref.example import ideal_log

    print(f"{path.stem} ({image} image): judging a log that answers every request 1 us after it arrives")
    prepared = top_driver.prepare(path, image)
    entries = ideal_log(prepared.lines)

    # Each port's responses share one wire, so a frame ends no sooner than its length after the one before
    wire_free = {}
    for entry in sorted((entry for entry in entries if entry["kind"] == "tx_frame"), key=lambda entry: entry["t"]):
        length = len(entry["bytes"]) // 2
        entry["t"] = max(entry["t"], wire_free.get(entry["port"], 0) + (8 + length + 12) * 8)
        wire_free[entry["port"]] = entry["t"]
    model = Adapter(prepared.lines)
    for read in model.host_reads:
        if not read.checked:
            entries.append({"t": read.time + 100, "kind": "host_read", "addr": read.address, "data": 0xFFFFFFFF})
    entries.sort(key=lambda entry: (entry.get("t", float("inf")), entry["kind"] == "end"))
    (tmp_path / "observations.jsonl").write_text("".join(json.dumps(entry) + "\n" for entry in entries))

    first = min((line.time for line in prepared.lines if line.kind == "frame"), default=102000)
    bench = final_records(ready=first - 2000)
    for kind, start, stop, address, allowed in prepared.plan:
        bench.append({"kind": kind, "t": start + 100, "addr": address, "data": top_driver.number(allowed[0]), "ok": 1})
    (tmp_path / "bench.jsonl").write_text("".join(json.dumps(record) + "\n" for record in bench))
    (tmp_path / "simulation.log").write_text("")
    # The counters and the SDRAM pins are not in an ideal log, so their own checks are left out
    failures = top_driver.judge(prepared, tmp_path, 0, False, scenario_checks=False)
    assert not failures, "\n".join(failures[:20])
