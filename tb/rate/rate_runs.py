#!/usr/bin/env python3
# Rate runs at 0%, 50% and 100% reads, the host beside them, port losses and atomics at line rate

import argparse
import concurrent.futures
import json
import math
import os
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "top"))

import top_driver as top                                                  # noqa: E402
from rnic_ref import parse_observations                                   # noqa: E402
from rnic_ref import registers as reg                                     # noqa: E402
from rnic_ref.scenario import pattern                                     # noqa: E402
from rnic_ref.memory import channel_of                                    # noqa: E402
from rnic_ref.stimulus import Line                                        # noqa: E402
from rnic_ref.wire import (FLAG_READ_EXT, NAK_OPERATIONAL, OP_ACK, OP_ATOMIC_ACK, OP_FETCH_ADD, OP_NAK,  # noqa: E402
                           OP_READ_RESPONSE, OP_WRITE, OP_WRITE_NOTIFY, decode)

# Each image keeps its scenarios and log in build/rate/<image>
BUILD = ROOT / "build" / "rate"

# Wire figures in byte times, preamble and gap included
PAYLOAD = 1024
FULL_FRAME = 8 + 72 + PAYLOAD + 4 + 4 + 12
EXTENSION = 24
FRAME_OVERHEAD = 72 + 4 + 4

# Every transfer starts 3 KB after the one before, so all of them begin on the same chunk phase of the
# three channels and one channel takes 6 of every 16 chunks
STRIDE = 3072
PAGE = 4096
FIRST_FRAME = 4096
CREDIT = 4
PHY_PPM = [100, -100, 50, -50]

# Mixes: read share, byte times of the busier wire for one transfer or pair, and that wire
MIXES = {
    "rate_read_0": {"reads": 0, "unit": FULL_FRAME, "busier": "rx"},
    "rate_read_50": {"reads": 50, "unit": FULL_FRAME + EXTENSION, "busier": "rx"},
    "rate_read_100": {"reads": 100, "unit": FULL_FRAME, "busier": "tx"},
    "rate_host_copy": {"reads": 0, "unit": FULL_FRAME, "busier": "rx", "host_copy": True},
    "rate_host_floor_write": {"reads": 0, "unit": FULL_FRAME, "busier": "rx", "host_floor": True},
    "rate_host_floor_mix": {"reads": 50, "unit": FULL_FRAME + EXTENSION, "busier": "rx", "host_floor": True},
}

# Host copy loop. Each round reads one word of the source and then writes six source chunks to the target
# word by word in address order, so the host port merges each chunk into one chunk write.
COPY_SOURCE = 0x0800000
COPY_TARGET = 0x0A00000
COPY_SPAN = 0x0200000
COPY_SEED = 91
COPY_CHUNKS = 6
COPY_START = 20000
COPY_ROUND = 31000
COPY_READ = 11000
COPY_WRITE_GAP = 200
CHUNK = 64
# The floor share of Specification (Host budget), and the bound on a host SDRAM read of Interface
FLOOR_SLOTS = 6.25e6 / 16
HOST_READ_NS = {"golden": 835 * 1000.0 / 66.0, "field": 1340 * 1000.0 / 66.0}
# A host line waits until every frame before it in the stimulus has started, and frames after it reach the
# requester only once it is due. No receive clock may therefore run ahead of the planned frame times, and
# the slowest may fall at most 0.6 us behind them in 10 ms, well inside the 1 us after which a line is late.
HOST_COPY_PPM = [0, -20, -40, -60]
# Host at its floor share: one word written into each chunk in turn, so every write costs the chunk slot
# of its own merged chunk. Consecutive chunks rotate over the three channels, so a write every 853 ns
# asks each channel for 390,777 slots/s, just above the floor share of 390,625/s.
FLOOR_TARGET = 0x0A00000
FLOOR_SPAN = 0x0200000
FLOOR_START = 20000
FLOOR_GAP = 853
# Port losses on the even mix: the port, how it is lost, and how long its link stays down. The link
# returns during the failure sweep, so the port reopens as soon as the whole sequence has ended. The loss
# of the kept fill run waits for the readers, which run a few microseconds behind their plan, and so can the
# return, so its link stays down longer to keep the clock stopped past the 2.7 us that detect it.
LOSSES = {
    "rate_loss_clock": {"port": 2, "how": "clock", "mix": "rate_read_50", "down_ns": 4000},
    "rate_loss_status": {"port": 1, "how": "status", "mix": "rate_read_50", "down_ns": 4000},
    "rate_loss_kept_fill": {"port": 2, "how": "clock", "mix": "rate_read_100", "down_ns": 20000, "kept_fill": True},
}
LOSS_BOUND_NS = 100000
# The other ports are also judged over this stretch from the loss on
LOSS_STRETCH_NS = 150000

# Kept fill at a port loss. Ports 0, 1 and 3 read 1 KB blocks of the four cached groups of set 0xA5 at
# line rate, and the lost port writes at line rate into its own region until it asks, shortly before the
# loss, for a page of a fifth group of that set. Its head then waits on the walk and the kept fill.
KEPT_SET_REGIONS = [0x0A5, 0x1A5, 0x2A5, 0x3A5]
KEPT_FIFTH_REGION = 0x4A5
KEPT_FIRST_FRAME = 20000
KEPT_PAGE_LIST = 0x0F20000
KEPT_SET = 0xA5
# Reads alone release each count once the block is in its read slot, long before the response leaves, so
# the set drains every few microseconds. Each reader therefore also writes 8-byte words into the four
# groups on a second queue pair with the acknowledge request. Each write then has its own ACK frame,
# which keeps the transmit FIFO full, so the retire queue waits on the frame builder and the writes
# behind it hold their counts.
KEPT_WRITES = 6
KEPT_WRITE_LENGTH = 8
ACK_FRAME = 8 + 72 + 4 + 4 + 12
# Byte times of the transmit wire for one read and its writes, the line rate of the readers
KEPT_UNIT = FULL_FRAME + KEPT_WRITES * ACK_FRAME
# Reads and writes of a reader keep to separate halves of each region, because they use two queue pairs
KEPT_WRITE_BASE = 8 * PAGE
KEPT_WRITE_FRAME = 8 + 72 + KEPT_WRITE_LENGTH + 4 + 4 + 12
KEPT_CREDIT_LEAD = 3
# A read waits behind four cycles of the transmit wire, 55 us, which is beyond the default settle time
KEPT_SETTLE_NS = 100000
# The read of the fifth group starts this long before the loss, enough for its frame and its walk, and
# short of the time that the reserved way of the fixed design takes to drain
KEPT_LEAD_NS = 9000

# Atomics beside line rate, field image only. One port sends FETCH_ADDs round robin over four queue pairs
# of read credit 1, which take the port's 4 read slots, and the requester keeps four in flight. Responses
# leave in commit order, so a queue pair's atomic has been answered before its next one is sent.
ATOMIC_RUNS = {
    "rate_fetch_add": {"port": 0, "mix": "rate_read_50", "queue_pairs": 4},
}
ATOMIC_REGION = 0x0A0
ATOMIC_FIRST_FRAME = 3000
ATOMIC_PAGES = 1
# Planned spacing of the atomics. The requester sends faster whenever the adapter answers sooner, so this
# only sets how many atomics the stimulus holds, and the counter snapshot leaves room for a service time
# up to ATOMIC_MARGIN times this spacing.
ATOMIC_PERIOD_NS = 2000
ATOMIC_MARGIN = 1.5
# Runs that the golden image cannot take
FIELD_ONLY = set(ATOMIC_RUNS)

# Time stamps are kept to 1 ps, so a figure is compared to 1 ppm
ROUNDING = 1.0e-6


def say(text):
    print(f"rate: {text}", flush=True)


# Scenario

def base_mix(name):
    if name in LOSSES:
        return LOSSES[name]["mix"]
    if name in ATOMIC_RUNS:
        return ATOMIC_RUNS[name]["mix"]
    return name


def runs_of(image):
    return [name for name in list(MIXES) + list(LOSSES) + list(ATOMIC_RUNS)
            if image == "field" or name not in FIELD_ONLY]


def scenario(name, warm_up_ns, window_ns, tail_ns, credit, atomic_period=ATOMIC_PERIOD_NS):
    if name in ATOMIC_RUNS:
        return atomic_scenario(name, warm_up_ns, window_ns, tail_ns, credit, atomic_period)
    if name in LOSSES and LOSSES[name].get("kept_fill"):
        return kept_fill_scenario(name, warm_up_ns, window_ns, tail_ns, credit)
    if name in LOSSES:
        return loss_scenario(name, warm_up_ns, window_ns, tail_ns, credit)
    mix = MIXES[name]
    period = mix["unit"] * 8
    count = math.ceil((warm_up_ns + window_ns + tail_ns) / period)
    area = STRIDE * count
    pages = 2 * math.ceil(area / PAGE)
    spacing = 3 * math.ceil(pages / 3)
    if FIRST_FRAME + 4 * spacing > 16384:
        raise top.BenchError(f"{count} transfers a port need {pages} pages each, more than one 64 MB segment holds")
    read_base = STRIDE * math.ceil(area / STRIDE)

    regions, qps, events, preload = [], [], [], []
    for port in range(4):
        first = FIRST_FRAME + port * spacing
        regions.append({"index": port + 1, "key_tag": hex(0x2C000 + port), "pd": 3, "rights": "rw",
                        "length": pages * PAGE, "page_list": hex(0x0F10000 + port * 0x1000),
                        "frames": list(range(first, first + pages))})
        qps.append({"port": port, "qp": 1, "pd": 3, "credit": CREDIT, "psn": 0})
        psn = 0
        for index in range(count):
            write_offset = index * STRIDE
            read_offset = read_base + index * STRIDE
            if mix["reads"] != 100:
                event = {"t": round(index * period), "op": "write", "port": port, "qp": 1, "psn": psn, "region": port + 1,
                         "offset": write_offset, "length": PAYLOAD}
                psn += 1
                if mix["reads"] == 50:
                    event["read"] = {"region": port + 1, "offset": read_offset, "length": PAYLOAD}
                    psn += 1
                events.append(event)
            else:
                events.append({"t": round(index * period), "op": "read", "port": port, "qp": 1, "psn": psn,
                               "region": port + 1, "offset": read_offset, "length": PAYLOAD})
                psn += 1
            if mix["reads"]:
                address = (first + read_offset // PAGE) * PAGE + read_offset % PAGE
                preload.append({"addr": hex(address), "length": PAYLOAD, "seed": 1000 * port + index})

    # Leave room after the plan, because the requester holds frames while its credit is used up
    traffic_ns = round(count * period)
    bench = {"phy_ppm": PHY_PPM, "read_credit": credit, "wire_log": True, "timeout_margin_ns": 2000000 + traffic_ns}
    if mix.get("host_copy"):
        rounds = (traffic_ns - COPY_START - 100000) // COPY_ROUND
        source = pattern(COPY_SEED, COPY_CHUNKS * CHUNK * rounds)
        preload.append({"addr": hex(COPY_SOURCE), "length": len(source), "seed": COPY_SEED})
        events += copy_events(source, rounds)
        # Move the testbench's queue poll past the end of the traffic. Under the requester its look-ahead
        # never sees a host line coming, so the poll read lands inside the copy, waits behind the posted
        # words of the next chunk while the merge buffer waits for its floor-share grant, and holds the
        # bus for up to 2.5 us. Nothing in this mix posts a completion or an event, and HIRQ_n would
        # still start a drain at once.
        bench.update(phy_ppm=HOST_COPY_PPM, poll_ns=traffic_ns + 1000000)
    if mix.get("host_floor"):
        events += floor_events(traffic_ns)
        # Hold the receive clocks at or below the plan and poll only at the end, as for the copy
        bench.update(phy_ppm=HOST_COPY_PPM, poll_ns=traffic_ns + 1000000)
    slack = 100000 + traffic_ns // 20
    statistics = {"t": traffic_ns + slack,
                  "ports": [{"TX_READ_RESPONSES": "wire", "TX_ACKS": "wire", "TX_NAKS": "wire"}] * 4}
    return {
        "title": f"Rate run, {mix['reads']}% reads of 1,024 bytes on four ports",
        "setup_start_ns": 100000,
        "bench": bench,
        "regions": regions,
        "qps": qps,
        "preload": preload,
        "events": events,
        "statistics": statistics,
    }


def copy_events(source, rounds):
    events = []
    for index in range(rounds):
        start = COPY_START + index * COPY_ROUND
        first = COPY_CHUNKS * CHUNK * index
        events.append({"t": start, "op": "host_read", "addr": hex(COPY_SOURCE + first + 4 * (index % 16))})
        for step in range(COPY_CHUNKS * 16):
            offset = first + 4 * step
            value = int.from_bytes(source[offset:offset + 4], "little")
            events.append({"t": start + COPY_READ + step * COPY_WRITE_GAP, "op": "host_write",
                           "addr": hex(COPY_TARGET + offset), "data": hex(value)})
    return events


def floor_events(traffic_ns):
    """One host word write into each chunk of the target area in turn, from FLOOR_START to the end of the traffic."""
    events = []
    count = (traffic_ns - FLOOR_START) // FLOOR_GAP
    if count * CHUNK > FLOOR_SPAN:
        raise top.BenchError(f"{count} host writes need more than the {FLOOR_SPAN // 1024} KB floor-share area")
    for index in range(count):
        events.append({"t": FLOOR_START + index * FLOOR_GAP, "op": "host_write",
                       "addr": hex(FLOOR_TARGET + CHUNK * index + 4 * (index % 16)), "data": hex(0x5A000000 + index)})
    return events


def loss_time(name, warm_up_ns, window_ns):
    """Loss a third into the window, half a frame after a frame of the lost port starts, so it cuts that frame."""
    period = MIXES[LOSSES[name]["mix"]]["unit"] * 8
    return (warm_up_ns + window_ns // 3) // period * period + period // 2


def loss_scenario(name, warm_up_ns, window_ns, tail_ns, credit):
    loss = LOSSES[name]
    result = scenario(loss["mix"], warm_up_ns, window_ns, tail_ns, credit)
    port = loss["port"]
    at = loss_time(name, warm_up_ns, window_ns)

    # The lost port sends nothing after the loss, because its queue pair is failed
    result["events"] = [event for event in result["events"] if event["port"] != port or event["t"] < at]
    result["events"] += [{"t": at, "op": "link_down", "port": port, "how": loss["how"]},
                         {"t": at + loss["down_ns"], "op": "link_up", "port": port}]
    result["events"].sort(key=lambda event: event["t"])
    result["title"] = (f"Port {port} loses its {'receive clock' if loss['how'] == 'clock' else 'link status'} "
                       f"at line rate, 50% reads of 1,024 bytes on four ports")
    result["bench"]["loss_probe"] = True

    # The lost port's receive counters restart with its domain, and what was in flight is discarded. A
    # stopped clock leaves the frame half received, and that cut frame is counted once in RX_OVERRUNS in
    # the core domain. The PHY ends the frame itself before it reports the link down, so a status loss
    # cuts nothing, and the ended frame's FCS error goes with the receive reset. No cut frame is a CRC error.
    cut = 1 if loss["how"] == "clock" else 0
    lost = {"TX_READ_RESPONSES": "wire", "TX_ACKS": "wire", "TX_NAKS": "wire", "PORT_LOSSES": 1,
            "TX_DISCARDS": list(range(0, 64)), "RX_FRAMES": [0], "RX_BYTES": [0], "RX_OVERRUNS": cut,
            "RX_FCS_ERRORS": 0, "RX_CRC_ERRORS": 0}
    result["statistics"]["ports"] = [lost if index == port else dict(entry)
                                     for index, entry in enumerate(result["statistics"]["ports"])]
    return result


def kept_fill_scenario(name, warm_up_ns, window_ns, tail_ns, credit):
    """Readers on the four cached groups of one set, and a port lost while its head misses in that set."""
    loss = LOSSES[name]
    lost = loss["port"]
    period = FULL_FRAME * 8
    count = math.ceil((warm_up_ns + window_ns + tail_ns) / period)
    at = loss_time(name, warm_up_ns, window_ns)

    # Four groups of set 0xA5 for the readers and a fifth for the lost port, 16 pages each
    regions, preload = [], []
    for index, region in enumerate(KEPT_SET_REGIONS + [KEPT_FIFTH_REGION]):
        first = KEPT_FIRST_FRAME + 16 * index
        regions.append({"index": region, "key_tag": hex(0x2D000 + index), "pd": 3, "rights": "rw", "length": 16 * PAGE,
                        "page_list": hex(KEPT_PAGE_LIST + 0x100 * index), "frames": list(range(first, first + 16))})
        preload.append({"addr": hex(first * PAGE), "length": 16 * PAGE, "seed": 200 + index})

    # The lost port writes into a region of its own, in another set
    write_pages = 2 * math.ceil(STRIDE * count / PAGE)
    regions.append({"index": lost + 1, "key_tag": hex(0x2C000 + lost), "pd": 3, "rights": "rw",
                    "length": write_pages * PAGE, "page_list": hex(0x0F10000 + lost * 0x1000),
                    "frames": list(range(FIRST_FRAME, FIRST_FRAME + write_pages))})
    readers = [port for port in range(4) if port != lost]
    qps = [{"port": port, "qp": 1, "pd": 3, "credit": credit, "psn": 0} for port in range(4)]
    qps += [{"port": port, "qp": 2, "pd": 3, "credit": 0, "psn": 0} for port in readers]

    # Readers, each starting on another group of the set and a third of a cycle after the one before. A read
    # waits for the response four reads back, so its plan is set three cycles early, and 1 ns a cycle more,
    # to keep the readers behind it. Ahead of it, they would run out of frames at the loss and stop.
    events = []
    cycle = KEPT_UNIT * 8
    cycles = math.ceil((warm_up_ns + window_ns + tail_ns) / cycle)
    burst = (FRAME_OVERHEAD + 20 + KEPT_WRITES * KEPT_WRITE_FRAME) * 8
    for position, port in enumerate(readers):
        start = round(position * cycle / 3)
        for index in range(cycles):
            group = (index + port) % 4
            offset = (index // 4 * STRIDE + 1024 * port) % KEPT_WRITE_BASE
            offset -= offset % 1024
            when = start + max(index * burst, (index - KEPT_CREDIT_LEAD) * cycle - index)
            events.append({"t": when, "op": "read", "port": port, "qp": 1, "psn": index,
                           "region": KEPT_SET_REGIONS[group], "offset": offset, "length": PAYLOAD})
            for word in range(KEPT_WRITES):
                events.append({"t": when + (word + 1) * KEPT_WRITE_FRAME * 8, "op": "write",
                               "port": port, "qp": 2, "psn": index * KEPT_WRITES + word, "ack": True,
                               "region": KEPT_SET_REGIONS[(word + port + 1) % 4],
                               "offset": KEPT_WRITE_BASE + 4096 * position + 512 * word + 8 * (index % 64),
                               "length": KEPT_WRITE_LENGTH})

    # Lost port: writes up to its read of the fifth group, then nothing. The requester sends the read right
    # behind the last write, so the loss is timed from the read.
    psn = 0
    for index in range(count):
        when = round(index * period)
        if when + period > at - KEPT_LEAD_NS:
            break
        events.append({"t": when, "op": "write", "port": lost, "qp": 1, "psn": psn, "region": lost + 1,
                       "offset": index * STRIDE, "length": PAYLOAD})
        psn += 1
    read = round(psn * period)
    events.append({"t": read, "op": "read", "port": lost, "qp": 1, "psn": psn,
                   "region": KEPT_FIFTH_REGION, "offset": 0, "length": PAYLOAD})
    at = read + KEPT_LEAD_NS
    events += [{"t": at, "op": "link_down", "port": lost, "how": loss["how"]},
               {"t": at + loss["down_ns"], "op": "link_up", "port": lost}]
    events.sort(key=lambda event: event["t"])

    traffic_ns = round(cycles * cycle)
    bench = {"phy_ppm": PHY_PPM, "read_credit": credit, "wire_log": True, "loss_probe": True,
             "lookup_probe": True, "timeout_margin_ns": 2000000 + traffic_ns}
    slack = 100000 + traffic_ns // 20
    reader = {"TX_READ_RESPONSES": "wire", "TX_ACKS": "wire", "TX_NAKS": "wire"}
    lost_counters = {"TX_READ_RESPONSES": "wire", "TX_ACKS": "wire", "TX_NAKS": "wire", "PORT_LOSSES": 1,
                     "TX_DISCARDS": list(range(0, 64)), "RX_FRAMES": [0], "RX_BYTES": [0], "RX_CRC_ERRORS": [0, 1]}
    return {
        "title": f"Port {lost} loses its receive clock while its head misses in a set that three reading ports hold",
        "setup_start_ns": 100000,
        "parameters": {"settle_ns": KEPT_SETTLE_NS},
        "sync_ns": read,
        "bench": bench,
        "regions": regions,
        "qps": qps,
        "preload": preload,
        "events": events,
        "statistics": {"t": traffic_ns + slack,
                       "ports": [lost_counters if port == lost else dict(reader) for port in range(4)]},
        # Watch the set only, the lost port's LOOKUP is judged after the run
        "lookup_wait": {"ports": [], "bound_ns": LOSS_BOUND_NS, "set": KEPT_SET},
    }


def atomic_offsets(base, count):
    """Offsets of atomics on chunks of channels 0, 1 and 2 in turn, the next word once every chunk was used."""
    chunks = [[], [], []]
    for chunk in range(ATOMIC_PAGES * PAGE // CHUNK):
        chunks[channel_of(base + CHUNK * chunk)].append(chunk)
    offsets = []
    for index in range(count):
        channel = chunks[index % 3]
        step = index // 3
        offsets.append(CHUNK * channel[step % len(channel)] + 8 * (step // len(channel) % 8))
    return offsets


def atomic_scenario(name, warm_up_ns, window_ns, tail_ns, credit, atomic_period):
    """FETCH_ADDs on one port over all three channels, while the other ports run the even mix."""
    run = ATOMIC_RUNS[name]
    port = run["port"]
    result = scenario(run["mix"], warm_up_ns, window_ns, tail_ns, credit)

    # Take the port's region, queue pair, traffic and preload out of the mix
    frames = set(next(region["frames"] for region in result["regions"] if region["index"] == port + 1))
    result["regions"] = [region for region in result["regions"] if region["index"] != port + 1]
    result["qps"] = [qp for qp in result["qps"] if qp["port"] != port]
    result["events"] = [event for event in result["events"] if event.get("port") != port]
    result["preload"] = [entry for entry in result["preload"] if int(entry["addr"], 16) // PAGE not in frames]

    # Give it one page with the atomic right and queue pairs of credit 1
    base = ATOMIC_FIRST_FRAME * PAGE
    result["regions"].append({"index": ATOMIC_REGION, "key_tag": hex(0x2E000 + port), "pd": 3, "rights": "rwa",
                              "length": ATOMIC_PAGES * PAGE, "page_list": hex(0x0F30000),
                              "frames": list(range(ATOMIC_FIRST_FRAME, ATOMIC_FIRST_FRAME + ATOMIC_PAGES))})
    result["preload"].append({"addr": hex(base), "length": ATOMIC_PAGES * PAGE, "seed": 300})
    queue_pairs = run["queue_pairs"]
    result["qps"] += [{"port": port, "qp": qp, "pd": 3, "credit": 1, "psn": 0} for qp in range(1, queue_pairs + 1)]

    # Plan the atomics round robin over the queue pairs
    count = math.ceil((warm_up_ns + window_ns + tail_ns) / atomic_period)
    psns = [0] * queue_pairs
    for index, offset in enumerate(atomic_offsets(base, count)):
        qp = index % queue_pairs
        result["events"].append({"t": round(index * atomic_period), "op": "fetch_add", "port": port, "qp": qp + 1,
                                 "psn": psns[qp], "region": ATOMIC_REGION, "offset": offset,
                                 "add": 0x100000001 * (1 + index % 251)})
        psns[qp] += 1
    result["events"].sort(key=lambda event: event["t"])

    # Read the counters once the slowest atomics the plan allows have ended
    planned_ns = round(count * atomic_period)
    period = MIXES[run["mix"]]["unit"] * 8
    traffic_ns = round(math.ceil((warm_up_ns + window_ns + tail_ns) / period) * period)
    latest = max(traffic_ns, round(ATOMIC_MARGIN * planned_ns))
    result["statistics"]["t"] = latest + 100000 + latest // 20
    result["title"] = (f"FETCH_ADD on port {port} over three channels beside 50% reads of 1,024 bytes on the "
                       f"other ports")
    return result


def hold_lost_read(prepared):
    """Hold the lost port's read until the readers have started every frame planned before it."""
    # The testbench holds any line other than a frame until the frames before it have started, and a parameter
    # line that restates settle_ns does nothing else. The read and the loss then both follow the readers'
    # progress, so the read leads the loss by KEPT_LEAD_NS however far the readers run behind their plan.
    at = prepared.base + prepared.scenario["sync_ns"] - 1
    settle = prepared.scenario["parameters"]["settle_ns"]
    prepared.lines.append(Line(0, at, "param", name="settle_ns", value=settle))
    prepared.lines.sort(key=lambda line: (line.time, line.number))
    for position, line in enumerate(prepared.lines, start=2):
        line.number = position


# Measurement

def payload_bytes(record):
    if record["opcode"] not in (OP_WRITE, OP_WRITE_NOTIFY, OP_READ_RESPONSE):
        return 0
    extension = EXTENSION if record["flags"] >= 0 and record["flags"] & FLAG_READ_EXT else 0
    return max(0, record["length"] - FRAME_OVERHEAD - extension)


def wire_rate(frames, start, stop):
    """Payload rate in Mb/s from the end of the first payload frame in the window to the end of the last."""
    inside = [frame for frame in frames if start <= frame["end"] <= stop and payload_bytes(frame)]
    if len(inside) < 2:
        return 0.0, len(inside)
    bits = 8 * sum(payload_bytes(frame) for frame in inside[1:])
    return 1000.0 * bits / (inside[-1]["end"] - inside[0]["end"]), len(inside)


def byte_time(frames):
    """Byte time of a wire in ns, from the length and duration of its frames."""
    busy = sum(frame["end"] - frame["start"] for frame in frames)
    count = sum(frame["preamble"] + frame["length"] for frame in frames)
    return busy / count if count else 8.0


def acknowledged_rate(tx_frames, writes, start, stop):
    """Write payload in Mb/s that the acknowledged PSN covers between the first and last response in the window."""
    marks = [(time, frame.acknowledged_psn) for time, frame in tx_frames
             if frame is not None and start <= time <= stop and frame.opcode in (OP_ACK, OP_READ_RESPONSE)]
    if len(marks) < 2 or marks[-1][0] == marks[0][0]:
        return None
    covered = sum(1 for psn in writes if marks[0][1] < psn <= marks[-1][1])
    return 1000.0 * 8 * PAYLOAD * covered / (marks[-1][0] - marks[0][0])


def host_slots(bench, start, stop, base=COPY_TARGET, span=COPY_SPAN):
    """Chunk writes of the host on each channel inside the window, a new slot whenever the chunk changes."""
    slots = [0, 0, 0]
    last = [None, None, None]
    for record in bench:
        if record.get("kind") != "burst":
            continue
        channel = record["channel"]
        address = top.global_address(channel, record["local"])
        chunk = address - address % CHUNK
        if not record["write"] or not base <= address < base + span:
            last[channel] = None
            continue
        if chunk != last[channel] and start <= record["t"] <= stop:
            slots[channel] += 1
        last[channel] = chunk
    return slots


def measure_host(prepared, bench, observations, start, stop, result):
    # Every SDRAM read of the copy, from its line's time to the end of its bus cycle
    reads = {line.address: line.time for line in prepared.lines
             if line.kind == "read" and COPY_SOURCE <= line.address < COPY_TARGET}
    latencies = []
    for item in observations:
        if item.kind == "host_read" and item.address in reads:
            latencies.append(item.time - reads.pop(item.address))
    if reads:
        result.failures.append(f"host: {len(reads)} copy reads never ended")
    bound = HOST_READ_NS[result.image]
    slow = [value for value in latencies if value > bound]
    if slow:
        result.failures.append(f"host: {len(slow)} of {len(latencies)} SDRAM reads took longer than "
                               f"{bound:.0f} ns, the longest {max(slow):.0f} ns")

    # Copy progress inside the window, against the writes planned there
    planned = sum(1 for line in prepared.lines
                  if line.kind == "write" and COPY_TARGET <= line.address < COPY_TARGET + COPY_SPAN
                  and start <= line.time <= stop)
    slots = host_slots(bench, start, stop)
    seconds = (stop - start) * 1e-9
    rates = [count / seconds for count in slots]
    if sum(slots) < planned // 16 - COPY_CHUNKS:
        result.failures.append(f"host: {sum(slots)} chunk writes of the copy inside the window, {planned // 16} planned")
    result.host = (rates, planned / 16 / 3 / seconds, max(latencies) if latencies else 0.0, len(latencies),
                   sum(slots) * CHUNK / (stop - start) * 1e3)


def measure_floor(prepared, bench, start, stop, target_scale, result):
    """Host chunk writes per second on each channel inside the window, against the floor share."""
    planned = sum(1 for line in prepared.lines
                  if line.kind == "write" and FLOOR_TARGET <= line.address < FLOOR_TARGET + FLOOR_SPAN
                  and start <= line.time <= stop)
    slots = host_slots(bench, start, stop, FLOOR_TARGET, FLOOR_SPAN)
    seconds = (stop - start) * 1e-9
    rates = [count / seconds for count in slots]
    for channel, rate in enumerate(rates):
        if rate < target_scale * FLOOR_SLOTS * (1.0 - ROUNDING):
            result.failures.append(f"host: channel {channel} wrote {rate / 1e6:.4f} M host chunk slots/s, below the "
                                   f"floor share of {target_scale * FLOOR_SLOTS / 1e6:.4f} M/s")
    result.host = (rates, planned / 3 / seconds, 0.0, 0, sum(slots) * CHUNK / (stop - start) * 1e3)
    result.floor = planned


class Result:
    def __init__(self, name, image="golden"):
        self.name = name
        self.image = image
        self.label = f"{image}-{name}"
        self.ports = []
        self.host = None
        self.failures = []
        self.seconds = 0.0
        self.rx = 0.0
        self.tx = 0.0
        self.target = 0.0
        self.loss = None
        self.floor = None
        self.kept = None
        self.atomics = None


def measure(name, prepared, bench, observations, warm_up_ns, window_ns, target_scale, result):
    mix = MIXES[base_mix(name)]
    lost_port = LOSSES[name]["port"] if name in LOSSES else None
    atomic_port = ATOMIC_RUNS[name]["port"] if name in ATOMIC_RUNS else None
    lost_at = next((record["t"] for record in bench if record.get("kind") == "link" and record["how"] != "up"), None)
    wire = {}
    for record in bench:
        if record.get("kind") == "wire":
            wire.setdefault((record["port"], record["dir"]), []).append(record)
    sent = top.sent_frames(observations)

    for port in range(4):
        rx_frames = wire.get((port, "rx"), [])
        tx_frames = wire.get((port, "tx"), [])
        if not rx_frames:
            result.failures.append(f"port {port}: no frame was seen on the receive pins")
            result.ports.append((port, False, 0.0, 0.0, 0.0, None))
            continue
        start = rx_frames[0]["start"] + warm_up_ns
        stop = start + window_ns
        rx_rate, rx_count = wire_rate(rx_frames, start, stop)
        tx_rate, tx_count = wire_rate(tx_frames, start, stop)

        # The lost port is judged by its loss sequence alone
        if port == lost_port:
            naks = sum(1 for _, frame, _ in sent.get(port, []) if frame is not None and frame.opcode == OP_NAK)
            if naks:
                result.failures.append(f"port {port}: {naks} NAK frames on the transmit pins")
            result.ports.append((port, not naks, rx_rate, tx_rate, None, None))
            continue
        # The atomic port is judged by its atomics alone
        if port == atomic_port:
            result.ports.append((port, True, rx_rate, tx_rate, None, None))
            continue
        if rx_frames[-1]["end"] < stop:
            result.failures.append(f"port {port}: traffic ended at {rx_frames[-1]['end']:.0f} ns, inside the window "
                                   f"that ends at {stop:.0f} ns")

        # Judge the busier wire against its own line rate. The other direction follows it through the
        # requester's credit, and over a finite window its figure moves with the response latency.
        busier = mix["busier"]
        frames = rx_frames if busier == "rx" else tx_frames
        # The readers of the kept fill run share their transmit wire with an ACK frame for each write
        kept = name in LOSSES and LOSSES[name].get("kept_fill")
        unit = KEPT_UNIT if kept else mix["unit"]
        target = target_scale * 1000.0 * 8 * PAYLOAD / (unit * byte_time(frames))
        measured = rx_rate if busier == "rx" else tx_rate
        ok = True
        if (rx_count if busier == "rx" else tx_count) < 2:
            ok = False
            result.failures.append(f"port {port}: fewer than two payload frames on {busier} inside the window")
        elif measured < target * (1.0 - ROUNDING):
            ok = False
            result.failures.append(f"port {port}: {busier} carries {measured:.2f} Mb/s of payload, "
                                   f"below the target of {target:.2f} Mb/s")

        # Hold the other ports to the same target from the loss on
        if lost_port is not None:
            if lost_at is None or not start <= lost_at <= stop - LOSS_STRETCH_NS:
                ok = False
                result.failures.append(f"port {port}: the loss at {lost_at} ns is not inside the window")
            else:
                stretch, stretch_count = wire_rate(frames, lost_at, lost_at + LOSS_STRETCH_NS)
                if stretch_count < 2 or stretch < target * (1.0 - ROUNDING):
                    ok = False
                    result.failures.append(f"port {port}: {busier} carries {stretch:.2f} Mb/s in the "
                                           f"{LOSS_STRETCH_NS / 1000:.0f} us after the loss, below the target of "
                                           f"{target:.2f} Mb/s")

        naks = sum(1 for _, frame, _ in sent.get(port, []) if frame is not None and frame.opcode == OP_NAK)
        if naks:
            ok = False
            result.failures.append(f"port {port}: {naks} NAK frames on the transmit pins")

        # Write requests of the port's queue pair by PSN, for the acknowledged rate
        writes = set()
        for line in prepared.lines:
            if line.kind == "frame" and line.port == port:
                frame, _ = decode(line.data)
                if frame is not None and frame.opcode in (OP_WRITE, OP_WRITE_NOTIFY):
                    writes.add(frame.psn)
        # The kept fill run writes on its own queue pair, whose PSNs the responses do not acknowledge
        acknowledged = acknowledged_rate([(when, frame) for when, frame, _ in sent.get(port, [])], writes, start, stop) \
            if writes and not kept else None
        result.ports.append((port, ok, rx_rate, tx_rate, target, acknowledged))
        result.rx += rx_rate
        result.tx += tx_rate
        result.target += target

    if mix.get("host_copy"):
        starts = [frames[0]["start"] for (port, side), frames in wire.items() if side == "rx"]
        if starts:
            measure_host(prepared, bench, observations, max(starts) + warm_up_ns, min(starts) + warm_up_ns + window_ns,
                         result)
    if mix.get("host_floor"):
        starts = [frames[0]["start"] for (port, side), frames in wire.items() if side == "rx"]
        if starts:
            measure_floor(prepared, bench, max(starts) + warm_up_ns, min(starts) + warm_up_ns + window_ns,
                          target_scale, result)


def measure_loss(name, bench, bound_ns, result):
    """Time the loss sequence of the lost port from the loss at the pins, with the probe's records."""
    port = LOSSES[name]["port"]
    down = [record["t"] for record in bench if record.get("kind") == "link" and record["port"] == port
            and record["how"] != "up"]
    up = [record["t"] for record in bench if record.get("kind") == "link" and record["port"] == port
          and record["how"] == "up"]
    if len(down) != 1 or len(up) != 1:
        result.failures.append(f"loss: {len(down)} losses and {len(up)} restores of port {port} were made, expected one each")
        return
    at = down[0]
    posted = [record for record in bench if record.get("kind") == "posted" and record["port"] == port
              and record["t"] >= at]
    errors = [record for record in posted if record["word0"] & 0xFF == reg.EVENT_QP_ERROR]
    downs = [record for record in posted if record["word0"] & 0xFF == reg.EVENT_PORT_DOWN]
    releases = [record["t"] for record in bench if record.get("kind") == "release" and record["port"] == port
                and record["t"] >= at]
    opened = [record["t"] for record in bench if record.get("kind") == "port_open" and record["port"] == port
              and record["t"] >= at and record["open"]]
    closed = [record["t"] for record in bench if record.get("kind") == "port_open" and record["port"] == port
              and record["t"] >= at and not record["open"]]
    if not any(record.get("kind") == "release" for record in bench):
        result.failures.append("loss: the probe logged no release at all, so the run was not probed")
        return

    # One error event with code 0x04 for the port's queue pair, and the port-down event
    if len(errors) != 1 or (errors[0]["word0"] >> 8) & 0xFF != NAK_OPERATIONAL \
            or errors[0]["word1"] != reg.qp_index(port, 1):
        result.failures.append(f"loss: {len(errors)} queue-pair error events posted for port {port}, expected one "
                               f"with code 0x04 for QP 1")
    if len(downs) != 1:
        result.failures.append(f"loss: {len(downs)} port-down events posted for port {port}, expected one")
    # A LOOKUP answered DIR_LOST takes no count, so the kept fill run may release nothing
    if not releases and not LOSSES[name].get("kept_fill"):
        result.failures.append(f"loss: port {port} released no use count after the loss, so nothing was in flight")
    if not closed or not opened:
        result.failures.append(f"loss: port {port} was {'never closed' if not closed else 'never opened again'}")
        return

    last_error = max((record["t"] for record in errors), default=at)
    last_release = max(releases, default=at)
    ended = max(last_error, last_release, max(record["t"] for record in downs) if downs else at)
    result.loss = {"port": port, "closed": closed[0] - at, "error": last_error - at, "release": last_release - at,
                   "releases": len(releases), "opened": opened[0] - at, "restored": up[0] - at}
    if ended - at > bound_ns:
        result.failures.append(f"loss: the last error event or release of port {port} came {ended - at} ns after "
                               f"the loss, beyond {bound_ns} ns")
    if last_release > opened[0]:
        result.failures.append(f"loss: port {port} reopened at {opened[0] - at} ns, before its last release at "
                               f"{last_release - at} ns")
    if opened[0] - at > max(bound_ns, up[0] - at + bound_ns // 10):
        result.failures.append(f"loss: port {port} reopened {opened[0] - at} ns after the loss")


def measure_kept_fill(name, bench, result):
    """The lost port's LOOKUP of the fifth group must still wait at the loss, or the run tested nothing."""
    port = LOSSES[name]["port"]
    at = next((record["t"] for record in bench if record.get("kind") == "link" and record["port"] == port
               and record["how"] != "up"), None)
    sent = [record for record in bench if record.get("kind") == "lookup" and record["port"] == port
            and record["region"] == KEPT_FIFTH_REGION]
    if at is None or not sent:
        result.failures.append(f"kept fill: no LOOKUP of region {KEPT_FIFTH_REGION} by port {port} was seen before the loss")
        return
    waits = top.lookup_waits(bench, port)
    answered = next((done for begin, done in waits if begin == sent[0]["t"]), None)
    held = [(begin, end) for begin, end in top.held_stretches(bench) if begin <= at <= end]

    # Find the walk's page-list read, after which its fill is offered and, with every way held, kept
    page_list = KEPT_PAGE_LIST + 0x100 * len(KEPT_SET_REGIONS)
    walked = [when for when, write, address, _ in top.bursts(bench)
              if not write and page_list <= address < page_list + CHUNK and sent[0]["t"] <= when <= at]
    result.kept = {"sent": sent[0]["t"] - at, "answered": None if answered is None else answered - at,
                   "held": bool(held), "walked": walked[-1] - at if walked else None}
    if not walked:
        result.failures.append(f"kept fill: the walk of region {KEPT_FIFTH_REGION} had not read its page list at the "
                               f"loss, so its fill was not yet kept")
    if sent[0]["t"] > at:
        result.failures.append(f"kept fill: port {port} sent its LOOKUP {sent[0]['t'] - at} ns after the loss")
    elif answered is not None and answered <= at:
        result.failures.append(f"kept fill: the LOOKUP of port {port} was answered {at - answered} ns before the loss, "
                               f"so its head did not wait on the fill when the port was lost")
    if not held:
        result.failures.append(f"kept fill: not every way of set 0x{KEPT_SET:02x} held a use count at the loss, so no "
                               f"fill of the set could be kept then")


def measure_atomics(name, prepared, bench, observations, warm_up_ns, window_ns, result):
    """Atomics per second of the atomic port inside its window, and one ATOMIC_ACK for every FETCH_ADD."""
    port = ATOMIC_RUNS[name]["port"]
    received = [record for record in bench if record.get("kind") == "wire" and record["port"] == port
                and record["dir"] == "rx"]
    answers = [record["end"] for record in bench if record.get("kind") == "wire" and record["port"] == port
               and record["dir"] == "tx" and record["opcode"] == OP_ATOMIC_ACK]
    requests = [line for line in prepared.lines if line.kind == "frame" and line.port == port]
    sent = top.sent_frames(observations).get(port, [])
    naks = sum(1 for _, frame, _ in sent if frame is not None and frame.opcode == OP_NAK)
    acknowledged = sum(1 for _, frame, _ in sent if frame is not None and frame.opcode == OP_ATOMIC_ACK)
    fetch_adds = 0
    for line in requests:
        frame, _ = decode(line.data)
        fetch_adds += frame is not None and frame.opcode == OP_FETCH_ADD
    if naks:
        result.failures.append(f"atomics: {naks} NAK frames on the transmit pins of port {port}")
    if acknowledged != fetch_adds:
        result.failures.append(f"atomics: port {port} sent {acknowledged} ATOMIC_ACK frames for {fetch_adds} FETCH_ADDs")
    if not received:
        result.failures.append(f"atomics: no frame was seen on the receive pins of port {port}")
        return

    # Rate from the end of the first ATOMIC_ACK in the window to the end of the last
    start = received[0]["start"] + warm_up_ns
    stop = start + window_ns
    inside = [end for end in answers if start <= end <= stop]
    rate = (len(inside) - 1) * 1e9 / (inside[-1] - inside[0]) if len(inside) >= 2 and inside[-1] > inside[0] else 0.0
    result.atomics = {"port": port, "rate": rate, "window": len(inside), "answers": acknowledged,
                      "requests": fetch_adds, "naks": naks}
    hint = f", so set --atomic-period to about {0.9e9 / rate:.0f} ns" if rate else ""
    if len(inside) < 2:
        result.failures.append(f"atomics: fewer than two ATOMIC_ACKs of port {port} ended inside the window")
    elif answers[-1] < stop:
        result.failures.append(f"atomics: the last ATOMIC_ACK of port {port} ended at {answers[-1]:.0f} ns, inside the "
                               f"window that ends at {stop:.0f} ns{hint}")

    # A FETCH_ADD started after the counter snapshot means the atomics were slower than the plan allows
    snapshot = next((line.time for line in prepared.lines
                     if line.kind == "write" and line.address == reg.REGISTER_BASE + reg.SNAPSHOT), None)
    last = max((line.time for line in requests), default=0)
    if snapshot is not None and last >= snapshot:
        result.failures.append(f"atomics: the last FETCH_ADD started at {last} ns, after the counter snapshot at "
                               f"{snapshot} ns{hint}")


# One mix end to end

def run_mix(name, options):
    image = options.image
    result = Result(name, image)
    start = time.time()
    try:
        folder = BUILD / image / name
        folder.mkdir(parents=True, exist_ok=True)
        path = folder / f"{name}.json"
        path.write_text(json.dumps(scenario(name, options.warm_up, options.window, options.tail, options.credit,
                                            options.atomic_period), indent=1))
        say(f"{result.label}: preparing the stimulus")
        prepared = top.prepare(path, image)
        if name in LOSSES and LOSSES[name].get("kept_fill"):
            hold_lost_read(prepared)
        binary = top.build_simulator(lambda text: print(text, flush=True), image)
        # Run folders follow the top-level driver, the field image's with a suffix
        run_folder = top.BUILD / "runs" / (name if image == "golden" else f"{name}.{image}")
        code, timed_out, _ = top.simulate(binary, prepared, run_folder, options.wall_limit,
                                          lambda text: print(text, flush=True))

        failures = []
        bench = top.read_bench_log(run_folder / "bench.jsonl", failures)
        moved = top.retime(prepared, bench)
        frames = sum(1 for line in prepared.lines if line.kind == "frame")
        if moved != frames:
            failures.append(f"the requester started {moved} of {frames} frames")
        say(f"{result.label}: judging {frames} frames against the reference model")
        failures += top.judge(prepared, run_folder, code, timed_out, lambda text: print(text, flush=True))
        text = (run_folder / "observations.jsonl").read_text(errors="replace") \
            if (run_folder / "observations.jsonl").exists() else ""
        observations, _ = parse_observations(text)
        measure(name, prepared, bench, observations, options.warm_up, options.window, options.target_scale, result)
        if name in LOSSES:
            measure_loss(name, bench, options.loss_bound, result)
        if name in LOSSES and LOSSES[name].get("kept_fill"):
            measure_kept_fill(name, bench, result)
        if name in ATOMIC_RUNS:
            measure_atomics(name, prepared, bench, observations, options.warm_up, options.window, result)
        result.failures = failures + result.failures
    except (top.BenchError, OSError) as error:
        result.failures.append(str(error))
    result.seconds = time.time() - start
    return result


def report(result):
    passed = not result.failures
    label = result.label
    mix = base_mix(result.name)
    for port, ok, rx, tx, target, acknowledged in result.ports:
        extra = f", writes acknowledged at {acknowledged:.2f} Mb/s" if acknowledged is not None else ""
        if target is None:
            role = "atomics, judged by its ATOMIC_ACKs" if result.name in ATOMIC_RUNS \
                else "lost, judged by its loss sequence"
            print(f"{'PASS' if ok and passed else 'FAIL'} {label} port {port} rx {rx:.2f} Mb/s tx {tx:.2f} Mb/s, {role}")
            continue
        print(f"{'PASS' if ok and passed else 'FAIL'} {label} port {port} rx {rx:.2f} Mb/s tx {tx:.2f} Mb/s, "
              f"target {target:.2f} Mb/s on {MIXES[mix]['busier']}{extra}")
    if result.host is not None and result.floor is not None:
        rates, demand, _, _, written = result.host
        print(f"{'PASS' if passed else 'FAIL'} {label} host chunk writes "
              f"{', '.join(f'{rate / 1e6:.4f}' for rate in rates)} M/s on channels 0 to 2 against "
              f"{demand / 1e6:.4f} M/s asked and a floor share of {FLOOR_SLOTS / 1e6:.4f} M/s, {written:.2f} MB/s")
    elif result.host is not None:
        rates, demand, longest, reads, copied = result.host
        print(f"{'PASS' if passed else 'FAIL'} {label} host chunk writes "
              f"{', '.join(f'{rate / 1e6:.3f}' for rate in rates)} M/s on channels 0 to 2 against "
              f"{demand / 1e6:.3f} M/s asked and a floor share of {FLOOR_SLOTS / 1e6:.3f} M/s, copy at {copied:.2f} MB/s, "
              f"{reads} reads, the longest {longest:.0f} ns against {HOST_READ_NS[result.image]:.0f} ns")
    if result.loss:
        loss = result.loss
        print(f"{'PASS' if passed else 'FAIL'} {label} loss of port {loss['port']}: closed at "
              f"{loss['closed'] / 1000:.2f} us, last error event at {loss['error'] / 1000:.2f} us, last of "
              f"{loss['releases']} releases at {loss['release'] / 1000:.2f} us, reopened at "
              f"{loss['opened'] / 1000:.2f} us after the link returned at {loss['restored'] / 1000:.2f} us")
    if result.kept:
        kept = result.kept
        answer = "never" if kept["answered"] is None else f"at {kept['answered'] / 1000:.2f} us"
        walked = "not before the loss" if kept["walked"] is None else f"at {kept['walked'] / 1000:.2f} us"
        print(f"{'PASS' if passed else 'FAIL'} {label} LOOKUP of the fifth group sent at "
              f"{kept['sent'] / 1000:.2f} us, its page list read {walked} and the LOOKUP answered {answer} from the "
              f"loss, every way held at the loss: {'yes' if kept['held'] else 'no'}")
    if result.atomics:
        atomics = result.atomics
        each = f" ({1e9 / atomics['rate']:.0f} ns each)" if atomics["rate"] else ""
        print(f"{'PASS' if passed else 'FAIL'} {label} atomics of port {atomics['port']}: "
              f"{atomics['rate'] / 1e6:.4f} M/s{each} over {atomics['window']} ATOMIC_ACKs in the window, "
              f"{atomics['answers']} ATOMIC_ACKs and {atomics['naks']} NAKs for {atomics['requests']} FETCH_ADDs")
    for failure in result.failures[:40]:
        print(f"  {failure}")
    if len(result.failures) > 40:
        print(f"  ... {len(result.failures) - 40} more")
    print(f"{'PASS' if passed else 'FAIL'} {label} four ports rx {result.rx / 1000:.3f} Gb/s tx "
          f"{result.tx / 1000:.3f} Gb/s, target {result.target / 1000:.3f} Gb/s, {len(result.failures)} failures, "
          f"{result.seconds:.0f} s", flush=True)
    return passed


def main():
    parser = argparse.ArgumentParser(description="full-length rate runs of the top-level testbench")
    parser.add_argument("mixes", nargs="*",
                        help="rate_read_0, rate_read_50, rate_read_100, rate_host_copy, rate_host_floor_write, "
                             "rate_host_floor_mix, rate_loss_clock, rate_loss_status, rate_loss_kept_fill, and "
                             "rate_fetch_add on the field image; every run of the image by default")
    parser.add_argument("--image", choices=sorted(top.IMAGES), default=os.environ.get("IMAGE") or "golden",
                        help="golden (ATOMICS = 0) or field (ATOMICS = 1), IMAGE by default")
    parser.add_argument("--atomic-period", type=int, default=ATOMIC_PERIOD_NS,
                        help="ns between planned atomics of rate_fetch_add")
    parser.add_argument("--warm-up", type=int, default=200000, help="ns from the first frame of a port")
    parser.add_argument("--window", type=int, default=10000000, help="ns measured after the warm-up")
    parser.add_argument("--loss-bound", type=int, default=LOSS_BOUND_NS,
                        help="ns from a loss at the pins to its last error event and release")
    parser.add_argument("--tail", type=int, default=50000, help="ns of traffic after the window")
    parser.add_argument("--credit", type=int, default=CREDIT, help="reads the requester keeps outstanding a port")
    parser.add_argument("--target-scale", type=float, default=1.0, help="factor on every target")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--wall-limit", type=int, default=7200, help="s a simulation may take")
    options = parser.parse_args()
    if options.image not in top.IMAGES:
        parser.error(f"unknown image {options.image}, expected golden or field")
    options.mixes = options.mixes or runs_of(options.image)
    for name in options.mixes:
        if name not in MIXES and name not in LOSSES and name not in ATOMIC_RUNS:
            parser.error(f"unknown run {name}")
        if name not in runs_of(options.image):
            parser.error(f"{name} runs on the field image only")

    say(f"{len(options.mixes)} mixes on the {options.image} image, {options.warm_up / 1000:.0f} us of warm-up and "
        f"a window of {options.window / 1000:.0f} us on every port")
    # Build once before the runs start side by side
    try:
        top.build_simulator(lambda text: print(text, flush=True), options.image)
    except (top.BenchError, OSError) as error:
        for name in options.mixes:
            print(f"FAIL {options.image}-{name} {error}")
        return 1

    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, options.jobs)) as pool:
        futures = {name: pool.submit(run_mix, name, options) for name in options.mixes}
        results = []
        for name in options.mixes:
            try:
                results.append(futures[name].result())
            except Exception as error:
                result = Result(name, options.image)
                result.failures.append(f"the run crashed: {error!r}")
                results.append(result)

    passed = [report(result) for result in results]
    print(f"rate runs of the {options.image} image:")
    print(f"  {'run':<28}{'rx Gb/s':>10}{'tx Gb/s':>10}{'target':>10}{'atomics M/s':>13}{'wall s':>9}  result")
    for result, ok in zip(results, passed):
        atomics = f"{result.atomics['rate'] / 1e6:.4f}" if result.atomics else "-"
        print(f"  {result.label:<28}{result.rx / 1000:>10.3f}{result.tx / 1000:>10.3f}{result.target / 1000:>10.3f}"
              f"{atomics:>13}{result.seconds:>9.0f}  {'PASS' if ok else 'FAIL'}")
    print(f"rate runs: {sum(passed)} of {len(passed)} mixes of the {options.image} image passed")
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
