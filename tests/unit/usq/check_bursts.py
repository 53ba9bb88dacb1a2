#!/usr/bin/env python3
"""Rebuilds every burst of a unit-test dump with the reference model and compares the
line bits with those of the framer's crossing entries, as onu_tx_pcs would send them."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from fossano import frames, line8b10b, pcs, upstream  # noqa: E402

MPCP_KINDS = {1: "REPORT", 2: "REGISTER_REQ", 3: "REGISTER_ACK"}


def read_dump(path):
    bursts = []
    with open(path) as dump:
        for line in dump:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "burst":
                bursts.append({"gigabit": int(fields[1]), "sync": int(fields[2]), "start": int(fields[3]),
                               "llid": int(fields[4]), "frames": [], "entries": []})
            elif fields[0] == "frame":
                bursts[-1]["frames"].append(("data", [int(octet, 16) for octet in fields[2:]]))
            elif fields[0] == "mpcp":
                bursts[-1]["frames"].append((MPCP_KINDS[int(fields[1])], int(fields[2])))
            elif fields[0] == "entry":
                bursts[-1]["entries"].append(int(fields[1], 16))
            else:
                raise ValueError("unparsed line: %r" % line)
    return bursts


def entry_fields(entry):
    return entry >> 67 & 1, entry >> 66 & 1, entry >> 64 & 3, entry & ((1 << 64) - 1)


def framer_line_10g(burst):
    packer = pcs.WordPacker()
    for _ in range(burst["sync"]):
        packer.push(pcs.block_bits((pcs.HEADER_CONTROL, pcs.SYNC_PAYLOAD)), 66)
    packer.push(pcs.block_bits((pcs.HEADER_CONTROL, pcs.BURST_DELIMITER)), 66)
    for entry in burst["entries"]:
        _, _, header, payload = entry_fields(entry)
        packer.push(pcs.block_bits((header, payload)), 66)
    packer.push(pcs.block_bits((pcs.HEADER_CONTROL, pcs.END_DELIMITER)), 66)
    bits = packer.bits
    return packer.flush(), bits


def framer_line_1g(burst):
    codes = [(line8b10b.K28_5, True), (line8b10b.D16_2, False)] * 2 * burst["sync"]
    for entry in burst["entries"]:
        _, _, _, payload = entry_fields(entry)
        for index in range(4):
            code = payload >> (9 * index) & 0x1FF
            codes.append((code & 0xFF, bool(code >> 8)))
    packer = pcs.WordPacker()
    disparity = -1
    for value, control in codes:
        code, disparity = line8b10b.encode(value, control, disparity)
        packer.push(code, 10)
    bits = packer.bits
    return packer.flush(), bits


def model_frames(burst, mac_base, decoded):
    """The model's frames of the burst; MPCPDU bodies come from the decoded burst."""
    result = []
    mpcp_bodies = iter(decoded)
    for kind, content in burst["frames"]:
        if kind == "data":
            result.append(upstream.BurstFrame(0, burst["llid"], content))
        else:
            body = next(mpcp_bodies)
            llid = frames.BROADCAST_LLID if kind == "REGISTER_REQ" else burst["llid"]
            result.append(upstream.BurstFrame(1, llid, body, True))
    return result


def mpcp_bodies(burst, words, bits):
    decode = upstream.decode_1g if burst["gigabit"] else upstream.decode_10g
    decoded = decode(words, bits)
    bodies = []
    for frame in decoded.frames:
        octets = frame.octets[:-4]
        if octets[:6] == [0x01, 0x80, 0xC2, 0x00, 0x00, 0x01]:
            bodies.append(octets)
    return decoded, bodies


def main():
    bursts = read_dump(sys.argv[1])
    failures = 0
    for number, burst in enumerate(bursts):
        if not burst["entries"]:
            print("burst %d: no entries" % number)
            failures += 1
            continue
        build = framer_line_1g if burst["gigabit"] else framer_line_10g
        words, bits = build(burst)
        decoded, bodies = mpcp_bodies(burst, words, bits)
        if decoded.problems:
            print("burst %d: %s" % (number, "; ".join(decoded.problems)))
            failures += 1
        reference = model_frames(burst, 0, bodies)
        model_build = upstream.burst_1g if burst["gigabit"] else upstream.burst_10g
        model_words, model_bits = model_build(reference, burst["sync"], burst["start"])
        if burst["gigabit"]:
            # The model counts the burst's codes exactly; the line has no end pattern in 1G.
            same = model_bits == bits and model_words == words
        else:
            same = model_bits == bits and model_words == words
        if not same:
            first = next((k for k, (a, b) in enumerate(zip(model_words, words)) if a != b), None)
            print("burst %d: line differs from the model (bits %d vs %d, first word %s)"
                  % (number, bits, model_bits, first))
            failures += 1
    print("%d passed, %d failed" % (len(bursts) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
