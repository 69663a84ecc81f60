"""Routing of a TLP from its header, and the drop and UR rules."""

from dataclasses import dataclass, field

from . import tlp as tlplib

PORTS = 8
WINDOW_OFF_BASE = (1 << 64) - 1
# Windows are compared on 1 MB granules, as a PCI-to-PCI bridge compares its memory window.
GRANULE_BITS = 20


@dataclass
class RouteConfig:
    upstream: int = 0
    mem_base: list = field(default_factory=lambda: [WINDOW_OFF_BASE] * PORTS)
    mem_limit: list = field(default_factory=lambda: [0] * PORTS)
    bus_secondary: list = field(default_factory=lambda: [0xFF] * PORTS)
    bus_subordinate: list = field(default_factory=lambda: [0x00] * PORTS)
    link_up: int = 0xFF

    def downstream(self):
        return [p for p in range(PORTS) if p != self.upstream]


@dataclass
class RouteResult:
    destination: int
    drop: bool
    ur: bool
    reason: str = ""


def destination(config, header, ingress):
    """Egress port before the drop checks, or None when nothing matches from the upstream port."""
    if header.routing == tlplib.ADDRESS:
        for port in config.downstream():
            granule = header.address >> GRANULE_BITS
            base = config.mem_base[port] >> GRANULE_BITS
            limit = config.mem_limit[port] >> GRANULE_BITS
            if base <= granule <= limit:
                return port
    elif header.routing == tlplib.ID:
        bus = header.target >> 8
        for port in config.downstream():
            if config.bus_secondary[port] <= bus <= config.bus_subordinate[port]:
                return port
    else:
        return config.upstream
    if ingress == config.upstream:
        return None
    return config.upstream


def route(config, header, ingress):
    port = destination(config, header, ingress)
    if port is None:
        reason = "no match from the upstream port"
    elif port == ingress:
        reason = "destination is the ingress port"
    elif not config.link_up >> port & 1:
        reason = "destination link down"
    else:
        return RouteResult(port, False, False)
    return RouteResult(None, True, header.flow_class == tlplib.NON_POSTED, reason)
