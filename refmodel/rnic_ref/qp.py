# Queue pair state and what each request is expected to produce

from .memory import MAY, MUST, NEVER, Owner
from .registers import QP_RESET, qp_index
from .wire import PSN_MODULUS

HALF_WINDOW = PSN_MODULUS // 2


def psn_add(psn, count):
    return (psn + count) % PSN_MODULUS


def classify(psn, expected):
    distance = (psn - expected) % PSN_MODULUS
    if distance == 0:
        return "new"
    if distance < HALF_WINDOW:
        return "ahead"
    return "duplicate"


def linear(psn, first):
    """Position of psn counted from the first expected PSN of an epoch."""
    distance = (psn - first) % PSN_MODULUS
    return distance - PSN_MODULUS if distance >= HALF_WINDOW else distance


class Context:
    def __init__(self, port, qp):
        self.port = port
        self.qp = qp
        self.state = QP_RESET
        self.credit = 0
        self.pd = 0
        self.expected = 0
        self.remote_qpn = 0
        self.remote_ip = 0
        self.remote_mac = 0
        self.remote_port = 0
        self.epoch = None
        # End times of the frames addressed to it
        self.arrivals = []

    @property
    def index(self):
        return qp_index(self.port, self.qp)


class Item(Owner):
    """Something the adapter must or may produce, no earlier than time."""

    def __init__(self, time, status=MUST):
        super().__init__(status)
        self.time = time
        # Set where a transmit reset may have discarded the frame that carried it
        self.response_lost = False

    def weaken(self):
        if self.status == MUST:
            self.status = MAY


class Record(Item):
    """A request that reached execution: a new request or a repeated read."""

    def __init__(self, epoch, psn, kind, line, length, duplicate):
        super().__init__(line.end)
        self.epoch = epoch
        self.psn = psn
        self.kind = kind
        self.start = line.time
        self.end = line.end
        self.line = line.number
        self.length = length
        self.duplicate = duplicate
        self.index = None
        self.order = None
        self.writes = []
        self.reads = []
        self.payload = None
        self.nak = None
        self.completion = None
        # Atomics: opcode, operands, word address, the original of a replay, and the word an ATOMIC_ACK carried
        self.opcode = None
        self.operands = b""
        self.address = None
        self.replay_of = None
        self.observed = None

    def label(self):
        return f"{self.kind} PSN 0x{self.psn:06x} (line {self.line})"


class Nak(Item):
    def __init__(self, psn, codes, time, status, sequence=False, line=0):
        super().__init__(time, status)
        self.psn = psn
        self.codes = set(codes)
        self.sequence = sequence
        self.line = line


class Duplicate(Item):
    """A repeated write, which must be acknowledged again."""

    def __init__(self, psn, time, status, line):
        super().__init__(time, status)
        self.psn = psn
        self.line = line


class Expected(Item):
    """A completion or event entry. codes lists the values allowed in word0 bits 15:8."""

    def __init__(self, key, words, time, status=MUST, owner=None, codes=None, label=""):
        super().__init__(time, status)
        self.key = key
        self.words = list(words)
        self.owner = owner
        self.codes = set(codes) if codes else {(words[0] >> 8) & 0xFF}
        self.label = label

    @property
    def effective(self):
        if self.owner is None:
            return self.status
        if self.owner.status == NEVER or self.status == NEVER:
            return NEVER
        return MAY if MAY in (self.status, self.owner.status) else MUST

    def matches(self, words):
        if len(words) != len(self.words):
            return False
        if words[0] & ~0xFF00 != self.words[0] & ~0xFF00:
            return False
        return ((words[0] >> 8) & 0xFF) in self.codes and list(words[1:]) == self.words[1:]


class Epoch:
    """A queue pair from one QP_WRITE to the next."""

    def __init__(self, context, number, start, settings):
        self.port = context.port
        self.qp = context.qp
        self.number = number
        self.start = start
        self.stop = float("inf")
        self.first_psn = context.expected
        self.state = context.state
        self.remote_qpn = context.remote_qpn
        self.remote_ip = context.remote_ip
        self.remote_mac = context.remote_mac
        self.remote_port = context.remote_port
        self.settings = settings
        self.records = []
        self.reads = []
        self.fatal_naks = []
        self.sequence_naks = []
        self.duplicates = []
        self.forks = []
        # Repeated atomics that must be dropped, as (PSN, line)
        self.dropped_atomics = []
        self.degraded = False
        self.failed = False
        self.zombie_until = None
        self.nak_pending = False
        self.orders = 0
        self.final_state = None

    @property
    def key(self):
        return (self.port, self.qp, self.number)

    @property
    def stream(self):
        return ("qp", self.port, self.qp, self.number)

    def next_order(self):
        self.orders += 1
        return self.orders

    def status(self):
        return MAY if self.degraded else MUST

    def items(self):
        yield from self.records
        yield from self.fatal_naks
        yield from self.sequence_naks
        yield from self.duplicates

    def weaken_after(self, time):
        for item in self.items():
            if item.time >= time:
                item.weaken()

    def label(self):
        return f"port {self.port} QP {self.qp} epoch {self.number}"


class Fork:
    """A request whose checks may pass or fail, depending on timing."""

    def __init__(self, number, record, codes, channel):
        self.number = number
        self.record = record
        self.codes = set(codes)
        self.channel = channel
