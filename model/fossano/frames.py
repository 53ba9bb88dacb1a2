"""Ethernet frames, MPCPDUs and REPORT values."""

from . import crc

MAC_CONTROL_ADDRESS = 0x0180C2000001
SLOW_PROTOCOLS_ADDRESS = 0x0180C2000002
MPCP_ETHERTYPE = 0x8808
SLOW_PROTOCOLS_ETHERTYPE = 0x8809
OAM_SUBTYPE = 0x03
BROADCAST_LLID = 0x7FFE

GATE = 0x0002
REPORT = 0x0003
REGISTER_REQ = 0x0004
REGISTER = 0x0005
REGISTER_ACK = 0x0006

MPCP_BODY_OCTETS = 60
FRAME_OVERHEAD = 24
QUEUES = 8


def big_endian(value, count):
    return [(value >> (8 * (count - 1 - k))) & 0xFF for k in range(count)]


def field(octets, first, count):
    value = 0
    for octet in octets[first:first + count]:
        value = (value << 8) | octet
    return value


def with_fcs(body):
    return list(body) + crc.fcs_octets(body)


def ethernet(destination, source, ethertype, payload):
    """DA to the end of the payload, no FCS."""
    return big_endian(destination, 6) + big_endian(source, 6) + big_endian(ethertype, 2) + list(payload)


def mpcpdu(destination, source, opcode, timestamp, fields, padded=MPCP_BODY_OCTETS):
    body = ethernet(destination, source, MPCP_ETHERTYPE,
                    big_endian(opcode, 2) + big_endian(timestamp & 0xFFFFFFFF, 4) + list(fields))
    if len(body) < padded:
        body += [0] * (padded - len(body))
    return body


def gate_fields(grants, discovery=False, sync_time=0, discovery_info=0):
    """grants: list of (start, length, force_report)."""
    if len(grants) > 4:
        raise ValueError("at most four grants")
    flags = len(grants)
    if discovery:
        flags |= 0x08
    for index, grant in enumerate(grants):
        if grant[2]:
            flags |= 0x10 << index
    fields = [flags]
    for start, length, _ in grants:
        fields += big_endian(start & 0xFFFFFFFF, 4) + big_endian(length, 2)
    if discovery:
        fields += big_endian(sync_time, 2) + big_endian(discovery_info, 2)
    return fields


def register_fields(llid, flags=1, sync_time=0, pending_grants=4):
    return big_endian(llid, 2) + [flags] + big_endian(sync_time, 2) + [pending_grants]


def register_req_fields():
    return [1, 4] + big_endian(0x0011, 2) + [0, 0]


def register_ack_fields(llid, sync_time):
    return [1] + big_endian(llid, 2) + big_endian(sync_time, 2)


def report_fields(sets):
    """sets: list of lists of eight values, the last set the whole queue."""
    fields = [len(sets)]
    for values in sets:
        fields.append(0xFF)
        for value in values:
            fields += big_endian(value, 2)
    return fields


def frame_cost(octets):
    return octets + FRAME_OVERHEAD


def report_values(queues, thresholds, sets, gigabit):
    """queues: eight lists of frame lengths (DA to end of payload), head
    first. thresholds[q][s] in octets for s below the last set."""
    unit = 2 if gigabit else 20
    result = []
    for s in range(sets):
        values = []
        for q in range(QUEUES):
            total = 0
            for length in queues[q]:
                cost = frame_cost(length)
                if s < sets - 1 and total + cost > thresholds[q][s]:
                    break
                total += cost
            values.append(min(0xFFFF, -(-total // unit)))
        result.append(values)
    return result


def parse_mpcpdu(frame, received=True):
    """Fields of an MPCPDU given DA to FCS; None when it is not one. A received
    MPCPDU has exactly 64 octets, and only a REPORT may be longer."""
    if len(frame) < 64 or field(frame, 12, 2) != MPCP_ETHERTYPE:
        return None
    if received and len(frame) != 64:
        return None
    result = {
        "destination": field(frame, 0, 6),
        "source": field(frame, 6, 6),
        "opcode": field(frame, 14, 2),
        "timestamp": field(frame, 16, 4),
        "fcs_good": crc.fcs_good(frame),
    }
    body = frame[20:-4]
    opcode = result["opcode"]
    if opcode == GATE:
        flags = body[0]
        grants = []
        position = 1
        for index in range(flags & 7):
            grants.append((field(body, position, 4), field(body, position + 4, 2), bool(flags & (0x10 << index))))
            position += 6
        result["discovery"] = bool(flags & 8)
        result["grants"] = grants
        if flags & 8:
            result["sync_time"] = field(body, position, 2)
    elif opcode == REPORT:
        count = body[0]
        position = 1
        sets = []
        for _ in range(count):
            bitmap = body[position]
            position += 1
            values = []
            for q in range(QUEUES):
                if bitmap & (1 << q):
                    values.append(field(body, position, 2))
                    position += 2
                else:
                    values.append(None)
            sets.append(values)
        result["sets"] = sets
    elif opcode == REGISTER_REQ:
        result["flags"] = body[0]
        result["pending_grants"] = body[1]
    elif opcode == REGISTER:
        result["llid"] = field(body, 0, 2)
        result["flags"] = body[2]
        result["sync_time"] = field(body, 3, 2)
    elif opcode == REGISTER_ACK:
        result["flags"] = body[0]
        result["llid"] = field(body, 1, 2)
        result["sync_time"] = field(body, 3, 2)
    return result
