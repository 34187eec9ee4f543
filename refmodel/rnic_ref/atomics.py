# Serial orders of the accesses to one atomic word

from .wire import OP_FETCH_ADD, atomic_result

STEP_LIMIT = 200000


class Undecided(Exception):
    """The search for an order ran past its step limit."""


class WordEvent:
    """One access to the word, somewhere inside [start, end] in ns.

    An atomic may carry the word its ATOMIC_ACK returned (value). A host write
    or read carries a map of byte lane to value. An optional event may be left
    out, and events of one stream keep their order.
    """

    def __init__(self, kind, start, end, label, stream=None, order=0, optional=False,
                 opcode=None, operands=b"", value=None, lanes=None):
        self.kind = kind
        self.start = start
        self.end = end
        self.label = label
        self.stream = stream
        self.order = order
        self.optional = optional
        self.opcode = opcode
        self.operands = operands
        self.value = value
        self.lanes = lanes or {}


def _with_lanes(value, lanes):
    for lane, byte in lanes.items():
        value = (value & ~(0xFF << 8 * lane)) | (byte << 8 * lane)
    return value


def _shows(value, lanes):
    return all((value >> 8 * lane) & 0xFF == byte for lane, byte in lanes.items())


def serial_order(initial, events, final, limit=STEP_LIMIT):
    """One order of events, each at a time inside its window, that turns initial into final.

    Returns a list of (event, word before it), or None when no order exists.
    Raises Undecided when the search gives up, which the caller must report.
    """
    count = len(events)
    everything = (1 << count) - 1
    failed = set()
    steps = [0]

    def mandatory_left(remaining):
        return any(remaining >> index & 1 and not events[index].optional for index in range(count))

    def visit(remaining, value, time):
        if not mandatory_left(remaining) and (final is None or value == final):
            return []
        key = (remaining, value, time)
        if key in failed:
            return None
        steps[0] += 1
        if steps[0] > limit:
            raise Undecided(f"no decision after {limit} steps")

        # Give up early when a required access can no longer fit
        for index in range(count):
            if remaining >> index & 1 and not events[index].optional and events[index].end < time:
                failed.add(key)
                return None

        # Try the accesses whose windows close first
        for index in sorted((index for index in range(count) if remaining >> index & 1), key=lambda index: events[index].end):
            event = events[index]
            at = max(time, event.start)
            if at > event.end:
                continue
            skipped = 0
            blocked = False
            for other in range(count):
                if remaining >> other & 1 and other != index and event.stream is not None \
                        and events[other].stream == event.stream and events[other].order < event.order:
                    if not events[other].optional:
                        blocked = True
                        break
                    skipped |= 1 << other
            if blocked:
                continue
            if event.kind == "atomic":
                if event.value is not None and event.value != value:
                    continue
                after = atomic_result(event.opcode, event.operands, value)
            elif event.kind == "write":
                after = _with_lanes(value, event.lanes)
            else:
                if not _shows(value, event.lanes):
                    continue
                after = value
            rest = visit(remaining & ~(1 << index) & ~skipped, after, at)
            if rest is not None:
                return [(event, value)] + rest
        failed.add(key)
        return None

    return visit(everything, initial, float("-inf"))


def fetch_add_repeats(events):
    """Pairs of FETCH_ADDs with nonzero addends whose ATOMIC_ACKs carried the same word."""
    seen = {}
    repeats = []
    for event in events:
        if event.kind != "atomic" or event.opcode != OP_FETCH_ADD or event.value is None:
            continue
        if int.from_bytes(event.operands[:8], "little") == 0:
            continue
        if event.value in seen:
            repeats.append((seen[event.value], event))
        else:
            seen[event.value] = event
    return repeats


def time_order(initial, events):
    """The word before each event, and the final word, when every event runs at its start, in stream order."""
    value = initial
    before = []
    for event in sorted(events, key=lambda event: (event.start, event.order)):
        before.append((event, value))
        if event.kind == "atomic":
            value = atomic_result(event.opcode, event.operands, value)
        elif event.kind == "write":
            value = _with_lanes(value, event.lanes)
    return before, value


def _overlap(address, start, length):
    return address < start + length and start < address + 8


def initial_word(model, address):
    """The word as the preloads leave it."""
    value = 0
    for access in sorted((access for access in model.memory.accesses if access.stream == ("load",)),
                         key=lambda access: access.order):
        if _overlap(address, access.address, access.length):
            lanes = {offset - address: access.byte(offset) for offset in range(address, address + 8)
                     if access.address <= offset < access.address + access.length}
            value = _with_lanes(value, lanes)
    return value


def word_events(model, address, must, never):
    """Accesses to one atomic word: its atomics, and the host writes and reads that reach it.

    An atomic is required when it must complete or its ATOMIC_ACK was seen, and it must
    have run by the time of that ATOMIC_ACK. A host read takes part once its value has
    been set in observed and observed_time.
    """
    events = []
    for record in model.atomic_words.get(address, []):
        if record.status == never:
            continue
        seen = record.observed is not None
        optional = not seen and not (record.status == must and record.nak is None)
        end = record.observed_time if seen else record.end + model.settle
        events.append(WordEvent("atomic", record.end, end, record.label(), stream=record.epoch.stream,
                                order=record.order, optional=optional, opcode=record.opcode,
                                operands=record.operands, value=record.observed))
        events[-1].record = record
    for access in model.memory.accesses:
        if access.stream != ("host",) or access.data is None or access.status == never:
            continue
        if _overlap(address, access.address, access.length):
            lanes = {offset - address: access.byte(offset) for offset in range(address, address + 8)
                     if access.address <= offset < access.address + access.length}
            events.append(WordEvent("write", access.start, access.end, f"host write (line {access.order})",
                                    stream=("host",), order=access.order, optional=access.status != must, lanes=lanes))
    for read in model.host_reads:
        if read.reader is None or not read.checked or not _overlap(address, read.address, 4):
            continue
        event = WordEvent("read", getattr(read, "observed_start", read.time), getattr(read, "observed_time", read.time),
                          f"host read (line {read.line})", stream=("host",), order=read.line)
        event.read = read
        event.lanes = {}
        value = getattr(read, "observed", None)
        for lane in range(4):
            offset = read.address + lane
            if address <= offset < address + 8:
                event.lanes[offset - address] = None if value is None else (value >> 8 * lane) & 0xFF
        events.append(event)
    return events
