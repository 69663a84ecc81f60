"""Flit layout, data link payload and the FEC/CRC check of a received flit."""

from dataclasses import dataclass

from . import crc, fec

TLP_BYTES = 236
DLP_OFFSET = 236
CRC_OFFSET = 242
BEATS = 16
BEAT_BYTES = 16

SEQ_MODULUS = 1024
HDR_LIMIT_MODULUS = 256
DATA_LIMIT_MODULUS = 4096


@dataclass
class Dlp:
    seq: int = 0
    payload: bool = False
    init: bool = False
    seen: bool = False
    ack_valid: bool = False
    nak: bool = False
    ack_seq: int = 0
    fc_valid: bool = False
    fc_class: int = 0
    fc_hdr: int = 0
    fc_data: int = 0

    def pack(self):
        word = self.seq & 0x3FF
        word |= int(self.payload) << 10
        word |= int(self.init) << 11
        word |= int(self.seen) << 12
        word |= int(self.ack_valid) << 13
        word |= int(self.nak) << 14
        word |= (self.ack_seq & 0x3FF) << 15
        word |= int(self.fc_valid) << 25
        word |= (self.fc_class & 0x3) << 26
        word |= (self.fc_hdr & 0xFF) << 28
        word |= (self.fc_data & 0xFFF) << 36
        return word

    @classmethod
    def unpack(cls, word):
        return cls(
            seq=word & 0x3FF,
            payload=bool(word >> 10 & 1),
            init=bool(word >> 11 & 1),
            seen=bool(word >> 12 & 1),
            ack_valid=bool(word >> 13 & 1),
            nak=bool(word >> 14 & 1),
            ack_seq=word >> 15 & 0x3FF,
            fc_valid=bool(word >> 25 & 1),
            fc_class=word >> 26 & 0x3,
            fc_hdr=word >> 28 & 0xFF,
            fc_data=word >> 36 & 0xFFF,
        )


def build_flit(tlp_bytes, dlp):
    """Assemble a flit as sent: TLP area padded with NOPs, DLP, CRC-64 and FEC."""
    if len(tlp_bytes) > TLP_BYTES:
        raise ValueError("TLP area holds at most 236 bytes")
    flit = bytearray(256)
    flit[:len(tlp_bytes)] = tlp_bytes
    flit[DLP_OFFSET:DLP_OFFSET + 6] = dlp.pack().to_bytes(6, "little")
    flit[CRC_OFFSET:CRC_OFFSET + 8] = crc.flit_crc(flit).to_bytes(8, "big")
    return fec.encode(flit)


def to_beats(flit):
    return [int.from_bytes(flit[BEAT_BYTES * b:BEAT_BYTES * (b + 1)], "little") for b in range(BEATS)]


def from_beats(beats):
    return b"".join(beat.to_bytes(BEAT_BYTES, "little") for beat in beats)


@dataclass
class FlitCheck:
    fec: fec.FecResult
    crc_ok: bool
    dlp: Dlp

    @property
    def corrected(self):
        return self.fec.corrected

    @property
    def corrections(self):
        return self.fec.corrections

    @property
    def good(self):
        """FEC not uncorrectable and CRC matching after correction."""
        return not self.fec.uncorrectable and self.crc_ok


def check_flit(raw):
    result = fec.decode(raw)
    data = result.corrected
    crc_ok = crc.flit_crc(data) == crc.stored_crc(data)
    dlp = Dlp.unpack(int.from_bytes(data[DLP_OFFSET:DLP_OFFSET + 6], "little"))
    return FlitCheck(result, crc_ok, dlp)
