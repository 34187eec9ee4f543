#!/usr/bin/env python3
# Top-level testbench driver

import argparse
import fcntl
import hashlib
import json
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "refmodel"))

from rnic_ref import check, parse, parse_observations                    # noqa: E402
from rnic_ref import registers as reg                                     # noqa: E402
from rnic_ref.crc import crc32                                            # noqa: E402
from rnic_ref.memory import CHUNK_BYTES, channel_of, global_address       # noqa: E402
from rnic_ref.scenario import Writer, build, number                      # noqa: E402
from rnic_ref.scoreboard import place_first_cycles                        # noqa: E402
from rnic_ref.stimulus import Line, dump                                  # noqa: E402
from rnic_ref.wire import (ATOMIC_OPCODES, FLAG_READ_EXT, NAK_OPERATIONAL, OP_ACK,  # noqa: E402
                           OP_ATOMIC_ACK, OP_NAK, OP_READ_REQUEST, OP_READ_RESPONSE, OP_WRITE, OP_WRITE_NOTIFY,
                           NAK_SEQUENCE, PSN_MODULUS, decode)

# A netlist bench builds and runs in its own folder, so the RTL build stays valid
BUILD = Path(os.environ.get("TOP_TB_BUILD") or ROOT / "build" / "top_tb")
BENCH_SOURCES = ["tb/top/top_tb_pkg.sv", "tb/top/rgmii_phy_model.sv", "tb/top/sdram_pin_monitor.sv",
                 "tb/top/rgmii_wire_monitor.sv", "tb/top/top_tb.sv"]
MODEL_SOURCES = ["tb/models/sdram_model.sv", "tb/models/host_bus_model.sv"]
RTL_LIST = "rtl/files.f"
SIM_MODEL_LIST = "tb/models/files.f"

SDRAM_READY_MARGIN_NS = 1000
POP_ALLOWANCE_NS = 10000
LOAD_BYTES = 2048
PORT_LOSS_BOUND_NS = 100000
REGISTER_NAMES = {"ID": reg.ID, "CONTROL": reg.CONTROL, "STATUS": reg.STATUS, "IRQ_ENABLE": reg.IRQ_ENABLE,
                  "REGION_TABLE_BASE": reg.REGION_TABLE_BASE, "UDP_PORT": reg.UDP_PORT,
                  "COMPLETION_COUNT": reg.COMPLETION_COUNT, "EVENT_COUNT": reg.EVENT_COUNT}


class BenchError(Exception):
    pass


def say(text, report=None):
    (report or print)(f"top: {text}")


# Sources and build

def list_file(path):
    entries = []
    for line in (ROOT / path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            entries.append(line)
    return entries


def sources():
    """Every file of the simulation, in compile order."""
    files = list(BENCH_SOURCES[:1])
    # A replacement list of design files, with its own primitives, can stand in for the design
    override = os.environ.get("TOP_TB_RTL")
    if override:
        rtl = [line for line in Path(override).read_text().split() if line]
    else:
        if not (ROOT / RTL_LIST).exists():
            raise BenchError(f"{RTL_LIST} is missing, so the design cannot be compiled")
        rtl = list_file(RTL_LIST)
    # Primitive models come from their list, or else every ECP5 model file
    models = list(MODEL_SOURCES)
    if override:
        primitives = []
    elif (ROOT / SIM_MODEL_LIST).exists():
        primitives = list_file(SIM_MODEL_LIST)
    else:
        primitives = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb" / "models").glob("ecp5_*.sv"))
    models += [entry for entry in primitives if entry not in models]
    # Packages come first, so the models may import them
    files += rtl + models + BENCH_SOURCES[1:]
    for path in files:
        if not (ROOT / path).exists():
            raise BenchError(f"source {path} is missing")
    return files


METADATA = "dut.directory.sequencer.metadata.memory"

# Line coverage of the design, with its own build and one data file a scenario
COVERAGE = os.environ.get("COVERAGE", "0") == "1"
COVERAGE_FOLDER = ROOT / "build" / "coverage" / "top"


def defines():
    # The directory's metadata array, read at the end for its use counts, unless set to nothing
    if os.environ.get("TOP_TB_RTL"):
        return ["TOP_NETLIST"]
    path = os.environ.get("TOP_TB_METADATA", METADATA)
    return [f"TOP_DIRECTORY_METADATA={path}"] if path else []


IMAGES = {"golden": 0, "field": 1}


def netlist_image():
    image = os.environ.get("TOP_TB_RTL_IMAGE", "")
    if image not in IMAGES:
        raise BenchError(f"TOP_TB_RTL_IMAGE is {image!r}, so set it to golden or field, the image that the netlist in "
                         f"TOP_TB_RTL was synthesized for")
    return image


def image_setting(image):
    if image not in IMAGES:
        raise BenchError(f"unknown image {image!r}, expected golden or field")
    # A netlist keeps no parameter, so the bench and the model must take the image it was synthesized for
    if os.environ.get("TOP_TB_RTL") and image != netlist_image():
        raise BenchError(f"the netlist was synthesized for the {netlist_image()} image, so it cannot run as {image}")
    return IMAGES[image]


def include_folders():
    # Primitive libraries outside the repository may include their own headers
    return [folder for folder in os.environ.get("TOP_TB_INCLUDE", "").split(os.pathsep) if folder]


def verilator_command(files, output, image="golden"):
    command = ["verilator", "--binary", "--timing", "-O2", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--top-module", "top_tb", "-Mdir", str(output), "-o", "top_tb",
               "-j", os.environ.get("TOP_TB_BUILD_JOBS", "8"), "-CFLAGS", "-O2", "-Irtl"]
    command += [f"+define+{entry}" for entry in defines()]
    # On a netlist this sets the bench's own parameter only, because the design is instantiated without it
    command.append(f"-GATOMICS={image_setting(image)}")
    if COVERAGE:
        command.append("--coverage-line")
    command += [f"-I{folder}" for folder in include_folders()]
    return command + [str(ROOT / path) for path in files]


def build_simulator(report=None, image="golden"):
    """Compile the testbench of one image once for all scenarios, under a lock."""
    image_setting(image)
    files = sources()
    digest = hashlib.sha256()
    for path in files:
        digest.update(path.encode())
        digest.update((ROOT / path).read_bytes())
    digest.update(" ".join(defines() + include_folders()).encode())
    digest.update(str(COVERAGE).encode())
    digest.update(image.encode())
    key = digest.hexdigest()[:16]
    # The golden image keeps its old folder, so other users of the bench find it unchanged
    suffix = "" if image == "golden" else f"_{image}"
    output = BUILD / (("verilator_coverage" if COVERAGE else "verilator") + suffix)
    binary = output / "top_tb"
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / f"build{suffix}.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        stamp = output / "sources.key"
        if binary.exists() and stamp.exists() and stamp.read_text() == key:
            return binary
        say(f"building the {image} image testbench from {len(files)} files", report)
        start = time.time()
        output.mkdir(parents=True, exist_ok=True)
        log = BUILD / f"build{suffix}.log"
        with open(log, "w") as handle:
            result = subprocess.run(verilator_command(files, output, image), cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT)
        if result.returncode != 0 or not binary.exists():
            tail = log.read_text(errors="replace").splitlines()[-30:]
            raise BenchError("Verilator build failed:\n" + "\n".join(tail))
        stamp.write_text(key)
        say(f"built in {time.time() - start:.0f} s", report)
        return binary


# Scenario preparation

BENCH_OPS = ("hammer",)
COUNTERS = ("RX_FRAMES", "RX_BYTES", "RX_FCS_ERRORS", "RX_OVERRUNS", "RX_HEADER_DROPS", "RX_CRC_ERRORS",
            "RX_DUPLICATES", "RX_STATE_DROPS", "RX_NOTIFY_DROPS", "TX_FRAMES", "TX_BYTES", "TX_READ_RESPONSES",
            "TX_ACKS", "TX_NAKS", "TX_DISCARDS", "PORT_LOSSES")


def register_address(name):
    if name in REGISTER_NAMES:
        return reg.REGISTER_BASE + REGISTER_NAMES[name]
    return reg.REGISTER_BASE + number(name)


def region_pages(scenario):
    """Pages of every region the scenario defines, the most any version of it has."""
    pages = {}
    for entry in scenario.get("regions", []) + [event for event in scenario.get("events", []) if event.get("op") == "region"]:
        frames = entry.get("frames", [])
        length = number(entry.get("length", 4096 * len(frames)))
        index = number(entry["index"])
        pages[index] = max(pages.get(index, 0), (length + 4095) // 4096, len(frames))
    return pages


class Prepared:
    def __init__(self, name, scenario, lines, base, plan, settings, image="golden"):
        self.image = image
        self.name = name
        self.scenario = scenario
        self.lines = lines
        self.base = base
        self.plan = plan
        self.settings = settings


def expand_repeats(events):
    """Unroll every event that carries a repeat into count copies, the k-th adding k steps to its fields."""
    result = []
    for event in events:
        repeat = event.get("repeat")
        if repeat is None:
            result.append(event)
            continue
        steps = {key: number(value) for key, value in repeat.items() if key != "count"}
        for index in range(number(repeat["count"])):
            copy = {key: value for key, value in event.items() if key != "repeat"}
            for key, step in steps.items():
                copy[key] = number(event.get(key, 0)) + index * step
            if "psn" in copy:
                copy["psn"] = number(copy["psn"]) % PSN_MODULUS
            result.append(copy)
    return result


def statistics_offset(port, counter):
    return reg.STATISTICS + 64 * port + 4 * counter


def statistics_events(scenario):
    """The snapshot write and a read of all 64 counters, when the scenario checks the statistics."""
    rule = scenario.get("statistics")
    if not rule:
        return []
    at = number(rule["t"])
    events = [{"t": at, "op": "host_write", "register": hex(reg.SNAPSHOT), "data": 1}]
    # Read 2 us after the write, because the snapshot is complete only 1 us after it
    for port in range(4):
        for counter in range(len(COUNTERS)):
            events.append({"t": at + 2000, "op": "host_read", "register": hex(statistics_offset(port, counter))})
    return events


def scenario_images(path):
    """Images a scenario runs on, both unless it names them."""
    images = json.loads(Path(path).read_text()).get("images", list(IMAGES))
    for image in images:
        image_setting(image)
    return images


def prepare(path, image="golden"):
    """Turn a top-level scenario into stimulus lines and the bench's own plan for one image."""
    scenario = json.loads(Path(path).read_text())
    scenario["events"] = expand_repeats(scenario.get("events", [])) + statistics_events(scenario)
    name = Path(path).stem
    model = dict(scenario)
    model.setdefault("setup_start_ns", 100000)
    # Tell the model which image answers
    model["parameters"] = dict(scenario.get("parameters", {}), atomics=image_setting(image))
    events = [dict(event) for event in scenario.get("events", []) if event.get("op") not in BENCH_OPS]
    bench_events = [event for event in scenario.get("events", []) if event.get("op") in BENCH_OPS]

    # Invalidate every page of every region at quiescence, which completes only if every count was released.
    # A range keeps it to one sequencer operation a group, where a whole-region scan takes 256.
    quiesce = scenario.get("quiesce", {})
    quiesce_tags = []
    if quiesce is not False:
        last = max([number(event.get("t", 0)) for event in events] + [0])
        at = number(quiesce.get("t", last + number(quiesce.get("after_ns", 40000))))
        for position, (region, pages) in enumerate(sorted(region_pages(scenario).items())):
            tag = 0xF0 + position % 16
            events.append({"t": at, "op": "invalidate", "region": region, "first_page": 0, "pages": max(pages, 1),
                           "tag": tag})
            quiesce_tags.append((tag, region))
    model["events"] = events

    base = Writer(json.loads(json.dumps(model))).setup()
    lines = split_loads(build(model))
    lines = adjust_resets(lines, scenario)

    plan = []
    for event in bench_events:
        start = number(event["start_ns"]) if "start_ns" in event else base + number(event.get("t", 0))
        stop = start + number(event["length_ns"])
        address = register_address(event["register"]) if "register" in event else number(event["addr"])
        # A register that tells the images apart lists its values by image
        allowed = event.get("allowed", [])
        if isinstance(allowed, dict):
            allowed = allowed[image]
        plan.append(("hammer", start, stop, address, allowed))

    settings = dict(scenario.get("bench", {}))
    settings["quiesce_tags"] = quiesce_tags
    return Prepared(name, scenario, lines, base, plan, settings, image)


def split_loads(lines):
    """Cut preloads into lines of at most LOAD_BYTES, because Verilator's reader fails on very long lines."""
    result = []
    for line in lines:
        if line.kind != "load" or len(line.data) <= LOAD_BYTES:
            result.append(line)
            continue
        for offset in range(0, len(line.data), LOAD_BYTES):
            result.append(Line(line.number, line.time, "load", address=line.address + offset,
                               data=line.data[offset:offset + LOAD_BYTES]))
    return result


def adjust_resets(lines, scenario):
    """Place HRST_n inside an outstanding read, and the next host access in its first cycle after."""
    resets = [event for event in scenario.get("events", []) if event.get("op") == "host_reset"]
    reset_lines = [line for line in lines if line.kind == "host_reset"]
    if len(resets) != len(reset_lines):
        raise BenchError("host_reset events and lines do not pair up")
    for event, line in zip(resets, reset_lines):
        if event.get("during_read"):
            reads = [other for other in lines if other.kind == "read" and other.time < line.time]
            if not reads:
                raise BenchError("host_reset during_read has no read before it")
            line.time = reads[-1].time + number(event.get("during_read_ns", 300))
        if event.get("first_cycle"):
            after = [other for other in lines if other.kind in ("read", "write") and other.number > line.number]
            if not after:
                raise BenchError("host_reset first_cycle has no host access after it")
            after[0].time = line.time + line.value + 1
    lines.sort(key=lambda item: (item.time, item.number))
    for position, line in enumerate(lines, start=2):
        line.number = position
    return lines


def write_inputs(prepared, folder):
    folder.mkdir(parents=True, exist_ok=True)
    stimulus = folder / "stimulus.txt"
    stimulus.write_text(dump(prepared.lines, prepared.scenario.get("title", prepared.name)))
    plan = folder / "plan.txt"
    plan.write_text("".join(f"{kind} {start} {stop} {address:07x}\n" for kind, start, stop, address, _ in prepared.plan))
    # The stimulus must parse back to the same lines, or line numbers would not match
    parse(stimulus.read_text())
    return stimulus, plan


# Simulation

def plusargs(prepared, folder, stimulus, plan):
    settings = prepared.settings
    end = max(line.time for line in prepared.lines)
    arguments = [f"+stimulus={stimulus}", f"+observations={folder / 'observations.jsonl'}",
                 f"+bench={folder / 'bench.jsonl'}", f"+plan={plan}",
                 f"+timeout_ns={end + number(settings.get('timeout_margin_ns', 2000000))}"]
    for port, ppm in enumerate(settings.get("phy_ppm", [0, 0, 0, 0])):
        arguments.append(f"+phy{port}_ppm={int(ppm)}")
    for key in ("host_ppm", "osc_ppm", "pop_interval_ns", "poll_ns", "read_credit"):
        if key in settings:
            arguments.append(f"+{key}={int(number(settings[key]))}")
    if settings.get("wire_log"):
        arguments.append("+wire_log")
    if settings.get("loss_probe"):
        arguments.append("+loss_probe")
    waits = prepared.scenario.get("lookup_wait")
    if settings.get("lookup_probe") or waits:
        arguments.append("+lookup_probe")
    if waits and "set" in waits:
        arguments.append(f"+watch_set={int(number(waits['set']))}")
    if COVERAGE:
        COVERAGE_FOLDER.mkdir(parents=True, exist_ok=True)
        # The scenario's first image keeps the plain name that the coverage flow looks for
        first = prepared.scenario.get("images", list(IMAGES))[0]
        suffix = "" if prepared.image == first else f".{prepared.image}"
        arguments.append(f"+verilator+coverage+file+{COVERAGE_FOLDER / prepared.name}{suffix}.dat")
    return arguments


def simulate(binary, prepared, folder, wall_limit, report=None):
    stimulus, plan = write_inputs(prepared, folder)
    command = [str(binary)] + plusargs(prepared, folder, stimulus, plan)
    (folder / "command.txt").write_text(" ".join(command) + "\n")
    log = folder / "simulation.log"
    say(f"{prepared.name}: simulating to {max(line.time for line in prepared.lines) / 1000:.0f} us", report)
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        timed_out = False
        try:
            for text in process.stdout:
                handle.write(text)
                if text.startswith("["):
                    say(f"{prepared.name}: {text.strip()}", report)
                if time.time() - start > wall_limit:
                    timed_out = True
                    process.kill()
                    break
            process.wait(timeout=max(1, wall_limit - (time.time() - start)))
        except subprocess.TimeoutExpired:
            timed_out = True
            process.kill()
            process.wait()
    seconds = time.time() - start
    say(f"{prepared.name}: simulation ended with code {process.returncode} after {seconds:.0f} s", report)
    return process.returncode, timed_out, seconds


# Judgement

def read_bench_log(path, failures):
    records = []
    if not path.exists():
        failures.append("the bench log was not written")
        return records
    for index, text in enumerate(path.read_text(errors="replace").splitlines(), start=1):
        if not text.strip():
            continue
        try:
            records.append(json.loads(text))
        except json.JSONDecodeError:
            failures.append(f"bench log line {index} does not parse: {text[:80]}")
    return records


def judge(prepared, folder, code, timed_out, report=None, scenario_checks=True):
    failures = []
    if timed_out:
        failures.append("the simulation ran past its wall-clock limit")
    elif code != 0:
        failures.append(f"the simulator exited with code {code}")

    log = folder / "simulation.log"
    for text in log.read_text(errors="replace").splitlines() if log.exists() else []:
        if "ERROR" in text or "%Error" in text or "%Fatal" in text or "Assertion failed" in text:
            failures.append(f"simulator: {text.strip()}")

    observation_path = folder / "observations.jsonl"
    text = observation_path.read_text(errors="replace") if observation_path.exists() else ""
    if not text:
        failures.append("no observations were logged")
    observations, parse_errors = parse_observations(text)
    failures += [f"log: {error}" for error in parse_errors]
    # Judge the accesses held for a first ready cycle at the times they ran
    prepared.lines, _ = place_first_cycles(prepared.lines, observations)
    failures += [f"model: {mismatch}" for mismatch in check(prepared.lines, observations)]

    bench = read_bench_log(folder / "bench.jsonl", failures)
    failures += bench_checks(prepared, bench, observations)
    failures += monitor_checks(prepared, bench, observations)
    failures += requester_checks(prepared, observations)
    # List the scenario's own checks first, so that a long list never hides them
    if scenario_checks:
        failures = (cut_read_checks(prepared, bench, observations, report)
                    + statistics_checks(prepared, bench, observations, report)
                    + atomic_checks(prepared, bench, observations, report)
                    + lookup_wait_checks(prepared, bench, report) + failures)
    return failures


def bench_checks(prepared, bench, observations):
    failures = []
    kinds = {}
    for record in bench:
        kinds.setdefault(record.get("kind"), []).append(record)
    for record in kinds.get("error", []):
        failures.append(f"bench: {record.get('source')} at {record.get('t')} ns: {record.get('message')}")
    if "bench_errors" not in kinds:
        failures.append("the bench did not write its final records")
    for record in kinds.get("sdram_errors", []):
        if record["count"]:
            failures.append(f"SDRAM channel {record['channel']} model reported {record['count']} timing or protocol errors")
    if len(kinds.get("sdram_errors", [])) != 3 and "bench_errors" in kinds:
        failures.append("the SDRAM models' error counts are missing")
    for record in kinds.get("host_cycles", []):
        if record["hung"] or record["protocol_errors"]:
            failures.append(f"host model: {record['hung']} hung cycles and {record['protocol_errors']} HRDY_n protocol errors")
    if "host_cycles" not in kinds and "bench_errors" in kinds:
        failures.append("the host model's counts are missing")
    for record in kinds.get("use_counts", []):
        if record.get("available") and record.get("held"):
            failures.append(f"{record['held']} directory ways still hold use counts at the end")

    # Traffic must wait for the SDRAM channels to finish their power-up
    ready = [record["t"] for record in kinds.get("sdram_ready", [])]
    first = [line.time for line in prepared.lines if line.kind == "frame"
             or (line.kind in ("read", "write") and line.address < reg.REGISTER_BASE)]
    if first and "bench_errors" in kinds:
        if len(ready) != 3:
            failures.append("an SDRAM channel never finished its initialization")
        elif min(first) < max(ready) + SDRAM_READY_MARGIN_NS:
            failures.append(f"the scenario starts traffic at {min(first)} ns, before the channels are ready at {max(ready)} ns")

    # Something must have been observed for a scenario with traffic
    frames = [line for line in prepared.lines if line.kind == "frame"]
    sent = [item for item in observations if item.kind == "tx_frame"]
    if frames and not sent and not prepared.settings.get("expect_silence"):
        failures.append("frames were sent but the adapter transmitted nothing")

    # Quiescence invalidations prove that every use count came back
    completed = {(item.words[0] >> 16) & 0xFF for item in observations
                 if item.kind == "completion" and item.words[0] & 0xFF == reg.COMPLETION_COMMAND}
    for tag, region in prepared.settings.get("quiesce_tags", []):
        if tag not in completed:
            failures.append(f"use-count balance: INVALIDATE of region {region} at quiescence never completed")

    # Reads hammered across a reset return the register or a refusal, never anything else
    allowed = {address: {number(value) for value in values} for _, _, _, address, values in prepared.plan}
    for record in kinds.get("hammer", []):
        values = allowed.get(record["addr"], set())
        if record.get("ok") and values and record["data"] not in values | {0xFFFFFFFF}:
            failures.append(f"read of 0x{record['addr']:07x} at {record['t']} ns returned 0x{record['data']:08x}")
    for kind, start, stop, address, _ in prepared.plan:
        if not any(start <= record["t"] <= stop + 2000 for record in kinds.get("hammer", [])):
            failures.append(f"no {kind} read of 0x{address:07x} ran between {start} and {stop} ns")
    return failures


def bursts(bench):
    for record in bench:
        if record.get("kind") == "burst":
            address = global_address(record["channel"], record["local"])
            yield record["t"], bool(record["write"]), address, record["mask"]


def monitor_checks(prepared, bench, observations):
    failures = []
    scenario = prepared.scenario
    completions = {}
    for item in observations:
        if item.kind == "completion" and item.words[0] & 0xFF == reg.COMPLETION_COMMAND:
            completions.setdefault((item.words[0] >> 16) & 0xFF, []).append(item.time)

    # No access touches a freed frame once its invalidation has completed
    for entry in scenario.get("freed", []):
        tag = number(entry["tag"])
        if tag not in completions:
            failures.append(f"frame monitor: INVALIDATE tag 0x{tag:02x} never completed, so its frames cannot be checked")
            continue
        done = completions[tag][0]
        until = prepared.base + number(entry["until_ns"]) if "until_ns" in entry else float("inf")
        frames = {number(frame) for frame in entry["frames"]}
        for when, write, address, mask in bursts(bench):
            if done < when < until and address >> 12 in frames and (mask or not write):
                failures.append(f"frame monitor: {'write' if write else 'read'} of frame {address >> 12} "
                                f"(0x{address:07x}) at {when} ns, after INVALIDATE tag 0x{tag:02x} completed at {done} ns")

    # A failing packet writes nothing
    for entry in scenario.get("untouched", []):
        start = number(entry["addr"])
        stop = start + number(entry["length"])
        for when, write, address, mask in bursts(bench):
            if not write:
                continue
            for offset in range(32):
                if mask >> offset & 1 and start <= address + offset < stop:
                    failures.append(f"write monitor: byte 0x{address + offset:07x} written at {when} ns, "
                                    f"inside a range that only failing packets address")
                    break

    # Port loss sequences end within their bound, and the other ports keep answering
    failures += port_loss_checks(prepared, observations)
    failures += latency_checks(prepared, observations)
    return failures


def latency_checks(prepared, observations):
    """Every request on the listed ports is answered within the bound."""
    failures = []
    rule = prepared.scenario.get("latency")
    if not rule:
        return failures
    ports = {number(port) for port in rule["ports"]}
    bound = number(rule["bound_ns"])
    responses = {}
    port_ends = {}
    answer_bytes = {}
    for item in observations:
        if item.kind == "tx_frame" and item.port in ports:
            port_ends.setdefault(item.port, []).append(item.time)
            answer_bytes[(item.port, item.time)] = len(item.raw)
            frame, _ = decode(item.raw)
            if frame is not None:
                responses.setdefault((item.port, frame.destination_ip, frame.destination_port), []).append((item.time, frame))
    for line in prepared.lines:
        if line.kind != "frame" or line.port not in ports:
            continue
        request, errors = decode(line.data)
        if request is None or any(error.fatal for error in errors):
            continue
        last = request.psn + (1 if request.flags & FLAG_READ_EXT else 0)
        key = (line.port, request.source_ip, request.source_port)
        answer = None
        for when, frame in responses.get(key, []):
            if when <= line.end:
                continue
            covered = (frame.acknowledged_psn - last) % (1 << 24) < (1 << 23)
            if covered or (frame.opcode == OP_NAK and frame.syndrome != NAK_SEQUENCE):
                answer = when
                break
        if answer is None:
            failures.append(f"latency: port {line.port} PSN 0x{request.psn:06x} (line {line.number}) was never answered")
            continue
        # Count from when the transmit wire could take the answer, so responses queued ahead do not count
        wire_start = answer - 8 * (answer_bytes[(line.port, answer)] + 8)
        previous = max((end for end in port_ends.get(line.port, []) if end < answer), default=0)
        ready = max(line.end, previous + 96)
        if wire_start - ready > bound:
            failures.append(f"latency: port {line.port} PSN 0x{request.psn:06x} (line {line.number}) answered "
                            f"{wire_start - ready} ns after the port could send it, beyond {bound} ns")
    return failures


def lookup_waits(bench, port):
    """(sent, answered or None) of every LOOKUP of a port, from the directory probe."""
    waits = []
    for record in bench:
        if record.get("port") != port:
            continue
        if record.get("kind") == "lookup":
            waits.append([record["t"], None])
        elif record.get("kind") == "lookup_answer" and waits and waits[-1][1] is None:
            waits[-1][1] = record["t"]
    return waits


def held_stretches(bench, ways=4):
    """Stretches (start, end) in which every way of the watched set held a use count."""
    stretches = []
    start = None
    last = None
    for record in bench:
        if record.get("kind") != "set_held":
            continue
        last = record["t"]
        if record["held"] >= ways and start is None:
            start = record["t"]
        elif record["held"] < ways and start is not None:
            stretches.append((start, record["t"]))
            start = None
    if start is not None:
        stretches.append((start, last))
    return stretches


def lookup_wait_checks(prepared, bench, report=None):
    """Every LOOKUP of the listed ports is answered by the directory within the bound."""
    failures = []
    rule = prepared.scenario.get("lookup_wait")
    if not rule:
        return failures
    bound = number(rule["bound_ns"])
    for port in [number(port) for port in rule["ports"]]:
        waits = lookup_waits(bench, port)
        if not waits:
            failures.append(f"lookup wait: the probe saw no LOOKUP of port {port}, so nothing was measured")
            continue
        for sent, answered in waits:
            if answered is None:
                failures.append(f"lookup wait: the LOOKUP of port {port} sent at {sent} ns was never answered")
            elif answered - sent > bound:
                failures.append(f"lookup wait: the LOOKUP of port {port} sent at {sent} ns was answered "
                                f"{answered - sent} ns later, beyond {bound} ns")
        done = [answered - sent for sent, answered in waits if answered is not None]
        say(f"{prepared.name}: port {port} sent {len(waits)} LOOKUPs, {len(done)} answered, the longest after "
            f"{max(done, default=0)} ns against {bound} ns", report)
    if "set" in rule:
        stretches = held_stretches(bench)
        if not any(record.get("kind") == "set_held" for record in bench):
            failures.append(f"lookup wait: the probe logged nothing for set {rule['set']}")
        longest = max((end - start for start, end in stretches), default=0)
        say(f"{prepared.name}: every way of set {rule['set']} held a use count for "
            f"{sum(end - start for start, end in stretches)} ns in {len(stretches)} stretches, the longest "
            f"{longest} ns", report)
        failures += held_region_checks(prepared, bench, rule, stretches, report)
    return failures


def held_region_checks(prepared, bench, rule, stretches, report=None):
    """The first LOOKUP of each listed region must find every way of the watched set held, or the case was not reached."""
    failures = []
    regions = [number(region) for region in rule.get("held_regions", [])]
    for port in [number(port) for port in rule["ports"]]:
        answers = dict(lookup_waits(bench, port))
        sent = []
        for region in regions:
            first = next((record["t"] for record in bench if record.get("kind") == "lookup"
                          and record["port"] == port and record["region"] == region), None)
            if first is None:
                failures.append(f"lookup wait: port {port} sent no LOOKUP of region {region}, so the busy set "
                                f"was never met")
            else:
                sent.append(first)
        for when in sent:
            stretch = next(((start, end) for start, end in stretches if start <= when <= end), None)
            if stretch is None:
                failures.append(f"lookup wait: the LOOKUP of port {port} sent at {when} ns found a way of set "
                                f"{rule['set']} without a use count, so it did not meet a busy set")
                continue
            answered = answers.get(when)
            # Report how much of the wait the set stayed whole
            covered = "its whole wait" if answered is not None and answered <= stretch[1] else \
                f"{stretch[1] - when} ns of its wait"
            say(f"{prepared.name}: port {port}'s LOOKUP at {when} ns met set {rule['set']} held whole from "
                f"{stretch[0]} to {stretch[1]} ns, which covers {covered}", report)
    return failures


def port_loss_checks(prepared, observations):
    failures = []
    ups = [(item.time, item.words[1]) for item in observations
           if item.kind == "event" and item.words[0] & 0xFF == reg.EVENT_PORT_UP]
    losses = []
    restores = {}
    for line in prepared.lines:
        if line.kind == "link" and not line.up:
            losses.append((line.time, line.port, None))
        elif line.kind == "link" and line.up:
            restores.setdefault(line.port, []).append(line.time)
        elif line.kind == "write" and line.address == reg.REGISTER_BASE + reg.CONTROL:
            for port in range(4):
                if line.value >> (reg.CONTROL_PORT_RESET_SHIFT + port) & 1:
                    losses.append((line.time, port, line.time))

    # A port comes back once the sequence has ended and its link is up again
    for when, port, back in losses:
        if back is None:
            later = [time for time in restores.get(port, []) if time >= when]
            if not later:
                continue
            back = later[0]
        bound = max(PORT_LOSS_BOUND_NS, back - when) + POP_ALLOWANCE_NS
        seen = [time for time, subject in ups if subject == port and time > when]
        if not seen:
            failures.append(f"port {port}: no port-up event after the loss at {when} ns")
        elif seen[0] - when > bound:
            failures.append(f"port {port}: port-up event {seen[0] - when} ns after the loss at {when} ns, beyond {bound} ns")
    return failures


# Reads cut by a channel reset, and the statistics window

# A chunk read on the pins this long before a reset request had its first beat out of the SDRAM
# (CAS latency 3) before the request could reach the channel
FIRST_BEAT_MARGIN_NS = 100
# A reset or a port loss concerns the reads that ended at most this long before it
REACH_NS = 20000
WIRE_OPCODES = {"TX_READ_RESPONSES": OP_READ_RESPONSE, "TX_ACKS": OP_ACK, "TX_NAKS": OP_NAK}


class SentRead:
    def __init__(self, line, frame, remote_qpn):
        self.line = line
        self.port = line.port
        self.qp = frame.qpn & 0xFF
        self.psn = frame.psn
        self.region = frame.key >> 20
        self.offset = frame.address
        self.length = frame.length
        self.remote_qpn = remote_qpn

    def label(self):
        return f"port {self.port} QP {self.qp} PSN 0x{self.psn:06x} (line {self.line.number})"


def good_request(line):
    frame, errors = decode(line.data)
    return None if frame is None or any(error.fatal for error in errors) else frame


def fcs_good(raw):
    return crc32(raw[:-4]) == int.from_bytes(raw[-4:], "little")


def remote_qpns(lines):
    """Remote QP number of each queue pair over time, from its QP_WRITE commands."""
    staged, history = {}, {}
    for line in lines:
        if line.kind != "write" or line.address < reg.REGISTER_BASE:
            continue
        offset = line.address - reg.REGISTER_BASE
        staged[offset] = line.value
        if offset == reg.COMMAND + 12 and staged.get(reg.COMMAND, 0) & 0xFF == reg.COMMAND_QP_WRITE:
            index = (staged[reg.COMMAND] >> 8) & 0x3FF
            history.setdefault((index >> 8, index & 0xFF), []).append(
                (line.time, staged.get(reg.QPC_STAGE + 8, 0) & 0xFFFFFF))
    return history


def sent_reads(prepared):
    history = remote_qpns(prepared.lines)
    reads = []
    for line in prepared.lines:
        frame = good_request(line) if line.kind == "frame" else None
        if frame is None or frame.opcode != OP_READ_REQUEST:
            continue
        known = [value for time, value in history.get((line.port, frame.qpn & 0xFF), []) if time <= line.time]
        reads.append(SentRead(line, frame, known[-1] if known else None))
    return reads


def sdram_address(scenario, region, offset):
    """SDRAM byte address of a region offset, from the region's page list at the start of the run."""
    for entry in scenario.get("regions", []):
        if number(entry["index"]) == region:
            frames = entry.get("frames", [])
            if offset >> 12 >= len(frames) or frames[offset >> 12] is None:
                return None
            return number(frames[offset >> 12]) * 4096 + offset % 4096
    return None


def request_chunks(scenario, read):
    start = sdram_address(scenario, read.region, read.offset)
    if start is None:
        return []
    return list(range(start - start % CHUNK_BYTES, start + read.length, CHUNK_BYTES))


def written_bytes(prepared):
    """SDRAM contents that the preloads and the good WRITE frames of the stimulus leave."""
    memory = {}
    for line in prepared.lines:
        if line.kind == "load":
            for index, value in enumerate(line.data):
                memory[line.address + index] = value
            continue
        frame = good_request(line) if line.kind == "frame" else None
        if frame is None or frame.opcode not in (OP_WRITE, OP_WRITE_NOTIFY):
            continue
        start = sdram_address(prepared.scenario, frame.key >> 20, frame.address)
        if start is not None:
            for index, value in enumerate(frame.payload):
                memory[start + index] = value
    return memory


def sent_frames(observations):
    """Transmitted frames by port, decoded, in time order."""
    result = {}
    for item in sorted((item for item in observations if item.kind == "tx_frame"), key=lambda item: item.time):
        frame, _ = decode(item.raw)
        result.setdefault(item.port, []).append((item.time, frame, item))
    return result


def answer_of(read, frames):
    """The READ_RESPONSE or fatal NAK that answers a read, as (time, frame)."""
    for when, frame, _ in frames.get(read.port, []):
        if frame is None or when <= read.line.end or frame.qpn != read.remote_qpn or frame.psn != read.psn:
            continue
        if frame.opcode == OP_READ_RESPONSE or (frame.opcode == OP_NAK and frame.syndrome != NAK_SEQUENCE):
            return when, frame
    return None


def read_bursts(bench):
    """Times at which each 64-byte chunk was read on the SDRAM pins."""
    served = {}
    for when, write, address, _ in bursts(bench):
        if not write:
            served.setdefault(address - address % CHUNK_BYTES, []).append(when)
    return served


def control_writes(prepared, shift, count):
    """(time, unit) of every CONTROL write that requests a reset of a port or channel."""
    found = []
    for line in prepared.lines:
        if line.kind == "write" and line.address == reg.REGISTER_BASE + reg.CONTROL and line.enables == 0xF:
            found += [(line.time, unit) for unit in range(count) if line.value >> (shift + unit) & 1]
    return found


def cut_point(prepared, read, served, resets):
    """The reset that cut a read after the first beat of one of its chunks left the channel, if one did.

    A chunk of the read on the reset channel must have been read on the pins well before the
    reset was requested, and another chunk on that channel never, so the read was cut in the middle.
    """
    later = [(reset, channel) for reset, channel in resets if read.line.end < reset <= read.line.end + REACH_NS]
    first = min((reset for reset, _ in later), default=None)
    for reset, channel in later:
        if reset != first:
            continue
        own = [chunk for chunk in request_chunks(prepared.scenario, read) if channel_of(chunk) == channel]
        seen = {chunk: [when for when in served.get(chunk, []) if read.line.end < when <= reset + REACH_NS]
                for chunk in own}
        early = [chunk for chunk in own if any(when <= reset - FIRST_BEAT_MARGIN_NS for when in seen[chunk])]
        missing = [chunk for chunk in own if not seen[chunk]]
        if early and missing:
            return reset, channel, missing[0]
    return None


def cut_read_checks(prepared, bench, observations, report=None):
    """Reads across channel resets return exactly the written bytes or fail with NAK 0x04, and one was cut."""
    failures = []
    if not prepared.scenario.get("cut_reads"):
        return failures
    resets = control_writes(prepared, reg.CONTROL_CHANNEL_RESET_SHIFT, 3)
    memory = written_bytes(prepared)
    frames = sent_frames(observations)
    served = read_bursts(bench)

    # Collect queue-pair errors with code 0x04, each to be claimed by one NAK
    errors = {}
    for item in observations:
        if item.kind == "event" and item.words[0] & 0xFF == reg.EVENT_QP_ERROR \
                and (item.words[0] >> 8) & 0xFF == NAK_OPERATIONAL:
            errors.setdefault(item.words[1], []).append(item.time)

    reads = sent_reads(prepared)
    cut = failed = 0
    for read in reads:
        where = f"cut reads: {read.label()}"
        point = cut_point(prepared, read, served, resets)
        cut += point is not None
        answer = answer_of(read, frames)
        if answer is None:
            failures.append(f"{where} got neither a READ_RESPONSE nor a NAK")
            continue
        when, frame = answer
        if frame.opcode == OP_NAK:
            failed += 1
            if frame.syndrome != NAK_OPERATIONAL:
                failures.append(f"{where} got NAK 0x{frame.syndrome:02x} at {when} ns, where only 0x04 may end it")
                continue
            index = reg.qp_index(read.port, read.qp)
            claimed = [time for time in errors.get(index, []) if time > read.line.end]
            if not claimed:
                failures.append(f"{where} got NAK 0x04 but no queue-pair error event with code 0x04 "
                                f"for QP index {index}")
            else:
                errors[index].remove(claimed[0])
            continue

        if len(frame.payload) != read.length:
            failures.append(f"{where} READ_RESPONSE at {when} ns carries {len(frame.payload)} bytes, expected {read.length}")
            continue
        start = sdram_address(prepared.scenario, read.region, read.offset) or 0
        written = bytes(memory.get(start + offset, 0) for offset in range(read.length))
        wrong = [offset for offset in range(read.length) if frame.payload[offset] != written[offset]]
        if wrong:
            text = (f"{where} READ_RESPONSE at {when} ns carries wrong data: byte {wrong[0]} is "
                    f"0x{frame.payload[wrong[0]]:02x}, written 0x{written[wrong[0]]:02x} "
                    f"({len(wrong)} of {read.length} bytes differ)")
            if point is not None:
                text += (f", and its chunk 0x{point[2]:07x} was never read on channel {point[1]} "
                         f"after the reset requested at {point[0]} ns")
            failures.append(text)

    # Check one channel error event for each reset
    for channel in range(3):
        count = sum(1 for _, unit in resets if unit == channel)
        seen = sum(1 for item in observations if item.kind == "event"
                   and item.words[0] & 0xFF == reg.EVENT_CHANNEL_ERROR and item.words[1] == channel)
        if seen != count:
            failures.append(f"cut reads: {seen} channel error events for channel {channel}, after {count} resets")

    say(f"{prepared.name}: {len(reads)} reads, {cut} cut after their first beat, {failed} ended with a NAK", report)
    if reads and not cut:
        failures.append("cut reads: no read was cut after the first beat of a chunk left the reset channel, "
                        "so the scenario tested nothing")
    return failures


def loss_times(prepared):
    """Times of every port loss the stimulus causes, by port."""
    losses = {}
    for time, port in control_writes(prepared, reg.CONTROL_PORT_RESET_SHIFT, 4):
        losses.setdefault(port, []).append(time)
    for line in prepared.lines:
        if line.kind == "link" and not line.up:
            losses.setdefault(line.port, []).append(line.time)
    return losses


def statistics_checks(prepared, bench, observations, report=None):
    """Every counter read back from the snapshot equals what the stimulus gives."""
    failures = []
    rule = prepared.scenario.get("statistics")
    if not rule:
        return failures
    snapshot = next(line.time for line in prepared.lines
                    if line.kind == "write" and line.address == reg.REGISTER_BASE + reg.SNAPSHOT)
    values = {}
    for item in observations:
        offset = item.address - reg.REGISTER_BASE if item.kind == "host_read" else -1
        if item.time > snapshot and reg.STATISTICS <= offset <= reg.SNAPSHOT:
            values.setdefault(divmod(offset - reg.STATISTICS, 64), item.data)
    frames = sent_frames(observations)
    ports = rule.get("ports", [])

    for port in range(4):
        wanted = ports[port] if port < len(ports) else {}
        for name in sorted(set(wanted) - set(COUNTERS)):
            failures.append(f"statistics: port {port} lists {name}, which is not a counter")

        # Count frames and bytes from the stimulus and the wire, unless the scenario gives them
        received = [line for line in prepared.lines
                    if line.kind == "frame" and line.port == port and line.time < snapshot and fcs_good(line.data)]
        sent = [(when, frame, item) for when, frame, item in frames.get(port, []) if when < snapshot]
        derived = {"RX_FRAMES": len(received), "RX_BYTES": sum(len(line.data) for line in received),
                   "TX_FRAMES": len(sent), "TX_BYTES": sum(len(item.raw) for _, _, item in sent)}
        for name, opcode in WIRE_OPCODES.items():
            derived[f"{name} on the wire"] = sum(1 for _, frame, _ in sent
                                                 if frame is not None and frame.opcode == opcode)

        for counter, name in enumerate(COUNTERS):
            expected = wanted.get(name, derived.get(name, 0))
            if expected == "wire":
                expected = derived[f"{name} on the wire"]
            allowed = [number(value) for value in expected] if isinstance(expected, list) else [number(expected)]
            value = values.get((port, 4 * counter))
            where = f"statistics: port {port} {name} (counter {counter})"
            if value is None:
                failures.append(f"{where} was not read back")
            elif value not in allowed:
                failures.append(f"{where} reads {value}, expected {' or '.join(str(option) for option in allowed)}")

    # Confirm that the stimulus left as many reads in flight at the losses as discards are expected
    served = read_bursts(bench)
    losses = loss_times(prepared)
    for read_port, times in sorted(losses.items()):
        wanted = ports[read_port].get("TX_DISCARDS") if read_port < len(ports) else None
        if not isinstance(wanted, int):
            continue
        in_flight = 0
        for read in sent_reads(prepared):
            loss = next((time for time in times if read.line.end < time <= read.line.end + REACH_NS), None)
            if read.port != read_port or loss is None:
                continue
            issued = any(read.line.end < when < loss for chunk in request_chunks(prepared.scenario, read)
                         for when in served.get(chunk, []))
            if issued and answer_of(read, frames) is None:
                in_flight += 1
        if in_flight != wanted:
            failures.append(f"statistics: {in_flight} reads of port {read_port} were issued and never answered at its "
                            f"losses, so the stimulus does not give the {wanted} discards it was written for")

    say(f"{prepared.name}: {len(values)} of 64 counters read back after the snapshot at {snapshot} ns", report)
    return failures


# Atomic scenarios: answers, replays without memory access, single writes and the host read bound

# The host SDRAM read bound of each image in periods of the 66 MHz HCLK, with the posted writes
# ahead of the read in one chunk
HOST_READ_BOUND_NS = {"golden": 835 * 1000 / 66, "field": 1340 * 1000 / 66}


def atomic_checks(prepared, bench, observations, report=None):
    failures = []
    scenario = prepared.scenario
    frames = sent_frames(observations)
    history = remote_qpns(prepared.lines)

    def answers_of(port, qp, psn, after=0):
        known = history.get((port, qp), [])
        remote = known[-1][1] if known else 0x100 + qp
        return [(when, frame) for when, frame, _ in frames.get(port, [])
                if frame is not None and when > after and frame.qpn == remote and frame.psn == psn]

    # Count the answers of given requests
    names = {"ATOMIC_ACK": OP_ATOMIC_ACK, "NAK": OP_NAK, "READ_RESPONSE": OP_READ_RESPONSE, "ACK": OP_ACK}
    for rule in scenario.get("answers", []):
        port, qp, psn = number(rule["port"]), number(rule["qp"]), number(rule["psn"])
        opcode = names[rule["opcode"]]
        found = [frame for _, frame in answers_of(port, qp, psn)
                 if frame.opcode == opcode and ("syndrome" not in rule or frame.syndrome == number(rule["syndrome"]))]
        if len(found) != number(rule["count"]):
            what = rule["opcode"] + (f" 0x{number(rule['syndrome']):02x}" if "syndrome" in rule else "")
            failures.append(f"answers: port {port} QP {qp} PSN 0x{psn:06x} got {len(found)} {what}, "
                            f"expected {number(rule['count'])}")

    # A repeated atomic answered from the saved word must not reach its chunk
    for rule in scenario.get("replay_quiet", []):
        port, qp, psn = number(rule["port"]), number(rule["qp"]), number(rule["psn"])
        chunk = number(rule["addr"]) - number(rule["addr"]) % CHUNK_BYTES
        sent = [line for line in prepared.lines if line.kind == "frame" and line.port == port
                and (frame := good_request(line)) is not None and frame.opcode in ATOMIC_OPCODES
                and frame.qpn & 0xFF == qp and frame.psn == psn]
        if len(sent) < 2:
            failures.append(f"replay: port {port} QP {qp} PSN 0x{psn:06x} is not repeated in the stimulus")
            continue
        repeat = sent[-1]
        replies = [when for when, frame in answers_of(port, qp, psn, repeat.end) if frame.opcode == OP_ATOMIC_ACK]
        if not replies:
            failures.append(f"replay: the repeat of PSN 0x{psn:06x} (line {repeat.number}) got no ATOMIC_ACK, "
                            f"so its memory accesses cannot be judged")
            continue
        touched = [when for when, _, address, mask in bursts(bench)
                   if repeat.time <= when <= replies[0] and address - address % CHUNK_BYTES == chunk]
        if touched:
            failures.append(f"replay: chunk 0x{chunk:07x} was accessed at {touched[0]} ns, while the repeat of "
                            f"PSN 0x{psn:06x} was answered from the saved word")
        say(f"{prepared.name}: repeat of PSN 0x{psn:06x} answered at {replies[0]} ns, "
            f"{len(touched)} accesses to chunk 0x{chunk:07x} meanwhile", report)

    # Each atomic writes its word at most once
    for rule in scenario.get("word_writes", []):
        word = number(rule["addr"])
        writes = [when for when, write, address, mask in bursts(bench)
                  if write and any(mask >> (word + lane - address) & 1 for lane in range(8)
                                   if 0 <= word + lane - address < 32)]
        if len(writes) > number(rule["most"]):
            failures.append(f"word writes: word 0x{word:07x} was written {len(writes)} times, "
                            f"at most {number(rule['most'])} expected, at {writes}")

    # Every host SDRAM read ends within the bound
    if scenario.get("host_read_bound"):
        reads = [item for item in observations if item.kind == "host_read" and item.address < reg.REGISTER_BASE]
        worst = 0
        for item in reads:
            if item.read_start is None:
                failures.append(f"host read bound: the read of 0x{item.address:07x} at {item.time} ns has no start time")
                continue
            length = item.time - number(item.read_start)
            worst = max(worst, length)
            bound = HOST_READ_BOUND_NS[prepared.image]
            if length > bound:
                failures.append(f"host read bound: the read of 0x{item.address:07x} ending at {item.time} ns took "
                                f"{length} ns, beyond {bound:.0f} ns")
        if not reads:
            failures.append("host read bound: no host SDRAM read was logged")
        say(f"{prepared.name}: {len(reads)} host SDRAM reads, the longest {worst} ns", report)
    return failures


# Requester rules of the specification

class RemoteQp:
    def __init__(self):
        self.credit = 0
        self.remote_qpn = None
        self.reads = []
        self.atomics = []


def requester_checks(prepared, observations):
    failures = []
    exceptions = {(number(entry["port"]), number(entry["qp"]), number(entry["psn"]))
                  for entry in prepared.scenario.get("requester_exceptions", [])}

    # Contexts as the host sets them up
    staged = {}
    contexts = {}
    rewritten = {}
    for line in prepared.lines:
        if line.kind == "write" and line.address >= reg.REGISTER_BASE:
            offset = line.address - reg.REGISTER_BASE
            staged[offset] = line.value
            if offset == reg.COMMAND + 12 and staged.get(reg.COMMAND, 0) & 0xFF == reg.COMMAND_QP_WRITE:
                index = (staged[reg.COMMAND] >> 8) & 0x3FF
                context = contexts.setdefault((index >> 8, index & 0xFF), RemoteQp())
                context.credit = (staged.get(reg.QPC_STAGE, 0) >> 4) & 0x7
                context.remote_qpn = staged.get(reg.QPC_STAGE + 8, 0) & 0xFFFFFF
                rewritten.setdefault((index >> 8, index & 0xFF), []).append(line.time)

    # Responses by port and remote QP, in time order
    answers = {}
    for item in observations:
        if item.kind != "tx_frame":
            continue
        frame, errors = decode(item.raw)
        if frame is None:
            continue
        answers.setdefault((item.port, frame.qpn), []).append((item.time, frame))

    def answered(port, context, psn, before):
        for when, frame in answers.get((port, context.remote_qpn), []):
            if when >= before:
                break
            if frame.opcode in (OP_READ_RESPONSE, OP_ATOMIC_ACK) and frame.psn == psn:
                return True
            if frame.opcode == OP_NAK and frame.syndrome != NAK_SEQUENCE:
                return True
        return False

    for line in prepared.lines:
        if line.kind != "frame":
            continue
        frame, errors = decode(line.data)
        if frame is None or any(error.fatal for error in errors) or frame.qpn >> 8 != line.port:
            continue
        qp = frame.qpn & 0xFF
        context = contexts.get((line.port, qp))
        if context is None:
            continue
        parts = []
        if frame.opcode in (OP_WRITE, OP_WRITE_NOTIFY):
            parts.append(("write", frame.psn, frame.key, frame.address, frame.length))
            if frame.flags & FLAG_READ_EXT and frame.extension is not None:
                extension = frame.extension
                parts.append(("read", (frame.psn + 1) % (1 << 24), extension.key, extension.address, extension.length))
        elif frame.opcode == OP_READ_REQUEST:
            parts.append(("read", frame.psn, frame.key, frame.address, frame.length))
        elif frame.opcode in ATOMIC_OPCODES:
            parts.append(("atomic", frame.psn, frame.key, frame.address, 8))
        for kind, psn, key, address, length in parts:
            if (line.port, qp, psn) in exceptions:
                continue
            where = f"port {line.port} QP {qp} PSN 0x{psn:06x} (line {line.number})"
            if address % 4096 + length > 4096:
                failures.append(f"requester rule: {where} crosses a 4 KB page")
            # A QP_WRITE starts the requester afresh, so older requests no longer count
            since = max((time for time in rewritten.get((line.port, qp), []) if time < line.time), default=-1)
            pending = [read for read in context.reads
                       if read[4] > since and not answered(line.port, context, read[0], line.time)]
            atomics = [atomic for atomic in context.atomics
                       if atomic[4] > since and not answered(line.port, context, atomic[0], line.time)]
            # A retransmitted atomic is the same operation as its outstanding original
            if kind == "atomic" and any(atomic[0] == psn for atomic in atomics):
                continue
            if kind in ("write", "atomic"):
                for read_psn, read_key, read_address, read_length, _ in pending:
                    if read_key == key and read_address < address + length and address < read_address + read_length:
                        failures.append(f"requester rule: {where} {'writes' if kind == 'write' else 'sends an atomic'} "
                                        f"over the unanswered read PSN 0x{read_psn:06x}")
            if kind == "atomic" and atomics:
                failures.append(f"requester rule: {where} is a second atomic while PSN 0x{atomics[0][0]:06x} "
                                f"is outstanding")
            if kind in ("read", "atomic"):
                if len(pending) + len(atomics) >= context.credit:
                    failures.append(f"requester rule: {where} exceeds the read credit of {context.credit}, "
                                    f"which counts reads and atomics")
                (context.reads if kind == "read" else context.atomics).append((psn, key, address, length, line.time))
    return failures


# One scenario end to end

def retime(prepared, bench):
    """Move every frame line to the time at which the requester started it on the wire."""
    starts = {record["line"]: record["t"] for record in bench if record.get("kind") == "sent"}
    # A link change waits for every frame before it, so it is moved to when the testbench made it
    changes = {record["line"]: record["t"] for record in bench if record.get("kind") == "link"}
    for line in prepared.lines:
        if line.kind == "frame" and line.number in starts:
            line.time = starts[line.number]
        elif line.kind == "link" and line.number in changes:
            line.time = changes[line.number]
    prepared.lines.sort(key=lambda line: (line.time, line.number))
    return len(starts)


def run_scenario(path, wall_limit=900, report=None, image="golden"):
    prepared = prepare(path, image)
    binary = build_simulator(report, image)
    # Each image keeps its own run folders, so both can run side by side
    folder = BUILD / "runs" / (prepared.name if image == "golden" else f"{prepared.name}.{image}")
    code, timed_out, seconds = simulate(binary, prepared, folder, wall_limit, report)

    # Judge a requester-mode run at the times its frames left
    failures = []
    if prepared.settings.get("read_credit") and (folder / "bench.jsonl").exists():
        moved = retime(prepared, read_bench_log(folder / "bench.jsonl", failures))
        frames = sum(1 for line in prepared.lines if line.kind == "frame")
        if moved != frames:
            failures.append(f"the requester started {moved} of {frames} frames")
    failures += judge(prepared, folder, code, timed_out, report)
    say(f"{prepared.name} ({image}): {len(failures)} failures" if failures else f"{prepared.name} ({image}): passed", report)
    return failures


def main():
    parser = argparse.ArgumentParser(description="build, run and judge top-level scenarios")
    parser.add_argument("scenarios", nargs="+")
    parser.add_argument("--wall-limit", type=int, default=900)
    parser.add_argument("--image", choices=sorted(IMAGES), default="golden",
                        help="golden (ATOMICS = 0) or field (ATOMICS = 1)")
    options = parser.parse_args()
    status = 0
    for path in options.scenarios:
        try:
            failures = run_scenario(path, options.wall_limit, lambda text: print(text, flush=True), options.image)
        except BenchError as error:
            failures = [str(error)]
        for failure in failures[:60]:
            print(f"  {failure}")
        if len(failures) > 60:
            print(f"  ... {len(failures) - 60} more")
        print(f"{'PASS' if not failures else 'FAIL'} {Path(path).stem}")
        status |= bool(failures)
    return status


if __name__ == "__main__":
    sys.exit(main())
