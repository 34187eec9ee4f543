# Judge a testbench's observations against the model

import dataclasses
import json

from .adapter import Adapter, command_list
from .atomics import Undecided, fetch_add_repeats, initial_word, serial_order, word_events
from .memory import MUST, NEVER
from .qp import linear
from . import registers as reg
from .wire import (NAK_SEQUENCE, OP_ATOMIC_ACK, OP_NAK, OP_READ_RESPONSE, OPCODE_NAMES, parse_response,
                   word_value)

KINDS = ("tx_frame", "completion", "event", "host_read", "sdram", "late", "first_cycle", "irq", "end")
REPORT_LIMIT = 8


class Observation:
    def __init__(self, number, record):
        self.number = number
        self.kind = record["kind"]
        self.time = record.get("t", 0)
        self.port = record.get("port")
        self.address = record.get("addr")
        self.words = record.get("words")
        self.data = record.get("data")
        self.raw = record.get("bytes")
        self.line = record.get("line")
        self.read_start = record.get("start") if self.kind == "host_read" else None
        self.domain = record.get("domain")
        self.unit = record.get("unit")
        self.start = record.get("start")
        self.offset = record.get("offset")
        self.waiting = record.get("waiting")


def _number(value, name):
    if isinstance(value, bool):
        raise ValueError(f"{name} is not a number")
    if isinstance(value, int):
        return value
    if isinstance(value, str):
        return int(value, 0)
    raise ValueError(f"{name} is not a number")


def parse_observations(text):
    """Read the JSON-lines log. Returns the observations and the lines that failed to parse."""
    observations, errors = [], []
    for number, raw in enumerate(text.splitlines(), start=1):
        if not raw.strip():
            continue
        try:
            record = json.loads(raw)
            if not isinstance(record, dict) or record.get("kind") not in KINDS:
                raise ValueError(f"unknown kind {record.get('kind') if isinstance(record, dict) else record!r}")
            item = Observation(number, record)
            item.time = _number(record.get("t", 0), "t")
            if item.kind == "tx_frame":
                item.port = _number(record["port"], "port")
                item.raw = bytes.fromhex(record["bytes"])
            elif item.kind in ("completion", "event"):
                item.words = [_number(word, "word") for word in record["words"]]
                if len(item.words) != (4 if item.kind == "completion" else 2):
                    raise ValueError(f"{item.kind} has {len(item.words)} words")
            elif item.kind == "sdram":
                item.address = _number(record["addr"], "addr")
                item.data = bytes.fromhex(record["data"])
            elif item.kind == "host_read":
                item.address = _number(record["addr"], "addr")
                item.data = _number(record["data"], "data")
            elif item.kind == "first_cycle":
                if not isinstance(record["domain"], str):
                    raise ValueError("domain is not a name")
                item.unit = _number(record["unit"], "unit")
                item.line = _number(record["line"], "line")
                item.start = _number(record["start"], "start")
                item.offset = _number(record["offset"], "offset")
                item.waiting = _number(record["waiting"], "waiting")
            observations.append(item)
        except (ValueError, KeyError, TypeError) as error:
            errors.append(f"log line {number}: cannot parse ({error})")
    return observations, errors


def access_line(lines, first):
    """Number of the stimulus line that the testbench holds for a first ready cycle, or 0."""
    # The transmit reset request runs before its first ready cycle, so it is found by stimulus order
    if first.name == "tx":
        held = [line.number for line in lines if line.number > first.number and line.kind in ("read", "write")]
        return min(held, default=0)
    for line in lines:
        if (line.time, line.number) <= (first.time, first.number):
            continue
        if first.name == "port" and line.kind == "frame" and line.port == first.value:
            return line.number
        if first.name in ("core", "channel", "host") and line.kind in ("read", "write"):
            return line.number
    return 0


def place_first_cycles(lines, observations):
    """Move each first-cycle line, and the access held for it, to the times the testbench logged.

    Returns the moved lines, in time order, and every problem with the records: a missing one,
    an access other than the one held, or one that did not start in the first ready cycle. For the
    transmit domain the held access is the reset request, each port has its own record, and every
    port in the line's mask must have had a frame waiting.
    """
    records = [item for item in observations if item.kind == "first_cycle"]
    moved = {}
    problems = []
    used = set()
    for first in sorted((line for line in lines if line.kind == "first"), key=lambda line: (line.time, line.number)):
        where = f"first cycle after the {first.name} reset (line {first.number})"
        expected = access_line(lines, first)
        if first.name == "tx":
            found = [item for item in records if item.domain == "tx" and item.line == expected and id(item) not in used]
        else:
            found = [item for item in records if item.domain == first.name and item.unit == first.value
                     and id(item) not in used][:1]
        if not found:
            problems.append(f"{where} was not logged")
            continue
        used.update(id(item) for item in found)
        moved[first.number] = min(item.time for item in found)
        if first.name == "tx":
            units = sorted(item.unit for item in found)
            if units != [0, 1, 2, 3]:
                problems.append(f"{where}: records for ports {units}, expected one for each of ports 0 to 3")
            for port in range(4):
                if first.value >> port & 1 and not any(item.unit == port and item.waiting for item in found):
                    problems.append(f"{where}: port {port} had no frame waiting, so its first cycle was not tested")
            for item in found:
                if item.waiting and item.offset != 0:
                    problems.append(f"{where}: port {item.unit} took its waiting frame {item.offset} cycles "
                                    f"after the first ready cycle at {item.time} ns")
            moved[expected] = found[0].start
            continue
        item = found[0]
        if item.line != expected:
            problems.append(f"{where}: the testbench held line {item.line}, expected line {expected}")
        elif item.offset != 0:
            problems.append(f"{where}: the access of line {item.line} started {item.offset} cycles after "
                            f"the first ready cycle at {item.time} ns")
        moved[item.line] = item.start
    placed = [dataclasses.replace(line, time=moved[line.number]) if line.number in moved else line for line in lines]
    placed.sort(key=lambda line: (line.time, line.number))
    return placed, problems


def _find(items, start, predicate):
    for index in range(start, len(items)):
        if predicate(items[index]):
            return index
    return None


def _required(item):
    status = item.effective if hasattr(item, "effective") else item.status
    return status == MUST and getattr(item, "nak", None) is None


class Checker:
    def __init__(self, lines, observations, parse_errors=()):
        self.observations = sorted(observations, key=lambda item: (item.time, item.number))
        self.lines, problems = place_first_cycles(lines, self.observations)
        self.mismatches = list(parse_errors) + problems
        self.model = self._resolve()

    def report(self, text):
        self.mismatches.append(text)

    # Outcomes left open by timing are settled by what was observed

    def _resolve(self):
        command_done = {}
        seen = [item for item in self.observations
                if item.kind == "completion" and item.words[0] & 0xFF == reg.COMPLETION_COMMAND]
        position = 0
        for command in command_list(self.lines):
            found = _find(seen, position, lambda item: (item.words[0] >> 16) & 0xFF == command.tag)
            if found is not None:
                command_done[command.sequence] = seen[found].time
                position = found + 1

        # Bound read credits by the responses seen, and pick outcomes by fatal NAKs
        layout = Adapter(self.lines, None, command_done, evaluate=False)
        frames = self._frames(layout, quiet=True)
        read_answers = {}
        for key, items in frames.items():
            for time, frame, _ in items:
                if frame.opcode in (OP_READ_RESPONSE, OP_ATOMIC_ACK):
                    read_answers.setdefault(key, {}).setdefault(frame.psn, []).append(time)
        open_model = Adapter(self.lines, None, command_done, read_answers, evaluate=False)
        choices = {}
        for epoch in open_model.epochs:
            if not epoch.forks:
                continue
            choices[epoch.key] = "none"
            naks = [frame for time, frame, _ in frames.get(epoch.key, [])
                    if frame.opcode == OP_NAK and frame.syndrome != NAK_SEQUENCE]
            if not naks:
                continue
            nak = naks[0]
            for fork in epoch.forks:
                if fork.record.psn == nak.psn and nak.syndrome in fork.codes:
                    choices[epoch.key] = (fork.number, nak.syndrome)
                    break
        return Adapter(self.lines, choices, command_done, read_answers)

    def _frames(self, model, quiet=False):
        """Parse every transmitted frame and give it to the epoch whose QP it answers."""
        grouped = {}
        for item in self.observations:
            if item.kind != "tx_frame":
                continue
            where = f"port {item.port} frame at {item.time} ns (log line {item.number})"
            frame, errors = parse_response(item.raw, model.atomics)
            if errors:
                if not quiet:
                    for error in errors:
                        self.report(f"{where}: {error}")
                continue
            epoch = model.epoch_at(item.port, frame.qpn, frame.destination_ip, frame.destination_port, item.time)
            if epoch is None:
                if not quiet:
                    self.report(f"{where}: {OPCODE_NAMES[frame.opcode]} for remote QP 0x{frame.qpn:06x} that no QP of the port serves")
                continue
            if not quiet:
                expected = {
                    "destination MAC": (frame.destination_mac, epoch.remote_mac),
                    "source MAC": (frame.source_mac, model.port_mac(item.port)),
                    "source IPv4": (frame.source_ip, model.port_ip(item.port)),
                    "source UDP port": (frame.source_port, model.udp_port),
                }
                for name, (got, wanted) in expected.items():
                    if got != wanted:
                        self.report(f"{where}: {name} 0x{got:x}, expected 0x{wanted:x}")
            grouped.setdefault(epoch.key, []).append((item.time, frame, where))
        return grouped

    # Checks

    def run(self):
        frames = self._frames(self.model)
        self.deferred = []
        for epoch in self.model.epochs:
            self._check_epoch(epoch, frames.get(epoch.key, []))
        self._check_queue("completion", self.model.completions, self._completion_key)
        self._check_queue("event", self.model.events, self._event_key)
        self._check_notify_order(frames)
        self._check_sdram()
        self._check_host_reads()
        self._check_atomics()
        for item in self.observations:
            if item.kind == "late":
                self.report(f"stimulus line {item.line} ran late, at {item.time} ns")
        if not any(item.kind == "end" for item in self.observations):
            self.report("the log has no end record, so the run did not finish")
        return self.mismatches

    def _check_epoch(self, epoch, frames):
        name = epoch.label()
        records = epoch.records
        answered = set()
        covered_at = {}
        acknowledged = -1
        fatal_seen = None
        positions = {"read": 0, "fatal": 0, "sequence": 0}
        lists = {"read": epoch.reads, "fatal": epoch.fatal_naks, "sequence": epoch.sequence_naks}

        def match(kind, time, predicate, where, what):
            items = lists[kind]
            found = _find(items, positions[kind], lambda item: item.status != NEVER and predicate(item))
            # A response that a transmit reset may have lost is taken to be lost once its retry has arrived
            while found is not None and items[found].response_lost:
                retry = _find(items, found + 1, lambda item: item.status != NEVER and predicate(item))
                if retry is None or items[retry].time >= time:
                    break
                found = retry
            if found is None:
                self.report(f"{where}: unexpected {what} for {name}")
                return None
            for skipped in items[positions[kind]:found]:
                if _required(skipped):
                    self.report(f"{name}: missing {self._describe(kind, skipped)}, the next one was seen instead")
            positions[kind] = found + 1
            item = items[found]
            if time <= item.time:
                self.report(f"{where}: {what} at {time} ns, before its request ended at {item.time} ns")
            return item

        for time, frame, where in frames:
            if fatal_seen is not None:
                self.report(f"{where}: {OPCODE_NAMES[frame.opcode]} PSN 0x{frame.psn:06x} after the fatal NAK of {name}")
                continue
            if frame.opcode == OP_READ_RESPONSE:
                record = match("read", time, lambda item: item.kind == "read" and item.nak is None and item.psn == frame.psn,
                               where, f"READ_RESPONSE PSN 0x{frame.psn:06x}")
                if record is not None:
                    answered.add(id(record))
                    self._compare_payload(record, frame.payload, where)
            elif frame.opcode == OP_ATOMIC_ACK:
                record = match("read", time, lambda item: item.kind == "atomic" and item.nak is None and item.psn == frame.psn,
                               where, f"ATOMIC_ACK PSN 0x{frame.psn:06x}")
                if record is not None:
                    answered.add(id(record))
                    self._atomic_answer(record, word_value(frame.payload), time, where)
            elif frame.opcode == OP_NAK and frame.syndrome == NAK_SEQUENCE:
                match("sequence", time, lambda item: item.psn == frame.psn, where, f"sequence NAK PSN 0x{frame.psn:06x}")
            elif frame.opcode == OP_NAK:
                item = match("fatal", time, lambda item: item.psn == frame.psn and frame.syndrome in item.codes, where,
                             f"NAK 0x{frame.syndrome:02x} PSN 0x{frame.psn:06x}")
                if item is not None:
                    fatal_seen = time

            # Check the cumulative acknowledgment
            position = linear(frame.acknowledged_psn, epoch.first_psn)
            if position < acknowledged:
                self.report(f"{where}: acknowledged PSN 0x{frame.acknowledged_psn:06x} goes back from 0x{(epoch.first_psn + acknowledged) % (1 << 24):06x} ({name})")
                continue
            for index in range(acknowledged + 1, position + 1):
                problem = None
                if index >= len(records):
                    problem = "was never received"
                else:
                    record = records[index]
                    if record.status == NEVER or record.nak is not None:
                        problem = "did not complete"
                    elif record.end >= time:
                        problem = "had not arrived"
                    elif record.kind in ("read", "atomic") and id(record) not in answered and not record.response_lost:
                        problem = f"was {'a read' if record.kind == 'read' else 'an atomic'} not yet answered"
                if problem:
                    psn = (epoch.first_psn + index) % (1 << 24)
                    self.report(f"{where}: acknowledged PSN 0x{frame.acknowledged_psn:06x} covers PSN 0x{psn:06x}, which {problem} ({name})")
                    break
                covered_at[index] = time
            acknowledged = position

        # Report items never seen
        for kind, items in lists.items():
            for item in items[positions[kind]:]:
                if _required(item):
                    self.report(f"{name}: missing {self._describe(kind, item)}")

        if epoch.final_state != reg.QP_READY or epoch.degraded:
            return
        settle = self.model.settle
        if records and acknowledged < len(records) - 1:
            last = records[-1].psn
            self.report(f"{name}: acknowledgments never reach PSN 0x{last:06x}, the last completed request")
        for index, record in enumerate(records):
            if index in covered_at and covered_at[index] - record.end > settle and not record.response_lost:
                self.report(f"{name}: {record.label()} acknowledged {covered_at[index] - record.end} ns after it arrived, beyond settle_ns")
        for duplicate in epoch.duplicates:
            if duplicate.status != MUST:
                continue
            target = linear(duplicate.psn, epoch.first_psn)
            if not any(time > duplicate.time and linear(frame.acknowledged_psn, epoch.first_psn) >= target
                       for time, frame, _ in frames):
                self.report(f"{name}: duplicate write PSN 0x{duplicate.psn:06x} (line {duplicate.line}) was not acknowledged again")

    def _describe(self, kind, item):
        if kind == "read" and item.kind == "atomic":
            return f"ATOMIC_ACK for {item.label()}"
        if kind == "read":
            return f"READ_RESPONSE for {item.label()}"
        codes = "/".join(f"0x{code:02x}" for code in sorted(item.codes))
        return f"NAK {codes} PSN 0x{item.psn:06x} (line {item.line})"

    def _compare_payload(self, record, payload, where):
        if len(payload) != record.length:
            self.report(f"{where}: READ_RESPONSE PSN 0x{record.psn:06x} carries {len(payload)} bytes, expected {record.length}")
            return
        # Bytes of a word that atomics use are judged against the word's serial order
        shared = self._atomic_bytes(record)
        for offset, places in shared.items():
            self.deferred.append((places, payload[offset], f"{where}: READ_RESPONSE PSN 0x{record.psn:06x} byte {offset}"))
        wrong = [offset for offset, value in enumerate(payload) if offset not in shared and value not in record.payload[offset]]
        for offset in wrong[:REPORT_LIMIT]:
            allowed = ", ".join(f"0x{value:02x}" for value in sorted(record.payload[offset]))
            self.report(f"{where}: READ_RESPONSE PSN 0x{record.psn:06x} byte {offset} is 0x{payload[offset]:02x}, expected {allowed}")
        if len(wrong) > REPORT_LIMIT:
            self.report(f"{where}: {len(wrong) - REPORT_LIMIT} more wrong payload bytes")

    def _completion_key(self, words):
        kind = words[0] & 0xFF
        if kind == reg.COMPLETION_COMMAND:
            return ("command",)
        if kind == reg.COMPLETION_WRITE_NOTIFY:
            return ("qp", words[1])
        return None

    def _event_key(self, words):
        kind = words[0] & 0xFF
        if kind == reg.EVENT_QP_ERROR:
            return ("qp", words[1])
        if kind in (reg.EVENT_PORT_DOWN, reg.EVENT_PORT_UP):
            return ("port", words[1])
        if kind == reg.EVENT_CHANNEL_ERROR:
            return ("channel", words[1])
        return None

    def _check_queue(self, kind, expected, key_of):
        streams = {}
        for item in expected:
            streams.setdefault(item.key, []).append(item)
        positions = {key: 0 for key in streams}
        for item in self.observations:
            if item.kind != kind:
                continue
            words = " ".join(f"{word:08x}" for word in item.words)
            where = f"{kind} [{words}] at {item.time} ns (log line {item.number})"
            key = key_of(item.words)
            candidates = streams.get(key, [])
            found = _find(candidates, positions.get(key, 0), lambda entry: entry.effective != NEVER and entry.matches(item.words))
            if found is None:
                self.report(f"{where}: not expected")
                continue
            for skipped in candidates[positions[key]:found]:
                if skipped.effective == MUST:
                    self.report(f"missing {kind} {skipped.label}, the next one was seen instead")
            positions[key] = found + 1
            candidates[found].seen_at = item.time
            if item.time < candidates[found].time:
                self.report(f"{where}: seen before its cause at {candidates[found].time} ns")
        for key, candidates in streams.items():
            for entry in candidates[positions[key]:]:
                if entry.effective == MUST:
                    self.report(f"missing {kind} {entry.label} [{' '.join(f'{word:08x}' for word in entry.words)}]")

    def _irq_enable(self, start, stop):
        """IRQ_ENABLE if it held one value from start to stop, else None. HRST_n returns it to 0."""
        value, changed = 0, False
        for line in self.lines:
            if line.kind == "write" and line.address == reg.REGISTER_BASE + reg.IRQ_ENABLE and line.enables == 0xF:
                new = line.value & 0x7
            elif line.kind == "host_reset":
                new = 0
            else:
                continue
            if line.time <= start:
                value = new
            elif line.time <= stop:
                changed = True
        return None if changed else value

    def _check_notify_order(self, frames):
        """A WRITE_NOTIFY's completion is posted before any frame that acknowledges it.

        With IRQ_ENABLE at 1, HIRQ_n falls a few HCLK periods after an entry enters the empty
        completion queue, far sooner than a frame takes on the wire, so that fall bounds the post.
        """
        falls = [item.time for item in self.observations if item.kind == "irq"]
        pops = [item.time for item in self.observations if item.kind == "completion"]
        for epoch in self.model.epochs:
            for record in epoch.records:
                entry = record.completion
                if entry is None or getattr(entry, "seen_at", None) is None:
                    continue
                if self._irq_enable(record.end, entry.seen_at) != 1:
                    continue
                covering = next(((time, frame) for time, frame, _ in frames.get(epoch.key, []) if time > record.end
                                 and linear(frame.acknowledged_psn, epoch.first_psn) >= record.index), None)
                if covering is None:
                    continue
                previous = max((pop for pop in pops if pop < entry.seen_at), default=float("-inf"))
                fall = next((time for time in falls if previous < time <= entry.seen_at), None)
                if fall is None:
                    self.report(f"completion {entry.label} was queued behind another entry, so HIRQ_n cannot show "
                                f"when it was posted")
                elif fall >= covering[0]:
                    frame = covering[1]
                    what = OPCODE_NAMES[frame.opcode] + (f" 0x{frame.syndrome:02x}" if frame.opcode == OP_NAK else "")
                    self.report(f"completion {entry.label} made HIRQ_n fall at {fall} ns, after {what} "
                                f"PSN 0x{frame.psn:06x} with acknowledged PSN 0x{frame.acknowledged_psn:06x}, "
                                f"which covers it, had left port {epoch.port} at {covering[0]} ns")

    def _atomic_answer(self, record, value, time, where):
        original = record.replay_of
        if original is None:
            record.observed, record.observed_time = value, time
            return
        # A replay must carry the word that its original found
        if original.observed is None:
            original.observed, original.observed_time = value, time
        elif original.observed != value:
            self.report(f"{where}: ATOMIC_ACK PSN 0x{record.psn:06x} replays 0x{value:016x}, "
                        f"but the original ATOMIC_ACK carried 0x{original.observed:016x}")

    def _atomic_bytes(self, record):
        """Offsets of a read's payload that fall in atomic words, each with its (word, lane) places."""
        places = {}
        for access in record.reads:
            for word in self.model.atomic_words:
                for lane in range(8):
                    offset = word + lane - access.address
                    if 0 <= offset < record.length:
                        places.setdefault(offset, []).append((word, lane))
        return places

    def _in_atomic_word(self, address):
        return (address & ~7) in self.model.atomic_words

    def _check_atomics(self):
        """Each atomic word must follow one serial order of its atomics and host accesses."""
        observed = {}
        for item in self.observations:
            if item.kind == "sdram":
                for offset, value in enumerate(item.data):
                    observed[item.address + offset] = value
        held = {}
        for address in sorted(self.model.atomic_words):
            events = [event for event in word_events(self.model, address, MUST, NEVER)
                      if event.kind != "read" or None not in event.lanes.values()]
            initial = initial_word(self.model, address)
            final = int.from_bytes(bytes(observed.get(address + lane, 0) for lane in range(8)), "little")
            where = f"atomic word 0x{address:07x}"
            for first, second in fetch_add_repeats(events):
                self.report(f"{where}: {first.label} and {second.label} both returned 0x{first.value:016x}")
            try:
                order = serial_order(initial, events, final)
            except Undecided as error:
                self.report(f"{where}: the serial order check could not decide ({error}), so the word is not judged")
                continue
            if order is None:
                acks = ", ".join(f"{event.label} 0x{event.value:016x}" for event in events
                                 if event.kind == "atomic" and event.value is not None)
                self.report(f"{where}: no serial order of its {len(events)} accesses turns 0x{initial:016x} into the "
                            f"final 0x{final:016x} and gives the ATOMIC_ACK words and host reads seen ({acks})")
                held[address] = None
                continue
            held[address] = {value for _, value in order} | {final}
        for places, value, text in self.deferred:
            allowed = set()
            for word, lane in places:
                values = held.get(word)
                if values is None:
                    allowed = None
                    break
                allowed |= {(word_ >> 8 * lane) & 0xFF for word_ in values}
            if allowed is not None and value not in allowed:
                self.report(f"{text} is 0x{value:02x}, a value the atomic word never held")

    def _check_sdram(self):
        observed = {}
        for item in self.observations:
            if item.kind == "sdram":
                for offset, value in enumerate(item.data):
                    observed[item.address + offset] = value
        final = self.model.memory.final_map()
        wrong = []
        for address in sorted(set(observed) | set(final)):
            if self._in_atomic_word(address):
                continue
            value = observed.get(address, 0)
            allowed = final.get(address, {0})
            if value not in allowed:
                wrong.append((address, value, allowed))
        for address, value, allowed in wrong[:REPORT_LIMIT]:
            text = ", ".join(f"0x{option:02x}" for option in sorted(allowed))
            self.report(f"SDRAM byte 0x{address:07x} holds 0x{value:02x}, expected {text}")
        if len(wrong) > REPORT_LIMIT:
            self.report(f"SDRAM: {len(wrong) - REPORT_LIMIT} more wrong bytes")

    def _check_host_reads(self):
        seen = [item for item in self.observations if item.kind == "host_read"]
        position = 0
        for read in self.model.host_reads:
            found = _find(seen, position, lambda item: item.address == read.address)
            if found is None:
                if read.checked:
                    self.report(f"host read of 0x{read.address:07x} (line {read.line}) was not logged")
                continue
            position = found + 1
            if not read.checked:
                continue
            value = seen[found].data
            read.observed, read.observed_time = value, seen[found].time
            if seen[found].read_start is not None:
                read.observed_start = _number(seen[found].read_start, "start")
            if read.byte_sets is not None:
                lanes = [(value >> 8 * lane) & 0xFF for lane in range(4)]
                if any(lanes[lane] not in read.byte_sets[lane] for lane in range(4)
                       if not self._in_atomic_word(read.address + lane)):
                    self.report(f"host read of 0x{read.address:07x} (line {read.line}) returned 0x{value:08x}, not an allowed value")
            elif value != read.value:
                self.report(f"host read of 0x{read.address:07x} (line {read.line}) returned 0x{value:08x}, expected 0x{read.value:08x}")


def check(lines, observed):
    """Judge observations, given as log text or parsed items, and list every mismatch."""
    errors = []
    if isinstance(observed, str):
        observed, errors = parse_observations(observed)
    return Checker(lines, observed, errors).run()


class Scoreboard:
    """Prediction and judgment of one stimulus."""

    def __init__(self, lines):
        self.lines = list(lines)
        self.model = Adapter(self.lines)

    def final_sdram(self):
        """Allowed final values of every written byte, by address."""
        return self.model.memory.final_map()

    def check(self, observed):
        return check(self.lines, observed)
