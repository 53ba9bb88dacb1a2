"""One test run as the OLT and the switch play it, and its files."""

import os
import random

from . import check, downstream, frames, hexfiles, pcs, upstream
from .registers import (CTRL, CTRL_DISCOVERY_ENABLE, CTRL_FEC_ENABLE, CTRL_US_1G, DOMAIN_CORE,
                        DOMAIN_REG, DOMAIN_RX, DOMAIN_TX, IRQ_ENABLE, LLID_BROADCAST, LLID_ENTRY,
                        LLID_VALID, MAC_HIGH, MAC_LOW, OAM_TX_CTRL, OAM_TX_DATA, OAM_TX_SEND,
                        REPORT_CTRL, SYNC_LENGTH, THRESHOLD)
from .timing import (ACCESS_CYCLES, BQM_SLEEP_CORE_CYCLES, BQM_WAKE_CORE_CYCLES, BURST_RESET_WAIT,
                     INGRESS_MARGIN, MPCP_LATENCY, PAGE_OCTETS, PAGES, RESET_RELEASE, RX_PER_CORE, RX_PER_REG,
                     RX_PER_TX_1G)
from .hexfiles import (FRAME_BAD_FCS, FRAME_FEC, FRAME_MAY_CUT, FRAME_NO_LATENCY,
                       FRAME_OPTIONAL, OP_BURST_RESET, OP_DS_READY, OP_DS_STALL, OP_IRQ, OP_POLL,
                       OP_RANGE, OP_READ, OP_RESET, OP_WRITE)

# Downstream frame kinds
KIND_UNICAST = 0
KIND_BROADCAST = 1
KIND_OWN_ADDRESS = 2
KIND_SLOW_PROTOCOLS = 3
KIND_MPCP = 4
KIND_OAM = 5

# Upstream frame kinds and grant outcomes
US_DATA = 0
US_REPORT = 1
US_REGISTER_REQ = 2
US_REGISTER_ACK = 3
US_OAM = 4

OUTCOME_BURST = 0
OUTCOME_DISCOVERY = 1
OUTCOME_NONE = 2
OUTCOME_EITHER = 3
OUTCOME_RESET = 4
OUTCOME_CORRECTED = 5

# Rise of uni_us_ready when uni_us_valid returns after 64 idle cycles, bits 23:22 of a
# frame's first word: within one to five cycles, after one cycle (queue manager awake),
# after five cycles (asleep), or not judged (a reset or a nearly full buffer)
READY_WITHIN = 0
READY_AWAKE = 1
READY_ASLEEP = 2
READY_FREE = 3
READY_SHIFT = 22

RX_PER_QUANTUM = 165 / 32

# Quanta from the load block of a GATE to its commit, at most, with FEC on
COMMIT_QUANTA = 24

OLT_ADDRESS = 0x024F4C540000
HOST_ADDRESS = 0x02484F530000


class CaseError(Exception):
    """The run script asked for something the model cannot predict."""


class DsExpected:
    def __init__(self, octets, link, error, flags, kind, start_cycle, end_cycle, position):
        self.octets = octets
        self.link = link
        self.error = error
        self.flags = flags
        self.kind = kind
        self.start_cycle = start_cycle
        self.end_cycle = end_cycle
        self.position = position
        self.damaged = False
        self.cut = None


class Offer:
    def __init__(self, index, queue, body, earliest, dropped=False):
        self.index = index
        self.queue = queue
        self.body = body
        self.earliest = earliest
        self.dropped = dropped
        self.done = None
        self.begun = None
        self.first_line = None
        self.taken_by = None

    @property
    def pages(self):
        return -(-len(self.body) // PAGE_OCTETS)

    @property
    def latest_done(self):
        return self.done + 0.1 * (self.done - self.begun) + INGRESS_MARGIN


class Grant:
    def __init__(self, start, length, force_report, discovery, outcome):
        self.start = start
        self.length = length
        self.force_report = force_report
        self.discovery = discovery
        self.outcome = outcome
        self.start_cycle = None
        self.frames = []
        self.words = []
        self.bits = 0
        self.exact = True
        self.timestamp_spread = 0
        self.cut = None
        self.match = None


class Run:
    def __init__(self, name, seed, gigabit=False, throughput=False):
        self.name = name
        self.rng = random.Random(seed)
        self.gigabit = gigabit
        self.throughput = throughput
        self.throughput_range = (0, 0)
        self.line = downstream.DownstreamLine(self.rng)
        self.events = []
        self.register_free = RESET_RELEASE
        self.event_spans = []
        self.offers = []
        self.us_lines = []
        self.ds = []
        self.grants = []
        self.base_history = [(0, 0)]
        self.sent_count = 0
        self.host_count = 0
        self.uncertain_depth = 0
        self.ready_windows = []
        self.stall_free = 0

        # ONU state as the OLT knows it
        self.config = downstream.Config()
        self.mac_base = 0
        self.assigned_llid = None
        self.registered = False
        self.acks = []
        self.oam_sends = []
        self.core_resets = []
        self.sync_length = 64
        self.report_sets = 1
        self.thresholds = [[0, 0, 0] for _ in range(frames.QUEUES)]
        self.register_sync_time = 0
        self.gates_taken = 0

    # Line time
    @property
    def now(self):
        return self.line.cycle()

    def wait_until(self, cycle):
        self.line.idle_until(cycle)

    def wait(self, cycles):
        self.line.idle_until(self.now + cycles)

    def settle(self, margin=30):
        """Idle until the register script has finished."""
        self.wait_until(self.register_free + margin)

    def quantum(self):
        return self.line.quantum()

    # Register script
    def _event(self, operation, address, data=0, mask=0, at=None, cycles=ACCESS_CYCLES):
        at = self.now if at is None else at
        self.events.append((at, operation, address, data & 0xFFFFFFFF, mask & 0xFFFFFFFF))
        begin = max(at, self.register_free)
        self.register_free = begin + cycles
        self.event_spans.append((begin, self.register_free, operation, address))
        return self.register_free

    def write(self, address, data, at=None):
        done = self._event(OP_WRITE, address, data, 0, at)
        self._mirror_write(address, data)
        return done

    def read(self, address, data, mask=0xFFFFFFFF, at=None):
        return self._event(OP_READ, address, data, mask, at)

    def read_range(self, address, low, high, at=None):
        return self._event(OP_RANGE, address, low, high, at)

    def poll(self, address, data, mask=0xFFFFFFFF, at=None):
        return self._event(OP_POLL, address, data, mask, at, cycles=4 * ACCESS_CYCLES)

    def reset(self, domain, cycles, at=None):
        length = {DOMAIN_CORE: cycles * RX_PER_CORE, DOMAIN_REG: cycles * RX_PER_REG,
                  DOMAIN_RX: cycles, DOMAIN_TX: cycles * (RX_PER_TX_1G if self.gigabit else 1)}[domain]
        start = max(self.now if at is None else at, self.register_free)
        self._event(OP_RESET, domain, cycles, 0, at, cycles=int(length) + 4)
        if domain == DOMAIN_CORE:
            self.config = downstream.Config()
            self.mac_base = 0
            self.registered = False
            self.assigned_llid = None
            self.core_resets.append(start)
            self.gates_taken = 0
            self.sync_length = 64
            self.report_sets = 1
            self.thresholds = [[0, 0, 0] for _ in range(frames.QUEUES)]
        return start, self.register_free

    def reset_in_burst(self, start, after, cycles):
        """rst_tx_n for cycles clk_tx cycles, asserted after clk_tx cycles from the rise of
        sd_tx_burst_en for the grant that starts at start. The burst is lost and its frames
        stay queued."""
        grant = [grant for grant in self.grants if grant.start == start][-1]
        if grant.outcome != OUTCOME_BURST or self.gigabit:
            raise CaseError("reset in the burst of a grant that may send none")
        grant.outcome = OUTCOME_RESET
        grant.cut = after + cycles
        at = self.line.cycle_of_quantum(start) - 100
        self._event(OP_BURST_RESET, DOMAIN_TX, cycles, after, at, cycles=BURST_RESET_WAIT + after + cycles + 4)

    def ds_ready(self, level, at=None):
        return self._event(OP_DS_READY, 0, level, 0, at, cycles=1)

    def ready_low(self, cycles, at=None):
        """uni_ds_ready low for about cycles clk_rx cycles."""
        at = self.now if at is None else at
        start = max(at, self.register_free)
        self.ds_ready(0, at)
        self.ds_ready(1, start + cycles)
        self.ready_windows.append((start, start + cycles + 2))

    def stalled_frame(self, llid, length, fall, rise):
        """A data frame of length octets with uni_ds_ready low from fall to rise, each a
        (block, cycles) as in downstream.elastic_stall. Returns the UNI words delivered when
        the elastic buffer cuts the frame, else None."""
        at = self.now
        if self.register_free > at or self.stall_free > at:
            raise CaseError("the register script or the last stall is busy when a stall is due")
        index = len(self.ds)
        sent = self.data_frame(llid, length, KIND_BROADCAST if llid == frames.BROADCAST_LLID else KIND_UNICAST)
        record = getattr(sent, "record", None)
        if record is None or record.flags & (FRAME_OPTIONAL | FRAME_MAY_CUT):
            raise CaseError("a stall needs a frame that surely reaches the UNI")
        cycles = [(block.position + 65) // 32 for block in sent.blocks[1:]]
        if cycles[fall[0] - 1] - at < 8:
            raise CaseError("a stall must be set up before its block crosses")
        words = -(-len(record.octets) // 2)
        try:
            record.cut = downstream.elastic_stall(cycles, words, self.config.fec, fall, rise)
        except ValueError as problem:
            raise CaseError("stall: %s" % problem)
        self._event(OP_DS_STALL, index, fall[0] | fall[1] << 16, rise[0] | rise[1] << 16, at, cycles=1)
        self.stall_free = cycles[rise[0] - 1] + 3 + int(rise[1] * RX_PER_CORE) + 10
        self.ready_windows.append((at, self.stall_free))
        return record.cut

    def expect_irq(self, level, at=None):
        return self._event(OP_IRQ, 0, level, 0, at, cycles=1)

    def _mirror_write(self, address, data):
        if address == CTRL:
            self.config.fec = bool(data & CTRL_FEC_ENABLE)
        elif address == MAC_LOW:
            self.mac_base = (self.mac_base & ~0xFFFFFFFF) | data
            self.config.mac_base = self.mac_base
        elif address == MAC_HIGH:
            self.mac_base = (self.mac_base & 0xFFFFFFFF) | ((data & 0xFFFF) << 32)
            self.config.mac_base = self.mac_base
        elif LLID_ENTRY <= address < LLID_ENTRY + 8:
            self.config.llid[address - LLID_ENTRY] = (data & 0xFFFF, bool(data & LLID_VALID),
                                                      bool(data & LLID_BROADCAST))
        elif address == SYNC_LENGTH:
            self.sync_length = data & 0xFFFF
        elif address == REPORT_CTRL:
            self.report_sets = (data & 3) + 1
        elif THRESHOLD <= address < THRESHOLD + 32:
            queue, which = divmod(address - THRESHOLD, 4)
            if which < 3:
                self.thresholds[queue][which] = data & 0xFFFF

    # Uncertain stretches: frames in them may be lost or cut
    def uncertain(self):
        run = self

        class Window:
            def __enter__(self):
                run.uncertain_depth += 1

            def __exit__(self, *exc):
                run.uncertain_depth -= 1
                return False

        return Window()

    # Downstream frames
    def _source(self):
        self.sent_count += 1
        return OLT_ADDRESS | (self.sent_count & 0xFFFF)

    def _link(self, llid):
        for link, (value, valid, _) in enumerate(self.config.llid):
            if valid and value == llid:
                return link
        return None

    def own_address(self, entry=0):
        return (self.mac_base & ~7) | entry

    def send(self, llid, body, kind, bad_fcs=False, bad_preamble=False, flags=0, gap=1, header_errors=()):
        """Puts a frame (DA to end of payload) on the line and records what
        the UNI must show. Returns the line frame."""
        octets = frames.with_fcs(body)
        if bad_fcs:
            octets[-1] ^= 0x5A
        link = self._link(llid)
        fec = self.config.fec
        if bad_preamble:
            sent = self._send_bad_preamble(llid, octets, gap)
        else:
            sent = self.line.frame(llid, octets, gap, header_errors)
        start_cycle = (sent.start_block.position + 65) // 32
        end_cycle = self.now
        if self.uncertain_depth:
            flags |= FRAME_OPTIONAL | FRAME_MAY_CUT | FRAME_NO_LATENCY
        if fec:
            flags |= FRAME_FEC
        if bad_fcs:
            flags |= FRAME_BAD_FCS
        if link is None or bad_preamble:
            return sent
        if kind in (KIND_MPCP, KIND_OAM):
            flags |= FRAME_OPTIONAL | FRAME_MAY_CUT | FRAME_NO_LATENCY
        record = DsExpected(octets, link, bad_fcs, flags, kind, start_cycle, end_cycle,
                            sent.start_block.position)
        if header_errors:
            record.flags |= FRAME_MAY_CUT | FRAME_NO_LATENCY
        self.ds.append(record)
        sent.record = record
        return sent

    def _send_bad_preamble(self, llid, octets, gap):
        blocks = pcs.frame_blocks(llid, octets)
        header, payload = blocks[0]
        blocks[0] = (header, payload ^ (0x01 << 56))
        first = None
        for header, payload in blocks:
            block = self.line._append(header, payload, "frame")
            first = first or block
        self.line.idle(gap)
        return downstream.SentFrame(llid, octets, first, [])

    def data_frame(self, llid, length, kind=KIND_UNICAST, destination=None, ethertype=0x88B5,
                   bad_fcs=False, bad_preamble=False, flags=0, gap=1, header_errors=()):
        """A frame of length octets from DA to FCS."""
        if destination is None:
            destination = 0x0A0000000000 | self.rng.getrandbits(32)
        source = self._source()
        payload = [self.sent_count >> 8 & 0xFF, self.sent_count & 0xFF]
        payload += [self.rng.getrandbits(8) for _ in range(length - 4 - 14 - 2)]
        body = frames.ethernet(destination, source, ethertype, payload)
        return self.send(llid, body, kind, bad_fcs, bad_preamble, flags, gap, header_errors)

    def slow_protocols_frame(self, llid, subtype, length=64):
        source = self._source()
        payload = [subtype] + [self.rng.getrandbits(8) for _ in range(length - 4 - 14 - 1)]
        body = frames.ethernet(frames.SLOW_PROTOCOLS_ADDRESS, source, frames.SLOW_PROTOCOLS_ETHERTYPE, payload)
        kind = KIND_OAM if subtype == frames.OAM_SUBTYPE else KIND_SLOW_PROTOCOLS
        self.send(llid, body, kind)
        return body

    def oam_frame(self, length):
        """An OAM frame of length octets from DA to the end of the payload."""
        source = HOST_ADDRESS | 0xFFFF
        payload = [frames.OAM_SUBTYPE] + [self.rng.getrandbits(8) for _ in range(length - 14 - 1)]
        return frames.ethernet(frames.SLOW_PROTOCOLS_ADDRESS, source, frames.SLOW_PROTOCOLS_ETHERTYPE, payload)

    def oam_send(self, body, at=None):
        """Fills the transmit mailbox and asks for the frame to be sent. Returns the cycle
        by which the request has been made."""
        if not 60 <= len(body) <= 128:
            raise CaseError("OAM frame of %d octets" % len(body))
        padded = list(body) + [0] * (-len(body) % 4)
        for word in range(len(padded) // 4):
            octets = padded[4 * word:4 * word + 4]
            self.write(OAM_TX_DATA + word, octets[0] << 24 | octets[1] << 16 | octets[2] << 8 | octets[3],
                       at if word == 0 else None)
        done = self.write(OAM_TX_CTRL, OAM_TX_SEND | len(body))
        self.oam_sends.append((done, list(body)))
        return done

    def traffic(self, count, llids, lengths=(64, 1518), gap=(1, 3)):
        for _ in range(count):
            llid = self.rng.choice(llids)
            kind = KIND_BROADCAST if llid == frames.BROADCAST_LLID else KIND_UNICAST
            self.data_frame(llid, self.rng.randint(*lengths), kind, gap=self.rng.randint(*gap))

    def traffic_until(self, cycle, llids, lengths=(64, 1518), gap=(1, 3)):
        # Room for the longest frame with its parity blocks
        while self.now < cycle - 500:
            self.traffic(1, llids, lengths, gap)
        self.wait_until(cycle)

    # MPCP downstream
    def _mpcp(self, destination, llid, opcode, fields, jump=0, padding=0, skew=0):
        if jump:
            self.line.time_base += jump
            self.base_history.append((self.now, self.line.time_base))
        timestamp = self.quantum()
        body = frames.mpcpdu(destination, self._source(), opcode, timestamp + skew, fields)
        body = body[:len(body) + padding] if padding < 0 else body + [0] * padding
        if padding and frames.parse_mpcpdu(frames.with_fcs(body)) is not None:
            raise CaseError("a GATE of %d octets is taken" % (len(body) + 4))
        sent = self.send(llid, body, KIND_MPCP)
        arrival = (sent.blocks[-1].position + 65) // 32 + MPCP_LATENCY
        return timestamp, arrival

    def gate(self, grants, discovery=False, jump=0, own=False, outcomes=None, sync_time=None, padding=0,
             skew=0):
        """grants: list of (start, length, force_report). padding adds zero octets
        before the FCS, or with a negative value leaves that many pad octets out, and
        skew is added to the timestamp of a GATE that the block must discard. Returns
        the timestamp and the cycle by which the grants are listed."""
        if discovery:
            llid = frames.BROADCAST_LLID
            sync_time = self.sync_length if sync_time is None else sync_time
            fields = frames.gate_fields(grants, True, sync_time, 0x0011)
        else:
            if not self.registered:
                raise CaseError("unicast GATE before registration")
            llid = self.assigned_llid
            fields = frames.gate_fields(grants)
        destination = self.own_address() if own else frames.MAC_CONTROL_ADDRESS
        if skew and not padding:
            raise CaseError("a GATE that the block takes must carry the OLT time")
        timestamp, arrival = self._mpcp(destination, llid, frames.GATE, fields, jump, padding, skew)
        taken = padding == 0
        if taken:
            self.gates_taken += 1
        for index, (start, length, force) in enumerate(grants):
            outcome = OUTCOME_DISCOVERY if discovery else OUTCOME_BURST
            chosen = outcomes[index] if outcomes is not None else None
            if chosen is not None:
                outcome = chosen

            # A start at or before local time at the load block has passed before the
            # GATE is committed, so the grant is discarded late. Up to the commit the
            # outcome depends on the engine's delay, and the script must name it.
            ahead = start - (timestamp + 3)
            if not taken:
                if chosen not in (None, OUTCOME_NONE):
                    raise CaseError("grant %d of a discarded GATE expects a burst" % index)
                outcome = OUTCOME_NONE
            elif not discovery and not jump and ahead <= 0:
                if chosen not in (None, OUTCOME_NONE):
                    raise CaseError("grant %d starts %d quanta before its GATE" % (index, -ahead))
                outcome = OUTCOME_NONE
            elif not discovery and ahead <= COMMIT_QUANTA and chosen is None:
                raise CaseError("grant %d starts %d quanta after its GATE's load block" % (index, ahead))
            grant = Grant(start, length, force, discovery, outcome)
            grant.snapshot = {"llid": self.assigned_llid, "mac_base": self.mac_base,
                              "sync_length": self.sync_length, "report_sets": self.report_sets,
                              "thresholds": [list(values) for values in self.thresholds]}
            self.grants.append(grant)
        return timestamp, arrival

    def register(self, llid, sync_time=None):
        sync_time = self.sync_length if sync_time is None else sync_time
        fields = frames.register_fields(llid, 1, sync_time, 4)
        _, arrival = self._mpcp(self.own_address(), frames.BROADCAST_LLID, frames.REGISTER, fields)
        self.config.llid[0] = (llid, True, False)
        self.assigned_llid = llid
        self.registered = True
        self.acks.append([arrival, llid, sync_time])
        self.register_sync_time = sync_time
        return arrival

    def grant(self, length, force_report=True, advance=60, own=False, outcome=None):
        """One unicast grant that starts the given number of quanta from now."""
        start = self.quantum() + advance
        self.gate([(start, length, force_report)], own=own, outcomes=[outcome])
        return start

    def wait_period(self):
        """Idles to the next start of a 165-cycle period, on which a block and a quantum begin."""
        self.line.idle_until(-(-self.line.position // (32 * 165)) * 165)

    def core_cycles_to_quantum(self, cycle, quantum):
        """clk_core cycles from the start of a clk_rx cycle to the start of a quantum of OLT time"""
        bits = (quantum - self.line.time_base) * downstream.BITS_PER_QUANTUM
        return (bits / 32 - cycle) / RX_PER_CORE

    def wait_quantum(self, quantum, extra=20):
        self.wait_until(self.line.cycle_of_quantum(quantum) + extra)

    def wait_burst_end(self, start, length):
        """Idles until the burst of a grant has left the block.

        The block's local time lags the OLT's by the receive latency of the timestamp (about
        90 clk_rx cycles with FEC), so its burst ends up to that much after start + length."""
        self.wait_quantum(start + length, MPCP_LATENCY)

    def report_grant_length(self, frames_octets=()):
        """Grant length that just holds the given frames and a REPORT."""
        lengths = [n + 4 for n in frames_octets] + [max(frames.MPCP_BODY_OCTETS, 21 + 17 * self.report_sets) + 4]
        if self.gigabit:
            return -(-upstream.burst_codes_1g(lengths, self.sync_length) // 2)
        return -(-2 * upstream.burst_blocks_10g(lengths, self.sync_length) // 5)

    def ingress_done(self, extra=INGRESS_MARGIN):
        """Idles until every offered frame has surely been taken in."""
        self._plan_ingress()
        if self.offers:
            last = self.offers[-1]
            self.wait_until(int(last.done + 0.1 * (last.done - last.begun)) + extra + 10)

    # Upstream offers
    def offer(self, queue, length, earliest=None, dropped=False):
        """A frame of length octets from DA to the end of the payload. A dropped frame
        finds too few free pages and never reaches its queue."""
        earliest = self.now if earliest is None else earliest
        self.host_count += 1
        source = HOST_ADDRESS | (self.host_count & 0xFFFF)
        payload = [self.host_count >> 8 & 0xFF, self.host_count & 0xFF]
        payload += [self.rng.getrandbits(8) for _ in range(length - 14 - 2)]
        body = frames.ethernet(OLT_ADDRESS, source, 0x88B5, payload)
        offer = Offer(len(self.offers), queue, body, earliest, dropped)
        offer.first_line = len(self.us_lines)
        words, odd = hexfiles.uni_words(body)
        for number, word in enumerate(words):
            value = word | (queue << 19)
            if number == 0:
                value |= hexfiles.WORD_FIRST
                value |= earliest << 24
            if number == len(words) - 1:
                value |= hexfiles.WORD_LAST
                if odd:
                    value |= hexfiles.WORD_ODD
            self.us_lines.append(value)
        self.offers.append(offer)
        return offer

    # Standard bring-up
    def configure(self, fec, mac_base=0x02464F4E5520, discovery=True, sync_length=None,
                  report_sets=None, thresholds=None, irq_enable=0x1FF):
        self.write(MAC_LOW, mac_base & 0xFFFFFFFF)
        self.write(MAC_HIGH, mac_base >> 32)
        self.write(LLID_ENTRY + 7, frames.BROADCAST_LLID | LLID_VALID | LLID_BROADCAST)
        if sync_length is not None:
            self.write(SYNC_LENGTH, sync_length)
        if report_sets is not None:
            self.write(REPORT_CTRL, report_sets - 1)
        if thresholds is not None:
            for queue, values in enumerate(thresholds):
                for which, value in enumerate(values):
                    self.write(THRESHOLD + 4 * queue + which, value)
        self.write(IRQ_ENABLE, irq_enable)
        control = (CTRL_FEC_ENABLE if fec else 0) | (CTRL_US_1G if self.gigabit else 0)
        control |= CTRL_DISCOVERY_ENABLE if discovery else 0
        self.write(CTRL, control)

    def acquire(self, relock=False):
        """Idles long enough for lock and FEC alignment from any start. At
        the start of a run the line begins without parity blocks, because
        hunting slips at every parity header and takes far longer."""
        if relock and self.line.fec:
            self.wait(check.LOCK_ALLOWANCE_FEC)
            return
        fec = self.config.fec
        self.line.set_fec(False)
        self.wait_until(max(self.register_free + 20, self.now + check.LOCK_ALLOWANCE))
        if fec:
            self.line.set_fec(True)
            self.wait(3 * 31 * 66 // 32)

    def discover(self, llid, window=200, advance=60):
        """Discovery GATE, the REGISTER_REQ burst, REGISTER and a first
        unicast grant that carries REGISTER_ACK."""
        start = self.quantum() + advance
        _, arrival = self.gate([(start, window, False)], discovery=True)
        window_end = self.line.cycle_of_quantum(start + window)
        self.wait_until(max(window_end, arrival) + 20)
        self.register(llid)
        self.wait(40)
        ack_start = self.quantum() + advance
        self.gate([(ack_start, 120, True)])
        self.wait_until(self.line.cycle_of_quantum(ack_start + 120) + 10)
        return ack_start

    # Files
    def finish(self, folder, tail=300):
        self.settle()
        self.wait(tail)
        self._plan_ingress()
        self._plan_grants()
        last = self.now
        for grant in self.grants:
            if grant.start_cycle is not None:
                last = max(last, grant.start_cycle + self._burst_cycles(grant) + 200)
        last = max(last, self.register_free + 100)
        self.wait_until(last)
        self.line.idle(8)
        self._ready_rules()
        self._write(folder)

    def _burst_cycles(self, grant):
        return int(grant.length * 16 / 3.1031) + 40

    def _plan_ingress(self):
        time = None
        chain = None
        for offer in self.offers:
            words = -(-len(offer.body) // 2)
            begin = offer.earliest if time is None else max(offer.earliest, time)
            if time is None or (begin - time) / RX_PER_CORE > BQM_SLEEP_CORE_CYCLES:
                begin += BQM_WAKE_CORE_CYCLES * RX_PER_CORE
                chain = begin
            elif begin > time:
                chain = begin
            offer.begun = chain
            time = begin + words * RX_PER_CORE
            offer.done = time

    def _cycle_of_quantum(self, quantum):
        for number, (cycle, base) in enumerate(self.base_history):
            end = self.base_history[number + 1][0] if number + 1 < len(self.base_history) else None
            bits = (quantum - base) * downstream.BITS_PER_QUANTUM
            candidate = max(cycle, -(-bits // 32))
            if end is None or candidate < end:
                return candidate
        raise CaseError("start %d never reached" % quantum)

    def _plan_grants(self):
        for grant in self.grants:
            grant.start_cycle = self._cycle_of_quantum(grant.start)
        self.grants.sort(key=lambda grant: grant.start_cycle)
        queues = [[] for _ in range(frames.QUEUES)]
        pending = list(self.offers)
        acks = [list(ack) for ack in self.acks]
        oams = list(self.oam_sends)
        oam_ready = None
        resets = list(self.core_resets)
        previous_end = 0
        for number, grant in enumerate(self.grants):
            if grant.outcome != OUTCOME_NONE:
                if grant.start_cycle < previous_end:
                    raise CaseError("grant %d overlaps the previous one" % number)
                previous_end = grant.start_cycle + int(grant.length * 16 / 3.1031)
            while resets and resets[0] < grant.start_cycle:
                reset = resets.pop(0)
                queues = [[] for _ in range(frames.QUEUES)]
                pending = [offer for offer in pending if offer.begun > reset]
                acks = [ack for ack in acks if ack[0] > reset]
                oams = [oam for oam in oams if oam[0] > reset]
                oam_ready = None
            for offer in list(pending):
                slack = INGRESS_MARGIN + 0.1 * (offer.done - offer.begun)
                if offer.done + slack < grant.start_cycle:
                    pending.remove(offer)
                    queued_pages = sum(offer.pages for queue in queues for offer in queue)
                    if offer.dropped:
                        if queued_pages + offer.pages <= PAGES:
                            raise CaseError("frame %d fits in the free pages" % offer.index)
                        continue
                    queues[offer.queue].append(offer)
                elif offer.done - slack < grant.start_cycle:
                    raise CaseError("frame %d ends ingress too close to grant %d" % (offer.index, number))
            while oams and oams[0][0] + INGRESS_MARGIN < grant.start_cycle:
                if oam_ready is not None:
                    raise CaseError("OAM frame sent while another one is pending before grant %d" % number)
                oam_ready = oams.pop(0)[1]
            if oams and oams[0][0] - INGRESS_MARGIN < grant.start_cycle:
                raise CaseError("OAM request too close to grant %d" % number)
            queued_pages = sum(offer.pages for queue in queues for offer in queue)
            if queued_pages > PAGES:
                raise CaseError("buffer overflows before grant %d" % number)
            if grant.outcome == OUTCOME_NONE:
                continue
            if grant.discovery:
                self._discovery_burst(grant)
                continue
            ack = acks[0] if acks and acks[0][0] < grant.start_cycle else None
            taken = self._select(grant, queues, ack, oam_ready)
            for frame in taken:
                if frame.kind == US_DATA:
                    frame.reference.taken_by = grant
            if grant.cut is not None:
                self._restore(grant, taken, queues)
                continue
            if grant.outcome in (OUTCOME_EITHER, OUTCOME_RESET) and any(
                    frame.kind != US_REPORT for frame in taken):
                raise CaseError("grant %d of uncertain outcome carries more than a REPORT" % number)
            if not taken:
                if grant.outcome == OUTCOME_CORRECTED:
                    raise CaseError("grant %d started by a correction has nothing to send" % number)
                grant.outcome = OUTCOME_NONE
                continue
            self._build(grant, taken)
            if any(frame.kind == US_REGISTER_ACK for frame in taken):
                acks.pop(0)
            if any(frame.kind == US_OAM for frame in taken):
                oam_ready = None

    def _ready_rules(self):
        """Marks each frame's first word with the rise of uni_us_ready that the block must
        show if uni_us_valid returns with it after more than 64 idle cycles."""
        idle = BQM_SLEEP_CORE_CYCLES * RX_PER_CORE
        lag = MPCP_LATENCY
        margin = 30
        resets = [span for span in self.event_spans if span[2] in (OP_RESET, OP_BURST_RESET)]
        settings = [span for span in self.event_spans if span[2] == OP_WRITE
                    and (span[3] in (CTRL, REPORT_CTRL) or THRESHOLD <= span[3] < THRESHOLD + 32)]
        soon = 64 * RX_PER_QUANTUM

        def grant_end(grant):
            return grant.start_cycle + grant.length * RX_PER_QUANTUM

        def cleared(offer):
            for reset in self.core_resets:
                if reset >= offer.begun and (offer.taken_by is None or offer.taken_by.start_cycle > reset):
                    return reset
            return None

        def queued(offer, low, high):
            """The frame surely waits in its queue from low to high."""
            if offer.dropped or offer.latest_done > low:
                return False
            reset = cleared(offer)
            if reset is not None and reset <= high + margin:
                return False
            return offer.taken_by is None or offer.taken_by.start_cycle > high

        def gone(offer, low):
            """The frame and its pages have surely left the buffer by low."""
            if offer.dropped:
                return offer.latest_done < low
            reset = cleared(offer)
            if reset is not None and reset < low:
                return True
            return offer.taken_by is not None and grant_end(offer.taken_by) + lag + 2 * margin < low

        def overlaps(spans, low, high):
            return any(begin <= high and end >= low for begin, end, *_ in spans)

        for index, offer in enumerate(self.offers):
            earlier = self.offers[:index]
            time = offer.earliest
            rule = READY_WITHIN
            held = sum(other.pages for other in earlier if not gone(other, time - margin))
            if overlaps(resets, time - 10 * margin, time + 3 * margin) or held + 4 > PAGES:
                rule = READY_FREE
            elif any(queued(other, time - margin, time + margin) for other in earlier) or any(
                    grant.outcome == OUTCOME_BURST and not grant.discovery
                    and grant.start_cycle - soon + lag + margin < time < grant_end(grant) - margin
                    for grant in self.grants):
                rule = READY_AWAKE
            else:
                low = time - margin
                idle_from = (earlier[-1].latest_done if earlier else RESET_RELEASE) + idle
                windows = [(grant.start_cycle - soon - 2 * margin, grant_end(grant) + lag + 2 * margin)
                           for grant in self.grants]
                if (low > idle_from and all(gone(other, low) for other in earlier)
                        and not overlaps(windows, low, time) and not overlaps(settings, low - 10 * margin, time)):
                    rule = READY_ASLEEP
            self.us_lines[offer.first_line] |= rule << READY_SHIFT

    def _mpcp_body(self, grant, opcode, fields, padded=frames.MPCP_BODY_OCTETS):
        source = grant.snapshot["mac_base"] & ~7
        return frames.mpcpdu(frames.MAC_CONTROL_ADDRESS, source, opcode, 0, fields, padded)

    def _select(self, grant, queues, ack, oam=None):
        """The frames of a grant in burst order; takes data frames out of
        the queues."""
        snapshot = grant.snapshot
        llid = snapshot["llid"]
        sync_length = snapshot["sync_length"]
        report_sets = snapshot["report_sets"]
        chosen = []
        report_body = max(frames.MPCP_BODY_OCTETS, 21 + 17 * report_sets)
        reserve = [report_body + 4] if grant.force_report else []

        def fits(extra):
            lengths = [frame.line_octets for frame in chosen] + extra + reserve
            return upstream.fits(lengths, sync_length, grant.length, self.gigabit)

        if not fits([]):
            raise CaseError("grant of %d quanta too short for its REPORT" % grant.length)
        if ack is not None and fits([frames.MPCP_BODY_OCTETS + 4]):
            fields = frames.register_ack_fields(ack[1], ack[2])
            chosen.append(upstream.BurstFrame(US_REGISTER_ACK, llid,
                                              self._mpcp_body(grant, frames.REGISTER_ACK, fields), True))
        for queue in range(frames.QUEUES - 1, -1, -1):
            while queues[queue] and fits([len(queues[queue][0].body) + 4]):
                offer = queues[queue].pop(0)
                chosen.append(upstream.BurstFrame(US_DATA, llid, offer.body, False, offer))
        if oam is not None and fits([len(oam) + 4]):
            chosen.append(upstream.BurstFrame(US_OAM, llid, oam))
        if grant.force_report:
            values = frames.report_values([[len(offer.body) for offer in queue] for queue in queues],
                                          snapshot["thresholds"], report_sets, self.gigabit)
            body = self._mpcp_body(grant, frames.REPORT, frames.report_fields(values), report_body)
            chosen.append(upstream.BurstFrame(US_REPORT, llid, body, True))
        return chosen

    def _build(self, grant, taken):
        build = upstream.burst_1g if self.gigabit else upstream.burst_10g
        if grant.match is None:
            grant.words, grant.bits = build(taken, grant.snapshot["sync_length"], grant.start)
        else:
            # Timestamps count from local time at the match, which the model knows
            # only within a range
            low, high = grant.match
            grant.words, grant.bits = build(taken, grant.snapshot["sync_length"], low)
            grant.exact = False
            grant.timestamp_spread = high - low
        grant.frames = taken

    def _restore(self, grant, taken, queues):
        """A reset inside the burst: the burst is lost and its data frames go back to
        the heads of their queues."""
        if any(frame.kind in (US_REGISTER_ACK, US_OAM) for frame in taken):
            raise CaseError("a reset cuts a burst with an ACK or OAM frame")
        bits = upstream.burst_blocks_10g([frame.line_octets for frame in taken],
                                         grant.snapshot["sync_length"]) * 66
        if bits // 32 < grant.cut + 8:
            raise CaseError("the burst ends before its reset")
        data = [frame.reference for frame in taken if frame.kind == US_DATA]
        for offer in reversed(data):
            queues[offer.queue].insert(0, offer)

    def _discovery_burst(self, grant):
        body = self._mpcp_body(grant, frames.REGISTER_REQ, frames.register_req_fields())
        frame = upstream.BurstFrame(US_REGISTER_REQ, frames.BROADCAST_LLID, body, True)
        self._build(grant, [frame])
        if self.gigabit:
            quanta = -(-grant.bits // 20)
        else:
            quanta = -(-2 * (grant.bits // 66) // 5)
        if quanta > grant.length:
            raise CaseError("discovery window shorter than a REGISTER_REQ burst")
        grant.exact = False
        grant.timestamp_spread = grant.length - quanta

    def deregistered(self):
        """The ONU has left registration (timeout or DEREGISTER)."""
        self.config.llid[0] = (0, False, False)
        self.registered = False

    def _finish_expectations(self, words, events):
        for record in self.ds:
            for low, high in self.ready_windows:
                if record.start_cycle - 5 <= high + 100 and low <= record.end_cycle + 100:
                    record.flags |= FRAME_NO_LATENCY
        damaged = {record.position: record for record in self.ds if record.damaged}
        if not damaged:
            return
        timeline, _ = check.script_timeline(events, self.gigabit)
        receiver = downstream.OnuReceiver(words, 32 * (RESET_RELEASE + 2), timeline).run()
        for frame in receiver.uni:
            record = damaged.pop(frame.start_position, None)
            if record is not None:
                # The receive path gives the exact end of a damaged frame, so it must
                # arrive in full and end where the decoder lost alignment
                record.octets = frame.octets
                record.error = frame.error
                record.flags &= ~(FRAME_OPTIONAL | FRAME_MAY_CUT)
        if damaged:
            raise CaseError("%d damaged frames never reach the UNI" % len(damaged))

    def _write(self, folder):
        os.makedirs(folder, exist_ok=True)
        words = self.line.words()
        packed_events = [hexfiles.pack([(mask, 0, 32), (data, 32, 32), (address, 64, 16), (operation, 80, 8),
                                        (at, 88, 32)])
                         for at, operation, address, data, mask in self.events]
        self._finish_expectations(words, packed_events)

        ds_lines = []
        ds_frames = []
        for index, record in enumerate(self.ds):
            if record.cut is None:
                lines = hexfiles.frame_lines(record.octets, index, record.link, record.error)
            else:
                lines = hexfiles.frame_lines(record.octets[:2 * record.cut], index, record.link, True,
                                             ignore=(record.cut - 1,))
            ds_frames.append(hexfiles.pack([
                (index, 0, 16), (len(lines), 16, 16), (len(ds_lines), 32, 32),
                (record.start_cycle, 64, 32), (record.flags, 96, 8), (record.kind, 104, 8)]))
            ds_lines += lines

        events = packed_events

        grant_lines = []
        us_frames = []
        us_expected = []
        us_burst = []
        for number, grant in enumerate(self.grants):
            first_frame = len(us_frames)
            for frame in grant.frames:
                ignore = ()
                low = high = frame.timestamp or 0
                if grant.timestamp_spread:
                    size = len(frame.octets)
                    ignore = (8, 9) + tuple(range((size - 4) // 2, (size + 1) // 2))
                    high = low + grant.timestamp_spread
                lines = hexfiles.frame_lines(frame.octets, len(us_frames), ignore=ignore)
                us_frames.append(hexfiles.pack([
                    (len(us_frames), 0, 16), (len(lines), 16, 16), (len(us_expected), 32, 32),
                    (frame.llid, 64, 16), (number, 80, 16), (frame.kind, 96, 8),
                    (low, 104, 32), (high, 136, 32)]))
                us_expected += lines
            image = hexfiles.NO_IMAGE
            if grant.exact and grant.words:
                image = len(us_burst)
                us_burst += grant.words
            flags = (0x08 if grant.discovery else 0) | (0x10 if grant.force_report else 0)
            grant_lines.append(hexfiles.pack([
                (grant.start & 0xFFFFFFFF, 0, 32), (grant.length, 32, 16), (flags, 48, 8),
                (grant.outcome, 56, 8), (first_frame, 64, 16), (len(grant.frames) & 0xFF, 80, 8),
                (grant.start_cycle, 88, 32), (image, 120, 32), (grant.bits, 152, 32),
                (len(grant.frames) >> 8, 184, 8)]))

        flags = (1 if self.gigabit else 0) | (2 if self.throughput else 0)
        run = [1, len(words), len(words), len(ds_lines), len(ds_frames), len(self.us_lines), len(events),
               len(grant_lines), len(us_frames), len(us_expected), len(us_burst), flags,
               self.throughput_range[0], self.throughput_range[1]]
        hexfiles.write(folder, "run.hex", run)
        hexfiles.write(folder, "rx_words.hex", words)
        hexfiles.write(folder, "ds_expected.hex", ds_lines)
        hexfiles.write(folder, "ds_frames.hex", ds_frames)
        hexfiles.write(folder, "us_words.hex", self.us_lines)
        hexfiles.write(folder, "events.hex", events)
        hexfiles.write(folder, "grants.hex", grant_lines)
        hexfiles.write(folder, "us_frames.hex", us_frames)
        hexfiles.write(folder, "us_expected.hex", us_expected)
        hexfiles.write(folder, "us_burst.hex", us_burst)
