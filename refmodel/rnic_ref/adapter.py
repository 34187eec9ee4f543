# Transaction-level model of the responder

import itertools

from .memory import MAY, MUST, NEVER, SDRAM_BYTES, Access, Memory, Owner
from .qp import Context, Duplicate, Epoch, Expected, Fork, Nak, Record, classify, psn_add
from .regions import (PAGE_BYTES, RIGHT_ATOMIC, RIGHT_READ, RIGHT_WRITE, Descriptor, check_request,
                      descriptor_address, page_entry_address, split_key, translate)
from . import registers as reg
from .wire import (ATOMIC_BYTES, ATOMIC_OPCODES, ATOMIC_PAYLOAD, FLAG_ACK_REQ, FLAG_READ_EXT, NAK_INVALID,
                   NAK_OPERATIONAL, NAK_SEQUENCE, OP_READ_REQUEST, OP_WRITE, OP_WRITE_NOTIFY, DEFAULT_UDP_PORT,
                   decode)

PARAMETERS = {
    "settle_ns": 50000,
    "core_reset_ns": 10000,
    "channel_reset_ns": 20000,
    "port_recover_ns": 100000,
    "host_reset_window_ns": 2000,
    "tx_reset_ns": 2000,
    "atomics": 0,
}

LONGEST_FRAME = 1128
CORE_REGISTER_DEFAULTS = {reg.UDP_PORT: DEFAULT_UDP_PORT}

PORTS = 4
COMBINATION_LIMIT = 256

REGISTER_MASKS = {
    reg.IRQ_ENABLE: 0x7,
    reg.REGION_TABLE_BASE: 0xFFFFFC0,
    reg.UDP_PORT: 0xFFFF,
}
for _port in range(PORTS):
    REGISTER_MASKS[reg.port_register(_port, reg.MAC_LOW)] = 0xFFFFFFFF
    REGISTER_MASKS[reg.port_register(_port, reg.MAC_HIGH)] = 0xFFFF
    REGISTER_MASKS[reg.port_register(_port, reg.IPV4)] = 0xFFFFFFFF
for _word, _mask in enumerate((0xFF73, 0xFFFFFF, 0xFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFF, 0x7)):
    REGISTER_MASKS[reg.QPC_STAGE + 4 * _word] = _mask
HOST_REGISTERS = (reg.ID, reg.CONTROL, reg.STATUS, reg.IRQ_ENABLE, reg.HOST_ERROR, reg.MDIO)
IGNORED_WRITES = (reg.HOST_ERROR, reg.MDIO, reg.SNAPSHOT, reg.STATUS, reg.ID, reg.COMMAND_FREE,
                  reg.COMPLETION_COUNT, reg.EVENT_COUNT)


class ModelError(Exception):
    """The stimulus needs behaviour that the model does not define."""


class Command:
    def __init__(self, sequence, line, words):
        self.sequence = sequence
        self.line = line.number
        self.time = line.time
        self.words = list(words)
        self.opcode = words[0] & 0xFF
        self.tag = words[0] >> 24
        self.completion = None


def command_list(lines):
    """Host commands of a stimulus, in push order."""
    staged, commands = {}, []
    for line in sorted(lines, key=lambda line: (line.time, line.number)):
        if line.kind != "write" or line.address < reg.REGISTER_BASE or line.enables != 0xF:
            continue
        offset = line.address - reg.REGISTER_BASE
        if reg.COMMAND <= offset < reg.COMMAND + 12:
            staged[offset] = line.value
        elif offset == reg.COMMAND + 12:
            words = [staged.get(reg.COMMAND + 4 * word, 0) for word in range(3)] + [line.value]
            commands.append(Command(len(commands), line, words))
    return commands


class Invalidation:
    def __init__(self, issue, done, region=None, first=0, count=0, sequence=None):
        self.issue = issue
        self.done = done
        self.region = region
        self.first = first
        self.count = count
        self.sequence = sequence

    def covers(self, region, page):
        if self.region is None:
            return True
        if region != self.region:
            return False
        return self.count == 0 or self.first <= page < self.first + self.count


class HostRead:
    def __init__(self, line, address):
        self.line = line.number
        self.time = line.time
        self.address = address
        self.value = None
        self.reader = None
        self.byte_sets = None
        self.checked = True


class Part:
    def __init__(self, psn, kind, opcode, key, address, length, payload=b"", immediate=0, ack_request=False, error=None):
        self.psn = psn
        self.kind = kind
        self.opcode = opcode
        self.key = key
        self.address = address
        self.length = length
        self.payload = payload
        self.immediate = immediate
        self.ack_request = ack_request
        self.error = error


class Adapter:
    """Runs a stimulus through the responder's rules and keeps every expectation.

    choices is None to leave timing-dependent failures open, or maps an epoch
    key to "none" or to (fork number, NAK code) to take one outcome.
    command_done maps a command's sequence number to the time its completion
    was seen. Without it an invalidation is taken to complete settle_ns after
    its issue. read_answers maps an epoch key to {PSN: [times]} of the
    READ_RESPONSE frames seen, which bound how long each read held its credit.
    With evaluate false, read payloads and host reads are not worked out.
    """

    def __init__(self, lines, choices=None, command_done=None, read_answers=None, evaluate=True):
        # The atomics parameter selects the image: 0 golden, 1 field
        self.lines = sorted(lines, key=lambda line: (line.time, line.number))
        self.parameters = dict(PARAMETERS)
        for line in self.lines:
            if line.kind == "param":
                if line.name not in PARAMETERS:
                    raise ModelError(f"line {line.number}: unknown parameter {line.name}")
                self.parameters[line.name] = line.value
        self.settle = self.parameters["settle_ns"]
        self.atomics = bool(self.parameters["atomics"])
        self.choices = choices
        self.command_done = command_done
        self.read_answers = read_answers or {}
        self.evaluate = evaluate

        self.registers = {reg.UDP_PORT: DEFAULT_UDP_PORT}
        self.memory = Memory()
        self.contexts = {}
        self.epochs = []
        self.completions = []
        self.events = []
        self.host_reads = []
        self.table_bytes = set()
        self.end_time = None
        self.dropped = []
        self.unknown_registers = set()
        # Atomic records by the SDRAM address of their word
        self.atomic_words = {}

        self._survey()
        for line in self.lines:
            getattr(self, "_" + line.kind)(line)
        self._finish()

    # Survey of host commands, resets and link changes

    def _survey(self):
        self.commands = command_list(self.lines)
        self.fences = [(command.time, command.line) for command in self.commands]
        self.core_resets = []
        self.channel_resets = []
        self.host_resets = []
        self.tx_resets = []
        self.closed = {port: [] for port in range(PORTS)}
        # First ready cycles that the testbench found, as (time, domain, unit)
        self.first_cycles = [(line.time, line.name, line.value) for line in self.lines if line.kind == "first"]
        down_since = {}
        for line in self.lines:
            if line.kind == "write" and line.address >= reg.REGISTER_BASE:
                offset = line.address - reg.REGISTER_BASE
                value = line.value
                if offset == reg.CONTROL and line.enables == 0xF:
                    if value & reg.CONTROL_CORE_RESET:
                        self.core_resets.append(line.time)
                    if value & reg.CONTROL_TX_RESET:
                        self.tx_resets.append(line.time)
                    for port in range(PORTS):
                        if value >> (reg.CONTROL_PORT_RESET_SHIFT + port) & 1:
                            self.closed[port].append((line.time, self._reopened(port, line.time, line.time)))
                    for channel in range(3):
                        if value >> (reg.CONTROL_CHANNEL_RESET_SHIFT + channel) & 1:
                            self.channel_resets.append((line.time, channel))
            elif line.kind == "link":
                if not line.up and line.port not in down_since:
                    down_since[line.port] = line.time
                elif line.up and line.port in down_since:
                    start = down_since.pop(line.port)
                    self.closed[line.port].append((start, self._reopened(line.port, start, line.time)))
            elif line.kind == "host_reset":
                self.host_resets.append((line.time, line.value))
        for port, start in down_since.items():
            self.closed[port].append((start, float("inf")))

        self.invalidations = []
        for command in self.commands:
            if command.opcode != reg.COMMAND_INVALIDATE:
                continue
            if self.command_done is None:
                done = command.time + self.settle
            else:
                done = self.command_done.get(command.sequence, float("inf"))
            words = command.words
            if (words[1] & 0xFFFF) + (words[2] & 0x1FFFF) > 65536:
                continue
            self.invalidations.append(Invalidation(
                command.time, done, (words[0] >> 8) & 0xFFF, words[1] & 0xFFFF, words[2] & 0x1FFFF, command.sequence))
        for time in self.core_resets:
            self.invalidations.append(Invalidation(time, time))
        self.command_count = 0

    def _first_ready(self, domain, unit, after):
        """Time of the first ready cycle that the testbench found after a reset, or None."""
        # A record at the reset's own time belongs to it, as in a log that places it there
        found = [time for time, name, number in self.first_cycles if name == domain and number == unit and time >= after]
        return min(found, default=None)

    def _reopened(self, port, start, restored):
        # A port found open by the testbench takes frames that start after its first ready cycle
        ready = self._first_ready("port", port, max(start, restored))
        if ready is not None:
            return ready - 1
        return max(restored, start + self.parameters["port_recover_ns"])

    def _next_fence(self, line):
        for time, number in self.fences:
            if (time, number) > (line.time, line.number):
                return time
        return float("inf")

    def _in_channel_window(self, time):
        for reset, channel in self.channel_resets:
            ready = self._first_ready("channel", channel, reset)
            if ready is None:
                if reset - self.settle <= time <= reset + self.parameters["channel_reset_ns"]:
                    return True
            elif reset - self.settle <= time < ready:
                return True
        return False

    def _in_host_reset(self, time, before):
        return any(reset - before <= time <= reset + length for reset, length in self.host_resets)

    def _is_closed(self, port, start, end):
        return any(start <= stop and end >= begin for begin, stop in self.closed[port])

    # Registers

    def port_mac(self, port):
        high = self.registers.get(reg.port_register(port, reg.MAC_HIGH), 0)
        return (high << 32) | self.registers.get(reg.port_register(port, reg.MAC_LOW), 0)

    def port_ip(self, port):
        return self.registers.get(reg.port_register(port, reg.IPV4), 0)

    @property
    def udp_port(self):
        return self.registers[reg.UDP_PORT]

    def register_value(self, offset):
        if offset == reg.ID:
            return reg.id_value(self.atomics)
        if offset in REGISTER_MASKS and offset not in self.unknown_registers:
            return self.registers.get(offset, 0) & REGISTER_MASKS[offset]
        return None

    def context(self, port, qp):
        key = (port, qp)
        if key not in self.contexts:
            self.contexts[key] = Context(port, qp)
        return self.contexts[key]

    # Stimulus lines

    def _param(self, line):
        pass

    def _load(self, line):
        self.memory.write(Access(("load",), line.number, -1, -1, line.address, data=line.data))

    def _end(self, line):
        self.end_time = line.time

    def _host_reset(self, line):
        # Return the host-domain registers to reset
        for offset in HOST_REGISTERS:
            self.registers.pop(offset, None)

    def _in_core_reset(self, time):
        for reset in self.core_resets:
            ready = self._first_ready("core", 0, reset)
            if ready is None:
                if reset <= time <= reset + self.parameters["core_reset_ns"]:
                    return True
            elif reset <= time < ready:
                return True
        return False

    def _first(self, line):
        pass

    def _read(self, line):
        read = HostRead(line, line.address)
        self.host_reads.append(read)
        offset = line.address - reg.REGISTER_BASE
        if self._in_host_reset(line.time, self.parameters["host_reset_window_ns"]):
            read.checked = False
        elif line.address < SDRAM_BYTES:
            if self._in_channel_window(line.time) or self._in_core_reset(line.time):
                read.checked = False
            read.reader = Access(("host",), line.number, line.time, line.time + self.settle, line.address, length=4)
        elif offset >= reg.SNAPSHOT + 4:
            read.value = 0
        elif offset not in HOST_REGISTERS and self._in_core_reset(line.time):
            read.checked = False
        else:
            read.value = self.register_value(offset)
            read.checked = read.value is not None

    def _write(self, line):
        if line.address < SDRAM_BYTES:
            self._sdram_write(line)
        else:
            self._register_write(line)

    def _sdram_write(self, line):
        if self._in_core_reset(line.time):
            raise ModelError(f"line {line.number}: SDRAM write while the core may still be in reset")
        end = max(line.time, min(line.time + self.settle, self._next_fence(line) - 1))
        owner = Owner(MAY if self._in_channel_window(line.time) else MUST)
        lane = 0
        while lane < 4:
            if not line.enables >> lane & 1:
                lane += 1
                continue
            first = lane
            while lane < 4 and line.enables >> lane & 1:
                lane += 1
            data = bytes((line.value >> 8 * index) & 0xFF for index in range(first, lane))
            self.memory.write(Access(("host",), line.number, line.time, end, line.address + first, data=data, owner=owner))

    def _register_write(self, line):
        offset = line.address - reg.REGISTER_BASE
        if line.enables != 0xF or offset > reg.SNAPSHOT or offset in IGNORED_WRITES:
            return
        if offset not in HOST_REGISTERS and self._in_core_reset(line.time):
            raise ModelError(f"line {line.number}: core register write while the core may still be in reset")
        value = line.value
        if offset == reg.CONTROL:
            self._control(line, value)
        elif offset in REGISTER_MASKS or reg.COMMAND <= offset < reg.COMMAND + 12:
            self.registers[offset] = value
            self.unknown_registers.discard(offset)
        elif offset == reg.COMMAND + 12:
            self.registers[offset] = value
            self._command(line)
        else:
            raise ModelError(f"line {line.number}: write to register offset 0x{offset:03x}, which the model does not define")

    def _control(self, line, value):
        self.registers[reg.CONTROL] = value & reg.CONTROL_PHY_RESET
        if value & reg.CONTROL_CORE_RESET:
            self._core_reset(line.time)
        for port in range(PORTS):
            if value >> (reg.CONTROL_PORT_RESET_SHIFT + port) & 1:
                self._port_event(reg.EVENT_PORT_DOWN, port, line.time, reg.PORT_DOWN_HOST)
                self._fail_port(port, line.time)
                self._port_event(reg.EVENT_PORT_UP, port, line.time)
        for channel in range(3):
            if value >> (reg.CONTROL_CHANNEL_RESET_SHIFT + channel) & 1:
                words = reg.event_words(reg.EVENT_CHANNEL_ERROR, reg.CHANNEL_ERROR_RESET, channel)
                self.events.append(Expected(("channel", channel), words, line.time, label=f"channel {channel} error"))

    def _command(self, line):
        command = self.commands[self.command_count]
        self.command_count += 1
        words = command.words
        status, subject = reg.STATUS_OK, 0
        if command.opcode in (reg.COMMAND_QP_WRITE, reg.COMMAND_QP_READ):
            subject = (words[0] >> 8) & 0x3FF
            stage = self.registers.get(reg.QPC_STAGE, 0)
            if command.opcode == reg.COMMAND_QP_READ:
                self._qp_read(line, subject)
            elif stage & 0x3 == 3 or (stage >> 4) & 0x7 > 4:
                status = reg.STATUS_BAD_ARGUMENT
            else:
                self._qp_write(line, subject)
        elif command.opcode == reg.COMMAND_INVALIDATE:
            subject = (words[0] >> 8) & 0xFFF
            if (words[1] & 0xFFFF) + (words[2] & 0x1FFFF) > 65536:
                status = reg.STATUS_BAD_ARGUMENT
        elif command.opcode != reg.COMMAND_NOP:
            status = reg.STATUS_UNKNOWN_COMMAND
        words = reg.command_completion(command.tag, status, subject)
        command.completion = Expected(("command",), words, line.time, label=f"command {command.sequence} tag {command.tag}")
        command.completion.sequence = command.sequence
        self.completions.append(command.completion)

    def _qp_write(self, line, index):
        port, qp = index >> 8, index & 0xFF
        context = self.context(port, qp)
        stage = [self.registers.get(reg.QPC_STAGE + 4 * word, 0) for word in range(8)]
        state = stage[0] & 0x3
        if context.epoch is not None:
            self._close_epoch(context, line.time)
        context.state = state
        context.credit = (stage[0] >> 4) & 0x7
        context.pd = (stage[0] >> 8) & 0xFF
        context.expected = stage[1] & 0xFFFFFF
        context.remote_qpn = stage[2] & 0xFFFFFF
        context.remote_ip = stage[3]
        context.remote_mac = stage[4] | ((stage[5] & 0xFFFF) << 32)
        context.remote_port = stage[5] >> 16
        number = sum(1 for epoch in self.epochs if epoch.port == port and epoch.qp == qp)
        context.epoch = Epoch(context, number, line.time, self.parameters)
        self.epochs.append(context.epoch)
        if state == reg.QP_RESET:
            return
        credits = 0
        for other in self.contexts.values():
            if other.port != port or other.state == reg.QP_RESET:
                continue
            credits += other.credit
            if other is not context and (other.remote_qpn, other.remote_ip, other.remote_port) == (
                    context.remote_qpn, context.remote_ip, context.remote_port):
                raise ModelError(f"line {line.number}: QPs {other.qp} and {qp} of port {port} share a remote QP, so responses cannot be told apart")
        if credits > 4:
            raise ModelError(f"line {line.number}: read credits of port {port} add up to {credits}, above the 4 read slots")

    def _qp_read(self, line, index):
        """Copy the context into QPC_STAGE, leaving unknown every word that timing may still change."""
        words = self.context_words(index, line.time)
        for word, value in enumerate(words):
            offset = reg.QPC_STAGE + 4 * word
            if value is None:
                self.registers.pop(offset, None)
                self.unknown_registers.add(offset)
            else:
                self.registers[offset] = value
                self.unknown_registers.discard(offset)

    def context_words(self, index, time):
        """The eight QP_READ words of a context at time, None where the run does not fix one."""
        port, qp = index >> 8, index & 0xFF
        words = [None] * 8
        context = self.contexts.get((port, qp))
        epoch = context.epoch if context is not None else None
        if epoch is None or any(epoch.start <= reset <= time + self.settle for reset in self.core_resets):
            return words

        # Host fields from the QP_WRITE
        words[2] = context.remote_qpn
        words[3] = context.remote_ip
        words[4] = context.remote_mac & 0xFFFFFFFF
        words[5] = (context.remote_mac >> 32) | (context.remote_port << 16)

        # Engine fields once the queue pair is quiet
        window = (time - self.settle, time + self.settle)
        quiet = (not any(window[0] <= arrival <= window[1] for arrival in context.arrivals)
                 and not self._is_closed(port, *window) and not epoch.degraded and not epoch.forks)
        if not quiet:
            return words
        words[0] = context.state | (context.credit << 4) | (context.pd << 8)
        words[1] = context.expected
        if not epoch.failed:
            words[6] = psn_add(context.expected, -1)

        # Outstanding reads, which a QP_WRITE keeps
        since = max([reset for reset in self.core_resets if reset <= time], default=float("-inf"))
        reads = [read for other in self.epochs if (other.port, other.qp) == (port, qp) and other.start > since
                 for read in other.reads]
        troubled = any(reset - self.settle <= read.end <= reset + self.parameters["tx_reset_ns"]
                       for read in reads for reset in self.tx_resets)
        if not troubled and not self._is_closed(port, since, time) and all(
                read.status == MUST and read.nak is None and read.end < window[0] for read in reads):
            words[7] = 0
        return words

    def _close_epoch(self, context, time):
        epoch = context.epoch
        epoch.stop = time
        epoch.final_state = reg.QP_ERROR if epoch.zombie_until is not None else context.state

    def _link(self, line):
        if line.up:
            self._port_event(reg.EVENT_PORT_UP, line.port, line.time)
        else:
            code = reg.PORT_DOWN_CLOCK if line.name == "clock" else reg.PORT_DOWN_LINK
            self._port_event(reg.EVENT_PORT_DOWN, line.port, line.time, code)
            self._fail_port(line.port, line.time)

    def _port_event(self, kind, port, time, code=0):
        name = "down" if kind == reg.EVENT_PORT_DOWN else "up"
        self.events.append(Expected(("port", port), reg.event_words(kind, code, port), time, label=f"port {port} {name}"))

    # Failures of whole ports and of the core

    def _fail_port(self, port, time):
        for context in self.contexts.values():
            if context.port != port or context.epoch is None:
                continue
            epoch = context.epoch
            epoch.weaken_after(time - self.settle)
            if context.state == reg.QP_READY:
                if not epoch.failed:
                    self._qp_error(context, {NAK_OPERATIONAL}, time, epoch.status())
                context.state = reg.QP_ERROR
                epoch.failed = True

    def _core_reset(self, time):
        # Drop queued entries and reset the core registers
        for context in self.contexts.values():
            if context.epoch is not None:
                context.epoch.weaken_after(time - self.settle)
            context.state = reg.QP_RESET
        for item in self.completions + self.events:
            if item.time >= time - self.settle:
                item.weaken()
        for offset in list(self.registers):
            if offset not in HOST_REGISTERS:
                del self.registers[offset]
        self.registers.update(CORE_REGISTER_DEFAULTS)

    def _qp_error(self, context, codes, time, status):
        words = reg.event_words(reg.EVENT_QP_ERROR, min(codes), context.index)
        self.events.append(Expected(("qp", context.index), words, time, status, codes=codes,
                                    label=f"QP error port {context.port} QP {context.qp}"))

    # Requests

    def _frame(self, line):
        port = line.port
        if self._is_closed(port, line.time, line.end):
            self.dropped.append((line.number, "port closed"))
            return
        frame, errors = decode(line.data)
        if len(line.data) > LONGEST_FRAME:
            self.dropped.append((line.number, "frame too long"))
            return
        if frame is None or any(error.fatal for error in errors):
            self.dropped.append((line.number, "; ".join(str(error) for error in errors if error.fatal)))
            return
        if frame.destination_mac != self.port_mac(port) or frame.destination_ip != self.port_ip(port):
            self.dropped.append((line.number, "not addressed to the port"))
            return
        if frame.destination_port != self.udp_port:
            self.dropped.append((line.number, "UDP port"))
            return
        if frame.qpn >> 10 or frame.qpn >> 8 != port:
            self.dropped.append((line.number, "QP number"))
            return
        context = self.contexts.get((port, frame.qpn & 0xFF))
        if context is not None:
            context.arrivals.append(line.end)
        if context is None or context.state != reg.QP_READY:
            self.dropped.append((line.number, "QP not ready"))
            return
        epoch = context.epoch
        if epoch.zombie_until is not None and line.end > epoch.zombie_until:
            context.state = reg.QP_ERROR
            self.dropped.append((line.number, "QP failed"))
            return

        # Send one sequence NAK, then drop until the expected PSN arrives
        if classify(frame.psn, context.expected) == "ahead":
            if not epoch.nak_pending:
                epoch.nak_pending = True
                epoch.sequence_naks.append(Nak(context.expected, {NAK_SEQUENCE}, line.end, epoch.status(),
                                               sequence=True, line=line.number))
            return

        for part in self._parts(frame):
            if context.state != reg.QP_READY:
                break
            kind = classify(part.psn, context.expected)
            if kind == "ahead":
                raise ModelError(f"line {line.number}: read extension ahead of the expected PSN")
            if not self._execute(context, epoch, part, kind == "duplicate", line):
                break
            if kind == "new":
                context.expected = psn_add(context.expected, 1)
                epoch.nak_pending = False

    def _parts(self, frame):
        ack_request = bool(frame.flags & FLAG_ACK_REQ)
        extension = frame.extension if frame.flags & FLAG_READ_EXT else None
        header = Part(frame.psn, "bad", frame.opcode, frame.key, frame.address, frame.length,
                      frame.payload, frame.immediate, ack_request, NAK_INVALID)
        if frame.opcode in (OP_WRITE, OP_WRITE_NOTIFY):
            header.kind = "write"
            header.error = None if len(frame.payload) == frame.length else NAK_INVALID
        elif frame.opcode == OP_READ_REQUEST:
            header.kind = "read"
            header.error = None if not frame.payload and extension is None else NAK_INVALID
        elif frame.opcode in ATOMIC_OPCODES and self.atomics:
            header.kind = "atomic"
            well_formed = (frame.length == ATOMIC_BYTES and extension is None
                           and len(frame.payload) == ATOMIC_PAYLOAD[frame.opcode])
            header.error = None if well_formed and frame.address % ATOMIC_BYTES == 0 else NAK_INVALID
            return [header]
        parts = [header]
        if extension is not None and header.kind == "write":
            good = extension.opcode == OP_READ_REQUEST
            parts.append(Part(psn_add(frame.psn, 1), "read" if good else "bad", extension.opcode, extension.key,
                              extension.address, extension.length, b"", 0, ack_request, None if good else NAK_INVALID))
        return parts

    def _execute(self, context, epoch, part, duplicate, line):
        if duplicate and part.kind == "atomic":
            self._duplicate_atomic(epoch, part, line)
            return True
        if duplicate and part.kind != "read":
            epoch.duplicates.append(Duplicate(part.psn, line.end, epoch.status(), line.number))
            return True

        record = Record(epoch, part.psn, part.kind, line, part.length, duplicate)
        record.status = epoch.status()
        record.ack_request = part.ack_request
        if not duplicate:
            record.index = len(epoch.records)
            epoch.records.append(record)
        if part.kind in ("read", "atomic"):
            epoch.reads.append(record)
        if part.kind == "atomic":
            record.opcode = part.opcode
            record.operands = part.payload

        # Run the static checks, read credit, translation and channel risk
        codes, addresses, channel = set(), set(), False
        code = part.error or check_request(part.address, part.length)
        if code:
            codes.add(code)
        else:
            credit_exceeded = False
            if part.kind in ("read", "atomic"):
                sure, possible = self._outstanding(epoch, line, record)
                credit_exceeded = sure >= context.credit
                if possible >= context.credit:
                    codes.add(NAK_INVALID)
            if not credit_exceeded:
                right = {"write": RIGHT_WRITE, "read": RIGHT_READ, "atomic": RIGHT_ATOMIC}[part.kind]
                for address, failure in self._outcomes(context, part, line, right):
                    if failure:
                        codes.add(failure)
                    else:
                        addresses.add(address)
                if addresses and self._in_channel_window(line.end):
                    codes.add(NAK_OPERATIONAL)
                    channel = True

        if not addresses:
            self._fail(context, epoch, record, codes, line)
            return False

        if codes:
            fork = Fork(len(epoch.forks), record, codes, channel)
            epoch.forks.append(fork)
            choice = self._choice(epoch, fork.number)
            if choice is None:
                nak = Nak(part.psn, codes, line.end, MAY, line=line.number)
                epoch.fatal_naks.append(nak)
                self._qp_error(context, codes, line.end, MAY)
                epoch.degraded = True
                record.status = MAY
            elif choice != "pass":
                code = choice[1]
                if not (code == NAK_OPERATIONAL and channel):
                    self._fail(context, epoch, record, {code}, line)
                    return False
                # Chunks already written stay, and requests behind may still run
                record.nak = Nak(part.psn, {code}, line.end, epoch.status(), line=line.number)
                epoch.fatal_naks.append(record.nak)
                self._qp_error(context, {code}, line.end, epoch.status())
                epoch.failed = True
                epoch.degraded = True
                epoch.zombie_until = line.end + self.settle
                record.status = MAY

        self._perform(context, epoch, record, part, addresses, line)
        return True

    def _duplicate_atomic(self, epoch, part, line):
        """A repeated atomic is dropped, or answered from the saved word once its original has completed."""
        originals = [record for record in epoch.records if record.psn == part.psn and record.kind == "atomic"]
        original = originals[-1] if originals else None
        if original is None or original.status == NEVER or original.end >= line.time:
            epoch.dropped_atomics.append((part.psn, line.number))
            return
        # The entry holds the newest atomic that completed, so a younger committed one may have replaced it
        younger = [record for record in epoch.records if record.kind == "atomic" and record.index > original.index
                   and record.status != NEVER and record.end < line.time]
        answers = self.read_answers.get(epoch.key, {}).get(part.psn, [])
        saved = bool(answers) and min(answers) < line.time and original.nak is None and original.status == MUST
        may_save = original.nak is None or original.nak.status != MUST
        if not may_save:
            epoch.dropped_atomics.append((part.psn, line.number))
            return
        record = Record(epoch, part.psn, "atomic", line, ATOMIC_BYTES, True)
        record.opcode = part.opcode
        record.operands = part.payload
        record.replay_of = original
        record.status = MUST if saved and not younger and epoch.status() == MUST else MAY
        epoch.reads.append(record)

    def _choice(self, epoch, number):
        if self.choices is None:
            return None
        choice = self.choices.get(epoch.key, "none")
        if choice != "none" and choice[0] == number:
            return ("fail", choice[1])
        return "pass"

    def _fail(self, context, epoch, record, codes, line):
        record.status = NEVER
        record.nak = Nak(record.psn, codes, line.end, epoch.status(), line=line.number)
        epoch.fatal_naks.append(record.nak)
        self._qp_error(context, codes, line.end, epoch.status())
        context.state = reg.QP_ERROR
        epoch.failed = True

    def _perform(self, context, epoch, record, part, addresses, line):
        record.order = epoch.next_order()
        certain = len(addresses) == 1
        start, end = line.end, line.end + self.settle
        if part.kind == "atomic":
            if not certain:
                raise ModelError(f"line {line.number}: an atomic whose table versions disagree about its frame")
            record.address = min(addresses)
            self.atomic_words.setdefault(record.address, []).append(record)
            return
        for address in sorted(addresses):
            if part.kind == "write":
                access = Access(epoch.stream, record.order, start, end, address, data=part.payload, owner=record, certain=certain)
                record.writes.append(self.memory.write(access))
            else:
                access = Access(epoch.stream, record.order, start, end, address, length=part.length, owner=record, certain=certain)
                record.reads.append(access)
        if part.opcode == OP_WRITE_NOTIFY and part.kind == "write":
            words = reg.notify_completion(context.port, context.qp, part.immediate, part.psn)
            record.completion = Expected(("qp", context.index), words, line.end, owner=record,
                                         label=f"WRITE_NOTIFY port {context.port} QP {context.qp} PSN 0x{part.psn:06x}")
            self.completions.append(record.completion)

    def _outstanding(self, epoch, line, current):
        sure = possible = 0
        answers = self.read_answers.get(epoch.key, {})
        seen = {}
        for read in epoch.reads:
            occurrence = seen.get(read.psn, 0)
            seen[read.psn] = occurrence + 1
            if read is current or read.status == NEVER or read.nak is not None:
                continue
            times = answers.get(read.psn, [])
            answered = times[occurrence] if occurrence < len(times) else None
            # A read holds its credit until its response is copied into the
            # transmit FIFO, which takes at least a core cycle per 8 bytes.
            if read.end + 10 * ((80 + read.length + 7) // 8) > line.end:
                sure += 1
            elif answered is not None:
                possible += answered > line.time
            elif read.end + self.settle >= line.time:
                possible += 1
        return sure, sure + possible

    # Translation

    def _mapping_floor(self, region, page, time):
        floor = 0
        for invalidation in self.invalidations:
            if invalidation.done <= time and invalidation.covers(region, page):
                floor = max(floor, invalidation.issue)
        return floor

    def _word_values(self, address, probe):
        if address + 4 > SDRAM_BYTES:
            raise ModelError(f"table read at 0x{address:07x} leaves the SDRAM")
        self.table_bytes.update(range(address, address + 4))
        lanes = [sorted(values) for values in self.memory.range_values(address, 4, probe, streams={("load",), ("host",)})]
        values = set()
        for combination in itertools.product(*lanes):
            values.add(int.from_bytes(bytes(combination), "little"))
            if len(values) > COMBINATION_LIMIT:
                raise ModelError(f"table word at 0x{address:07x} has too many possible values")
        return values

    def _outcomes(self, context, part, line, right):
        """Every (address, failure) that the access may meet, from any table version it may see."""
        region, key_tag = split_key(part.key)
        page = part.address // PAGE_BYTES
        floor = self._mapping_floor(region, page, line.time)
        probe = Access(("walker",), 0, floor, line.end + self.settle, 0, length=0)
        base = descriptor_address(self.registers.get(reg.REGION_TABLE_BASE, 0), region)
        word_sets = [self._word_values(base + 4 * word, probe) for word in range(3)]
        outcomes = set()
        for words in itertools.product(*word_sets):
            descriptor = Descriptor.from_words(list(words) + [0])
            entries = self._word_values(page_entry_address(descriptor, page), probe)
            for entry in entries:
                outcomes.add(translate(descriptor, entry, key_tag, context.pd, right, part.address, part.length))
        return outcomes

    def _lose_transmitted(self):
        """A transmit reset may lose every response queued or in reception around it."""
        for reset in self.tx_resets:
            start, stop = reset - self.settle, reset + self.parameters["tx_reset_ns"]
            for epoch in self.epochs:
                for item in itertools.chain(epoch.reads, epoch.fatal_naks, epoch.sequence_naks, epoch.duplicates):
                    if start <= item.time <= stop:
                        item.weaken()
                        item.response_lost = True
                # A write still takes effect, and only the frame that acknowledged it may be lost
                for record in epoch.records:
                    if start <= record.time <= stop:
                        record.response_lost = True

    # Results that need the whole run

    def _finish(self):
        if self.end_time is None:
            raise ModelError("the stimulus has no end line")
        for context in self.contexts.values():
            if context.epoch is not None and context.epoch.final_state is None:
                self._close_epoch(context, float("inf"))
        self._lose_transmitted()
        for access in self.memory.accesses:
            if access.stream[0] == "qp" and not self.table_bytes.isdisjoint(range(access.address, access.address + access.length)):
                raise ModelError(f"a port write at 0x{access.address:07x} reaches a region table or page list word")
            if access.stream[0] == "qp" and any(access.address < word + ATOMIC_BYTES and word < access.address + access.length
                                                for word in self.atomic_words):
                raise ModelError(f"a port write at 0x{access.address:07x} reaches a word that atomics use")
        if not self.evaluate:
            return
        for epoch in self.epochs:
            for record in epoch.reads:
                if record.reads:
                    record.payload = [set() for _ in range(record.length)]
                    for access in record.reads:
                        for values, seen in zip(record.payload, self.memory.range_values(access.address, record.length, access)):
                            values |= seen
        for read in self.host_reads:
            if read.reader is not None:
                read.byte_sets = self.memory.range_values(read.address, 4, read.reader)

    def epoch_at(self, port, remote_qpn, remote_ip, remote_port, time):
        """The epoch whose QP answers to this remote QP at time."""
        found = None
        for epoch in self.epochs:
            if epoch.port != port or epoch.state == reg.QP_RESET:
                continue
            if (epoch.remote_qpn, epoch.remote_ip, epoch.remote_port) != (remote_qpn, remote_ip, remote_port):
                continue
            if epoch.start <= time and (found is None or epoch.start > found.start):
                found = epoch
        return found
