# Compact scenarios and their stimulus files

import json

from . import registers as reg
from .regions import RIGHT_ATOMIC, RIGHT_READ, RIGHT_WRITE, Descriptor, descriptor_address, make_key, page_list_bytes
from .stimulus import Line, dump, validate
from .wire import (ATOMIC_BYTES, BYTE_NS, DEFAULT_UDP_PORT, GAP_BYTES, OP_CMP_SWAP, OP_FETCH_ADD, OP_READ_REQUEST,
                   OP_WRITE, OP_WRITE_NOTIFY, ReadExtension, atomic_payload, build_request, corrupt, ip_to_int,
                   mac_to_int, wire_ns)

SETUP_START_NS = 30000
HOST_GAP_NS = 200
DRAIN_NS = 20000
CORE_RESET_NS = 10000
# An SDRAM read may hold the bus for up to 10 us at full port load
SDRAM_READ_NS = 11000
REGISTER_READ_NS = 500
OPCODES = {"write": OP_WRITE, "write_notify": OP_WRITE_NOTIFY, "read": OP_READ_REQUEST,
           "cmp_swap": OP_CMP_SWAP, "fetch_add": OP_FETCH_ADD}
REGISTER_NAMES = {
    "CONTROL": reg.CONTROL,
    "IRQ_ENABLE": reg.IRQ_ENABLE,
    "REGION_TABLE_BASE": reg.REGION_TABLE_BASE,
    "UDP_PORT": reg.UDP_PORT,
    "ID": reg.ID,
    "STATUS": reg.STATUS,
}


class ScenarioError(Exception):
    pass


def number(value):
    if isinstance(value, int):
        return value
    if isinstance(value, str):
        return int(value, 0)
    raise ScenarioError(f"{value!r} is not a number")


def pattern(seed, length):
    return bytes((seed * 29 + index * 7 + (index >> 8)) & 0xFF for index in range(length))


def rights_bits(text):
    bits = 0
    for letter in text:
        bits |= {"r": RIGHT_READ, "w": RIGHT_WRITE, "a": RIGHT_ATOMIC}[letter]
    return bits


def default_port(port):
    return {"mac": f"02:ca:7a:00:00:{port:02x}", "ip": f"10.0.0.{port + 1}"}


def qp_settings(entry):
    port, qp = number(entry["port"]), number(entry["qp"])
    return {
        "port": port,
        "qp": qp,
        "state": {"reset": reg.QP_RESET, "ready": reg.QP_READY, "error": reg.QP_ERROR}[entry.get("state", "ready")],
        "credit": number(entry.get("credit", 0)),
        "pd": number(entry.get("pd", 0)),
        "psn": number(entry.get("psn", 0)),
        "remote_qpn": number(entry.get("remote_qpn", 0x100 + qp)),
        "remote_ip": entry.get("remote_ip", f"10.1.{port}.{qp}"),
        "remote_mac": entry.get("remote_mac", f"02:00:00:00:{port:02x}:{qp:02x}"),
        "remote_udp": number(entry.get("remote_udp", 49152 + qp)),
    }


def region_settings(entry):
    frames = [None if frame is None else number(frame) for frame in entry.get("frames", [])]
    length = number(entry.get("length", 4096 * len(frames)))
    descriptor = Descriptor(
        valid=entry.get("valid", True),
        rights=rights_bits(entry.get("rights", "rw")),
        pd=number(entry.get("pd", 0)),
        key_tag=number(entry.get("key_tag", 0)),
        length=length,
        page_list=number(entry["page_list"]),
    )
    return number(entry["index"]), descriptor, frames


class Writer:
    def __init__(self, scenario):
        self.scenario = scenario
        self.lines = []
        self.host_free = 0
        self.port_free = [0] * 4
        self.tag = 0xA0
        self.udp_port = number(scenario.get("udp_port", DEFAULT_UDP_PORT))
        self.table_base = number(scenario.get("region_table_base", 0x0F00000))
        self.host_gap = number(scenario.get("host_gap_ns", HOST_GAP_NS))
        ports = scenario.get("ports", [default_port(port) for port in range(4)])
        self.ports = [dict(default_port(port), **ports[port]) if port < len(ports) else default_port(port) for port in range(4)]
        self.qps = {}
        self.regions = {}

    def add(self, line):
        self.lines.append(line)
        return line

    def host_write(self, time, address, value, enables=0xF):
        start = max(time, self.host_free)
        self.host_free = start + self.host_gap
        return self.add(Line(0, start, "write", address=address, value=value & 0xFFFFFFFF, enables=enables))

    def register(self, time, offset, value):
        return self.host_write(time, reg.REGISTER_BASE + offset, value)

    def command(self, time, words):
        for index, word in enumerate(words):
            self.register(time, reg.COMMAND + 4 * index, word)

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    def qp_write(self, time, entry, tag=None):
        settings = qp_settings(entry)
        words = reg.stage_words(settings["state"], settings["credit"], settings["pd"], settings["psn"],
                                settings["remote_qpn"], ip_to_int(settings["remote_ip"]),
                                mac_to_int(settings["remote_mac"]), settings["remote_udp"])
        for index, word in enumerate(words):
            self.register(time, reg.QPC_STAGE + 4 * index, word)
        self.command(time, reg.qp_write_command(self.next_tag() if tag is None else number(tag),
                                                reg.qp_index(settings["port"], settings["qp"])))
        self.qps[(settings["port"], settings["qp"])] = settings

    def region_bytes(self, entry):
        index, descriptor, frames = region_settings(entry)
        self.regions[index] = descriptor
        return [(descriptor_address(self.table_base, index), descriptor.to_bytes()),
                (descriptor.page_list, page_list_bytes(frames))]

    # Setup at the start of the run

    def setup(self):
        for key, value in self.scenario.get("parameters", {}).items():
            self.add(Line(0, 0, "param", name=key, value=number(value)))
        for entry in self.scenario.get("regions", []):
            for address, data in self.region_bytes(entry):
                if data:
                    self.add(Line(0, 0, "load", address=address, data=data))
        for entry in self.scenario.get("preload", []):
            data = bytes.fromhex(entry["data"]) if "data" in entry else pattern(number(entry.get("seed", 0)), number(entry["length"]))
            self.add(Line(0, 0, "load", address=number(entry["addr"]), data=data))

        time = number(self.scenario.get("setup_start_ns", SETUP_START_NS))
        self.core_registers(time)
        for entry in self.scenario.get("qps", []):
            self.qp_write(time, entry)
        return (self.host_free // 1000 + 2) * 1000

    def core_registers(self, time):
        self.register(time, reg.REGION_TABLE_BASE, self.table_base)
        self.register(time, reg.UDP_PORT, self.udp_port)
        for port, settings in enumerate(self.ports):
            mac = mac_to_int(settings["mac"])
            self.register(time, reg.port_register(port, reg.MAC_LOW), mac & 0xFFFFFFFF)
            self.register(time, reg.port_register(port, reg.MAC_HIGH), mac >> 32)
            self.register(time, reg.port_register(port, reg.IPV4), ip_to_int(settings["ip"]))
        self.register(time, reg.IRQ_ENABLE, 0x3)

    # Timed events

    def request(self, time, event):
        port, qp = number(event["port"]), number(event["qp"])
        settings = self.qps.get((port, qp)) or qp_settings({"port": port, "qp": qp})
        opcode = number(event["opcode"]) if "opcode" in event else OPCODES[event["op"]]
        psn = number(event.get("psn", 0))
        key = self.key(event)
        offset = number(event.get("offset", 0))
        if event["op"] == "read":
            payload = b""
            length = number(event.get("length", 64))
        elif event["op"] in ("cmp_swap", "fetch_add"):
            if "data" in event:
                payload = bytes.fromhex(event["data"])
            elif event["op"] == "fetch_add":
                payload = atomic_payload(OP_FETCH_ADD, number(event.get("add", 1)))
            else:
                payload = atomic_payload(OP_CMP_SWAP, number(event.get("swap", 0)), number(event.get("compare", 0)))
            length = number(event.get("length_field", ATOMIC_BYTES))
        else:
            if "data" in event:
                payload = bytes.fromhex(event["data"])
            else:
                payload = pattern(number(event.get("seed", psn + 7 * port + qp)), number(event.get("length", 64)))
            length = number(event.get("length_field", len(payload)))
        extension = None
        if "read" in event:
            read = event["read"]
            extension = ReadExtension(key=self.key(read), address=number(read.get("offset", 0)),
                                      length=number(read.get("length", 64)), opcode=number(read.get("opcode", OP_READ_REQUEST)))
        source = {"mac": settings["remote_mac"], "ip": settings["remote_ip"], "udp": settings["remote_udp"]}
        destination = dict(self.ports[port])
        destination.update(event.get("destination", {}))
        qpn = number(event.get("qpn", (port << 8) | qp))
        raw = build_request(source, destination, qpn, psn, opcode, key=key, address=offset, length=length,
                            payload=payload, immediate=number(event.get("immediate", 0)),
                            ack_request=event.get("ack", False), extension=extension,
                            udp_port=number(event.get("udp_port", self.udp_port)))
        if "corrupt" in event:
            raw = corrupt(raw, event["corrupt"])
        self.frame(time, port, raw)

    def key(self, event):
        if "key" in event:
            return number(event["key"])
        region = number(event.get("region", 0))
        descriptor = self.regions.get(region)
        key_tag = number(event.get("key_tag", descriptor.key_tag if descriptor else 0))
        return make_key(region, key_tag)

    def frame(self, time, port, raw):
        start = max(time, self.port_free[port])
        self.port_free[port] = start + wire_ns(len(raw)) + GAP_BYTES * BYTE_NS
        self.add(Line(0, start, "frame", port=port, data=raw))

    def event(self, base, event):
        time = base + number(event.get("t", 0))
        kind = event["op"]
        if kind in OPCODES:
            self.request(time, event)
        elif kind == "raw_frame":
            self.frame(time, number(event["port"]), bytes.fromhex(event["bytes"]))
        elif kind == "host_write":
            address = self.address(event)
            self.host_write(time, address, number(event["data"]), number(event.get("be", 0xF)))
        elif kind == "host_read":
            address = self.address(event)
            start = max(time, self.host_free)
            self.host_free = start + (SDRAM_READ_NS if address < reg.REGISTER_BASE else REGISTER_READ_NS)
            self.add(Line(0, start, "read", address=address))
        elif kind == "qp":
            self.qp_write(time, event, event.get("tag"))
        elif kind == "region":
            for address, data in self.region_bytes(event):
                for offset in range(0, len(data), 4):
                    self.host_write(time, address + offset, int.from_bytes(data[offset:offset + 4], "little"))
        elif kind == "invalidate":
            words = reg.invalidate_command(number(event.get("tag", self.next_tag())), number(event["region"]),
                                           number(event.get("first_page", 0)), number(event.get("pages", 0)))
            self.command(time, words)
        elif kind == "nop":
            self.command(time, reg.nop_command(number(event.get("tag", self.next_tag()))))
        elif kind == "qp_read":
            index = reg.qp_index(number(event["port"]), number(event["qp"]))
            self.command(time, reg.qp_read_command(number(event.get("tag", self.next_tag())), index))
        elif kind == "link_down":
            self.add(Line(0, time, "link", port=number(event["port"]), name=event.get("how", "clock"), up=False))
        elif kind == "link_up":
            self.add(Line(0, time, "link", port=number(event["port"]), name="up"))
        elif kind == "core_reset":
            # Rewrite the core registers once the reset and its sweep are over
            line = self.register(time, reg.CONTROL, reg.CONTROL_CORE_RESET)
            parameters = self.scenario.get("parameters", {})
            ready = line.time + number(parameters.get("core_reset_ns", CORE_RESET_NS)) + self.host_gap
            self.host_free = max(self.host_free, ready)
            self.core_registers(ready)
        elif kind == "channel_reset":
            self.register(time, reg.CONTROL, 1 << (reg.CONTROL_CHANNEL_RESET_SHIFT + number(event["channel"])))
        elif kind == "port_reset":
            self.register(time, reg.CONTROL, 1 << (reg.CONTROL_PORT_RESET_SHIFT + number(event["port"])))
        elif kind == "tx_reset":
            self.register(time, reg.CONTROL, reg.CONTROL_TX_RESET)
        elif kind == "first_cycle":
            self.first_cycle(time, event)
        elif kind == "host_reset":
            # Requests from before the reset may hold the bus, and IRQ_ENABLE is cleared
            start = max(time, self.host_free)
            length = number(event.get("length", 1000))
            self.add(Line(0, start, "host_reset", value=length, name="idle" if event.get("idle") else ""))
            self.host_free = start + length + SDRAM_READ_NS
            self.register(self.host_free, reg.IRQ_ENABLE, 0x3)
        else:
            raise ScenarioError(f"unknown event {kind!r}")

    def first_cycle(self, time, event):
        # The testbench holds the access until the domain's first ready cycle and logs when it ran
        domain = event["domain"]
        unit = number(event.get("unit", 0))
        # Follow the host line that starts the reset, so the access cannot run ahead of it
        starts = [line.time for line in self.lines if line.kind == "host_reset"
                  or (line.kind == "write" and line.address == reg.REGISTER_BASE + reg.CONTROL)]
        time = max([time] + starts)
        if domain == "tx":
            # The testbench holds the reset request itself until the chosen builders offer long frames
            ports = event.get("ports", [0, 1, 2, 3])
            if "access" in event or "unit" in event or not ports or not set(ports) <= {0, 1, 2, 3}:
                raise ScenarioError("first_cycle of tx takes a list of ports and no unit or access")
            time = max(time, self.host_free)
            self.add(Line(0, time, "first", name=domain, value=sum(1 << port for port in set(ports))))
            self.register(time, reg.CONTROL, reg.CONTROL_TX_RESET)
            return
        self.add(Line(0, time, "first", name=domain, value=unit))
        access = event.get("access")
        if access is None:
            raise ScenarioError(f"first_cycle of {domain} needs an access")
        kind = access["op"]
        if domain == "port":
            if kind not in OPCODES or number(access["port"]) != unit:
                raise ScenarioError("first_cycle of a port needs a request frame of that port")
            self.request(time, access)
        elif kind in ("host_read", "host_write"):
            address = self.address(access)
            if kind == "host_read":
                self.add(Line(0, time, "read", address=address))
                hold = SDRAM_READ_NS if address < reg.REGISTER_BASE else REGISTER_READ_NS
            else:
                self.add(Line(0, time, "write", address=address, value=number(access["data"]),
                              enables=number(access.get("be", 0xF))))
                hold = self.host_gap
            self.host_free = max(self.host_free, time + hold)
        else:
            raise ScenarioError(f"first_cycle of {domain} needs a host access")

    def address(self, event):
        if "register" in event:
            name = event["register"]
            if name in REGISTER_NAMES:
                return reg.REGISTER_BASE + REGISTER_NAMES[name]
            return reg.REGISTER_BASE + number(name)
        return number(event["addr"])


def build(scenario):
    """Turn a compact scenario into stimulus lines, in time order and numbered."""
    writer = Writer(scenario)
    base = writer.setup()
    for event in sorted(scenario.get("events", []), key=lambda event: number(event.get("t", 0))):
        writer.event(base, event)
    settle = number(scenario.get("parameters", {}).get("settle_ns", 50000))
    last = max([line.time for line in writer.lines] + [max(writer.port_free), writer.host_free])
    writer.add(Line(0, last + settle + DRAIN_NS, "end"))
    lines = sorted(writer.lines, key=lambda line: line.time)
    for number_, line in enumerate(lines, start=2):
        line.number = number_
    validate(lines)
    return lines


def load(path):
    with open(path) as handle:
        return json.load(handle)


def write_stimulus(scenario, path):
    lines = build(scenario)
    with open(path, "w") as handle:
        handle.write(dump(lines, scenario.get("title", "stimulus")))
    return lines
