"""TLP types and the 16-byte header."""

from dataclasses import dataclass

HEADER_BYTES = 16
NOP_BYTES = 4
MAX_TLP_BYTES = HEADER_BYTES + 4096

POSTED = 0
NON_POSTED = 1
COMPLETION = 2
CLASS_NAMES = ("P", "NP", "C")

ADDRESS = "address"
ID = "id"
UPSTREAM = "upstream"

NOP = 0x00
MRD = 0x20
MWR = 0x60
CFGRD = 0x04
CFGWR = 0x44
CPL = 0x0A
CPLD = 0x4A
MSG = 0x30


@dataclass(frozen=True)
class TlpType:
    name: str
    flow_class: int
    routing: str
    data: str


TYPES = {
    MRD: TlpType("MRd", NON_POSTED, ADDRESS, "none"),
    MWR: TlpType("MWr", POSTED, ADDRESS, "length"),
    CFGRD: TlpType("CfgRd", NON_POSTED, ID, "none"),
    CFGWR: TlpType("CfgWr", NON_POSTED, ID, "one"),
    CPL: TlpType("Cpl", COMPLETION, ID, "none"),
    CPLD: TlpType("CplD", COMPLETION, ID, "length"),
    MSG: TlpType("Msg", POSTED, UPSTREAM, "none"),
}


def is_valid_type(type_byte):
    return type_byte in TYPES


def data_bytes(type_byte, length):
    kind = TYPES[type_byte].data
    if kind == "none":
        return 0
    if kind == "one":
        return 4
    return 4 * (length if length else 1024)


def length_from_header(header):
    return header[2] | (header[3] & 0x3) << 8


def total_bytes(header_start):
    """TLP length in bytes from its first four header bytes."""
    return HEADER_BYTES + data_bytes(header_start[0], length_from_header(header_start))


def data_credits(type_byte, length):
    return (data_bytes(type_byte, length) + 15) // 16


@dataclass
class Header:
    type: int
    length: int = 0
    requester: int = 0
    tag: int = 0
    byte7: int = 0
    address: int = 0
    target: int = 0
    completer: int = 0

    @property
    def flow_class(self):
        return TYPES[self.type].flow_class

    @property
    def routing(self):
        return TYPES[self.type].routing

    @property
    def data_bytes(self):
        return data_bytes(self.type, self.length)

    @property
    def total_bytes(self):
        return HEADER_BYTES + self.data_bytes

    @property
    def data_credits(self):
        return data_credits(self.type, self.length)

    def encode(self):
        header = bytearray(HEADER_BYTES)
        header[0] = self.type
        header[2] = self.length & 0xFF
        header[3] = self.length >> 8 & 0x3
        header[4] = self.requester >> 8 & 0xFF
        header[5] = self.requester & 0xFF
        header[6] = self.tag & 0xFF
        header[7] = self.byte7 & 0xFF
        if self.routing == ADDRESS:
            header[8:16] = self.address.to_bytes(8, "little")
        elif self.routing == ID:
            header[8] = self.target >> 8 & 0xFF
            header[9] = self.target & 0xFF
            header[10] = self.completer >> 8 & 0xFF
            header[11] = self.completer & 0xFF
        return bytes(header)

    @classmethod
    def decode(cls, header):
        type_byte = header[0]
        if type_byte not in TYPES:
            raise ValueError("framing error: type 0x%02x" % type_byte)
        fields = cls(
            type=type_byte,
            length=length_from_header(header),
            requester=header[4] << 8 | header[5],
            tag=header[6],
            byte7=header[7],
        )
        if fields.routing == ADDRESS:
            fields.address = int.from_bytes(header[8:16], "little")
        elif fields.routing == ID:
            fields.target = header[8] << 8 | header[9]
            fields.completer = header[10] << 8 | header[11]
        return fields


def make_tlp(header, payload=None):
    """Header followed by its data; missing data is filled with a byte count pattern."""
    size = header.data_bytes
    if payload is None:
        payload = bytes((i * 7 + header.tag) & 0xFF for i in range(size))
    if len(payload) != size:
        raise ValueError("payload is %d bytes, header asks for %d" % (len(payload), size))
    return header.encode() + bytes(payload)


def nop():
    return bytes(NOP_BYTES)


def ur_completion(request, port):
    """The 16-byte Cpl with status UR that answers a dropped NP request on its ingress port.

    IDs are bus << 8 | device and function, bus first on the wire, so the completer ID of
    bus p, device and function 0 puts the port number in byte 10.
    """
    return Header(
        type=CPL,
        requester=request.requester,
        tag=request.tag,
        byte7=1,
        target=request.requester,
        completer=(port & 0xFF) << 8,
    )
