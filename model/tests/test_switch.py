import random
import unittest
from collections import deque

from gw_model import credits, ordering, route, tlp


def config():
    cfg = route.RouteConfig(upstream=0)
    cfg.mem_base[2], cfg.mem_limit[2] = 0x1000_0000, 0x1FFF_FFFF
    cfg.mem_base[5], cfg.mem_limit[5] = 0x1_0000_0000, 0x1_0000_FFFF
    cfg.bus_secondary[3], cfg.bus_subordinate[3] = 4, 7
    return cfg


class RouteTest(unittest.TestCase):
    def test_cases(self):
        cfg = config()
        cases = [
            (tlp.Header(type=tlp.MWR, length=1, address=0x1000_0000), 0, 2, False, False),
            (tlp.Header(type=tlp.MRD, length=1, address=0x1FFF_FFFF), 0, 2, False, False),
            (tlp.Header(type=tlp.MRD, length=1, address=0x2000_0000), 0, None, True, True),
            (tlp.Header(type=tlp.MRD, length=1, address=0x2000_0000), 4, 0, False, False),
            (tlp.Header(type=tlp.MWR, length=1, address=0x1_0000_0010), 2, 5, False, False),
            (tlp.Header(type=tlp.MWR, length=1, address=0x1_000F_FFFC), 2, 5, False, False),
            (tlp.Header(type=tlp.MWR, length=1, address=0x1_0010_0000), 2, 0, False, False),
            (tlp.Header(type=tlp.MWR, length=1, address=0x1000), 2, 0, False, False),
            (tlp.Header(type=tlp.CFGRD, target=0x0500), 0, 3, False, False),
            (tlp.Header(type=tlp.CPL, target=0x0800), 0, None, True, False),
            (tlp.Header(type=tlp.CPLD, length=4, target=0x0700), 6, 3, False, False),
            (tlp.Header(type=tlp.MSG), 4, 0, False, False),
            (tlp.Header(type=tlp.MSG), 0, None, True, False),
            (tlp.Header(type=tlp.MRD, length=1, address=0x1000_0004), 2, None, True, True),
        ]
        for header, ingress, expected, drop, ur in cases:
            result = route.route(cfg, header, ingress)
            self.assertEqual((result.destination, result.drop, result.ur), (expected, drop, ur),
                             (header, ingress))

    def test_link_down(self):
        cfg = config()
        cfg.link_up = 0xFF & ~(1 << 2)
        result = route.route(cfg, tlp.Header(type=tlp.MRD, address=0x1000_0000), 0)
        self.assertEqual((result.drop, result.ur, result.reason), (True, True, "destination link down"))

    def test_window_off_by_default(self):
        cfg = route.RouteConfig(upstream=3)
        result = route.route(cfg, tlp.Header(type=tlp.MWR, address=(1 << 64) - 1), 3)
        self.assertTrue(result.drop)
        self.assertFalse(result.ur)

    def test_ur_completion(self):
        request = tlp.Header(type=tlp.CFGRD, requester=0x1234, tag=0x56, target=0x0500)
        header = tlp.ur_completion(request, 6).encode()
        self.assertEqual(list(header), [0x0A, 0, 0, 0, 0x12, 0x34, 0x56, 1, 0x12, 0x34, 0x06, 0x00,
                                        0, 0, 0, 0])


class OrderingTest(unittest.TestCase):
    def test_against_commit_order(self):
        for seed in range(20):
            rng = random.Random(seed)
            counts = ordering.OrderCounts(width=16)
            queues = {c: deque() for c in range(3)}
            stamp = 0
            for _ in range(2000):
                if rng.random() < 0.5:
                    cls = rng.randrange(3)
                    queues[cls].append(stamp)
                    counts.commit(cls)
                    stamp += 1
                    continue
                oldest_posted = queues[0][0] if queues[0] else None
                for cls in range(3):
                    allowed = bool(queues[cls]) and (
                        cls == 0 or oldest_posted is None or queues[cls][0] < oldest_posted)
                    self.assertEqual(counts.eligible(cls), allowed, (seed, cls))
                choices = [c for c in range(3) if counts.eligible(c)]
                if choices:
                    cls = rng.choice(choices)
                    queues[cls].popleft()
                    counts.grant(cls)

    def test_held_grant_raises(self):
        counts = ordering.OrderCounts()
        counts.commit(tlp.POSTED)
        counts.commit(tlp.NON_POSTED)
        with self.assertRaises(RuntimeError):
            counts.grant(tlp.NON_POSTED)

    def test_count_overflow(self):
        counts = ordering.OrderCounts(width=2)
        counts.commit(tlp.POSTED)
        for _ in range(3):
            counts.commit(tlp.COMPLETION)
        with self.assertRaises(OverflowError):
            counts.commit(tlp.COMPLETION)


class CreditTest(unittest.TestCase):
    def test_default_allocation_fits(self):
        per_port = sum(credits.cells_of_alloc(*credits.DEFAULT_ALLOC[c]) for c in range(3))
        self.assertEqual(8 * per_port, 1008)
        self.assertEqual(credits.alloc_register(24, 256), 0x0001_0018)
        self.assertEqual(credits.alloc_register(8, 64), 0x0000_4008)

    def test_advertise_and_return(self):
        pool = credits.CreditPool(alloc_hdr=8, alloc_data=64)
        pool.link_up()
        self.assertEqual((pool.limit_hdr, pool.limit_data), (8, 64))
        self.assertTrue(pool.receive(16))
        self.assertFalse(pool.receive(64))
        pool.release(16)
        self.assertEqual((pool.limit_hdr, pool.limit_data), (9, 80))

    def test_in_use_at_link_up(self):
        pool = credits.CreditPool(alloc_hdr=8, alloc_data=64)
        pool.link_up()
        for _ in range(3):
            pool.receive(4)
        pool.link_down()
        pool.link_up()
        self.assertEqual((pool.limit_hdr, pool.limit_data), (5, 52))

    def test_lowered_allocation_absorbs(self):
        pool = credits.CreditPool(alloc_hdr=8, alloc_data=64)
        pool.link_up()
        for _ in range(4):
            pool.receive(8)
        pool.set_alloc(4, 32)
        pool.release(8)
        self.assertEqual((pool.limit_hdr, pool.limit_data), (8, 64))
        for _ in range(3):
            pool.release(8)
        self.assertEqual((pool.limit_hdr, pool.limit_data), (8, 64))
        self.assertTrue(pool.receive(8))
        pool.release(8)
        self.assertEqual(pool.granted_hdr - pool.received_hdr + pool.in_use_hdr, 4)

    def test_overrun_caught(self):
        pool = credits.CreditPool(alloc_hdr=1, alloc_data=4)
        pool.link_up()
        self.assertTrue(pool.receive(0))
        self.assertFalse(pool.receive(0))


if __name__ == "__main__":
    unittest.main()
