# Frame format

from dataclasses import dataclass, field, replace

from .crc import crc32, crc32_bytes, ipv4_checksum

OP_WRITE = 0x01
OP_WRITE_NOTIFY = 0x02
OP_READ_REQUEST = 0x03
OP_READ_RESPONSE = 0x04
OP_ACK = 0x05
OP_NAK = 0x06
OP_CMP_SWAP = 0x07
OP_FETCH_ADD = 0x08
OP_ATOMIC_ACK = 0x09

OPCODE_NAMES = {
    OP_WRITE: "WRITE",
    OP_WRITE_NOTIFY: "WRITE_NOTIFY",
    OP_READ_REQUEST: "READ_REQUEST",
    OP_READ_RESPONSE: "READ_RESPONSE",
    OP_ACK: "ACK",
    OP_NAK: "NAK",
    OP_CMP_SWAP: "CMP_SWAP",
    OP_FETCH_ADD: "FETCH_ADD",
    OP_ATOMIC_ACK: "ATOMIC_ACK",
}

FLAG_ACK_REQ = 0x01
FLAG_READ_EXT = 0x02

SYNDROME_ACK = 0x00
NAK_SEQUENCE = 0x01
NAK_INVALID = 0x02
NAK_ACCESS = 0x03
NAK_OPERATIONAL = 0x04

ETHERTYPE_IPV4 = 0x0800
IP_PROTOCOL_UDP = 17
IP_FLAG_DF = 0x4000
IP_TTL = 64
DEFAULT_UDP_PORT = 4792

TRANSPORT_OFFSET = 42
HEADER_BYTES = 30
EXTENSION_BYTES = 24
TRAILER_BYTES = 4
FCS_BYTES = 4
MAX_PAYLOAD = 1024
PSN_MODULUS = 1 << 24
ADDRESS_LIMIT = 1 << 28

# Preamble with SFD, and the inter-frame gap, in byte times of 8 ns
PREAMBLE_BYTES = 8
GAP_BYTES = 12
BYTE_NS = 8

SMALLEST_FRAME = TRANSPORT_OFFSET + HEADER_BYTES + TRAILER_BYTES + FCS_BYTES

# Atomics of the field image work on aligned 64-bit words
ATOMIC_OPCODES = (OP_CMP_SWAP, OP_FETCH_ADD)
ATOMIC_BYTES = 8
ATOMIC_PAYLOAD = {OP_CMP_SWAP: 16, OP_FETCH_ADD: 8}
WORD_MASK = (1 << 64) - 1


def atomic_payload(opcode, operand, compare=0):
    """Operands in memory byte order: the addend, or the compare value then the swap value."""
    if opcode == OP_FETCH_ADD:
        return (operand & WORD_MASK).to_bytes(8, "little")
    return (compare & WORD_MASK).to_bytes(8, "little") + (operand & WORD_MASK).to_bytes(8, "little")


def word_value(data):
    return int.from_bytes(bytes(data[:8]), "little")


def atomic_result(opcode, payload, old):
    """New word that an atomic leaves, given the word it found."""
    if opcode == OP_FETCH_ADD:
        return (old + word_value(payload)) & WORD_MASK
    compare, swap = word_value(payload[:8]), word_value(payload[8:16])
    return swap if old == compare else old


def mac_to_int(text):
    if isinstance(text, int):
        return text
    parts = text.split(":")
    if len(parts) != 6:
        raise ValueError(f"bad MAC address {text!r}")
    return int("".join(f"{int(part, 16):02x}" for part in parts), 16)


def mac_to_text(value):
    return ":".join(f"{(value >> shift) & 0xFF:02x}" for shift in range(40, -8, -8))


def ip_to_int(text):
    if isinstance(text, int):
        return text
    parts = [int(part) for part in text.split(".")]
    if len(parts) != 4 or any(part > 255 for part in parts):
        raise ValueError(f"bad IPv4 address {text!r}")
    return (parts[0] << 24) | (parts[1] << 16) | (parts[2] << 8) | parts[3]


def ip_to_text(value):
    return ".".join(str((value >> shift) & 0xFF) for shift in (24, 16, 8, 0))


def wire_ns(frame_length):
    """Time from the first preamble byte to the last FCS byte."""
    return (PREAMBLE_BYTES + frame_length) * BYTE_NS


@dataclass
class ReadExtension:
    key: int
    address: int
    length: int
    opcode: int = OP_READ_REQUEST
    flags: int = 0
    reserved: int = 0


@dataclass
class Frame:
    destination_mac: int = 0
    source_mac: int = 0
    source_ip: int = 0
    destination_ip: int = 0
    source_port: int = 0
    destination_port: int = DEFAULT_UDP_PORT
    opcode: int = OP_WRITE
    flags: int = 0
    qpn: int = 0
    psn: int = 0
    key: int = 0
    address: int = 0
    length: int = 0
    syndrome: int = 0
    acknowledged_psn: int = 0
    immediate: int = 0
    extension: ReadExtension = None
    payload: bytes = b""
    tos: int = 0
    identification: int = 0
    fragment: int = IP_FLAG_DF
    ttl: int = IP_TTL
    udp_checksum: int = 0

    def copy(self, **changes):
        return replace(self, **changes)


@dataclass
class FieldError:
    field: str
    message: str
    # A fatal error makes the responder drop the frame
    fatal: bool = True

    def __str__(self):
        return f"{self.field}: {self.message}"


def _transport_bytes(frame):
    header = bytearray()
    header += bytes([frame.opcode & 0xFF, frame.flags & 0xFF])
    header += (frame.qpn & 0xFFFFFF).to_bytes(3, "big")
    header += (frame.psn & 0xFFFFFF).to_bytes(3, "big")
    header += (frame.key & 0xFFFFFFFF).to_bytes(4, "big")
    header += (frame.address & (2**64 - 1)).to_bytes(8, "big")
    header += (frame.length & 0xFFFF).to_bytes(2, "big")
    header += (((frame.syndrome & 0xFF) << 24) | (frame.acknowledged_psn & 0xFFFFFF)).to_bytes(4, "big")
    header += (frame.immediate & 0xFFFFFFFF).to_bytes(4, "big")
    if frame.extension is not None:
        extension = frame.extension
        reserved = extension.reserved.to_bytes(8, "big")
        header += bytes([extension.opcode & 0xFF, extension.flags & 0xFF]) + reserved[0:2]
        header += (extension.key & 0xFFFFFFFF).to_bytes(4, "big")
        header += (extension.address & (2**64 - 1)).to_bytes(8, "big")
        header += (extension.length & 0xFFFF).to_bytes(2, "big")
        header += reserved[2:8]
    return bytes(header) + bytes(frame.payload)


def encode(frame):
    """Build the frame bytes from the destination MAC to the last FCS byte."""
    transport = _transport_bytes(frame)
    udp_length = 8 + len(transport) + TRAILER_BYTES
    total_length = 20 + udp_length

    # Ethernet II
    data = bytearray()
    data += frame.destination_mac.to_bytes(6, "big")
    data += frame.source_mac.to_bytes(6, "big")
    data += ETHERTYPE_IPV4.to_bytes(2, "big")

    # IPv4 without options
    ip_header = bytearray(20)
    ip_header[0] = 0x45
    ip_header[1] = frame.tos
    ip_header[2:4] = total_length.to_bytes(2, "big")
    ip_header[4:6] = frame.identification.to_bytes(2, "big")
    ip_header[6:8] = frame.fragment.to_bytes(2, "big")
    ip_header[8] = frame.ttl
    ip_header[9] = IP_PROTOCOL_UDP
    ip_header[12:16] = frame.source_ip.to_bytes(4, "big")
    ip_header[16:20] = frame.destination_ip.to_bytes(4, "big")
    ip_header[10:12] = ipv4_checksum(ip_header).to_bytes(2, "big")
    data += ip_header

    # UDP, transport, trailer and FCS
    data += frame.source_port.to_bytes(2, "big")
    data += frame.destination_port.to_bytes(2, "big")
    data += udp_length.to_bytes(2, "big")
    data += frame.udp_checksum.to_bytes(2, "big")
    data += transport
    data += crc32_bytes(transport)
    data += crc32_bytes(data)
    return bytes(data)


def _check(errors, condition, name, message, fatal=True):
    if not condition:
        errors.append(FieldError(name, message, fatal))


def decode(raw):
    """Split a frame into its fields and report every malformed one.

    Returns the frame, or None when too little of it parses, and the list of
    errors. Fatal errors are those for which the responder drops the frame.
    """
    raw = bytes(raw)
    errors = []
    if len(raw) < SMALLEST_FRAME:
        errors.append(FieldError("ethernet.length", f"{len(raw)} bytes, shortest frame is {SMALLEST_FRAME}"))
        return None, errors

    # Ethernet
    fcs = crc32(raw[:-FCS_BYTES])
    sent_fcs = int.from_bytes(raw[-FCS_BYTES:], "little")
    _check(errors, fcs == sent_fcs, "ethernet.fcs", f"got 0x{sent_fcs:08x}, computed 0x{fcs:08x}")
    ethertype = int.from_bytes(raw[12:14], "big")
    _check(errors, ethertype == ETHERTYPE_IPV4, "ethernet.type", f"got 0x{ethertype:04x}, expected 0x0800")

    # IPv4
    ip_header = raw[14:34]
    _check(errors, ip_header[0] == 0x45, "ipv4.version", f"got 0x{ip_header[0]:02x}, expected 0x45")
    _check(errors, ip_header[1] == 0, "ipv4.tos", f"got 0x{ip_header[1]:02x}, expected 0", fatal=False)
    total_length = int.from_bytes(ip_header[2:4], "big")
    ip_bytes = len(raw) - 14 - FCS_BYTES
    _check(errors, total_length == ip_bytes, "ipv4.length", f"got {total_length}, frame holds {ip_bytes}")
    identification = int.from_bytes(ip_header[4:6], "big")
    _check(errors, identification == 0, "ipv4.identification", f"got 0x{identification:04x}, expected 0", fatal=False)
    fragment = int.from_bytes(ip_header[6:8], "big")
    _check(errors, fragment & 0x3FFF == 0, "ipv4.fragment", f"got 0x{fragment:04x}, a fragment")
    _check(errors, fragment & IP_FLAG_DF, "ipv4.df", "DF clear", fatal=False)
    _check(errors, ip_header[8] == IP_TTL, "ipv4.ttl", f"got {ip_header[8]}, expected {IP_TTL}", fatal=False)
    _check(errors, ip_header[9] == IP_PROTOCOL_UDP, "ipv4.protocol", f"got {ip_header[9]}, expected 17")
    sent_checksum = int.from_bytes(ip_header[10:12], "big")
    checksum = ipv4_checksum(ip_header[:10] + b"\x00\x00" + ip_header[12:])
    _check(errors, sent_checksum == checksum, "ipv4.checksum", f"got 0x{sent_checksum:04x}, computed 0x{checksum:04x}")

    # UDP
    udp_length = int.from_bytes(raw[38:40], "big")
    _check(errors, udp_length == ip_bytes - 20, "udp.length", f"got {udp_length}, datagram holds {ip_bytes - 20}")
    udp_checksum = int.from_bytes(raw[40:42], "big")
    _check(errors, udp_checksum == 0, "udp.checksum", f"got 0x{udp_checksum:04x}, expected 0", fatal=False)

    # Transport header, extension, payload and trailer
    end = len(raw) - FCS_BYTES - TRAILER_BYTES
    transport = raw[TRANSPORT_OFFSET:end]
    trailer = crc32(transport)
    sent_trailer = int.from_bytes(raw[end:end + TRAILER_BYTES], "little")
    _check(errors, trailer == sent_trailer, "transport.crc", f"got 0x{sent_trailer:08x}, computed 0x{trailer:08x}")

    header = transport[:HEADER_BYTES]
    word = int.from_bytes(header[22:26], "big")
    frame = Frame(
        destination_mac=int.from_bytes(raw[0:6], "big"),
        source_mac=int.from_bytes(raw[6:12], "big"),
        tos=ip_header[1],
        identification=identification,
        fragment=fragment,
        ttl=ip_header[8],
        source_ip=int.from_bytes(ip_header[12:16], "big"),
        destination_ip=int.from_bytes(ip_header[16:20], "big"),
        source_port=int.from_bytes(raw[34:36], "big"),
        destination_port=int.from_bytes(raw[36:38], "big"),
        udp_checksum=udp_checksum,
        opcode=header[0],
        flags=header[1],
        qpn=int.from_bytes(header[2:5], "big"),
        psn=int.from_bytes(header[5:8], "big"),
        key=int.from_bytes(header[8:12], "big"),
        address=int.from_bytes(header[12:20], "big"),
        length=int.from_bytes(header[20:22], "big"),
        syndrome=word >> 24,
        acknowledged_psn=word & 0xFFFFFF,
        immediate=int.from_bytes(header[26:30], "big"),
    )
    rest = transport[HEADER_BYTES:]
    if frame.flags & FLAG_READ_EXT:
        if len(rest) < EXTENSION_BYTES:
            errors.append(FieldError("transport.extension", f"READ_EXT set but only {len(rest)} bytes follow the header"))
            return frame, errors
        extension = rest[:EXTENSION_BYTES]
        frame.extension = ReadExtension(
            opcode=extension[0],
            flags=extension[1],
            key=int.from_bytes(extension[4:8], "big"),
            address=int.from_bytes(extension[8:16], "big"),
            length=int.from_bytes(extension[16:18], "big"),
            reserved=int.from_bytes(extension[2:4] + extension[18:24], "big"),
        )
        rest = rest[EXTENSION_BYTES:]
    frame.payload = bytes(rest)
    return frame, errors


def request_errors(frame, atomics=False):
    """Deviations of a request from what a conforming requester sends, atomics allowed in the field image."""
    errors = []
    opcode = frame.opcode
    requests = (OP_WRITE, OP_WRITE_NOTIFY, OP_READ_REQUEST) + (ATOMIC_OPCODES if atomics else ())
    _check(errors, opcode in requests, "transport.opcode", f"0x{opcode:02x} is not a request")
    if atomics and opcode in ATOMIC_OPCODES:
        _check(errors, frame.length == ATOMIC_BYTES, "transport.length", f"{frame.length} in an atomic, expected 8")
        _check(errors, len(frame.payload) == ATOMIC_PAYLOAD[opcode], "transport.payload",
               f"{len(frame.payload)} bytes, expected {ATOMIC_PAYLOAD[opcode]}")
        _check(errors, frame.address % ATOMIC_BYTES == 0, "transport.address", f"0x{frame.address:x} is not 8-byte aligned")
        _check(errors, frame.extension is None, "transport.flags", "READ_EXT on an atomic")
        _check(errors, frame.immediate == 0, "transport.immediate", "nonzero in an atomic")
        return errors
    _check(errors, frame.flags & ~(FLAG_ACK_REQ | FLAG_READ_EXT) == 0, "transport.flags", f"reserved bits set in 0x{frame.flags:02x}")
    if frame.flags & FLAG_READ_EXT:
        _check(errors, opcode in (OP_WRITE, OP_WRITE_NOTIFY), "transport.flags", "READ_EXT on a request that is not a write")
    _check(errors, frame.qpn >> 10 == 0, "transport.qpn", f"0x{frame.qpn:06x} has bits 23:10 set")
    _check(errors, frame.syndrome == 0 and frame.acknowledged_psn == 0, "transport.syndrome", "nonzero in a request")
    _check(errors, frame.address < ADDRESS_LIMIT, "transport.address", f"0x{frame.address:x} has bits 63:28 set")
    _check(errors, 1 <= frame.length <= MAX_PAYLOAD, "transport.length", f"{frame.length} outside 1 to {MAX_PAYLOAD}")
    if opcode == OP_READ_REQUEST:
        _check(errors, not frame.payload, "transport.payload", f"{len(frame.payload)} bytes in a read request")
    else:
        _check(errors, len(frame.payload) == frame.length, "transport.payload", f"{len(frame.payload)} bytes, length field {frame.length}")
    if opcode != OP_WRITE_NOTIFY:
        _check(errors, frame.immediate == 0, "transport.immediate", "nonzero outside WRITE_NOTIFY")
    extension = frame.extension
    if extension is not None:
        _check(errors, extension.opcode == OP_READ_REQUEST, "extension.opcode", f"got 0x{extension.opcode:02x}")
        _check(errors, extension.flags == 0 and extension.reserved == 0, "extension.reserved", "nonzero")
        _check(errors, extension.address < ADDRESS_LIMIT, "extension.address", f"0x{extension.address:x} has bits 63:28 set")
        _check(errors, 1 <= extension.length <= MAX_PAYLOAD, "extension.length", f"{extension.length} outside 1 to {MAX_PAYLOAD}")
    return errors


def response_errors(frame, atomics=False):
    """Deviations of a response from the fields the responder must send, ATOMIC_ACK allowed in the field image."""
    errors = []
    opcode = frame.opcode
    responses = (OP_READ_RESPONSE, OP_ACK, OP_NAK) + ((OP_ATOMIC_ACK,) if atomics else ())
    _check(errors, opcode in responses, "transport.opcode", f"0x{opcode:02x} is not a response")
    _check(errors, frame.flags == 0, "transport.flags", f"got 0x{frame.flags:02x}, expected 0")
    _check(errors, frame.extension is None, "transport.extension", "present in a response")
    _check(errors, frame.key == 0, "transport.key", f"got 0x{frame.key:08x}, expected 0")
    _check(errors, frame.address == 0, "transport.address", f"got 0x{frame.address:x}, expected 0")
    _check(errors, frame.immediate == 0, "transport.immediate", f"got 0x{frame.immediate:08x}, expected 0")
    if opcode == OP_ATOMIC_ACK and atomics:
        _check(errors, frame.syndrome == SYNDROME_ACK, "transport.syndrome", f"got 0x{frame.syndrome:02x} in an ATOMIC_ACK")
        _check(errors, frame.length == ATOMIC_BYTES, "transport.length", f"got {frame.length}, expected 8")
        _check(errors, len(frame.payload) == ATOMIC_BYTES, "transport.payload", f"{len(frame.payload)} bytes, expected 8")
    elif opcode == OP_READ_RESPONSE:
        _check(errors, frame.syndrome == SYNDROME_ACK, "transport.syndrome", f"got 0x{frame.syndrome:02x} in a read response")
        _check(errors, 1 <= frame.length <= MAX_PAYLOAD, "transport.length", f"{frame.length} outside 1 to {MAX_PAYLOAD}")
        _check(errors, len(frame.payload) == frame.length, "transport.payload", f"{len(frame.payload)} bytes, length field {frame.length}")
    elif opcode in (OP_ACK, OP_NAK):
        _check(errors, frame.length == 0, "transport.length", f"got {frame.length}, expected 0")
        _check(errors, not frame.payload, "transport.payload", f"{len(frame.payload)} bytes after an {OPCODE_NAMES[opcode]}")
        if opcode == OP_ACK:
            _check(errors, frame.syndrome == SYNDROME_ACK, "transport.syndrome", f"got 0x{frame.syndrome:02x} in an ACK")
            _check(errors, frame.psn == frame.acknowledged_psn, "transport.psn", f"ACK PSN 0x{frame.psn:06x} differs from acknowledged PSN 0x{frame.acknowledged_psn:06x}")
        else:
            _check(errors, NAK_SEQUENCE <= frame.syndrome <= NAK_OPERATIONAL, "transport.syndrome", f"got 0x{frame.syndrome:02x} in a NAK")
    return errors


def parse_response(raw, atomics=False):
    """Decode a response strictly: every deviation is reported, fatal or not."""
    frame, errors = decode(raw)
    if frame is not None and not any(error.fatal for error in errors):
        errors += response_errors(frame, atomics)
    return frame, errors


def build_request(source, destination, qpn, psn, opcode, key=0, address=0, length=None,
                  payload=b"", immediate=0, ack_request=False, extension=None, udp_port=DEFAULT_UDP_PORT):
    """Frame from a remote requester. source and destination give mac, ip and port."""
    flags = FLAG_ACK_REQ if ack_request else 0
    if extension is not None:
        flags |= FLAG_READ_EXT
    if length is None:
        length = len(payload)
    frame = Frame(
        destination_mac=mac_to_int(destination["mac"]),
        source_mac=mac_to_int(source["mac"]),
        source_ip=ip_to_int(source["ip"]),
        destination_ip=ip_to_int(destination["ip"]),
        source_port=source.get("udp", DEFAULT_UDP_PORT),
        destination_port=udp_port,
        opcode=opcode,
        flags=flags,
        qpn=qpn,
        psn=psn % PSN_MODULUS,
        key=key,
        address=address,
        length=length,
        immediate=immediate,
        extension=extension,
        payload=bytes(payload),
    )
    return encode(frame)


def corrupt(raw, kind):
    """Damage one field of a good frame and keep every other check intact."""
    data = bytearray(raw)
    end = len(data) - FCS_BYTES
    if kind == "fcs":
        data[-1] ^= 0x01
        return bytes(data)
    if kind == "trailer":
        data[end - TRAILER_BYTES] ^= 0x01
    elif kind == "payload":
        data[end - TRAILER_BYTES - 1] ^= 0x80
    elif kind == "ipv4_checksum":
        data[25] ^= 0x01
    else:
        raise ValueError(f"unknown corruption {kind!r}")
    data[end:] = crc32_bytes(data[:end])
    return bytes(data)


CORRUPTIONS = ("fcs", "trailer", "payload", "ipv4_checksum")
