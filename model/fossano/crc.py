"""Preamble CRC-8 and Ethernet CRC-32, both processed bit 0 first."""


def _table(polynomial, width):
    table = []
    for value in range(256):
        for _ in range(8):
            value = (value >> 1) ^ polynomial if value & 1 else value >> 1
        table.append(value & ((1 << width) - 1))
    return table


_CRC8_TABLE = _table(0xE0, 8)
_CRC32_TABLE = _table(0xEDB88320, 32)


def crc8(octets):
    state = 0
    for octet in octets:
        state = _CRC8_TABLE[state ^ octet]
    return state


def crc32(octets):
    state = 0xFFFFFFFF
    for octet in octets:
        state = (state >> 8) ^ _CRC32_TABLE[(state ^ octet) & 0xFF]
    return state ^ 0xFFFFFFFF


def fcs_octets(octets):
    """FCS as sent, least significant octet first."""
    value = crc32(octets)
    return [(value >> (8 * k)) & 0xFF for k in range(4)]


def fcs_good(frame):
    """True when the last four octets are the FCS of the rest."""
    return len(frame) >= 4 and list(frame[-4:]) == fcs_octets(frame[:-4])
