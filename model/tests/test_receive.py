import random
import unittest

from gw_model import extract, fec, flit, stream, tlp


def write(length_dw, tag=0, address=0x1000):
    return tlp.make_tlp(tlp.Header(type=tlp.MWR, length=length_dw, tag=tag, address=address))


def read(tag=0):
    return tlp.make_tlp(tlp.Header(type=tlp.MRD, length=1, tag=tag, address=0x2000))


def config_write(tag=0):
    return tlp.make_tlp(tlp.Header(type=tlp.CFGWR, length=1, tag=tag, target=0x0100))


def corrupt(data, byte, value):
    bad = bytearray(data)
    bad[byte] ^= value
    return bytes(bad)


def units_of(outcome):
    return [e for e in outcome.entries if isinstance(e, extract.UnitEntry)]


class ExtractTest(unittest.TestCase):
    def test_unit_fields(self):
        flits = stream.pack_flits([config_write(), read(), write(32)])
        rx = extract.ReceivePath()
        units = units_of(rx.receive(flits[0]))
        fields = [(u.first, u.last, u.dwords, u.cell_seq, u.ckpt) for u in units]
        self.assertEqual(fields[0], (True, False, 3, 0, True))
        self.assertEqual(fields[1], (False, True, 0, 0, False))
        self.assertEqual(fields[2], (True, True, 3, 1, False))
        self.assertEqual([u.cell_seq for u in units[3:]], [2] * 4 + [3] * 4 + [4])
        self.assertTrue(units[-1].last)

    def test_unit_across_flit_boundary(self):
        # a 48-byte TLP at byte 228 leaves 8 bytes of its first unit in the next flit
        flits = stream.pack_flits([write(8)], nops_before={0: 57})
        rx = extract.ReceivePath()
        first = rx.receive(flits[0])
        self.assertEqual(units_of(first), [])
        second = units_of(rx.receive(flits[1]))
        self.assertTrue(second[0].first and second[0].ckpt)
        self.assertEqual(second[0].tag, 1)
        self.assertEqual([u.dwords for u in second], [3, 3, 3])

    def test_framing_error(self):
        data = bytearray(236)
        data[0] = 0x01
        out = extract.ReceivePath().receive(flit.build_flit(bytes(data), flit.Dlp(payload=True)))
        self.assertEqual((out.status, out.reason, out.nak), ("bad", "framing", True))


class VerdictTest(unittest.TestCase):
    def setUp(self):
        self.flits = stream.pack_flits([write(128, tag=t) for t in range(3)])

    def test_payload_fix(self):
        # byte 100 is TLP byte 100: cell 1, offset 36
        rx = extract.ReceivePath()
        out = rx.receive(corrupt(self.flits[0], 100, 0xA5))
        self.assertEqual(out.status, "good")
        cell = out.verdict.cells[0]
        self.assertEqual((cell.cell_seq, cell.entry, cell.fixes), (1, 0, [(36, 0xA5)]))
        self.assertEqual(out.verdict.word() >> 16 & 0x7FFF, 0xA5 << 7 | 36 << 1 | 1)

    def test_corrected_header_byte_is_bad(self):
        out = extract.ReceivePath().receive(corrupt(self.flits[0], 2, 0x01))
        self.assertEqual((out.status, out.nak), ("bad", True))
        self.assertEqual(out.reason, "corrected header byte")

    def test_three_fixed_cells_is_bad(self):
        raw = self.flits[0]
        for byte in (21, 100, 170):
            raw = corrupt(raw, byte, 0x01)
        out = extract.ReceivePath().receive(raw)
        self.assertEqual(out.status, "bad")

    def test_entries_run_out(self):
        rx = extract.ReceivePath()
        self.assertEqual(rx.receive(corrupt(self.flits[0], 100, 1)).status, "good")
        self.assertEqual(rx.receive(corrupt(self.flits[1], 100, 1)).status, "good")
        out = rx.receive(corrupt(self.flits[2], 100, 1))
        self.assertEqual(out.reason, "no free byte-fix entry")
        rx.release_fix(0)
        self.assertEqual(rx.receive(corrupt(self.flits[2], 100, 1)).status, "good")

    def test_fixes_add_up_across_flits(self):
        # TLP 0 (528 bytes) has cell 3 open at the end of flit 0 (TLP bytes 192..235)
        rx = extract.ReceivePath()
        raw = corrupt(corrupt(self.flits[0], 231, 1), 232, 2)
        out = rx.receive(raw)
        self.assertEqual([c.fixes for c in out.verdict.cells], [[(39, 1), (40, 2)]])

        # bytes 0 and 1 of flit 1 are offsets 44 and 45 of the same cell
        raw = corrupt(corrupt(self.flits[1], 0, 4), 1, 8)
        out = rx.receive(raw)
        self.assertEqual(out.reason, "more than three fixes in a cell")
        out = rx.receive(corrupt(self.flits[1], 0, 4))
        self.assertEqual(out.verdict.cells[0].fixes, [(39, 1), (40, 2), (44, 4)])
        self.assertEqual(out.verdict.cells[0].entry, 0)

    def test_fix_in_unfinished_first_unit(self):
        # ten NOPs put flit byte 233 at offset 1 of cell 3, whose first unit ends in flit 1
        flits = stream.pack_flits([write(128)], nops_before={0: 10})
        rx = extract.ReceivePath()
        first = rx.receive(corrupt(flits[0], 233, 0x10))
        self.assertEqual([(c.cell_seq, c.entry, c.fixes) for c in first.verdict.cells],
                         [(3, 0, [(1, 0x10)])])
        second = rx.receive(corrupt(flits[1], 10, 0x20))
        self.assertEqual([(c.cell_seq, c.entry, c.fixes) for c in second.verdict.cells],
                         [(3, 0, [(1, 0x10), (14, 0x20)])])

    def test_duplicate_and_gap(self):
        rx = extract.ReceivePath()
        rx.receive(self.flits[0])
        self.assertEqual(rx.ack_seq, 0)
        duplicate = rx.receive(self.flits[0])
        self.assertEqual((duplicate.status, duplicate.nak), ("discard", False))
        gap = rx.receive(self.flits[2])
        self.assertEqual((gap.status, gap.nak), ("bad", True))
        self.assertTrue(rx.nak_pending)
        rx.receive(self.flits[1])
        self.assertFalse(rx.nak_pending)

    def test_idle_flit_inside_tlp(self):
        rx = extract.ReceivePath()
        top = extract.IngressCommit()
        for entry in rx.receive(self.flits[0]).entries:
            top.push(entry)
        idle = rx.receive(stream.idle_flit())
        self.assertEqual((idle.status, idle.nak), ("discard", False))
        for entry in idle.entries:
            top.push(entry)
        resumed = rx.receive(self.flits[1])
        self.assertEqual([u.resent for u in units_of(resumed)[:3]], [True, True, False])
        for packet in self.flits[2:]:
            for entry in resumed.entries:
                top.push(entry)
            resumed = rx.receive(packet)
        for entry in resumed.entries:
            top.push(entry)
        self.assertEqual(top.errors, [])
        self.assertEqual(len(top.committed), 3)


class LinkTest(unittest.TestCase):
    """A partner that replays on Nak, over a channel that corrupts, duplicates and idles."""

    def run_link(self, seed, tlps, receive_path=extract.ReceivePath):
        rng = random.Random(seed)
        flits = stream.pack_flits(tlps)
        rx = receive_path()
        top = extract.IngressCommit()
        index = 0
        sent = 0
        while index < len(flits):
            sent += 1
            self.assertLess(sent, 20 * len(flits) + 100)
            raw = bytearray(flits[index])
            event = rng.random()
            if event < 0.25:
                for k in rng.sample(range(3), rng.randint(1, 3)):
                    raw[rng.randrange(k, 256, 3)] ^= rng.randrange(1, 256)
            elif event < 0.35:
                for j in rng.sample(range(0, 256, 3), 2):
                    raw[j] ^= rng.randrange(1, 256)
            elif event < 0.40 and index:
                raw = flits[index - rng.randint(1, min(index, 4))]
            elif event < 0.45:
                raw = stream.idle_flit()
            for entry in rx.receive(bytes(raw)).entries:
                top.push(entry)

            # TLPs leave at once; only the open cell keeps its entry
            held = rx.checkpoint.open_fix
            for entry in range(extract.FIX_ENTRIES):
                if held is None or held.entry != entry:
                    rx.release_fix(entry)
            index = rx.expected_seq
        return top

    def test_random_errors(self):
        for seed in range(6):
            rng = random.Random(100 + seed)
            tlps = []
            for tag in range(60):
                kind = rng.random()
                if kind < 0.2:
                    tlps.append(read(tag))
                elif kind < 0.3:
                    tlps.append(config_write(tag))
                else:
                    tlps.append(write(rng.choice([1, 5, 16, 64, 132, 1024]) % 1024, tag))
            top = self.run_link(seed, tlps)
            self.assertEqual(top.errors, [])
            self.assertEqual(top.committed, tlps)

    def test_checker_sees_missing_resend(self):
        class Forgetful(extract.ReceivePath):
            def receive(self, raw):
                self.rewound = False
                return super().receive(raw)

        tlps = [write(132, t) for t in range(20)]
        self.assertEqual(self.run_link(7, tlps).committed, tlps)
        self.assertNotEqual(self.run_link(7, tlps, Forgetful).committed, tlps)


if __name__ == "__main__":
    unittest.main()
