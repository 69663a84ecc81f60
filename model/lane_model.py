#!/usr/bin/env python3
"""Cycle model of the shared buffer's lanes at full load.

Lane i of quad g addresses SRAM (i + t) mod 4 of that quad in cycle t. A writer takes any free lane
of the quad its cell must go to; a reader must take the lane that reaches the cell's first SRAM in
the cycle it starts. Readers are served before writers. Every egress port has a landing buffer
drained toward its link at 236/256 unit a cycle, and the top reads a cell only against its own count
of free places there.
"""

import argparse
import random
import sys
import time
from collections import deque
from dataclasses import dataclass, replace

QUADS = 4
LANES = 4
PORTS = 8
CELLS_PER_QUAD = 256
CELL_UNITS = 4
LINK_RATE = 236 / 256
FULL_RATE = 0.99


@dataclass
class Config:
    landing_units: int = 12
    read_latency: int = 9
    done_latency: int = 3
    write_gap: int = 0
    read_ahead: int = 0
    any_lane: bool = False
    flexible_quad: bool = False
    start_units: int = 1
    commit_delay: int = 12
    ingress_units: int = 40
    alloc_cells: int = 122
    ideal: bool = False


class Tlp:
    __slots__ = ("source", "destination", "units", "cells", "written", "sent", "landed")

    def __init__(self, source, destination, units):
        self.source = source
        self.destination = destination
        self.units = units
        self.cells = []
        self.written = 0
        self.sent = 0
        self.landed = set()

    def cell_units(self, index):
        return min(CELL_UNITS, self.units - CELL_UNITS * index)

    @property
    def cell_count(self):
        return (self.units + CELL_UNITS - 1) // CELL_UNITS


class Ingress:
    def __init__(self):
        self.credit = 0.0
        self.current = None
        self.received = 0
        self.partial = 0
        self.ready = deque()
        self.buffered = 0
        self.busy_until = 0
        self.first_quad = 0
        self.cells_in_use = 0
        self.pending_cells = 0
        self.units_in = 0


class Egress:
    def __init__(self, landing):
        self.queue = deque()
        self.reading = None
        self.next_cell = 0
        self.busy_until = 0
        self.places = landing
        self.arrivals = []
        self.landing = 0
        self.order = deque()
        self.credit = 0.0
        self.sending = None
        self.units_out = 0
        self.dry = 0
        self.blocked = False


class Switch:
    def __init__(self, config, traffic):
        self.config = config
        self.traffic = traffic
        self.t = 0
        self.lanes = [[[] for _ in range(LANES)] for _ in range(QUADS)]
        self.free_cells = [CELLS_PER_QUAD] * QUADS
        self.ingress = [Ingress() for _ in range(PORTS)]
        self.egress = [Egress(config.landing_units) for _ in range(PORTS)]
        self.done = deque()
        self.frees = []
        self.commits = []
        self.priority = 0

    # lane bookings, as [start, end) intervals

    def lane_open(self, quad, lane, start, end):
        for first, last in self.lanes[quad][lane]:
            if first < end and start < last:
                return False
        return True

    def book(self, quad, lane, start, end):
        bookings = self.lanes[quad][lane]
        bookings[:] = [b for b in bookings if b[1] > self.t]
        bookings.append((start, end))

    def any_open_lane(self, quad, rotation, start, units):
        best = None
        for lane in range(LANES):
            skew = (rotation - lane - start) % LANES
            hold = units if skew == 0 else min(LANES, skew + units)
            if self.lane_open(quad, lane, start, start + hold):
                if best is None or hold < best[0]:
                    best = (hold, lane)
        return best[1] if best else None

    # link side of every port

    def receive(self, port):
        source = self.ingress[port]

        # the link offers a unit slot 236 cycles in 256, used or not
        source.credit += LINK_RATE
        if source.credit < 1.0:
            return
        source.credit -= 1.0
        if source.current is None:
            destination, units = self.traffic.next_tlp(port, self)
            if destination is None:
                return
            cells = (units + CELL_UNITS - 1) // CELL_UNITS
            if source.cells_in_use + source.pending_cells + cells > self.config.alloc_cells:
                return
            source.current = Tlp(port, destination, units)
            source.received = 0
            source.pending_cells += cells
        if source.buffered >= self.config.ingress_units:
            return
        source.received += 1
        source.partial += 1
        source.buffered += 1
        source.units_in += 1
        packet = source.current
        if source.partial == CELL_UNITS or source.received == packet.units:
            source.ready.append((packet, (source.received - 1) // CELL_UNITS, source.partial))
            source.partial = 0
        if source.received == packet.units:
            source.current = None

    def transmit(self, port):
        sink = self.egress[port]
        if sink.arrivals:
            keep = []
            for due, packet, unit in sink.arrivals:
                if due <= self.t:
                    packet.landed.add(unit)
                    sink.landing += 1
                else:
                    keep.append((due, packet, unit))
            sink.arrivals = keep
        assert sink.landing <= self.config.landing_units

        # the link offers a unit slot 236 cycles in 256, used or not
        sink.credit += LINK_RATE
        if sink.credit < 1.0:
            return
        sink.credit -= 1.0
        if sink.sending is None:
            if not sink.order:
                return
            packet = sink.order[0]
            if any(u not in packet.landed for u in range(min(self.config.start_units, packet.units))):
                return
            sink.sending = packet
        packet = sink.sending
        if packet.sent not in packet.landed:
            sink.dry += 1
            return
        packet.landed.discard(packet.sent)
        sink.landing -= 1
        sink.units_out += 1
        self.done.append((self.t + self.config.done_latency, port))
        packet.sent += 1
        if packet.sent == packet.units:
            sink.sending = None
            sink.order.popleft()
            self.traffic.sent(port, packet, self)

    # lane arbitration

    def read(self, port):
        sink = self.egress[port]
        config = self.config
        if sink.blocked:
            return
        if sink.reading is None and not sink.queue:
            return
        earliest = max(self.t, sink.busy_until)
        if earliest > self.t + config.read_ahead:
            return
        packet = sink.reading or sink.queue[0]
        index = sink.next_cell if sink.reading else 0
        units = packet.cell_units(index)
        if sink.places < units:
            return
        quad, rotation = packet.cells[index]

        # a reader may book its lane up to read_ahead cycles before it starts
        hold = units
        for start in range(earliest, self.t + config.read_ahead + 1):
            if config.ideal:
                break
            if config.any_lane:
                # any free lane; units come back rotated, and a partial cell spans its SRAMs
                lane = self.any_open_lane(quad, rotation, start, units)
                if lane is not None:
                    skew = (rotation - lane - start) % LANES
                    hold = units if skew == 0 else min(LANES, skew + units)
                    break
                continue
            lane = (rotation - start) % LANES
            if self.lane_open(quad, lane, start, start + units):
                break
        else:
            return
        if not config.ideal:
            self.book(quad, lane, start, start + hold)
        if sink.reading is None:
            sink.reading = packet
            sink.next_cell = 0
            sink.order.append(packet)
        sink.places -= units

        # unit u sits in SRAM (rotation + u) mod 4, which a lane starting skew SRAMs past the
        # rotation reaches (u - skew) mod 4 cycles after it starts
        skew = 0 if config.ideal else (lane + start - rotation) % LANES
        for unit in range(units):
            offset = (unit - skew) % LANES
            sink.arrivals.append((start + offset + config.read_latency, packet, CELL_UNITS * index + unit))
        sink.busy_until = start + hold
        self.frees.append((start + hold, quad, packet.source))
        sink.next_cell += 1
        if sink.next_cell == packet.cell_count:
            sink.queue.popleft()
            sink.reading = None

    def write(self, port):
        source = self.ingress[port]
        config = self.config
        if not source.ready or source.busy_until + config.write_gap > self.t:
            return
        packet, index, units = source.ready[0]
        if index == 0:
            candidates = [q for q in range(QUADS) if self.free_cells[q] > 0]
            if not config.ideal:
                open_quads = [q for q in candidates
                              if any(self.lane_open(q, i, self.t, self.t + units) for i in range(LANES))]
                candidates = open_quads or candidates
            if not candidates:
                return
            quad = max(candidates, key=lambda q: (self.free_cells[q], -q))
            source.first_quad = quad
        else:
            quad = (source.first_quad + index) % QUADS
            blocked = config.flexible_quad and not config.ideal and not any(
                self.lane_open(quad, i, self.t, self.t + units) for i in range(LANES))
            if self.free_cells[quad] == 0 or blocked:
                candidates = [q for q in range(QUADS) if self.free_cells[q] > 0 and (
                    not blocked or any(self.lane_open(q, i, self.t, self.t + units) for i in range(LANES)))]
                if not candidates:
                    return
                quad = max(candidates, key=lambda q: (self.free_cells[q], -q))
        if config.ideal:
            rotation = self.t % LANES
        else:
            lanes = [i for i in range(LANES) if self.lane_open(quad, i, self.t, self.t + units)]
            if not lanes:
                return
            lane = lanes[0]
            self.book(quad, lane, self.t, self.t + units)
            rotation = (lane + self.t) % LANES
        source.ready.popleft()
        source.buffered -= units
        source.busy_until = self.t + units
        self.free_cells[quad] -= 1
        source.cells_in_use += 1
        source.pending_cells -= 1
        packet.cells.append((quad, rotation))
        packet.written += 1
        if packet.written == packet.cell_count:
            self.commits.append((self.t + units + config.commit_delay, packet))

    def step(self):
        t = self.t
        while self.done and self.done[0][0] <= t:
            self.egress[self.done.popleft()[1]].places += 1
        if self.frees:
            keep = []
            for entry in self.frees:
                if entry[0] <= t:
                    self.free_cells[entry[1]] += 1
                    self.ingress[entry[2]].cells_in_use -= 1
                else:
                    keep.append(entry)
            self.frees = keep
        if self.commits:
            keep = []
            for entry in self.commits:
                if entry[0] <= t:
                    self.egress[entry[1].destination].queue.append(entry[1])
                    self.traffic.committed(entry[1], self)
                else:
                    keep.append(entry)
            self.commits = keep

        for port in range(PORTS):
            self.transmit(port)
            self.receive(port)

        # readers before writers, each in rotating order
        for k in range(PORTS):
            self.read((self.priority + k) % PORTS)
        for k in range(PORTS):
            self.write((self.priority + k) % PORTS)
        self.priority = (self.priority + 1) % PORTS
        self.t += 1

    def counters(self):
        return [(s.units_in, e.units_out, e.dry)
                for s, e in zip(self.ingress, self.egress)]


# traffic

class Saturated:
    """Every port always has a TLP to send; destinations from a per-port sequence."""

    def __init__(self, units, destination):
        self.units = units
        self.destination = destination
        self.rngs = [random.Random(1000 + port) for port in range(PORTS)]

    def next_tlp(self, port, switch):
        return self.destination(port, self.rngs[port]), self.units

    def committed(self, packet, switch):
        pass

    def sent(self, port, packet, switch):
        pass


def shifted(step):
    return lambda port, rng: (port + step) % PORTS


def uniform(port, rng):
    destination = rng.randrange(PORTS - 1)
    return destination + (destination >= port)


class ReleaseBurst:
    """Port 0 receives one TLP for each of ports 1..7 while they have no credits; then all go."""

    def __init__(self, units, rounds):
        self.units = units
        self.rounds = rounds
        self.round = 0
        self.issued = 0
        self.committed_count = 0
        self.sent_count = 0
        self.released_at = None
        self.last = {}

    def next_tlp(self, port, switch):
        if port != 0 or self.round >= self.rounds or self.issued == PORTS - 1:
            return None, 0
        if self.issued == 0:
            for e in range(1, PORTS):
                switch.egress[e].blocked = True
        self.issued += 1
        return self.issued, self.units

    def committed(self, packet, switch):
        self.committed_count += 1
        if self.committed_count == PORTS - 1:
            self.released_at = switch.t
            for e in range(1, PORTS):
                switch.egress[e].blocked = False

    def sent(self, port, packet, switch):
        self.last[(self.round, port)] = switch.t
        self.sent_count += 1
        if self.sent_count == PORTS - 1:
            self.round += 1
            self.issued = 0
            self.committed_count = 0
            self.sent_count = 0


def steady(config, traffic, warm, window):
    switch = Switch(config, traffic)
    for _ in range(warm):
        switch.step()
    before = switch.counters()
    for _ in range(window):
        switch.step()
    after = switch.counters()
    slots = LINK_RATE * window
    ingress = []
    egress = []
    dry = 0
    for (in0, out0, dry0), (in1, out1, dry1) in zip(before, after):
        ingress.append((in1 - in0) / slots)
        egress.append((out1 - out0) / slots)
        dry += dry1 - dry0
    return min(ingress), min(egress), dry


def burst(config, units, rounds):
    """Per released TLP, its link time against the time it took from its first unit."""
    traffic = ReleaseBurst(units, rounds)
    switch = Switch(replace(config, alloc_cells=1024), traffic)
    first = {}
    waits = []
    while traffic.round < rounds and switch.t < 5000 * rounds:
        sent = [e.units_out for e in switch.egress]
        current = traffic.round
        switch.step()
        for port in range(1, PORTS):
            if switch.egress[port].units_out != sent[port]:
                key = (current, port)
                if key not in first:
                    first[key] = switch.t
                    waits.append(switch.t - traffic.released_at)
    spans = [min(1.0, (units / LINK_RATE) / (traffic.last[key] - first[key] + 1))
             for key in first if key in traffic.last]
    dry = sum(e.dry for e in switch.egress)
    return min(spans), max(waits), dry, traffic.round


PATTERNS = [
    ("pairs p to p+1, 512 B", 33, shifted(1), None),
    ("pairs p to p+4, 64 B", 5, shifted(4), None),
    ("uniform random, 64 B", 5, uniform, None),
    ("uniform random, 256 B", 17, uniform, None),
    ("uniform random, 512 B", 33, uniform, None),
    ("uniform random, 4096 B", 257, uniform, 1024),
]
SATURATED = 2


def evaluate(config, warm, window, rounds, ideal_rows=None):
    """Rows per pattern, and the lowest margin against full rate (negative when missed)."""
    rows = []
    for index, (name, units, destination, alloc) in enumerate(PATTERNS):
        run_config = replace(config, alloc_cells=alloc) if alloc else config
        ingress, egress, dry = steady(run_config, Saturated(units, destination), warm, window)
        if ideal_rows is None:
            ideal = steady(replace(run_config, ideal=True), Saturated(units, destination),
                           warm, window)
        else:
            ideal = ideal_rows[index]
        target = FULL_RATE if index < SATURATED else min(ideal[0], ideal[1]) - (1 - FULL_RATE)
        rows.append((name, ingress, egress, ideal, target, dry))
    span, wait, dry, _ = burst(config, 33, rounds)
    rows.append(("all to one, release, 512 B", span, span, (1.0, 1.0), FULL_RATE, dry))
    margin = min(min(r[1], r[2]) - r[4] for r in rows)
    return rows, margin, wait


def show(rows, wait):
    print("  %-27s %8s %8s %8s %8s %6s" % ("pattern", "ingress", "egress", "ideal in", "ideal eg",
                                           "dry"))
    for name, ingress, egress, ideal, target, dry in rows:
        mark = "" if min(ingress, egress) >= target else "  below %.3f" % target
        print("  %-27s %8.3f %8.3f %8.3f %8.3f %6d%s"
              % (name, ingress, egress, ideal[0], ideal[1], dry, mark))
    print("  release burst: first unit %d cycles after the credits return" % wait)


def summary(label, rows, margin):
    print("  %-26s worst margin %+.3f, dry slots %d" % (label, margin, sum(r[5] for r in rows)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--warm", type=int, default=1000)
    parser.add_argument("--window", type=int, default=5000)
    parser.add_argument("--rounds", type=int, default=4)
    args = parser.parse_args()
    started = time.time()
    print("utilisation: units carried per link unit slot (236/256 unit a cycle) in a window of %d"
          " cycles, lowest port" % args.window)

    base = Config()
    print("\nspecified lane rules, 12-unit landing buffer")
    rows, margin, wait = evaluate(base, args.warm, args.window, args.rounds)
    show(rows, wait)
    ideal_rows = {12: [r[3] for r in rows[:-1]]}

    print("\nwrite grants spaced g + units + 1 instead of g + units, no lane limits")
    for name, units, destination, _ in PATTERNS[:SATURATED]:
        ingress, _, _ = steady(Config(ideal=True, landing_units=24, write_gap=1),
                               Saturated(units, destination), args.warm, args.window)
        print("  %-27s ingress %.3f" % (name, ingress))

    print("\nspecified lane rules, deeper landing buffer and read-ahead")
    for landing, ahead in ((16, 0), (24, 0), (24, 2)):
        rows, margin, _ = evaluate(replace(base, landing_units=landing, read_ahead=ahead),
                                   args.warm, args.window, args.rounds, ideal_rows.get(landing))
        ideal_rows[landing] = [r[3] for r in rows[:-1]]
        summary("%d units, read-ahead %d:" % (landing, ahead), rows, margin)

    print("\nreads on any free lane (units reordered by index), writer falls back to another"
          " quad, transmit waits for the first cell")
    changed = replace(base, any_lane=True, flexible_quad=True, start_units=CELL_UNITS)
    results = []
    for landing, ahead in ((16, 1), (20, 2), (24, 2), (32, 2)):
        config = replace(changed, landing_units=landing, read_ahead=ahead)
        rows, margin, wait = evaluate(config, args.warm, args.window, args.rounds,
                                      ideal_rows.get(landing))
        ideal_rows[landing] = [r[3] for r in rows[:-1]]
        summary("%d units, read-ahead %d:" % (landing, ahead), rows, margin)
        results.append((margin, config, rows, wait))

    # the smallest buffer within 0.005 of the best margin
    top = max(r[0] for r in results)
    margin, config, rows, wait = next(r for r in results if r[0] >= top - 0.005)
    print("\nsmallest near the best: %d units, read-ahead %d%s" % (config.landing_units, config.read_ahead,
                                               "" if margin >= 0 else ", still short of full rate"))
    show(rows, wait)
    print("\nelapsed %.0f s" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())
