"""Receive credit accounting of one (port, class)."""

from dataclasses import dataclass

HDR_MODULUS = 256
DATA_MODULUS = 4096


@dataclass
class CreditPool:
    """Credits in use and the cumulative limits advertised to the partner.

    The partner may hold at most (limit - received) credits. A return raises the limit only as far
    as (limit - received) + in use stays within the allocation, so credits above a lowered
    allocation are absorbed.
    """

    alloc_hdr: int
    alloc_data: int
    in_use_hdr: int = 0
    in_use_data: int = 0
    granted_hdr: int = 0
    granted_data: int = 0
    received_hdr: int = 0
    received_data: int = 0
    up: bool = False

    def link_up(self):
        self.up = True
        self.received_hdr = 0
        self.received_data = 0
        self.granted_hdr = max(0, self.alloc_hdr - self.in_use_hdr)
        self.granted_data = max(0, self.alloc_data - self.in_use_data)

    def link_down(self):
        self.up = False

    @property
    def limit_hdr(self):
        return self.granted_hdr % HDR_MODULUS

    @property
    def limit_data(self):
        return self.granted_data % DATA_MODULUS

    def receive(self, data_credits):
        """A TLP received good; returns False when the partner overran its limits."""
        if (self.granted_hdr - self.received_hdr < 1
                or self.granted_data - self.received_data < data_credits):
            return False
        self.received_hdr += 1
        self.received_data += data_credits
        self.in_use_hdr += 1
        self.in_use_data += data_credits
        return True

    def release(self, data_credits):
        """The TLP left the switch (last cell read, or dropped)."""
        self.in_use_hdr -= 1
        self.in_use_data -= data_credits
        if not self.up:
            return
        room_hdr = self.alloc_hdr - self.in_use_hdr - (self.granted_hdr - self.received_hdr)
        room_data = self.alloc_data - self.in_use_data - (self.granted_data - self.received_data)
        self.granted_hdr += max(0, min(1, room_hdr))
        self.granted_data += max(0, min(data_credits, room_data))

    def set_alloc(self, hdr, data):
        self.alloc_hdr = hdr
        self.alloc_data = data


DEFAULT_ALLOC = {0: (28, 256), 1: (8, 8), 2: (8, 64)}


def alloc_register(hdr, data):
    return (data & 0xFFF) << 8 | (hdr & 0xFF)


def cells_of_alloc(hdr, data):
    """Cells an allocation can fill: one header cell per TLP plus its data."""
    return hdr + data // 4
