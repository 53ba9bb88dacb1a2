"""The OLT's downstream line and the ONU's receive path."""

import math

from . import crc, frames, galois, pcs

BITS_PER_QUANTUM = 165

# UNI output
# With uni_ds_ready high, a frame's words leave the UNI in one group per block, starting
# UNI_LATENCY clk_core cycles after the block's crossing event. The DA block's group is its
# first three words; each later group is the word held back from the block before and the
# block's own first three (the whole rest at the terminate block). A word reaches the elastic
# buffer two cycles before it would leave.
ELASTIC_WORDS = 32
UNI_LATENCY = 8
UNI_LATENCY_FEC = 280
CORE_PER_RX = 544 / 165


class Block:
    __slots__ = ("position", "header", "payload", "line_payload", "parity", "kind")

    def __init__(self, position, header, payload, line_payload, parity, kind):
        self.position = position
        self.header = header
        self.payload = payload
        self.line_payload = line_payload
        self.parity = parity
        self.kind = kind


class SentFrame:
    """A frame as the OLT placed it on the line."""

    def __init__(self, llid, octets, start_block, blocks):
        self.llid = llid
        self.octets = octets
        self.start_block = start_block
        self.blocks = blocks


class DownstreamLine:
    def __init__(self, rng):
        self.rng = rng
        self.scrambler = pcs.Scrambler(rng.getrandbits(58))
        self.fec = False
        self.blocks = []
        self.raw = []
        self.codeword = []
        self.codewords = []
        self.position = 0
        self.time_base = 0
        self.frames = []

    # Line time
    def cycle(self, position=None):
        return (self.position if position is None else position) // 32

    def quantum(self, position=None):
        return (self.position if position is None else position) // BITS_PER_QUANTUM + self.time_base

    def quantum_of_cycle(self, cycle):
        return (32 * cycle) // BITS_PER_QUANTUM + self.time_base

    def cycle_of_quantum(self, quantum):
        """First clk_rx cycle whose start lies in or after the quantum."""
        bits = (quantum - self.time_base) * BITS_PER_QUANTUM
        return -(-bits // 32)

    # Blocks
    def _append(self, header, payload, kind, header_override=None):
        line_payload = self.scrambler.scramble(payload)
        block = Block(self.position, header if header_override is None else header_override,
                      payload, line_payload, False, kind)
        self.blocks.append(block)
        self.position += 66
        if self.fec:
            self.codeword.append(block)
            if len(self.codeword) == galois.EPON_RS.data_symbols // 8:
                self._close_codeword()
        return block

    def _close_codeword(self):
        octets = []
        for block in self.codeword:
            octets += pcs.unpack_octets(block.line_payload)
        parity = galois.EPON_RS.parity(octets)
        members = list(self.codeword)
        for k, header in enumerate(pcs.PARITY_HEADERS):
            payload = pcs.pack_octets(parity[8 * k:8 * k + 8])
            block = Block(self.position, header, payload, payload, True, "parity")
            self.blocks.append(block)
            members.append(block)
            self.position += 66
        self.codewords.append(members)
        self.codeword = []

    def idle(self, count=1):
        for _ in range(count):
            self._append(*pcs.IDLE_BLOCK, "idle")

    def idle_until(self, cycle):
        while self.cycle() < cycle:
            self.idle()

    def fill_codeword(self):
        """Idle blocks up to the end of the current codeword."""
        while self.fec and self.codeword:
            self.idle()

    def set_fec(self, enabled):
        self.fill_codeword()
        self.fec = enabled

    def frame(self, llid, octets, gap=1, header_errors=()):
        """header_errors lists block numbers of the frame that get header
        00 or 11 on the line."""
        blocks = []
        for number, (header, payload) in enumerate(pcs.frame_blocks(llid, octets)):
            override = self.rng.choice((0b00, 0b11)) if number in header_errors else None
            blocks.append(self._append(header, payload, "frame", override))
        sent = SentFrame(llid, list(octets), blocks[0], blocks)
        self.frames.append(sent)
        self.idle(gap)
        return sent

    def bad_headers(self, count, spacing=1):
        """Idle blocks, every spacing-th with header 00 or 11."""
        for index in range(count * spacing):
            override = None
            if index % spacing == 0:
                override = self.rng.choice((0b00, 0b11))
            self._append(*pcs.IDLE_BLOCK, "idle", header_override=override)

    def cut(self, bits):
        """A stretch of all-zero line, as from a fiber cut. The following
        blocks are no longer on the old block grid."""
        self.fill_codeword()
        self.raw.append((len(self.blocks), self.position, bits))
        self.position += bits

    # Errors
    def corrupt(self, codeword_index, positions, rng=None):
        """Flips octets of a codeword on the line; positions 0..247."""
        rng = rng or self.rng
        members = self.codewords[codeword_index]
        for position in positions:
            block = members[position // 8]
            shift = 8 * (position % 8)
            error = rng.randrange(1, 256)
            if block.parity:
                block.payload ^= error << shift
                block.line_payload = block.payload
            else:
                block.line_payload ^= error << shift

    def codeword_octets(self, codeword_index):
        octets = []
        for block in self.codewords[codeword_index]:
            octets += pcs.unpack_octets(block.line_payload)
        return octets

    # Words
    def words(self):
        self.fill_codeword()
        packer = pcs.WordPacker()
        raw = list(self.raw)
        for index, block in enumerate(self.blocks):
            while raw and raw[0][0] == index:
                packer.push(0, raw.pop(0)[2])
            packer.push(block.header | (block.line_payload << 2), 66)
        for entry in raw:
            packer.push(0, entry[2])
        return packer.flush()


class Config:
    def __init__(self):
        self.fec = False
        self.mac_base = 0
        self.llid = [(0, False, False)] * 8

    def copy(self):
        other = Config()
        other.fec = self.fec
        other.mac_base = self.mac_base
        other.llid = list(self.llid)
        return other


class ReceivedFrame:
    def __init__(self, link, llid, start_position):
        self.link = link
        self.llid = llid
        self.start_position = start_position
        self.octets = []
        self.error = False
        self.ended_early = False
        self.sink = "uni"
        self.fec = False
        self.block_cycles = []


class OnuReceiver:
    """Receive path of the ONU, in order only (no latency). events is a
    list of (cycle, kind, value): ("config", function of Config),
    ("restart", None) to hunt again from that cycle after an rx reset,
    and ("blackout", last cycle) for blocks lost in a core reset."""

    def __init__(self, words, start_bit, events=()):
        self.reader = pcs.BitReader(words)
        self.start_bit = start_bit
        self.events = sorted(events, key=lambda event: event[0])
        self.config = Config()
        self.uni = []
        self.mpcp = []
        self.oam = []
        self.counters = {"crc_errors": 0, "preamble_drops": 0, "corrected": 0,
                         "uncorrectable": 0, "codewords": 0, "lock_lost": 0, "locks": 0}
        self.lock_times = []
        self.loss_times = []
        self.descrambler = pcs.Descrambler()
        self.current = None
        self.aligned = False
        self.headers = []
        self.pending = []
        self.missed = 0

    def _clear_fec(self):
        self.aligned = False
        self.headers = []
        self.pending = []
        self.missed = 0

    def _apply(self, cycle, kind, value, lock):
        if kind == "config":
            fec_before = self.config.fec
            value(self.config)
            if self.config.fec != fec_before:
                self._end_frame(error=True)
                self._clear_fec()
        elif kind == "restart":
            self._end_frame(error=True)
            self._clear_fec()
            return pcs.BlockLock(self.reader, 32 * cycle)
        elif kind == "blackout":
            self._end_frame(error=True)
            self._clear_fec()
            self.blackout_end = value
        return lock

    def run(self):
        lock = pcs.BlockLock(self.reader, self.start_bit)
        self.blackout_end = -1
        while True:
            result = lock.step()
            if result is None:
                break
            event, position, block = result
            cycle = position // 32
            restarted = False
            while self.events and self.events[0][0] <= cycle:
                due, kind, value = self.events.pop(0)
                new_lock = self._apply(due, kind, value, lock)
                if new_lock is not lock:
                    lock = new_lock
                    restarted = True
            if restarted:
                continue
            if event == "lock":
                self.counters["locks"] += 1
                self.lock_times.append(position)
                self._clear_fec()
            elif event == "lost":
                self.counters["lock_lost"] += 1
                self.loss_times.append(position)
                self._end_frame(error=True)
                self._clear_fec()
            elif event == "block":
                if cycle <= self.blackout_end:
                    continue
                if self.config.fec:
                    self._fec_block(position, block)
                else:
                    self._mac_block(position, *block)
        self._end_frame(error=True)
        return self

    # FEC alignment and decoding
    def _fec_block(self, position, block):
        header, payload = block
        self.headers = (self.headers + [header])[-4:]
        if not self.aligned:
            if tuple(self.headers) == pcs.PARITY_HEADERS:
                self.aligned = True
                self.missed = 0
                self.pending = []
            return
        self.pending.append((position, header, payload))
        if len(self.pending) < 31:
            return
        codeword = self.pending
        self.pending = []
        # A codeword without the parity pattern is still decoded; the fourth in a row
        # loses alignment after it has been delivered
        if tuple(self.headers) == pcs.PARITY_HEADERS:
            self.missed = 0
        else:
            self.missed += 1
        octets = []
        for entry in codeword:
            octets += pcs.unpack_octets(entry[2])
        corrected, positions = galois.EPON_RS.decode_in_line(octets)
        self.counters["codewords"] += 1
        if positions is None:
            self.counters["uncorrectable"] += 1
        else:
            self.counters["corrected"] += len(positions)
        for index, entry in enumerate(codeword[:27]):
            payload = pcs.pack_octets(corrected[8 * index:8 * index + 8])
            self._mac_block(entry[0], entry[1], payload)
        if self.missed == 4:
            self.aligned = False
            self._end_frame(error=True)

    # Frame delineation and steering
    def _mac_block(self, position, header, line_payload):
        payload = self.descrambler.descramble(line_payload)
        if header not in (pcs.HEADER_DATA, pcs.HEADER_CONTROL):
            self._end_frame(error=True)
            return
        if header == pcs.HEADER_DATA:
            if self.current is not None:
                self.current.octets += pcs.unpack_octets(payload)
                self.current.block_cycles.append((position + 65) // 32)
            return
        block_type = payload & 0xFF
        if block_type in pcs.TERMINATE_OCTETS:
            if self.current is not None:
                count = pcs.TERMINATE_OCTETS[block_type]
                self.current.block_cycles.append((position + 65) // 32)
                self.current.octets += pcs.unpack_octets(payload >> 8, count)
                self._end_frame(error=False)
            return
        self._end_frame(error=True)
        if block_type == pcs.TYPE_START:
            self._start_frame(position, pcs.unpack_octets(payload >> 8, 7))

    def _start_frame(self, position, preamble):
        llid = (preamble[4] << 8) | preamble[5]
        if preamble[:4] != [0x55, 0xD5, 0x55, 0x55] or crc.crc8(preamble[1:6]) != preamble[6]:
            self.counters["preamble_drops"] += 1
            return
        for link, (value, valid, _) in enumerate(self.config.llid):
            if valid and value == llid:
                self.current = ReceivedFrame(link, llid, position)
                self.current.fec = self.config.fec
                return
        self.counters["preamble_drops"] += 1

    def _end_frame(self, error):
        frame = self.current
        if frame is None:
            return
        self.current = None
        octets = frame.octets
        frame.ended_early = error
        crc_good = not error and crc.fcs_good(octets)
        if not error and not crc_good:
            self.counters["crc_errors"] += 1
        frame.error = error or not crc_good
        destination = frames.field(octets, 0, 6) if len(octets) >= 6 else None
        ethertype = frames.field(octets, 12, 2) if len(octets) >= 14 else None
        own = destination is not None and (destination >> 3) == (self.config.mac_base >> 3)
        if (destination == frames.MAC_CONTROL_ADDRESS or own) and ethertype == frames.MPCP_ETHERTYPE:
            frame.sink = "mpcp"
            if crc_good:
                self.mpcp.append(frame)
                if (own and frames.field(octets, 14, 2) == frames.REGISTER
                        and frames.field(octets, 20, 2) and octets[22] == 1):
                    self.config.llid[0] = (frames.field(octets, 20, 2), True, False)
            return
        if (destination == frames.SLOW_PROTOCOLS_ADDRESS and ethertype == frames.SLOW_PROTOCOLS_ETHERTYPE
                and len(octets) > 14 and octets[14] == frames.OAM_SUBTYPE):
            frame.sink = "oam"
            if crc_good and len(octets) - 4 <= 128:
                self.oam.append(frame)
            return
        self.uni.append(frame)


def _crossings(block_cycles, late):
    """Crossing events of a frame's blocks in clk_core cycles from the first, each gap
    rounded down, or up with late."""
    edges = [0]
    for before, after in zip(block_cycles, block_cycles[1:]):
        gap = (after - before) * CORE_PER_RX
        edges.append(edges[-1] + (math.ceil(gap) if late else math.floor(gap)))
    return edges


def _stall_outcome(crossings, words, fec, fall, rise):
    arrive = (UNI_LATENCY_FEC if fec else UNI_LATENCY) - 2
    low = crossings[fall[0] - 1] + fall[1]
    high = crossings[rise[0] - 1] + rise[1]

    # Arrivals at the elastic buffer, as clk_core edges
    groups = []
    for block, crossing in enumerate(crossings, 1):
        first = 0 if block == 1 else 4 * block - 5
        last = words if block == len(crossings) else min(words, 4 * block - 1)
        groups.append([crossing + arrive + number for number in range(last - first)])
    edges = [edge for group in groups for edge in group]
    if len(edges) != words:
        raise ValueError("%d words do not fill %d blocks" % (words, len(crossings)))

    # A word leaves at the first edge after its load with uni_ds_ready high in the cycle
    # before; it loads once it is written and the word ahead has left.
    leave = []
    for index, edge in enumerate(edges):
        waiting = sum(1 for other in leave if other >= edge)
        if index == words - len(groups[-1]) and waiting + len(groups[-1]) > ELASTIC_WORDS:
            raise ValueError("the stall reaches the last words, which wait for the CRC-32 verdict")
        if waiting == ELASTIC_WORDS and edge not in leave:
            return index + 1
        out = max(edge + 1, leave[-1] if leave else 0) + 1
        while low <= out - 1 < high:
            out += 1
        leave.append(out)
    return None


def elastic_stall(block_cycles, words, fec, fall, rise):
    """UNI words delivered of a frame of the given words, which finds the elastic buffer
    empty, when uni_ds_ready is low from fall to rise. Each is (block, cycles): that many
    clk_core cycles after the crossing event of the frame's block-th data or terminate
    block; block_cycles holds the clk_rx cycle that completes each of those blocks. A word
    that would be the 33rd waiting while none leaves ends the frame with uni_ds_error and
    the rest is dropped. Returns the count up to that word, or None for a whole frame.

    Only the crossing gaps depend on the clock phase, and a gap of its lower bound is the
    worst case for every boundary, so both bounds must give the same outcome."""
    outcomes = {_stall_outcome(_crossings(block_cycles, late), words, fec, fall, rise)
                for late in (False, True)}
    if len(outcomes) != 1:
        raise ValueError("the outcome of the stall depends on the clock phase")
    return outcomes.pop()
