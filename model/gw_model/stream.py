"""Packing TLPs into a flit stream, as a link partner sends them."""

from . import flit as flitlib
from . import tlp as tlplib


def pack_flits(tlps, first_seq=0, nops_before=None, idle_at=()):
    """Payload flits carrying the TLPs back to back; the last flit is filled with NOPs.

    nops_before maps a TLP index to a number of NOPs sent ahead of it. Before a TLP listed in
    idle_at the open flit is closed with NOPs and one idle flit follows.
    """
    nops_before = nops_before or {}
    flits = []
    area = bytearray()
    seq = first_seq

    def close():
        nonlocal area, seq
        dlp = flitlib.Dlp(seq=seq, payload=True)
        flits.append(flitlib.build_flit(bytes(area[:flitlib.TLP_BYTES]), dlp))
        area = area[flitlib.TLP_BYTES:]
        seq = (seq + 1) % flitlib.SEQ_MODULUS

    for index, packet in enumerate(tlps):
        if index in idle_at:
            if area:
                close()
            flits.append(idle_flit())
        area.extend(tlplib.nop() * nops_before.get(index, 0))
        area.extend(packet)
        while len(area) >= flitlib.TLP_BYTES:
            close()
    if area:
        close()
    return flits


def idle_flit(**fields):
    return flitlib.build_flit(b"", flitlib.Dlp(payload=False, **fields))
