import random
import unittest

from gw_model import crc, fec, flit, gf256


class FieldTest(unittest.TestCase):
    def test_alpha_order(self):
        self.assertEqual(gf256.alpha_power(255), 1)
        self.assertEqual(len(set(gf256.EXP[:255])), 255)

    def test_inverse(self):
        for a in range(1, 256):
            self.assertEqual(gf256.mul(a, gf256.inverse(a)), 1)

    def test_reduction(self):
        self.assertEqual(gf256.mul(0x80, 0x02), 0x1D)


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        # CRC-64/WE of "123456789" is 0x62EC59E3F1A4F00A; ours omits its final XOR
        self.assertEqual(crc.crc64(b"123456789"), 0x62EC59E3F1A4F00A ^ crc.MASK)

    def test_error_pattern(self):
        rng = random.Random(5)
        data = bytes(rng.randrange(256) for _ in range(242))
        pattern = bytearray(242)
        pattern[17] = 0x40
        pattern[200] = 0x03
        changed = bytes(a ^ b for a, b in zip(data, pattern))
        self.assertEqual(crc.crc64(changed), crc.crc64(data) ^ crc.error_pattern_crc(pattern))

    def test_flipped_crc_bit_fails(self):
        good = flit.build_flit(bytes(range(100)), flit.Dlp(seq=3, payload=True))
        self.assertTrue(flit.check_flit(good).good)
        bad = bytearray(good)
        bad[245] ^= 0x10

        # refresh FEC so that only the CRC is wrong
        bad = fec.encode(bad)
        check = flit.check_flit(bad)
        self.assertTrue(all(c.status == fec.CLEAN for c in check.fec.codewords))
        self.assertFalse(check.crc_ok)
        self.assertFalse(check.good)


class FecTest(unittest.TestCase):
    def setUp(self):
        rng = random.Random(11)
        self.flit = fec.encode(bytes(rng.randrange(256) for _ in range(256)))

    def test_encoded_is_clean(self):
        for k in range(3):
            self.assertEqual(fec.syndromes(self.flit, k), (0, 0))

    def test_check_byte_places(self):
        for k, bytes_ in fec.CHECK_BYTES.items():
            for j in bytes_:
                self.assertEqual(j % 3, k)
                self.assertGreaterEqual(j // 3, fec.codeword_length(k) - 2)

    def test_every_single_error_corrected(self):
        for j in range(256):
            bad = bytearray(self.flit)
            value = (j * 37 + 1) & 0xFF or 1
            bad[j] ^= value
            result = fec.decode(bad)
            self.assertEqual(result.corrections, [(j, value)])
            self.assertEqual(result.corrected, self.flit)

    def test_one_error_in_each_codeword(self):
        bad = bytearray(self.flit)
        for j, value in ((9, 0x11), (100, 0x22), (200, 0x33)):
            bad[j] ^= value
        result = fec.decode(bad)
        self.assertEqual(result.corrections, [(9, 0x11), (100, 0x22), (200, 0x33)])
        self.assertEqual(result.corrected, self.flit)

    def test_double_error_flagged(self):
        # equal values in one codeword give S0 = 0
        bad = bytearray(self.flit)
        bad[3] ^= 0x5A
        bad[30] ^= 0x5A
        result = fec.decode(bad)
        self.assertEqual(result.codewords[0].status, fec.UNCORRECTABLE)
        self.assertTrue(result.uncorrectable)

    def test_double_error_never_good(self):
        rng = random.Random(3)
        seen_miscorrection = False
        for _ in range(300):
            k = rng.randrange(3)
            first, second = rng.sample(range(k, 256, 3), 2)
            bad = bytearray(flit.build_flit(bytes(rng.randrange(256) for _ in range(236)),
                                            flit.Dlp(seq=rng.randrange(1024), payload=True)))
            bad[first] ^= rng.randrange(1, 256)
            bad[second] ^= rng.randrange(1, 256)
            check = flit.check_flit(bad)
            seen_miscorrection |= check.fec.codewords[k].status == fec.CORRECTED
            self.assertFalse(check.good)
        self.assertTrue(seen_miscorrection)

    def test_position_beyond_codeword(self):
        # S1/S0 = alpha^85 names byte 256 of codeword 1, which does not exist
        a85 = gf256.alpha_power(85)
        bad = bytearray(self.flit)
        bad[1] ^= 1
        bad[4] ^= gf256.div(1 ^ a85, a85 ^ gf256.alpha_power(1))
        s0, s1 = fec.syndromes(bad, 1)
        self.assertEqual(gf256.log(gf256.div(s1, s0)), 85)
        self.assertEqual(fec.decode_codeword(bad, 1).status, fec.UNCORRECTABLE)


class DlpTest(unittest.TestCase):
    def test_round_trip(self):
        dlp = flit.Dlp(seq=1023, payload=True, ack_valid=True, nak=True, ack_seq=517,
                       fc_valid=True, fc_class=2, fc_hdr=200, fc_data=4000)
        self.assertEqual(flit.Dlp.unpack(dlp.pack()), dlp)

    def test_field_places(self):
        self.assertEqual(flit.Dlp(ack_seq=1).pack(), 1 << 15)
        self.assertEqual(flit.Dlp(fc_data=1).pack(), 1 << 36)

    def test_beats(self):
        data = flit.build_flit(b"\x60", flit.Dlp())
        beats = flit.to_beats(data)
        self.assertEqual(beats[0] & 0xFF, 0x60)
        self.assertEqual(flit.from_beats(beats), data)
        self.assertEqual(beats[15] >> 120, data[255])


if __name__ == "__main__":
    unittest.main()
