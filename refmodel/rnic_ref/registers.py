# Host registers, commands and queue entries

REGISTER_BASE = 0xC000000

ID = 0x000
CONTROL = 0x004
STATUS = 0x008
IRQ_ENABLE = 0x00C
REGION_TABLE_BASE = 0x010
UDP_PORT = 0x014
HOST_ERROR = 0x018
MDIO = 0x01C
PORT_BASE = 0x020
PORT_STRIDE = 0x10
MAC_LOW = 0x0
MAC_HIGH = 0x4
IPV4 = 0x8
QPC_STAGE = 0x060
COMMAND = 0x100
COMMAND_FREE = 0x110
COMPLETION = 0x200
COMPLETION_COUNT = 0x210
EVENT = 0x300
EVENT_COUNT = 0x310
STATISTICS = 0x400
SNAPSHOT = 0x4FC

ID_DEVICE = 0xCA7A0000
ID_IMAGE_GOLDEN = 0x01
ID_IMAGE_FIELD = 0x02

CONTROL_CORE_RESET = 1 << 0
CONTROL_PORT_RESET_SHIFT = 8
CONTROL_CHANNEL_RESET_SHIFT = 16
CONTROL_TX_RESET = 1 << 20
CONTROL_PHY_RESET = 1 << 24

COMMAND_QP_WRITE = 0x01
COMMAND_INVALIDATE = 0x02
COMMAND_NOP = 0x03
COMMAND_QP_READ = 0x04

COMPLETION_COMMAND = 0x01
COMPLETION_WRITE_NOTIFY = 0x02
STATUS_OK = 0x00
STATUS_UNKNOWN_COMMAND = 0x01
STATUS_BAD_ARGUMENT = 0x02

EVENT_QP_ERROR = 0x01
EVENT_PORT_DOWN = 0x02
EVENT_PORT_UP = 0x03
EVENT_CHANNEL_ERROR = 0x04
EVENT_SECDED_FIXED = 0x05
EVENT_SECDED_FATAL = 0x06

PORT_DOWN_CLOCK = 0x01
PORT_DOWN_LINK = 0x02
PORT_DOWN_HOST = 0x03
CHANNEL_ERROR_RESET = 0x01

QP_RESET = 0
QP_READY = 1
QP_ERROR = 2


def port_register(port, offset):
    return PORT_BASE + PORT_STRIDE * port + offset


def qp_index(port, qp):
    return (port << 8) | qp


def stage_words(state, credit, pd, expected_psn, remote_qpn, remote_ip, remote_mac, remote_port):
    return [
        (state & 0x3) | ((credit & 0x7) << 4) | ((pd & 0xFF) << 8),
        expected_psn & 0xFFFFFF,
        remote_qpn & 0xFFFFFF,
        remote_ip & 0xFFFFFFFF,
        remote_mac & 0xFFFFFFFF,
        ((remote_mac >> 32) & 0xFFFF) | ((remote_port & 0xFFFF) << 16),
        0,
        0,
    ]


def qp_write_command(tag, index):
    return [COMMAND_QP_WRITE | ((index & 0x3FF) << 8) | ((tag & 0xFF) << 24), 0, 0, 0]


def qp_read_command(tag, index):
    return [COMMAND_QP_READ | ((index & 0x3FF) << 8) | ((tag & 0xFF) << 24), 0, 0, 0]


def id_value(atomics):
    return ID_DEVICE | ((ID_IMAGE_FIELD if atomics else ID_IMAGE_GOLDEN) << 8)


def invalidate_command(tag, region, first_page, pages):
    return [COMMAND_INVALIDATE | ((region & 0xFFF) << 8) | ((tag & 0xFF) << 24), first_page & 0xFFFF, pages & 0x1FFFF, 0]


def nop_command(tag):
    return [COMMAND_NOP | ((tag & 0xFF) << 24), 0, 0, 0]


def command_completion(tag, status=STATUS_OK, subject=0):
    return [COMPLETION_COMMAND | (status << 8) | ((tag & 0xFF) << 16), subject & 0xFFFF, 0, 0]


def notify_completion(port, qp, immediate, psn):
    return [COMPLETION_WRITE_NOTIFY | (port << 16), qp_index(port, qp), immediate & 0xFFFFFFFF, psn & 0xFFFFFF]


def event_words(kind, code, subject):
    return [kind | ((code & 0xFF) << 8), subject]
