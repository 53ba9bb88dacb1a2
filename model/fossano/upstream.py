"""Upstream bursts: the framer's choice and layout, and the OLT's decoder."""

from . import crc, frames, galois, line8b10b, pcs

CODEWORD_DATA_BLOCKS = 27
CODEWORD_BLOCKS = 31


class BurstFrame:
    """One frame of a burst. body runs from DA to the end of the payload;
    timestamped frames get their timestamp from the burst position."""

    def __init__(self, kind, llid, body, timestamped=False, reference=None):
        self.kind = kind
        self.llid = llid
        self.body = list(body)
        self.timestamped = timestamped
        self.reference = reference
        self.octets = None
        self.timestamp = None
        self.position = None

    @property
    def line_octets(self):
        return len(self.body) + 4

    def finish(self, timestamp):
        if self.timestamped:
            self.timestamp = timestamp & 0xFFFFFFFF
            self.body[16:20] = frames.big_endian(self.timestamp, 4)
        self.octets = frames.with_fcs(self.body)
        return self.octets


# Sizes for the grant fit
def frame_blocks_10g(line_octets):
    return line_octets // 8 + 3


def burst_blocks_10g(line_lengths, sync_length):
    data = sum(frame_blocks_10g(n) for n in line_lengths)
    codewords = -(-data // CODEWORD_DATA_BLOCKS)
    return sync_length + 2 + CODEWORD_BLOCKS * codewords


def _gap_1g(position, last):
    """Codes after the FCS of a frame that ends at this code position."""
    if last:
        after = 4
        while (position + after) % 4:
            after += 1
        return after
    after = 2 if position % 2 == 0 else 3
    while after < 12 or (position + after) % 4:
        after += 2
    return after


def burst_codes_1g(line_lengths, sync_length):
    position = 4 * sync_length
    for index, length in enumerate(line_lengths):
        position += 8 + length
        position += _gap_1g(position, index == len(line_lengths) - 1)
    return position


def fits(line_lengths, sync_length, length, gigabit):
    if gigabit:
        return burst_codes_1g(line_lengths, sync_length) <= 2 * length
    return 2 * burst_blocks_10g(line_lengths, sync_length) <= 5 * length


# Line layout
def burst_10g(burst_frames, sync_length, start):
    """Returns (words, bit length). Fills in the frames' octets,
    timestamps and start block positions."""
    blocks = [(pcs.HEADER_CONTROL, pcs.SYNC_PAYLOAD)] * sync_length
    blocks.append((pcs.HEADER_CONTROL, pcs.BURST_DELIMITER))
    data = []
    for frame in burst_frames:
        position = len(blocks) + len(data) + 4 * (len(data) // CODEWORD_DATA_BLOCKS)
        frame.position = position
        octets = frame.finish(start + (2 * position) // 5)
        data += pcs.frame_blocks(frame.llid, octets)
        data.append(pcs.IDLE_BLOCK)
    while len(data) % CODEWORD_DATA_BLOCKS:
        data.append(pcs.IDLE_BLOCK)
    scrambler = pcs.Scrambler()
    for first in range(0, len(data), CODEWORD_DATA_BLOCKS):
        octets = []
        for header, payload in data[first:first + CODEWORD_DATA_BLOCKS]:
            line_payload = scrambler.scramble(payload)
            blocks.append((header, line_payload))
            octets += pcs.unpack_octets(line_payload)
        parity = galois.EPON_RS.parity(octets)
        for k, header in enumerate(pcs.PARITY_HEADERS):
            blocks.append((header, pcs.pack_octets(parity[8 * k:8 * k + 8])))
    blocks.append((pcs.HEADER_CONTROL, pcs.END_DELIMITER))
    packer = pcs.WordPacker()
    for block in blocks:
        packer.push(pcs.block_bits(block), 66)
    bits = packer.bits
    return packer.flush(), bits


def burst_1g(burst_frames, sync_length, start):
    codes = []
    disparity = -1

    def put(value, control=False):
        nonlocal disparity
        code, disparity = line8b10b.encode(value, control, disparity)
        codes.append(code)

    for _ in range(sync_length):
        for value, control in ((line8b10b.K28_5, True), (line8b10b.D16_2, False)) * 2:
            put(value, control)
    for index, frame in enumerate(burst_frames):
        frame.position = len(codes)
        octets = frame.finish(start + len(codes) // 2)
        put(line8b10b.K27_7, True)
        for octet in pcs.preamble(frame.llid) + octets:
            put(octet)
        last = index == len(burst_frames) - 1
        gap = _gap_1g(len(codes), last)
        end = len(codes) + gap
        put(line8b10b.K29_7, True)
        if last:
            while len(codes) < end:
                put(line8b10b.K23_7, True)
            continue
        put(line8b10b.K23_7, True)
        if len(codes) % 2:
            put(line8b10b.K23_7, True)
        first_idle = True
        while len(codes) < end:
            # /I1/ is chosen from the disparity before its K28.5 (IEEE 802.3, clause 36).
            positive = disparity > 0
            put(line8b10b.K28_5, True)
            put(line8b10b.D5_6 if first_idle and positive else line8b10b.D16_2)
            first_idle = False
    packer = pcs.WordPacker()
    for code in codes:
        packer.push(code, 10)
    bits = packer.bits
    return packer.flush(), bits


# OLT side
class DecodedFrame:
    def __init__(self, llid, preamble_good, position):
        self.llid = llid
        self.preamble_good = preamble_good
        self.position = position
        self.octets = []
        self.complete = False

    @property
    def fcs_good(self):
        return self.complete and crc.fcs_good(self.octets)


class DecodedBurst:
    def __init__(self):
        self.frames = []
        self.problems = []
        self.sync = 0
        self.codewords = 0
        self.bad_codewords = 0
        self.bits = 0


def _preamble_check(octets):
    llid = (octets[4] << 8) | octets[5]
    good = octets[:4] == [0x55, 0xD5, 0x55, 0x55] and crc.crc8(octets[1:6]) == octets[6]
    return llid, good


def decode_10g(words, bits=None):
    reader = pcs.BitReader(words)
    limit = reader.length if bits is None else bits
    burst = DecodedBurst()
    position = 0
    index = 0

    def next_block():
        nonlocal position, index
        if position + 66 > limit:
            return None
        block = reader.block(position)
        position += 66
        index += 1
        return block

    block = next_block()
    while block == (pcs.HEADER_CONTROL, pcs.SYNC_PAYLOAD):
        burst.sync += 1
        block = next_block()
    if block != (pcs.HEADER_CONTROL, pcs.BURST_DELIMITER):
        burst.problems.append("no burst delimiter after %d sync blocks" % burst.sync)
        return burst
    descrambler = pcs.Descrambler((1 << 58) - 1)
    current = None
    while True:
        first = next_block()
        if first is None:
            burst.problems.append("burst ends without an end delimiter")
            break
        if first == (pcs.HEADER_CONTROL, pcs.END_DELIMITER):
            break
        members = [first]
        while len(members) < CODEWORD_BLOCKS:
            block = next_block()
            if block is None:
                break
            members.append(block)
        if len(members) < CODEWORD_BLOCKS:
            burst.problems.append("codeword %d is cut short" % burst.codewords)
            break
        burst.codewords += 1
        if tuple(header for header, _ in members[27:]) != pcs.PARITY_HEADERS:
            burst.problems.append("codeword %d has wrong parity headers" % (burst.codewords - 1))
        octets = []
        for _, payload in members:
            octets += pcs.unpack_octets(payload)
        if any(galois.EPON_RS.syndromes(octets)):
            burst.bad_codewords += 1
            burst.problems.append("codeword %d has wrong parity" % (burst.codewords - 1))
        base = index - len(members)
        for offset, (header, line_payload) in enumerate(members[:27]):
            payload = descrambler.descramble(line_payload)
            block_type = payload & 0xFF
            if header == pcs.HEADER_DATA:
                if current is None:
                    burst.problems.append("data block outside a frame")
                else:
                    current.octets += pcs.unpack_octets(payload)
            elif header != pcs.HEADER_CONTROL:
                burst.problems.append("invalid sync header")
            elif block_type == pcs.TYPE_START:
                if current is not None:
                    burst.problems.append("start block inside a frame")
                llid, good = _preamble_check(pcs.unpack_octets(payload >> 8, 7))
                current = DecodedFrame(llid, good, base + offset)
            elif block_type in pcs.TERMINATE_OCTETS:
                if current is None:
                    burst.problems.append("terminate block outside a frame")
                else:
                    current.octets += pcs.unpack_octets(payload >> 8, pcs.TERMINATE_OCTETS[block_type])
                    current.complete = True
                    burst.frames.append(current)
                    current = None
            elif payload == pcs.TYPE_IDLE:
                if current is not None:
                    burst.problems.append("idle block inside a frame")
                    current = None
            else:
                burst.problems.append("unexpected control block type 0x%02X" % block_type)
    burst.bits = position
    return burst


def decode_1g(words, bits=None):
    reader = pcs.BitReader(words)
    limit = reader.length if bits is None else bits
    burst = DecodedBurst()
    disparity = -1
    codes = []
    position = 0
    while position + 10 <= limit:
        code = reader.read(position, 10)
        try:
            value, control, disparity = line8b10b.decode(code, disparity)
        except ValueError as error:
            burst.problems.append("code %d: %s" % (len(codes), error))
            break
        codes.append((value, control))
        position += 10
    index = 0
    while index + 4 <= len(codes) and codes[index:index + 4] == [
            (line8b10b.K28_5, True), (line8b10b.D16_2, False)] * 2:
        burst.sync += 1
        index += 4
    current = None
    while index < len(codes):
        value, control = codes[index]
        if control and value == line8b10b.K27_7:
            preamble = [v for v, _ in codes[index + 1:index + 8]]
            llid, good = _preamble_check(preamble)
            current = DecodedFrame(llid, good, index)
            index += 8
            while index < len(codes) and not codes[index][1]:
                current.octets.append(codes[index][0])
                index += 1
            if index < len(codes) and codes[index] == (line8b10b.K29_7, True):
                current.complete = True
            else:
                burst.problems.append("frame at code %d not ended by /T/" % current.position)
            burst.frames.append(current)
            current = None
            continue
        if control and value in (line8b10b.K29_7, line8b10b.K23_7, line8b10b.K28_5):
            index += 1
            continue
        if not control and value in (line8b10b.D16_2, line8b10b.D5_6) and index > 0 \
                and codes[index - 1] == (line8b10b.K28_5, True):
            index += 1
            continue
        burst.problems.append("unexpected code at %d" % index)
        index += 1
    burst.bits = position
    return burst
