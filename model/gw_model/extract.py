"""Receive path at flit granularity: verdicts, TLP extraction into units and cells, byte fixes.

Each flit is extracted from the state that the previous flit's verdict selects: the end of that
flit when it was good, the last checkpoint otherwise. Units carry raw bytes; a corrected payload
byte travels in the verdict as a byte fix (cell_seq, offset, value). A bad flit rewinds to the
checkpoint, and the complete units of a cell left open there are sent again, marked resent.
"""

import copy
from dataclasses import dataclass, field

from . import flit as flitlib
from . import tlp as tlplib

UNIT_BYTES = 16
CELL_UNITS = 4
CELL_BYTES = 64
CELL_SEQ_MODULUS = 32
FIX_ENTRIES = 2
FIXES_PER_CELL = 3
FIXED_CELLS_PER_VERDICT = 2
DUPLICATE_WINDOW = 512

NOP_BYTE = "nop"
HEADER_BYTE = "header"
DATA_BYTE = "data"
DEAD_BYTE = "dead"

GOOD = "good"
BAD = "bad"
DISCARD = "discard"


@dataclass
class UnitEntry:
    data: int
    first: bool
    last: bool
    dwords: int
    cell_seq: int
    ckpt: bool
    tag: int
    resent: bool = False

    def side(self):
        return (int(self.first) << 11 | int(self.last) << 10 | (self.dwords & 3) << 8
                | (self.cell_seq & 31) << 3 | int(self.ckpt) << 2 | (self.tag & 1) << 1
                | int(self.resent))

    def pack(self):
        return self.data << 12 | self.side()

    def data_bytes(self):
        return self.data.to_bytes(UNIT_BYTES, "little")[:4 * (self.dwords + 1)]


@dataclass
class FixedCell:
    cell_seq: int
    entry: int
    fixes: list


@dataclass
class VerdictEntry:
    good: bool
    tag: int
    cells: list = field(default_factory=list)

    def word(self):
        word = int(self.good) | (self.tag & 1) << 1
        for index, cell in enumerate(self.cells):
            word |= 1 << (2 + index)
            word |= (cell.cell_seq & 31) << (4 + 5 * index)
            word |= (cell.entry & 1) << (14 + index)
            for k, (offset, value) in enumerate(cell.fixes):
                fix = (value & 0xFF) << 7 | (offset & 0x3F) << 1 | 1
                word |= fix << (16 + 15 * (3 * index + k))
        return word

    def pack(self):
        return 1 << 140 | self.word() << 12


@dataclass
class ExtractState:
    in_tlp: bool = False
    tlp_bytes: int = 0
    tlp_position: int = 0
    unit: bytearray = field(default_factory=bytearray)
    unit_index: int = 0
    cell_seq: int = 0
    next_cell: int = 0
    kept: list = field(default_factory=list)
    open_fix: FixedCell = None


@dataclass
class FlitOutcome:
    entries: list
    verdict: VerdictEntry
    status: str
    nak: bool
    reason: str
    check: flitlib.FlitCheck


class ReceivePath:
    """One partition's receive path in link state UP."""

    def __init__(self):
        self.checkpoint = ExtractState()
        self.tag = 0
        self.expected_seq = 0
        self.rewound = False
        self.fix_in_use = [False] * FIX_ENTRIES
        self.nak_pending = False
        self.ack_seq = None

    def release_fix(self, entry):
        self.fix_in_use[entry] = False

    def receive(self, raw):
        tag = self.tag
        self.tag ^= 1
        check = flitlib.check_flit(raw)
        state = copy.deepcopy(self.checkpoint)
        entries = []

        # kept units of the open cell
        if self.rewound:
            for unit in state.kept:
                entries.append(_resent(unit))

        roles, framing_error = self._extract(raw, state, tag, entries)
        status, nak, reason, cells = self._judge(check, roles, framing_error, state)

        if status == GOOD:
            self.checkpoint = state
            self.rewound = False
            for cell in cells:
                self.fix_in_use[cell.entry] = True
            if check.dlp.payload:
                self.ack_seq = self.expected_seq
                self.expected_seq = (self.expected_seq + 1) % flitlib.SEQ_MODULUS
                self.nak_pending = False
        else:
            self.rewound = True
            if nak:
                self.nak_pending = True
        verdict = VerdictEntry(status == GOOD, tag, cells if status == GOOD else [])
        entries.append(verdict)
        return FlitOutcome(entries, verdict, status, nak, reason, check)

    def _extract(self, raw, state, tag, entries):
        roles = [None] * flitlib.TLP_BYTES
        ckpt_pending = True
        for position in range(0, flitlib.TLP_BYTES, 4):
            dword = raw[position:position + 4]
            if not state.in_tlp:
                if dword[0] == tlplib.NOP:
                    for j in range(4):
                        roles[position + j] = (NOP_BYTE,)
                    continue
                if not tlplib.is_valid_type(dword[0]):
                    for j in range(position, flitlib.TLP_BYTES):
                        roles[j] = (DEAD_BYTE,)
                    return roles, True
                state.in_tlp = True
                state.tlp_bytes = tlplib.total_bytes(dword)
                state.tlp_position = 0
                state.unit_index = 0

            # new cell at every fourth unit
            if state.tlp_position % CELL_BYTES == 0:
                state.cell_seq = state.next_cell
                state.next_cell = (state.next_cell + 1) % CELL_SEQ_MODULUS
                state.kept = []
                state.open_fix = None

            for j in range(4):
                offset = state.tlp_position + j
                kind = HEADER_BYTE if offset < tlplib.HEADER_BYTES else DATA_BYTE
                roles[position + j] = (kind, state.cell_seq, offset % CELL_BYTES)
            state.unit.extend(dword)
            state.tlp_position += 4
            last = state.tlp_position == state.tlp_bytes
            if len(state.unit) == UNIT_BYTES or last:
                unit = UnitEntry(
                    data=int.from_bytes(bytes(state.unit).ljust(UNIT_BYTES, b"\0"), "little"),
                    first=state.unit_index == 0,
                    last=last,
                    dwords=len(state.unit) // 4 - 1,
                    cell_seq=state.cell_seq,
                    ckpt=ckpt_pending,
                    tag=tag,
                )
                ckpt_pending = False
                entries.append(unit)
                state.unit = bytearray()
                state.unit_index += 1
                if state.unit_index % CELL_UNITS == 0 or last:
                    state.kept = []
                    state.open_fix = None
                else:
                    state.kept.append(unit)
                if last:
                    state.in_tlp = False
        return roles, False

    def _judge(self, check, roles, framing_error, state):
        if not check.good:
            return BAD, True, "fec" if check.fec.uncorrectable else "crc", []

        dlp = check.dlp
        if dlp.payload:
            behind = (self.expected_seq - dlp.seq) % flitlib.SEQ_MODULUS
            if 1 <= behind <= DUPLICATE_WINDOW:
                return DISCARD, False, "duplicate", []
            if behind != 0:
                return BAD, True, "sequence", []
        else:
            opened = state.in_tlp or self.checkpoint.in_tlp
            if opened or any(r[0] != NOP_BYTE for r in roles):
                return DISCARD, False, "idle flit inside a TLP", []
        if framing_error:
            return BAD, True, "framing", []

        # byte fixes, grouped by cell in extraction order
        new_fixes = {}
        for byte, value in check.corrections:
            if byte >= flitlib.TLP_BYTES:
                continue
            role = roles[byte]
            if role[0] in (NOP_BYTE, HEADER_BYTE):
                return BAD, True, "corrected header byte", []
            new_fixes.setdefault(role[1], []).append((role[2], value))

        old = self.checkpoint.open_fix
        free = [e for e in range(FIX_ENTRIES) if not self.fix_in_use[e]]
        cells = []
        for cell_seq, fixes in new_fixes.items():
            if old is not None and old.cell_seq == cell_seq:
                cells.append(FixedCell(cell_seq, old.entry, old.fixes + fixes))
            elif free:
                cells.append(FixedCell(cell_seq, free.pop(0), fixes))
            else:
                return BAD, True, "no free byte-fix entry", []
        if len(cells) > FIXED_CELLS_PER_VERDICT:
            return BAD, True, "too many fixed cells", []
        if any(len(cell.fixes) > FIXES_PER_CELL for cell in cells):
            return BAD, True, "more than three fixes in a cell", []

        # the cell still open at the flit end carries its fixes forward
        open_cell = state.in_tlp and state.tlp_position % CELL_BYTES != 0
        for cell in cells:
            if open_cell and cell.cell_seq == state.cell_seq:
                state.open_fix = cell
        return GOOD, False, "", cells


def _resent(unit):
    again = copy.copy(unit)
    again.resent = True
    again.ckpt = False
    return again


class IngressCommit:
    """The top's view of one ingress port: assembles units into TLPs and commits them by verdict.

    Used to check the receive path end to end. Byte fixes are applied as a TLP commits.
    """

    def __init__(self):
        self.open = _Tlp()
        self.checkpoint = _Tlp()
        self.pending = []
        self.committed = []
        self.errors = []

    def push(self, entry):
        if isinstance(entry, VerdictEntry):
            self._verdict(entry)
            return
        if entry.resent:
            index = len(self.open.units)
            if index >= len(self.checkpoint.units) or self.checkpoint.units[index].data != entry.data:
                self.errors.append("resent unit %d does not match the kept unit" % index)
        elif entry.first and self.open.units:
            self.errors.append("new TLP before the last unit of the open one")
        self.open.units.append(entry)
        if entry.last:
            self.pending.append(self.open)
            self.open = _Tlp()

    def _verdict(self, verdict):
        if not verdict.good:
            self.pending = []
            cells = len(self.checkpoint.units) // CELL_UNITS
            self.open = _Tlp(self.checkpoint.units[:CELL_UNITS * cells], dict(self.checkpoint.fixes))
            return
        for cell in verdict.cells:
            self._attach(cell)
        self.committed.extend(t.assemble() for t in self.pending)
        self.pending = []
        self.checkpoint = _Tlp(list(self.open.units), dict(self.open.fixes))

    def _attach(self, cell):
        # the newest cell with this sequence number, open TLP first
        for candidate in [self.open] + self.pending[::-1]:
            for index in range(len(candidate.units) - 1, -1, -1):
                if candidate.units[index].cell_seq == cell.cell_seq:
                    candidate.fixes[index // CELL_UNITS] = list(cell.fixes)
                    return

        # the corrected byte is in a unit not yet sent, so the fix waits for the next cell
        if self.open.units and len(self.open.units) % CELL_UNITS == 0:
            self.open.fixes[len(self.open.units) // CELL_UNITS] = list(cell.fixes)
            return
        self.errors.append("fix names cell %d, which is not open" % cell.cell_seq)


class _Tlp:
    def __init__(self, units=None, fixes=None):
        self.units = units or []
        self.fixes = fixes or {}

    def assemble(self):
        data = bytearray()
        for unit in self.units:
            data.extend(unit.data_bytes())
        for cell, fixes in self.fixes.items():
            for offset, value in fixes:
                data[CELL_BYTES * cell + offset] ^= value
        return bytes(data)
