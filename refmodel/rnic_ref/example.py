# One observation log that a correct adapter could produce

import json

from .adapter import Adapter, command_list
from .atomics import initial_word, time_order, word_events
from .memory import MUST, NEVER
from .scoreboard import access_line
from .wire import NAK_SEQUENCE, OP_ACK, OP_ATOMIC_ACK, OP_NAK, OP_READ_RESPONSE, PSN_MODULUS, Frame, encode


def _done(record):
    return record.status == MUST and record.nak is None


def _frame(model, epoch, opcode, psn, acknowledged, syndrome=0, payload=b""):
    frame = Frame(
        destination_mac=epoch.remote_mac,
        source_mac=model.port_mac(epoch.port),
        source_ip=model.port_ip(epoch.port),
        destination_ip=epoch.remote_ip,
        source_port=model.udp_port,
        destination_port=epoch.remote_port,
        opcode=opcode,
        qpn=epoch.remote_qpn,
        psn=psn,
        length=len(payload),
        syndrome=syndrome,
        acknowledged_psn=acknowledged,
        payload=payload,
    )
    return encode(frame)


def _epoch_frames(model, epoch, delay):
    """Answer every request delay ns after it arrived, with one response each."""
    answers = []
    for record in epoch.records:
        if record.nak is not None and record.nak.status == MUST:
            answers.append((record.end + delay, "fatal", record))
        elif _done(record) and record.kind == "write":
            answers.append((record.end + delay, "ack", record))
    for record in epoch.reads:
        original = record.replay_of
        if original is not None:
            # The ideal adapter saves the word as it answers, so a repeat after that is replayed
            if record.status != NEVER and _done(original) and original.end + delay < record.end:
                answers.append((record.end + delay, "read", record))
        elif _done(record):
            answers.append((record.end + delay, "read", record))
    for nak in epoch.sequence_naks:
        if nak.status == MUST:
            answers.append((nak.time + delay, "sequence", nak))
    for duplicate in epoch.duplicates:
        if duplicate.status == MUST:
            answers.append((duplicate.time + delay, "ack", None))
    answers.sort(key=lambda answer: answer[0])

    # Acknowledge the longest prefix of requests completed by each frame
    entries = []
    answered = set()
    position = -1
    records = epoch.records
    for time, kind, item in answers:
        if kind == "read":
            answered.add(id(item))
        while position + 1 < len(records):
            record = records[position + 1]
            lost = record.response_lost and record.nak is None
            if not (_done(record) or lost) or record.end + delay > time:
                break
            if record.kind in ("read", "atomic") and id(record) not in answered and not lost:
                break
            position += 1
        acknowledged = (epoch.first_psn + position) % PSN_MODULUS
        if kind == "read" and item.kind == "atomic":
            found = (item.replay_of or item).observed
            raw = _frame(model, epoch, OP_ATOMIC_ACK, item.psn, acknowledged, payload=found.to_bytes(8, "little"))
        elif kind == "read":
            payload = bytes(min(values) for values in item.payload)
            raw = _frame(model, epoch, OP_READ_RESPONSE, item.psn, acknowledged, payload=payload)
        elif kind == "ack":
            raw = _frame(model, epoch, OP_ACK, acknowledged, acknowledged)
        elif kind == "sequence":
            raw = _frame(model, epoch, OP_NAK, item.psn, acknowledged, NAK_SEQUENCE)
        else:
            raw = _frame(model, epoch, OP_NAK, item.psn, acknowledged, min(item.nak.codes))
        entries.append({"t": time, "kind": "tx_frame", "port": epoch.port, "bytes": raw.hex()})
        if kind == "fatal":
            break
    return entries


def _atomic_words(model):
    """Run the accesses to each atomic word in the order of their arrival, and note every word an atomic finds."""
    words = {}
    for address in model.atomic_words:
        events = word_events(model, address, MUST, NEVER)
        done = [event for event in events if event.kind != "atomic" or not event.optional]
        before, final = time_order(initial_word(model, address), done)
        reads = {}
        for event, value in before:
            if event.kind == "atomic":
                event.record.observed = value
            elif event.kind == "read":
                reads[event.read.line] = value
        words[address] = (reads, final, before)
    return words


def _atomic_lanes(words, read, value):
    for address, (reads, _, _) in words.items():
        if read.line not in reads:
            continue
        for lane in range(4):
            offset = read.address + lane - address
            if 0 <= offset < 8:
                byte = (reads[read.line] >> 8 * offset) & 0xFF
                value = (value & ~(0xFF << 8 * lane)) | (byte << 8 * lane)
    return value


def _first_cycles(lines):
    """Records of a testbench that finds each first ready cycle at its line and starts the access there."""
    entries = []
    for first in lines:
        if first.kind != "first":
            continue
        access = access_line(lines, first)
        start = next((line.time for line in lines if line.number == access), first.time)
        if first.name == "tx":
            for port in range(4):
                entries.append({"t": first.time, "kind": "first_cycle", "domain": "tx", "unit": port, "line": access,
                                "start": start, "offset": 0, "waiting": 1})
            continue
        entries.append({"t": first.time, "kind": "first_cycle", "domain": first.name, "unit": first.value,
                        "line": access, "start": start, "offset": 0, "waiting": 1})
    return entries


def ideal_log(lines, choices=None, delay=1000, command_delay=2000):
    """Observation records of an adapter that answers each request delay ns after it arrives.

    choices selects the outcome of timing-dependent failures, as for Adapter.
    """
    command_done = {command.sequence: command.time + command_delay for command in command_list(lines)}
    model = Adapter(lines, choices if choices is not None else {}, command_done)
    atomic_words = _atomic_words(model)
    entries = []
    for epoch in model.epochs:
        entries += _epoch_frames(model, epoch, delay)

    for item in model.completions:
        if item.effective != MUST:
            continue
        if item.owner is None:
            time = command_done[item.sequence]
        else:
            time = item.time + delay
        # HIRQ_n falls as the entry is posted
        entries.append({"t": time - 1, "kind": "irq"})
        entries.append({"t": time, "kind": "completion", "words": item.words})
    for item in model.events:
        if item.effective == MUST:
            words = [(item.words[0] & ~0xFF00) | (min(item.codes) << 8), item.words[1]]
            entries.append({"t": item.time + delay, "kind": "event", "words": words})
    for read in model.host_reads:
        if not read.checked:
            continue
        if read.byte_sets is not None:
            value = sum(min(values) << 8 * lane for lane, values in enumerate(read.byte_sets))
            value = _atomic_lanes(atomic_words, read, value)
        else:
            value = read.value
        entries.append({"t": read.time + 100, "kind": "host_read", "addr": read.address, "data": value})
    entries += _first_cycles(lines)
    entries.sort(key=lambda entry: entry["t"])

    # Dump every word the SDRAM models hold
    final = model.memory.final_map()
    for address, (_, value, _) in atomic_words.items():
        for lane in range(8):
            final[address + lane] = {(value >> 8 * lane) & 0xFF}
    for word in sorted({address & ~3 for address in final}):
        data = bytes(min(final.get(word + lane, {0})) for lane in range(4))
        entries.append({"kind": "sdram", "addr": word, "data": data.hex()})
    entries.append({"t": model.end_time, "kind": "end"})
    return entries


def to_text(entries):
    return "".join(json.dumps(entry) + "\n" for entry in entries)
