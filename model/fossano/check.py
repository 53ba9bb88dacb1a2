"""Check of a case folder against the model's own receive path and decoders."""

import os

from . import crc, downstream, frames, hexfiles, upstream
from .registers import (CTRL, CTRL_FEC_ENABLE, DOMAIN_CORE, DOMAIN_REG, DOMAIN_RX, DOMAIN_TX,
                        LLID_BROADCAST, LLID_ENTRY, LLID_VALID, MAC_HIGH, MAC_LOW, SYNC_LENGTH)
from .timing import (ACCESS_CYCLES, BURST_RESET_WAIT, RESET_RELEASE, RX_PER_CORE, RX_PER_REG,
                     RX_PER_TX_1G)

# Idle time that covers lock (and FEC alignment) from any start, in clk_rx cycles
LOCK_ALLOWANCE = 700
LOCK_ALLOWANCE_FEC = 4500

# The receive path may start hunting in any of these cycles after a reset
HUNT_DELAYS = (1, 2, 3, 4, 5)

FILES = ("run.hex", "rx_words.hex", "ds_expected.hex", "ds_frames.hex", "us_words.hex", "events.hex",
         "grants.hex", "us_frames.hex", "us_expected.hex", "us_burst.hex")
COUNT_LINE = {"rx_words.hex": 1, "ds_expected.hex": 3, "ds_frames.hex": 4, "us_words.hex": 5,
              "events.hex": 6, "grants.hex": 7, "us_frames.hex": 8, "us_expected.hex": 9,
              "us_burst.hex": 10}


def load(folder):
    files = {}
    for name in FILES:
        if not os.path.exists(os.path.join(folder, name)):
            raise FileNotFoundError("%s is missing in %s" % (name, folder))
        files[name] = hexfiles.read(folder, name)
    run = files["run.hex"]
    for name, line in COUNT_LINE.items():
        if run[line] != len(files[name]):
            raise ValueError("%s holds %d lines, run.hex says %d" % (name, len(files[name]), run[line]))
    return files


def _reset_cycles(domain, cycles, gigabit):
    return {DOMAIN_CORE: cycles * RX_PER_CORE, DOMAIN_REG: cycles * RX_PER_REG, DOMAIN_RX: cycles,
            DOMAIN_TX: cycles * (RX_PER_TX_1G if gigabit else 1)}[domain]


def _write_effect(address, data):
    def apply(config):
        if address == CTRL:
            config.fec = bool(data & CTRL_FEC_ENABLE)
        elif address == MAC_LOW:
            config.mac_base = (config.mac_base & ~0xFFFFFFFF) | data
        elif address == MAC_HIGH:
            config.mac_base = (config.mac_base & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
        elif LLID_ENTRY <= address < LLID_ENTRY + 8:
            config.llid[address - LLID_ENTRY] = (data & 0xFFFF, bool(data & LLID_VALID),
                                                bool(data & LLID_BROADCAST))
    return apply


def _core_reset(config):
    fresh = downstream.Config()
    config.fec = fresh.fec
    config.mac_base = fresh.mac_base
    config.llid = fresh.llid


def script_timeline(events, gigabit):
    """Receiver events and SYNC_LENGTH changes from the register script,
    with the timing allowances that the generator uses."""
    receiver = []
    sync_changes = [(0, 64)]
    time = RESET_RELEASE
    for line in events:
        data = hexfiles.unpack(line, 32, 32)
        address = hexfiles.unpack(line, 64, 16)
        operation = hexfiles.unpack(line, 80, 8)
        at = hexfiles.unpack(line, 88, 32)
        start = max(at, time)
        if operation == hexfiles.OP_WRITE:
            time = start + ACCESS_CYCLES
            receiver.append((time, "config", _write_effect(address, data)))
            if address == SYNC_LENGTH:
                sync_changes.append((time, data & 0xFFFF))
        elif operation in (hexfiles.OP_READ, hexfiles.OP_RANGE):
            time = start + ACCESS_CYCLES
        elif operation == hexfiles.OP_POLL:
            time = start + 4 * ACCESS_CYCLES
        elif operation == hexfiles.OP_RESET:
            time = start + int(_reset_cycles(address, data, gigabit)) + 4
            if address == DOMAIN_CORE:
                receiver.append((start, "config", _core_reset))
                receiver.append((start, "blackout", time + 40))
                sync_changes.append((start, 64))
            elif address == DOMAIN_RX:
                receiver.append((start, "blackout", time + 3))
                receiver.append((time + 3, "restart", None))
        elif operation == hexfiles.OP_BURST_RESET:
            time = start + BURST_RESET_WAIT + hexfiles.unpack(line, 0, 32) + data + 4
        elif operation in (hexfiles.OP_DS_READY, hexfiles.OP_IRQ, hexfiles.OP_DS_STALL):
            time = start + 1
        else:
            raise ValueError("unknown operation 0x%02X" % operation)
    return receiver, sync_changes


class Expected:
    def __init__(self, line, lines):
        self.index = hexfiles.unpack(line, 0, 16)
        self.flags = hexfiles.unpack(line, 96, 8)
        self.kind = hexfiles.unpack(line, 104, 8)
        self.start_cycle = hexfiles.unpack(line, 64, 32)
        first = hexfiles.unpack(line, 32, 32)
        self.lines = lines[first:first + hexfiles.unpack(line, 16, 16)]

    @property
    def optional(self):
        return bool(self.flags & hexfiles.FRAME_OPTIONAL)

    @property
    def may_cut(self):
        return bool(self.flags & hexfiles.FRAME_MAY_CUT)


def _same(expected, received):
    flags = 0x7F0000
    if (expected ^ received) & flags:
        return False
    return bool(expected & hexfiles.WORD_IGNORE) or (expected & 0xFFFF) == (received & 0xFFFF)


def _agrees(expected, received):
    if len(received) == len(expected.lines) and all(map(_same, expected.lines, received)):
        return True
    if not expected.may_cut or not received or len(received) > len(expected.lines):
        return False
    last = received[-1]
    if not last & hexfiles.WORD_LAST or not last & hexfiles.WORD_ERROR:
        return False
    for number, word in enumerate(received[:-1]):
        if ((expected.lines[number] ^ word) & (0xFFFF | hexfiles.WORD_FIRST)) and not (
                expected.lines[number] & hexfiles.WORD_IGNORE):
            return False
    return True


def match_frames(expected, received):
    """Problems when the received frames (lists of UNI lines) are not the
    expected ones in order, with optional frames allowed to be missing."""
    problems = []
    position = 0
    for number, words in enumerate(received):
        while True:
            if position >= len(expected):
                problems.append("received frame %d was not expected" % number)
                break
            candidate = expected[position]
            position += 1
            if _agrees(candidate, words):
                break
            if not candidate.optional:
                problems.append("received frame %d differs from expected frame %d" % (number, candidate.index))
                break
    for candidate in expected[position:]:
        if not candidate.optional:
            problems.append("expected frame %d is missing" % candidate.index)
    return problems


def _stalls(files):
    """The stalls of the register script, by the clk_rx cycle of their frame's start block."""
    stalls = {}
    for line in files["events.hex"]:
        if hexfiles.unpack(line, 80, 8) != hexfiles.OP_DS_STALL:
            continue
        frame = files["ds_frames.hex"][hexfiles.unpack(line, 64, 16)]
        fall = hexfiles.unpack(line, 32, 32)
        rise = hexfiles.unpack(line, 0, 32)
        stalls[hexfiles.unpack(frame, 64, 32)] = ((fall & 0xFFFF, fall >> 16), (rise & 0xFFFF, rise >> 16))
    return stalls


def _uni_lines(frame, stalls):
    octets, error = frame.octets, frame.error
    stall = stalls.get((frame.start_position + 65) // 32)
    if stall is not None:
        words = -(-len(octets) // 2)
        cut = downstream.elastic_stall(frame.block_cycles, words, frame.fec, *stall)
        if cut is not None:
            octets, error = octets[:2 * cut], True
    return [line & 0xFFFFFF for line in hexfiles.frame_lines(octets, 0, frame.link, error)]


def check_downstream(files, gigabit):
    expected = [Expected(line, files["ds_expected.hex"]) for line in files["ds_frames.hex"]]
    stalls = _stalls(files)
    problems = []
    for delay in HUNT_DELAYS:
        events, _ = script_timeline(files["events.hex"], gigabit)
        receiver = downstream.OnuReceiver(files["rx_words.hex"], 32 * (RESET_RELEASE + delay), events).run()
        received = [_uni_lines(frame, stalls) for frame in receiver.uni]
        for problem in match_frames(expected, received):
            problems.append("hunt from cycle %d: %s" % (RESET_RELEASE + delay, problem))
        if problems:
            break
    return problems


def _sync_length_at(changes, cycle):
    value = 64
    for when, length in changes:
        if when <= cycle:
            value = length
    return value


def check_upstream(files, gigabit):
    problems = []
    _, sync_changes = script_timeline(files["events.hex"], gigabit)
    us_frames = files["us_frames.hex"]
    us_expected = files["us_expected.hex"]
    burst_words = files["us_burst.hex"]
    for number, line in enumerate(files["grants.hex"]):
        start = hexfiles.unpack(line, 0, 32)
        outcome = hexfiles.unpack(line, 56, 8)
        first_frame = hexfiles.unpack(line, 64, 16)
        count = hexfiles.unpack(line, 80, 8) | hexfiles.unpack(line, 184, 8) << 8
        start_cycle = hexfiles.unpack(line, 88, 32)
        image = hexfiles.unpack(line, 120, 32)
        bits = hexfiles.unpack(line, 152, 32)
        records = us_frames[first_frame:first_frame + count]

        expected = []
        for record in records:
            first = hexfiles.unpack(record, 32, 32)
            lines = us_expected[first:first + hexfiles.unpack(record, 16, 16)]
            expected.append((record, lines))
            octets = []
            for word in lines:
                octets += [word >> 8 & 0xFF, word & 0xFF]
            if lines and lines[-1] & hexfiles.WORD_ODD:
                octets.pop()
            if not any(word & hexfiles.WORD_IGNORE for word in lines) and not crc.fcs_good(octets):
                problems.append("grant %d: expected frame %d has a wrong FCS" % (number, first_frame))

        if image == hexfiles.NO_IMAGE:
            if outcome == 0:
                problems.append("grant %d expects a burst but gives no image" % number)
            continue
        words = burst_words[image:image + -(-bits // 32)]
        burst = upstream.decode_1g(words, bits) if gigabit else upstream.decode_10g(words, bits)
        for problem in burst.problems:
            problems.append("grant %d: %s" % (number, problem))
        if burst.bits != bits:
            problems.append("grant %d: burst decodes to %d bits, expected %d" % (number, burst.bits, bits))
        sync_length = _sync_length_at(sync_changes, start_cycle)
        if burst.sync != sync_length:
            problems.append("grant %d: %d sync patterns, SYNC_LENGTH is %d" % (number, burst.sync, sync_length))
        if len(burst.frames) != len(expected):
            problems.append("grant %d: %d frames in the burst, %d expected" % (number, len(burst.frames), len(expected)))
            continue
        for decoded, (record, lines) in zip(burst.frames, expected):
            label = "grant %d frame %d" % (number, hexfiles.unpack(record, 0, 16))
            if decoded.llid != hexfiles.unpack(record, 64, 16) or not decoded.preamble_good:
                problems.append("%s: wrong preamble" % label)
            if not decoded.fcs_good:
                problems.append("%s: wrong FCS" % label)
            got = hexfiles.frame_lines(decoded.octets, 0)
            if len(got) != len(lines) or not all(_same(e & 0xFFFFFF, g) for e, g in zip(lines, got)):
                problems.append("%s: content differs" % label)
            if hexfiles.unpack(record, 96, 8) in (1, 2, 3):
                timestamp = frames.field(decoded.octets, 16, 4)
                rule = start + (decoded.position // 2 if gigabit else 2 * decoded.position // 5)
                if timestamp != rule:
                    problems.append("%s: timestamp %d, the burst position gives %d" % (label, timestamp, rule))
                if not hexfiles.unpack(record, 104, 32) <= timestamp <= hexfiles.unpack(record, 136, 32):
                    problems.append("%s: timestamp %d out of its range" % (label, timestamp))
    return problems


def check_case(folder):
    files = load(folder)
    gigabit = bool(files["run.hex"][11] & 1)
    return check_downstream(files, gigabit) + check_upstream(files, gigabit)
