"""64b/66b blocks, the clause 49 scrambler, the gearboxes and block lock."""

from . import crc

# Header bit 0 and payload bit 0 go first on the line; octet k is bits 8k+7..8k
HEADER_DATA = 0b10
HEADER_CONTROL = 0b01
PARITY_HEADERS = (0b00, 0b11, 0b11, 0b00)

TYPE_START = 0x78
TYPE_IDLE = 0x1E
TERMINATE_TYPES = (0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF)
TERMINATE_OCTETS = {block_type: count for count, block_type in enumerate(TERMINATE_TYPES)}

SYNC_PAYLOAD = 0x4BEB6F146AA30DF5
BURST_DELIMITER = 0xD3A60E9C27B15F48
END_DELIMITER = 0x2C59F163D84EA0B7

IDLE_BLOCK = (HEADER_CONTROL, TYPE_IDLE)
MASK64 = (1 << 64) - 1


def pack_octets(octets):
    value = 0
    for k, octet in enumerate(octets):
        value |= octet << (8 * k)
    return value


def unpack_octets(payload, count=8):
    return [(payload >> (8 * k)) & 0xFF for k in range(count)]


def preamble(llid):
    """The seven octets after the start character, CRC-8 last."""
    head = [0x55, 0xD5, 0x55, 0x55, (llid >> 8) & 0xFF, llid & 0xFF]
    return head + [crc.crc8(head[1:])]


def frame_blocks(llid, frame):
    """Start block, data blocks and terminate block of one frame (DA to FCS)."""
    blocks = [(HEADER_CONTROL, pack_octets([TYPE_START] + preamble(llid)))]
    whole = len(frame) // 8
    for k in range(whole):
        blocks.append((HEADER_DATA, pack_octets(frame[8 * k:8 * k + 8])))
    tail = list(frame[8 * whole:])
    blocks.append((HEADER_CONTROL, pack_octets([TERMINATE_TYPES[len(tail)]] + tail)))
    return blocks


class Scrambler:
    """x^58 + x^39 + 1, out[i] = in[i] ^ out[i-39] ^ out[i-58]."""

    def __init__(self, state=(1 << 58) - 1):
        # Bit k holds out[n - 58 + k] before bit n is processed
        self.window = state

    def scramble(self, payload):
        result = 0
        position = 0
        window = self.window
        while position < 64:
            width = min(39, 64 - position)
            mask = (1 << width) - 1
            chunk = ((payload >> position) & mask) ^ ((window >> 19) & mask) ^ (window & mask)
            window = (window >> width) | (chunk << (58 - width))
            result |= chunk << position
            position += width
        self.window = window
        return result


class Descrambler:
    def __init__(self, state=0):
        self.window = state

    def descramble(self, payload):
        window = self.window
        history = window | (payload << 58)
        result = payload ^ (history >> 19) ^ history
        result &= MASK64
        self.window = (history >> 64) & ((1 << 58) - 1)
        return result


def block_bits(block):
    header, payload = block
    return header | (payload << 2)


class WordPacker:
    """Gearbox into 32-bit words, first line bit in bit 0."""

    def __init__(self):
        self.words = []
        self.buffer = 0
        self.count = 0

    def push(self, value, width):
        self.buffer |= value << self.count
        self.count += width
        while self.count >= 32:
            self.words.append(self.buffer & 0xFFFFFFFF)
            self.buffer >>= 32
            self.count -= 32

    def flush(self):
        """Pads the last word with zeros."""
        if self.count:
            self.words.append(self.buffer & 0xFFFFFFFF)
            self.buffer = 0
            self.count = 0
        return self.words

    @property
    def bits(self):
        return 32 * len(self.words) + self.count


class BitReader:
    """Random access to the bits of a word list, bit 0 of word 0 first."""

    def __init__(self, words):
        self.words = words
        self.length = 32 * len(words)

    def read(self, position, width):
        first = position >> 5
        last = (position + width - 1) >> 5
        value = 0
        for index in range(last, first - 1, -1):
            value = (value << 32) | self.words[index]
        return (value >> (position & 31)) & ((1 << width) - 1)

    def block(self, position):
        bits = self.read(position, 66)
        return bits & 3, bits >> 2


class BlockLock:
    """Clause 49 lock with a one-bit slip. It starts hunting at a bit
    position and yields (position, block) for every block it passes on
    while locked, plus events for lock and loss."""

    GOOD_TO_LOCK = 24
    WINDOW = 64
    BAD_TO_LOSE = 16

    def __init__(self, reader, start):
        self.reader = reader
        self.position = start
        self.locked = False
        self.good = 0
        self.window_count = 0
        self.window_bad = 0

    def step(self):
        """Examines one candidate. Returns ('block', position, block),
        ('lock', position, None), ('lost', position, None) or
        ('hunt', position, None); None at the end of the data."""
        position = self.position
        if position + 66 > self.reader.length:
            return None
        header, payload = self.reader.block(position)
        valid = header in (HEADER_DATA, HEADER_CONTROL)
        if not self.locked:
            if valid:
                self.good += 1
                self.position += 66
                if self.good == self.GOOD_TO_LOCK:
                    self.locked = True
                    self.window_count = 0
                    self.window_bad = 0
                    return ("lock", position, None)
                return ("hunt", position, None)
            self.good = 0
            self.position += 67
            return ("hunt", position, None)
        self.window_count += 1
        if not valid:
            self.window_bad += 1
            if self.window_bad == self.BAD_TO_LOSE:
                self.locked = False
                self.good = 0
                self.position += 67
                return ("lost", position, None)
        if self.window_count == self.WINDOW:
            self.window_count = 0
            self.window_bad = 0
        self.position += 66
        return ("block", position, (header, payload))
