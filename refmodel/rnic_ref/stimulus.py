# Stimulus file for the top-level testbench

from dataclasses import dataclass

from .wire import BYTE_NS, GAP_BYTES, wire_ns

PORTS = 4
# Domains whose first ready cycle the testbench can find
FIRST_DOMAINS = ("core", "channel", "tx", "port", "host")


class StimulusError(Exception):
    pass


@dataclass
class Line:
    number: int
    time: int
    kind: str
    port: int = None
    address: int = None
    data: bytes = b""
    value: int = 0
    enables: int = 0xF
    name: str = ""
    up: bool = True

    @property
    def end(self):
        """Time at which the last FCS byte of a frame has been received."""
        return self.time + wire_ns(len(self.data))


def _hex_int(text, digits, line_number):
    if len(text) > digits or not text:
        raise StimulusError(f"line {line_number}: {text!r} is not {digits} hex digits")
    try:
        return int(text, 16)
    except ValueError:
        raise StimulusError(f"line {line_number}: {text!r} is not hex") from None


def _hex_bytes(text, line_number):
    if len(text) % 2:
        raise StimulusError(f"line {line_number}: odd number of hex digits")
    try:
        return bytes.fromhex(text)
    except ValueError:
        raise StimulusError(f"line {line_number}: bad hex data") from None


def _port(text, line_number):
    if text not in ("0", "1", "2", "3"):
        raise StimulusError(f"line {line_number}: bad port {text!r}")
    return int(text)


def parse_line(number, text):
    fields = text.split()
    if len(fields) < 2:
        raise StimulusError(f"line {number}: expected a time and a kind")
    try:
        time = int(fields[0])
    except ValueError:
        raise StimulusError(f"line {number}: bad time {fields[0]!r}") from None
    if time < 0:
        raise StimulusError(f"line {number}: negative time")
    kind, rest = fields[1], fields[2:]
    counts = {"param": 2, "load": 2, "frame": 2, "write": 3, "read": 1, "link": 2, "host_reset": 1, "first": 2,
              "end": 0}
    if kind not in counts:
        raise StimulusError(f"line {number}: unknown kind {kind!r}")
    # HRST_n may be asked to wait for an idle bus
    if kind == "host_reset" and rest[1:] == ["idle"]:
        rest, idle = rest[:1], True
    else:
        idle = False
    if len(rest) != counts[kind]:
        raise StimulusError(f"line {number}: {kind} takes {counts[kind]} fields, got {len(rest)}")

    line = Line(number, time, kind)
    if kind == "param":
        line.name = rest[0]
        try:
            line.value = int(rest[1])
        except ValueError:
            raise StimulusError(f"line {number}: bad parameter value {rest[1]!r}") from None
    elif kind == "load":
        line.address = _hex_int(rest[0], 7, number)
        line.data = _hex_bytes(rest[1], number)
    elif kind == "frame":
        line.port = _port(rest[0], number)
        line.data = _hex_bytes(rest[1], number)
    elif kind == "write":
        line.address = _hex_int(rest[0], 7, number)
        line.value = _hex_int(rest[1], 8, number)
        line.enables = _hex_int(rest[2], 1, number)
    elif kind == "read":
        line.address = _hex_int(rest[0], 7, number)
    elif kind == "link":
        line.port = _port(rest[0], number)
        if rest[1] not in ("clock", "status", "up"):
            raise StimulusError(f"line {number}: link change must be clock, status or up")
        line.name = rest[1]
        line.up = rest[1] == "up"
    elif kind == "host_reset":
        try:
            line.value = int(rest[0])
        except ValueError:
            raise StimulusError(f"line {number}: bad reset length {rest[0]!r}") from None
        line.name = "idle" if idle else ""
    elif kind == "first":
        # The transmit domain takes a mask of the ports whose builders must offer a frame
        units = [str(unit) for unit in range(1, 16)] if rest[0] == "tx" else ["0", "1", "2", "3"]
        if rest[0] not in FIRST_DOMAINS or rest[1] not in units:
            raise StimulusError(f"line {number}: first needs a domain ({', '.join(FIRST_DOMAINS)}) and a unit")
        line.name = rest[0]
        line.value = int(rest[1])
    if line.address is not None and (line.address % 4 and kind in ("write", "read")):
        raise StimulusError(f"line {number}: host address 0x{line.address:07x} is not word aligned")
    return line


def parse(text):
    lines = []
    for number, raw in enumerate(text.splitlines(), start=1):
        stripped = raw.strip()
        if not stripped or stripped.startswith("#"):
            continue
        lines.append(parse_line(number, stripped))
    validate(lines)
    return lines


def validate(lines):
    previous = 0
    port_free = [0] * PORTS
    for line in lines:
        if line.time < previous:
            raise StimulusError(f"line {line.number}: time {line.time} runs backwards")
        previous = line.time
        if line.kind == "frame":
            if line.time < port_free[line.port]:
                raise StimulusError(f"line {line.number}: frame starts before port {line.port} is free at {port_free[line.port]}")
            port_free[line.port] = line.end + GAP_BYTES * BYTE_NS
    if not lines or lines[-1].kind != "end":
        raise StimulusError("the stimulus does not finish with an end line")


def read(path):
    with open(path) as handle:
        return parse(handle.read())


def format_line(line):
    if line.kind == "param":
        fields = [line.name, str(line.value)]
    elif line.kind == "load":
        fields = [f"{line.address:07x}", line.data.hex()]
    elif line.kind == "frame":
        fields = [str(line.port), line.data.hex()]
    elif line.kind == "write":
        fields = [f"{line.address:07x}", f"{line.value:08x}", f"{line.enables:x}"]
    elif line.kind == "read":
        fields = [f"{line.address:07x}"]
    elif line.kind == "link":
        fields = [str(line.port), line.name]
    elif line.kind == "host_reset":
        fields = [str(line.value)] + ([line.name] if line.name else [])
    elif line.kind == "first":
        fields = [line.name, str(line.value)]
    else:
        fields = []
    return " ".join([str(line.time), line.kind] + fields)


def dump(lines, title="stimulus"):
    # Keep the title on line 1, so line numbers match those of build()
    text = [f"# {title}"] + [format_line(line) for line in lines]
    return "\n".join(text) + "\n"
