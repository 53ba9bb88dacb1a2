"""The runs of the test cases, each with a fixed seed."""

from . import downstream, frames, galois, upstream
from .timing import MPCP_LATENCY, RX_PER_CORE
from .cases import (DOMAIN_CORE, DOMAIN_REG, DOMAIN_RX, DOMAIN_TX, KIND_BROADCAST, KIND_OWN_ADDRESS,
                    OUTCOME_CORRECTED, OUTCOME_EITHER, OUTCOME_NONE, OUTCOME_RESET, CaseError, Run)
from .registers import (CTRL, CTRL_DISCOVERY_ENABLE, CTRL_FEC_ENABLE, DRIFT_THRESHOLD, DS_CRC_ERRORS,
                        DS_ELASTIC_OVERFLOWS, DS_FRAMES_TO_UNI, DS_OAM_DROPPED,
                        DS_OAM_TAKEN, DS_PREAMBLE_DROPS, FEC_CORRECTED, FEC_UNCORRECTABLE, ID,
                        IRQ_DEREGISTERED, IRQ_DRIFT, IRQ_ENABLE, IRQ_FEC_UNCORRECTABLE,
                        IRQ_GRANT_DROPPED, IRQ_GRANT_LATE, IRQ_LOCK_LOST, IRQ_OAM_RX,
                        IRQ_OAM_TX_DONE, IRQ_REGISTERED, IRQ_STATUS, LLID_ENTRY, LLID_VALID,
                        LOCAL_TIME, MAC_HIGH, MAC_LOW, MPCP_DISCARDED, MPCP_DRIFT_ALARMS, MPCP_GATES,
                        MPCP_GRANTS_DROPPED, MPCP_GRANTS_LATE, MPCP_REGISTRATIONS, OAM_RX_DATA,
                        OAM_RX_RELEASE, OAM_RX_STATUS, OAM_TX_CTRL, OAM_TX_SEND, REG_TIMEOUT,
                        REPORT_CTRL, STATUS, STATUS_BLOCK_LOCK, STATUS_FEC_ALIGNED,
                        STATUS_OAM_RX_FULL, STATUS_OAM_TX_BUSY, STATUS_REGISTERED, SYNC_LENGTH, THRESHOLD, TIME_OFFSET,
                        US_BURSTS_SENT, US_FRAMES_SENT, US_INGRESS_DROPS, US_REPORTS_SENT)

BROADCAST = frames.BROADCAST_LLID
ONU_LLID = 0x0123
SECOND_LLID = 0x0456
FOREIGN_LLID = 0x0789
ALL_BITS = 0xFFFFFFFF

# The REPORT trackers are swept whenever a count of the queue manager's gated clock reads
# 1023, once every 1024 cycles from the core reset. TAKE_SWEEP_COUNT is that count at the
# write-back of a grant's take, less the clk_core cycles from the rise of uni_us_valid that
# wakes the sleeping region to the start of the grant's quantum, when the GATE begins on a
# 165-cycle period. It is measured on the RTL and holds what the region counted after the
# reset and the delays of local time and of the take.
SWEEP_CYCLES = 1024
TAKE_SWEEP_COUNT = 0


def _links(run):
    """Entry 1 is a second unicast link of this ONU."""
    run.write(LLID_ENTRY + 1, SECOND_LLID | LLID_VALID)


def bypass(folder):
    run = Run("bypass", 101)
    run.configure(fec=False, discovery=False)
    _links(run)
    run.acquire()

    # Mixed traffic with drops and errors
    run.traffic(40, [SECOND_LLID, BROADCAST])
    counts = {"uni": 40, "crc": 0, "drops": 0}
    for number in range(60):
        choice = number % 6
        length = run.rng.choice((64, 65, 66, 67, 127, 255, 256, 1517, 1518, run.rng.randint(64, 1518)))
        if choice == 0:
            run.data_frame(FOREIGN_LLID, length)
            counts["drops"] += 1
        elif choice == 1:
            run.data_frame(SECOND_LLID, length, bad_preamble=True)
            counts["drops"] += 1
        elif choice == 2:
            run.data_frame(SECOND_LLID, length, bad_fcs=True)
            counts["crc"] += 1
        else:
            llid = run.rng.choice((SECOND_LLID, BROADCAST))
            run.data_frame(llid, length, KIND_BROADCAST if llid == BROADCAST else 0, gap=run.rng.randint(1, 4))
            counts["uni"] += 1

    # Short stall of the switch, inside the elastic buffer
    run.wait(20)
    run.ready_low(8)
    run.traffic(6, [SECOND_LLID], lengths=(200, 400))
    counts["uni"] += 6
    run.wait(100)
    run.settle()
    run.read(DS_FRAMES_TO_UNI, counts["uni"])
    run.read(DS_CRC_ERRORS, counts["crc"])
    run.read(DS_PREAMBLE_DROPS, counts["drops"])
    run.read(DS_ELASTIC_OVERFLOWS, 0)
    run.read(STATUS, STATUS_BLOCK_LOCK, STATUS_BLOCK_LOCK | STATUS_FEC_ALIGNED)
    run.settle()

    # Stalls at the bound of the elastic buffer; the first frame passes whole
    _bound_stalls(run, SECOND_LLID)
    counts["uni"] += 1
    run.settle()
    run.read(DS_FRAMES_TO_UNI, counts["uni"])
    run.read(DS_ELASTIC_OVERFLOWS, 1)
    run.settle()

    # Long stall: frames are cut, later ones may be lost
    run.ready_low(400)
    with run.uncertain():
        run.traffic(8, [SECOND_LLID], lengths=(600, 1518))
        run.wait(450)
    run.settle()
    run.traffic(10, [SECOND_LLID, BROADCAST])
    run.settle()
    run.read_range(DS_ELASTIC_OVERFLOWS, 2, 9)
    run.finish(folder)


def _bound_stalls(run, llid):
    """Two frames of 200 octets, each stalled from 5 cycles after the crossing of its fourth
    block (plus the decoder's delay). Eight groups of four words then wait. A stall that ends
    5 cycles after the twelfth block's crossing lets the output word leave as the 33rd word
    arrives, so the frame must pass whole; one cycle longer must cut it."""
    delay = downstream.UNI_LATENCY_FEC - downstream.UNI_LATENCY if run.config.fec else 0
    outcomes = []
    for rise in (5, 6):
        run.wait(20)
        outcomes.append(run.stalled_frame(llid, 200, (4, delay + 5), (12, delay + rise)))
        run.wait(60)
    if outcomes[0] is not None or outcomes[1] is None:
        raise CaseError("the stalls do not meet the bound of the elastic buffer")


def _back_to_back_codewords(run, llid, count):
    """Long frames that cover at least count whole codewords, and the
    indices of the codewords that lie inside one frame with a data block
    of that frame after them."""
    first = len(run.line.codewords)
    sent = []
    while len(run.line.codewords) < first + count + 2:
        sent.append(run.data_frame(llid, 1518, gap=1))
    inside = []
    for index in range(first, len(run.line.codewords) - 1):
        members = run.line.codewords[index][:27]
        following = run.line.codewords[index + 1][0]
        for frame in sent:
            blocks = frame.blocks[1:-1]
            if members[0] in blocks and members[-1] in blocks and following in blocks:
                inside.append((index, frame))
    return sent, inside


def fec(folder):
    run = Run("fec", 202)
    run.configure(fec=True, discovery=False)
    _links(run)
    run.acquire()
    run.traffic(10, [SECOND_LLID, BROADCAST])

    # Correctable codewords back to back, then one uncorrectable
    first = len(run.line.codewords)
    sent, inside = _back_to_back_codewords(run, SECOND_LLID, 14)
    run.traffic(8, [SECOND_LLID], lengths=(64, 300))
    run.line.fill_codeword()
    last = len(run.line.codewords)
    bad_index, bad_frame = inside[len(inside) // 2]
    corrected = 0
    for index in range(first, last):
        if index == bad_index:
            data_octets = [8 * block + k for block in range(27) for k in range(8)]
            run.line.corrupt(index, run.rng.sample(data_octets, 20))
            if galois.EPON_RS.decode_in_line(run.line.codeword_octets(index))[1] is not None:
                raise CaseError("the uncorrectable codeword decodes")
            bad_frame.record.damaged = True
        elif index == bad_index + 2:
            continue
        else:
            run.line.corrupt(index, run.rng.sample(range(248), 16))
            corrected += 16
    run.traffic(20, [SECOND_LLID, BROADCAST])

    # A few spread single errors
    for _ in range(4):
        index = len(run.line.codewords)
        run.traffic(6, [SECOND_LLID], lengths=(64, 200))
        run.line.fill_codeword()
        run.line.corrupt(index, run.rng.sample(range(248), 1 + run.rng.randrange(16)))
    for index in range(last, len(run.line.codewords)):
        octets = run.line.codeword_octets(index)
        _, positions = galois.EPON_RS.decode_in_line(octets)
        corrected += len(positions or [])
    run.traffic(10, [SECOND_LLID, BROADCAST])

    # Stalls at the bound of the elastic buffer, behind the decoder
    _bound_stalls(run, SECOND_LLID)
    run.wait(200)
    run.settle()
    run.read(DS_ELASTIC_OVERFLOWS, 1)
    run.read(FEC_CORRECTED, corrected)
    run.read(FEC_UNCORRECTABLE, 1)
    run.read(IRQ_STATUS, IRQ_FEC_UNCORRECTABLE, IRQ_FEC_UNCORRECTABLE)
    run.expect_irq(1)
    run.write(IRQ_STATUS, ALL_BITS)
    run.read(IRQ_STATUS, 0, IRQ_FEC_UNCORRECTABLE)
    run.expect_irq(0)
    run.read(STATUS, STATUS_BLOCK_LOCK | STATUS_FEC_ALIGNED, STATUS_BLOCK_LOCK | STATUS_FEC_ALIGNED)
    run.finish(folder)


def _bring_up(run, fec, llid=ONU_LLID, **settings):
    run.configure(fec=fec, **settings)
    run.acquire()
    run.traffic(4, [BROADCAST], lengths=(64, 300))
    return run.discover(llid)


def _report_only(run, advance=60, own=False, outcome=None):
    length = run.report_grant_length()
    start = run.grant(length, True, advance, own, outcome)
    return start, length


def registration(folder):
    run = Run("registration", 303)
    thresholds = [[200 + 100 * q, 900, 3000] for q in range(8)]
    run.configure(fec=True, report_sets=2, thresholds=thresholds)
    run.acquire()
    run.traffic(6, [BROADCAST], lengths=(64, 400))
    run.read(STATUS, 0, STATUS_REGISTERED)

    # A discovery GATE whose sync time leaves no room for a REGISTER_REQ; the sum with the
    # request's length runs past 16 bits
    start = run.quantum() + 60
    run.gate([(start, 200, False)], discovery=True, outcomes=[OUTCOME_NONE], sync_time=0xFFF0)
    run.wait_quantum(start + 200)

    # Discovery GATE, REGISTER_REQ, REGISTER, and REGISTER_ACK in the first grant
    run.discover(ONU_LLID)
    run.read(STATUS, STATUS_REGISTERED | ONU_LLID << 16, STATUS_REGISTERED | 0xFFFF0000)
    run.read(LLID_ENTRY, ONU_LLID | LLID_VALID)
    run.read(MPCP_REGISTRATIONS, 1)
    run.read(IRQ_STATUS, IRQ_REGISTERED, IRQ_REGISTERED)

    # Local time follows the OLT's time at the line input, less the receive latency
    run.settle()
    run.read_range(LOCAL_TIME, run.quantum() - 48, run.quantum() + 24)

    # Frames that look like control frames but belong to the UNI
    run.traffic(8, [ONU_LLID, BROADCAST], lengths=(64, 600))
    run.data_frame(ONU_LLID, 100, KIND_OWN_ADDRESS, destination=run.own_address(0), ethertype=0x0800)
    run.data_frame(ONU_LLID, 90, KIND_OWN_ADDRESS, destination=run.own_address(5), ethertype=0x88F7)
    run.data_frame(ONU_LLID, 80, KIND_OWN_ADDRESS, destination=frames.MAC_CONTROL_ADDRESS, ethertype=0x0800)
    run.slow_protocols_frame(ONU_LLID, 10, 90)
    run.slow_protocols_frame(BROADCAST, 10, 64)

    # OAM into the mailbox; a second one while it is full is dropped
    first_oam = run.slow_protocols_frame(ONU_LLID, frames.OAM_SUBTYPE, 64)
    run.traffic(3, [ONU_LLID], lengths=(64, 200))
    run.slow_protocols_frame(ONU_LLID, frames.OAM_SUBTYPE, 100)
    run.wait(200)
    run.settle()
    run.read(OAM_RX_STATUS, 60 << 8 | 1, 0xFF01)
    for word in (0, 1, 14):
        octets = first_oam[4 * word:4 * word + 4]
        run.read(OAM_RX_DATA + word, octets[0] << 24 | octets[1] << 16 | octets[2] << 8 | octets[3])
    run.read(IRQ_STATUS, IRQ_OAM_RX, IRQ_OAM_RX)
    run.read(DS_OAM_TAKEN, 1)
    run.read(DS_OAM_DROPPED, 1)
    run.write(OAM_RX_RELEASE, 1)
    run.read(OAM_RX_STATUS, 0, 1)
    run.settle()
    run.slow_protocols_frame(ONU_LLID, frames.OAM_SUBTYPE, 128 + 4)
    run.wait(200)
    run.settle()
    run.read(OAM_RX_STATUS, 128 << 8 | 1, 0xFF01)
    run.read(DS_OAM_TAKEN, 2)
    run.read(MPCP_DISCARDED, 0)

    # Unicast GATEs to the group and to the own address, with upstream frames
    for queue, length in ((0, 60), (3, 200), (7, 1000), (3, 61), (0, 1500)):
        run.offer(queue, length)
    run.ingress_done()
    start = run.grant(900, True, own=True)
    run.traffic(4, [ONU_LLID], lengths=(64, 300))
    run.wait_quantum(start + 900)
    start, length = _report_only(run)
    run.wait_burst_end(start, length)
    run.settle()
    run.read(MPCP_REGISTRATIONS, 1)
    run.read(US_FRAMES_SENT, 5)
    run.read(US_REPORTS_SENT, 3)
    run.read(US_BURSTS_SENT, 4)

    # MPCPDUs that the engine discards: an unknown opcode, a GATE of five grants, a GATE
    # longer than an MPCPDU and a REGISTER with an unknown flag
    run._mpcp(frames.MAC_CONTROL_ADDRESS, ONU_LLID, 0x0007, [0] * 8)
    start = run.quantum() + 100
    five = frames.gate_fields([(start + 40 * k, 30, True) for k in range(4)])
    five[0] += 1
    five += frames.big_endian(start + 160, 4) + frames.big_endian(30, 2)
    run._mpcp(frames.MAC_CONTROL_ADDRESS, ONU_LLID, frames.GATE, five)
    run._mpcp(frames.MAC_CONTROL_ADDRESS, ONU_LLID, frames.GATE,
              frames.gate_fields([(start, 30, True)]) + [0] * 100)
    run._mpcp(run.own_address(), BROADCAST, frames.REGISTER, frames.register_fields(ONU_LLID, 5, 64, 4))
    run.wait(MPCP_LATENCY)
    run.settle()
    run.read(MPCP_DISCARDED, 4)
    run.read(MPCP_REGISTRATIONS, 1)
    run.read(STATUS, STATUS_REGISTERED | ONU_LLID << 16, STATUS_REGISTERED | 0xFFFF0000)
    run.read(US_BURSTS_SENT, 4)

    # GATEs of 63 and of 65 to 68 octets with a right FCS are discarded. The first five
    # would start a burst, the others would move local time by 100 quanta with a drift
    # alarm. The one of 63 octets lacks its last pad octet and ends on an odd octet.
    run.read(MPCP_GATES, run.gates_taken)
    run.read(MPCP_DRIFT_ALARMS, 0)
    run.read(MPCP_GRANTS_LATE, 0)
    run.settle()
    for skew in (0, 100):
        for padding in (-1, 1, 2, 3, 4):
            start = run.quantum() + 120
            run.gate([(start, run.report_grant_length(), True)], padding=padding, skew=skew)
            run.wait_quantum(start + 60)
    run.wait(MPCP_LATENCY)
    run.settle()
    run.read(MPCP_DISCARDED, 14)
    run.read(MPCP_GATES, run.gates_taken)
    run.read(MPCP_DRIFT_ALARMS, 0)
    run.read(MPCP_GRANTS_LATE, 0)
    run.read(IRQ_STATUS, 0, IRQ_DRIFT)
    run.read_range(LOCAL_TIME, run.quantum() - 48, run.quantum() + 24)
    run.read(US_BURSTS_SENT, 4)
    run.finish(folder)


def grants(folder):
    run = Run("grants", 404)
    thresholds = [[100 * (q + 1), 700 + 50 * q, 2500] for q in range(8)]
    _bring_up(run, False, report_sets=4, thresholds=thresholds, sync_length=32)
    run.write(DRIFT_THRESHOLD, 8)
    run.settle()

    # A correction of two quanta while a start is due, with empty queues
    start, length = _report_only(run, advance=40, outcome=OUTCOME_EITHER)
    run.wait_quantum(start - 5, 0)
    run.gate([], jump=2)
    run.wait(400)
    start, length = _report_only(run)
    run.wait_quantum(start + length)

    # Frames that each arrive after a long idle and leave alone
    for queue, length in ((2, 64), (5, 333), (0, 1200)):
        run.wait(600)
        run.offer(queue, length)
        run.ingress_done()
        start = run.grant(run.report_grant_length([length]), True)
        run.wait_quantum(start + 700)

    # REPORT thresholds over four queue sets
    for _ in range(24):
        run.offer(run.rng.randrange(8), run.rng.randint(60, 700))
    run.ingress_done()
    start, length = _report_only(run)
    run.wait_quantum(start + length)

    # A short grant: strict priority, and a queue whose head does not fit is passed over
    start = run.grant(420, True)
    run.wait_quantum(start + 420)

    # Four grants fill the list, a fifth in the next GATE is dropped
    first = run.quantum() + 60
    run.gate([(first + 150 * k, 130, True) for k in range(4)])
    run.gate([(first + 700, 130, True)], outcomes=[OUTCOME_NONE])
    run.wait_quantum(first + 760)
    run.settle()
    run.read(MPCP_GRANTS_DROPPED, 1)
    run.read(IRQ_STATUS, IRQ_GRANT_DROPPED, IRQ_GRANT_DROPPED)

    # A GATE for a start that has passed
    run.gate([(run.quantum() - 50, 200, True)], outcomes=[OUTCOME_NONE])
    run.wait(100)

    # A timestamp jump across a pending start
    pending = run.quantum() + 150
    run.gate([(pending, 400, True)], outcomes=[OUTCOME_NONE])
    run.wait(100)
    run.gate([], jump=300)
    run.wait(200)
    start = run.grant(200, True)
    run.wait_quantum(start + 200)
    run.settle()
    run.read_range(MPCP_GRANTS_LATE, 2, 3)
    run.read(MPCP_DRIFT_ALARMS, 1)
    run.read(IRQ_STATUS, IRQ_GRANT_LATE | IRQ_DRIFT, IRQ_GRANT_LATE | IRQ_DRIFT)
    run.read(US_INGRESS_DROPS, 0)

    # A head in queue 4 that fills its grant exactly
    run.wait(600)
    run.offer(4, 200)
    run.ingress_done()
    length = run.report_grant_length([200])
    start = run.grant(length, True)
    run.wait_quantum(start + length)

    # Starts 1 to 5 quanta before local time at the GATE's load block have passed before
    # the GATE is committed, with a consistent timestamp: each is discarded and counted
    run.settle()
    for ahead in range(1, 6):
        run.write(IRQ_STATUS, IRQ_GRANT_LATE)
        run.settle()
        run.gate([(run.quantum() + 3 - ahead, 60, True)])
        run.wait(MPCP_LATENCY + 100)
        run.settle()
        run.read_range(MPCP_GRANTS_LATE, 2 + ahead, 3 + ahead)
        run.read(IRQ_STATUS, IRQ_GRANT_LATE, IRQ_GRANT_LATE)

    # A correction of 75 quanta carries local time 3 quanta past a start 80 quanta after the
    # load block of its own GATE, while the upstream regions sleep: the start matches
    run.write(DRIFT_THRESHOLD, 100)
    run.settle()
    run.wait(int(8000 * RX_PER_CORE))
    start = run.quantum() + 3 + 80
    run.gate([(start, 60, True)], outcomes=[OUTCOME_CORRECTED])
    grant = run.grants[-1]
    timestamp, _ = run.gate([], jump=75)
    grant.match = (timestamp + 3, timestamp + 9)
    run.wait(MPCP_LATENCY + 200)
    run.settle()
    run.read_range(MPCP_GRANTS_LATE, 7, 8)
    run.read(MPCP_DRIFT_ALARMS, 1)
    keeper = _sweep_takes(run)
    run.finish(folder)
    if keeper.taken_by is not None:
        raise CaseError("the frame that keeps the queue manager awake leaves in the grant at %d"
                        % keeper.taken_by.start)


def _sweep_takes(run):
    """Sixteen grants of one frame each, whose takes empty queue 7 and reach the REPORT
    trackers on consecutive cycles around a sweep. Returns the frame that keeps the queue
    manager awake."""

    # After a core reset the region sleeps until a frame arrives. No grant can take this one,
    # so from its arrival on the sweep count follows clk_core.
    run.reset(DOMAIN_CORE, 40)
    run.settle()
    run.wait(600)
    run.wait_period()
    wake = run.now
    keeper = run.offer(0, 1514)
    _bring_up(run, False, report_sets=4, sync_length=32)
    run.settle()

    # The first take 8 cycles before the sweep, each later one a cycle later: 241 quanta are
    # four sweeps and one cycle. clk_core runs a little slow in the bench, so a GATE later in
    # the series may set local time a cycle earlier than the one before; the takes then
    # repeat an offset rather than skip one.
    def sweep_count(start):
        return (round(run.core_cycles_to_quantum(wake, start)) + TAKE_SWEEP_COUNT) % SWEEP_CYCLES

    earliest = run.quantum() + 100
    first = next(start for start in range(earliest, earliest + SWEEP_CYCLES)
                 if sweep_count(start) == SWEEP_CYCLES - 9)
    starts = [first + 241 * number for number in range(16)]

    # The thresholds are 0 after the reset, so each frame of queue 7 clears the all flags of
    # its trackers and its take sets them again. Every GATE begins on a 165-cycle period, so
    # that local time takes the same phase from each.
    length = run.report_grant_length([60])
    run.offer(7, 60)
    for number, start in enumerate(starts):
        if number:
            previous = run.line.cycle_of_quantum(starts[number - 1])
            run.offer(7, 60, earliest=(previous + run.line.cycle_of_quantum(start)) // 2)
        run.wait_quantum(start - 96, 0)
        run.wait_period()
        run.gate([(start, length, True)])
    run.wait_burst_end(starts[-1], length)
    return keeper


def us1g(folder):
    run = Run("us1g", 505, gigabit=True)
    _bring_up(run, False, sync_length=16, report_sets=1)

    # Back-to-back frames through a whole grant
    lengths = []
    for _ in range(12):
        length = run.rng.randint(60, 300)
        lengths.append(length)
        run.offer(run.rng.randrange(3), length)
    run.ingress_done()
    length = run.report_grant_length(lengths)
    start = run.grant(length, True)
    run.traffic(6, [ONU_LLID, BROADCAST], lengths=(64, 600))
    run.wait_quantum(start + length)

    # A grant that holds only part of the queue
    for _ in range(6):
        run.offer(run.rng.randrange(8), run.rng.randint(60, 200))
    run.ingress_done()
    start = run.grant(400, True)
    run.wait_quantum(start + 400)
    start, length = _report_only(run)
    run.wait_quantum(start + length)
    run.finish(folder)


def workload(folder):
    run = Run("workload", 606, throughput=True)
    thresholds = [[1500, 6000, 12000] for _ in range(8)]
    _bring_up(run, True, report_sets=2, thresholds=thresholds)
    llids = [ONU_LLID, ONU_LLID, BROADCAST]

    # 8,000 words back to back into the empty buffer, under full downstream load
    first_line = len(run.us_lines)
    words = 0
    while words < 8000:
        length = min(run.rng.randint(60, 1500), 2 * (8000 - words))
        length = max(length, 60)
        run.offer(run.rng.randrange(8), length)
        words += -(-length // 2)
    run.throughput_range = (first_line, len(run.us_lines) - 1)
    run._plan_ingress()
    last = run.offers[-1]
    run.traffic_until(int(last.done + 0.1 * (last.done - last.begun)) + 200, llids)

    # Drain at the line rate with more frames arriving between grants
    for round_number in range(3):
        start = run.grant(1200, True)
        run.traffic_until(run.line.cycle_of_quantum(start + 1200) + 50, llids)
        for _ in range(12):
            run.offer(run.rng.randrange(8), run.rng.randint(60, 1500))
        run._plan_ingress()
        last = run.offers[-1]
        run.traffic_until(int(last.done + 0.1 * (last.done - last.begun)) + 200, llids)
    start = run.grant(1200, True)
    run.traffic_until(run.line.cycle_of_quantum(start + 1200) + 50, llids)
    start, length = _report_only(run)
    run.traffic_until(run.line.cycle_of_quantum(start + length) + 50, llids)
    run.settle()
    run.read(US_INGRESS_DROPS, 0)
    run.read(FEC_UNCORRECTABLE, 0)
    run.read(DS_CRC_ERRORS, 0)
    run.finish(folder)


def fec_switch(folder):
    run = Run("fec_switch", 707)
    run.configure(fec=True, discovery=False)
    _links(run)
    run.acquire()
    run.traffic(20, [SECOND_LLID, BROADCAST], lengths=(64, 800))

    for enable in (False, True, False, True):
        # The line changes first, the register follows; a frame is in flight. After the
        # line drops FEC the decoder still takes its blocks as codewords until it loses
        # alignment, so that frame reaches the UNI garbled and ended with an error.
        run.line.set_fec(enable)
        with run.uncertain():
            sent = run.data_frame(SECOND_LLID, 1518)
            if not enable:
                sent.record.damaged = True
            run.write(CTRL, CTRL_FEC_ENABLE if enable else 0)
            run.settle()
            run.wait(200)
        run.traffic(20, [SECOND_LLID, BROADCAST], lengths=(64, 800))
    run.wait(100)
    run.settle()
    run.read(STATUS, STATUS_BLOCK_LOCK | STATUS_FEC_ALIGNED, STATUS_BLOCK_LOCK | STATUS_FEC_ALIGNED)
    run.read(DS_CRC_ERRORS, 0)
    run.finish(folder)


def resets(folder):
    run = Run("resets", 808)
    thresholds = [[500, 2000, 6000] for _ in range(8)]
    settings = dict(report_sets=2, thresholds=thresholds)
    _bring_up(run, True, **settings)
    control = CTRL_FEC_ENABLE | CTRL_DISCOVERY_ENABLE
    run.traffic(10, [ONU_LLID, BROADCAST], lengths=(64, 600))

    # rst_rx_n alone in mid-traffic
    with run.uncertain():
        run.traffic(2, [ONU_LLID], lengths=(1000, 1518))
        run.reset(DOMAIN_RX, 12, at=run.now - 200)
        run.read(CTRL, control)
        run.acquire(relock=True)
    run.read(IRQ_STATUS, IRQ_LOCK_LOST, IRQ_LOCK_LOST)
    run.traffic(10, [ONU_LLID, BROADCAST], lengths=(64, 600))

    # rst_tx_n alone in mid-burst; the next grant is served
    for queue in range(4):
        run.offer(queue, 300)
    run.ingress_done()
    start, length = _report_only(run, outcome=OUTCOME_RESET)
    burst_cycle = run.line.cycle_of_quantum(start)
    run.settle()
    run.reset(DOMAIN_TX, 16, at=burst_cycle + 40)
    run.read(CTRL, control)
    run.traffic(6, [ONU_LLID, BROADCAST], lengths=(64, 400))
    run.wait_quantum(start + length)
    start = run.grant(600, True)
    run.traffic(4, [ONU_LLID], lengths=(64, 400))
    run.wait_quantum(start + 600)

    # rst_reg_n alone
    run.traffic(3, [ONU_LLID], lengths=(64, 400))
    run.reset(DOMAIN_REG, 8)
    run.read(CTRL, control)
    run.read(LLID_ENTRY, ONU_LLID | LLID_VALID)
    run.traffic(6, [ONU_LLID, BROADCAST], lengths=(64, 600))

    # rst_core_n alone in mid-traffic, upstream idle
    with run.uncertain():
        run.traffic(2, [ONU_LLID], lengths=(600, 1518))
        run.reset(DOMAIN_CORE, 40, at=run.now - 150)
        run.read(ID, 0x464F4E55)
        run.read(CTRL, 0)
        run.read(LLID_ENTRY, 0)
        run.read(MPCP_REGISTRATIONS, 0)
        run.traffic(2, [BROADCAST], lengths=(64, 400))
    run.settle()
    _bring_up(run, True, **settings)
    run.traffic(6, [ONU_LLID, BROADCAST], lengths=(64, 600))

    # rst_core_n while the downstream is cut and the regions sleep
    with run.uncertain():
        run.line.cut(32 * 1200)
        run.reset(DOMAIN_CORE, 40, at=run.now - 600)
        run.read(ID, 0x464F4E55)
        run.read(STATUS, 0, STATUS_REGISTERED)
    run.settle()
    _bring_up(run, True, **settings)
    run.offer(1, 500)
    run.ingress_done()
    start = run.grant(300, True)
    run.traffic(6, [ONU_LLID, BROADCAST], lengths=(64, 600))
    run.wait_quantum(start + 300)
    run.settle()
    run.read(MPCP_REGISTRATIONS, 1)

    # rst_tx_n early in a burst of two frames: both stay queued and leave, queue 7 first,
    # in the next grant
    run.offer(7, 500)
    run.offer(6, 500)
    run.ingress_done()
    start = run.grant(800, True)
    run.reset_in_burst(start, 20, 5)
    run.wait_quantum(start + 800)
    start = run.grant(1500, True)
    run.wait_quantum(start + 1500)

    # rst_tx_n late in a burst of four frames, in its last codeword
    lengths = [300, 300, 300, 300]
    for queue, length in zip((5, 3, 3, 0), lengths):
        run.offer(queue, length)
    run.ingress_done()
    length = run.report_grant_length(lengths)
    start = run.grant(length, True)
    run.reset_in_burst(start, 400, 5)
    run.wait_quantum(start + length)
    start = run.grant(length, True)
    run.wait_quantum(start + length)

    # rst_tx_n in the last codeword of a burst of the heads of queues 7, 6, 5 and 2, with a
    # longer frame left behind each, and again early in the burst of the next grant. The
    # grant after that has no room for the queue 7 head, so its REPORT of four sets counts
    # the restored frames of queue 7 and those behind queue 6 and after; a fourth grant
    # takes them all.
    run.write(REPORT_CTRL, 3)
    for queue in range(8):
        for which, threshold in enumerate((300, 700, 1100)):
            run.write(THRESHOLD + 4 * queue + which, threshold + 20 * queue)
    run.settle()
    heads = ((7, 600), (6, 100), (5, 150), (2, 120))
    behind = ((7, 1500), (6, 1400), (5, 1300), (2, 1200))
    for (queue, length), (_, longer) in zip(heads, behind):
        run.offer(queue, length)
        run.offer(queue, longer)
    run.ingress_done()
    lengths = [length for _, length in heads]
    length = run.report_grant_length(lengths)
    report = max(frames.MPCP_BODY_OCTETS, 21 + 17 * run.report_sets)
    bits = 66 * upstream.burst_blocks_10g([n + 4 for n in lengths + [report]], run.sync_length)
    start = run.grant(length, True)
    run.reset_in_burst(start, bits // 32 - 40, 5)
    run.wait_quantum(start + length)
    short = run.report_grant_length([100])
    for cut in (20, None):
        start = run.grant(short, True)
        if cut is not None:
            run.reset_in_burst(start, cut, 5)
        run.wait_quantum(start + short)
    full = run.report_grant_length(lengths + [longer for _, longer in behind])
    start = run.grant(full, True)
    run.wait_quantum(start + full)
    run.finish(folder)


def lock(folder):
    run = Run("lock", 909)
    _bring_up(run, False)
    run.traffic(10, [ONU_LLID, BROADCAST], lengths=(64, 600))

    # A few bad headers in a frame: the frame ends with an error, lock stays
    run.data_frame(ONU_LLID, 1000, header_errors=(20, 40, 60))
    run.traffic(10, [ONU_LLID, BROADCAST], lengths=(64, 600))
    run.line.bad_headers(10, spacing=5)
    run.traffic(6, [ONU_LLID, BROADCAST], lengths=(64, 600))

    # Bad headers in a frame: lock is lost in the middle of it. A run of 31 puts 16 of them
    # into one window of 64 blocks wherever the windows fall.
    run.data_frame(ONU_LLID, 1518, header_errors=tuple(range(30, 61)))
    run.acquire(relock=True)
    run.read(IRQ_STATUS, IRQ_LOCK_LOST, IRQ_LOCK_LOST)
    run.write(IRQ_STATUS, IRQ_LOCK_LOST)
    run.traffic(10, [ONU_LLID, BROADCAST], lengths=(64, 600))

    # A fiber cut longer than the registration timeout of 1,024 quanta;
    # GATEs come often enough before it
    run.settle()
    for number in range(3):
        start, length = _report_only(run)
        if number == 0:
            # After the GATE is taken, which ends more than 1,024 quanta without one
            run.wait(MPCP_LATENCY)
            run.write(REG_TIMEOUT, 1)
        run.traffic(4, [ONU_LLID], lengths=(64, 400))
        run.wait_quantum(start + length)
    cut = run.now
    run.line.cut(32 * 7000)
    run.deregistered()
    run.read(STATUS, 0, STATUS_REGISTERED | STATUS_BLOCK_LOCK, at=cut + 6500)
    run.read(IRQ_STATUS, IRQ_DEREGISTERED | IRQ_LOCK_LOST, IRQ_DEREGISTERED | IRQ_LOCK_LOST)
    run.settle()
    run.acquire()
    run.traffic(4, [BROADCAST], lengths=(64, 300))
    run.discover(ONU_LLID)
    run.write(REG_TIMEOUT, 3052)
    run.traffic(10, [ONU_LLID, BROADCAST], lengths=(64, 600))
    start, length = _report_only(run)
    run.wait_quantum(start + length)
    run.settle()
    run.read(MPCP_REGISTRATIONS, 2)
    run.read(STATUS, STATUS_REGISTERED | STATUS_BLOCK_LOCK, STATUS_REGISTERED | STATUS_BLOCK_LOCK)
    run.finish(folder)


def regs(folder):
    run = Run("regs", 1010)

    # Reset values
    resets = [(ID, 0x464F4E55), (CTRL, 0), (IRQ_STATUS, 0), (IRQ_ENABLE, 0), (MAC_LOW, 0), (MAC_HIGH, 0),
              (DRIFT_THRESHOLD, 8), (TIME_OFFSET, 0), (SYNC_LENGTH, 64), (REG_TIMEOUT, 3052),
              (REPORT_CTRL, 0), (OAM_RX_STATUS, 0), (OAM_TX_CTRL, 0)]
    resets += [(LLID_ENTRY + k, 0) for k in range(8)]
    resets += [(THRESHOLD + k, 0) for k in range(32)]
    resets += [(address, 0) for address in range(0x040, 0x054)]
    for address, value in resets:
        run.read(address, value)
    run.expect_irq(0)

    # Writable bits
    writable = [(IRQ_ENABLE, 0x1FF), (MAC_LOW, ALL_BITS), (MAC_HIGH, 0xFFFF), (DRIFT_THRESHOLD, 0xFFFF),
                (TIME_OFFSET, 0xFFFF), (SYNC_LENGTH, 0xFFFF), (REG_TIMEOUT, 0xFFFF), (REPORT_CTRL, 3)]
    writable += [(LLID_ENTRY + k, 0x3FFFF) for k in range(8)]
    writable += [(THRESHOLD + 4 * q + s, 0xFFFF if s < 3 else 0) for q in range(8) for s in range(4)]
    for address, mask in writable:
        run.write(address, ALL_BITS)
        run.read(address, mask)
        if address < THRESHOLD:
            pattern = run.rng.getrandbits(32)
            run.write(address, pattern)
            run.read(address, pattern & mask)

    # Read-only and unused addresses
    for address in (ID, 0x006, 0x007, 0x00F, 0x018, 0x01F, 0x054, 0x07F, 0x082, 0x0C1, 0x100, 0x7FF, 0xFFF):
        run.write(address, ALL_BITS)
    for address, value in ((ID, 0x464F4E55), (0x006, 0), (0x007, 0), (0x00F, 0), (0x018, 0), (0x01F, 0),
                           (0x054, 0), (0x07F, 0), (0x082, 0), (0x0C1, 0), (0x100, 0), (0x7FF, 0), (0xFFF, 0)):
        run.read(address, value)
    for address in range(0x040, 0x054):
        run.write(address, ALL_BITS)
        run.read(address, 0)

    # Back to the reset values
    for address, value in ((IRQ_ENABLE, 0), (MAC_LOW, 0), (MAC_HIGH, 0), (DRIFT_THRESHOLD, 8), (TIME_OFFSET, 0),
                           (SYNC_LENGTH, 64), (REG_TIMEOUT, 3052), (REPORT_CTRL, 0)):
        run.write(address, value)
    for k in range(8):
        run.write(LLID_ENTRY + k, 0)
    for k in range(32):
        run.write(THRESHOLD + k, 0)
    run.write(CTRL, ALL_BITS)
    run.read(CTRL, 0x7)
    run.write(CTRL, 0)
    run.settle()

    # Interrupt from an OAM frame, then cleared by writing one
    run.configure(fec=False, discovery=False, irq_enable=IRQ_OAM_RX)
    _links(run)
    run.acquire()
    run.read(STATUS, STATUS_BLOCK_LOCK, STATUS_BLOCK_LOCK | STATUS_FEC_ALIGNED | STATUS_REGISTERED)
    run.traffic(4, [SECOND_LLID], lengths=(64, 200))
    oam = run.slow_protocols_frame(SECOND_LLID, frames.OAM_SUBTYPE, 128 + 4)
    run.wait(100)
    run.settle()
    run.expect_irq(1)
    run.read(STATUS, STATUS_OAM_RX_FULL, STATUS_OAM_RX_FULL)
    run.read(OAM_RX_STATUS, 128 << 8 | 1)
    for word in range(32):
        octets = oam[4 * word:4 * word + 4]
        run.read(OAM_RX_DATA + word, octets[0] << 24 | octets[1] << 16 | octets[2] << 8 | octets[3])
    run.write(IRQ_STATUS, IRQ_OAM_RX)
    run.read(IRQ_STATUS, 0, IRQ_OAM_RX)
    run.expect_irq(0)
    run.write(OAM_RX_RELEASE, 0)
    run.read(OAM_RX_STATUS, 0)
    run.read(STATUS, 0, STATUS_OAM_RX_FULL)
    run.read(DS_OAM_TAKEN, 1)
    run.finish(folder)


def oam_tx(folder):
    run = Run("oam_tx", 1111)
    thresholds = [[150 + 40 * q, 600 + 60 * q, 1600] for q in range(8)]
    _bring_up(run, False, report_sets=3, thresholds=thresholds, sync_length=16)
    run.traffic(4, [ONU_LLID, BROADCAST], lengths=(64, 300))
    run.settle()
    run.write(IRQ_STATUS, ALL_BITS)
    run.expect_irq(0)

    # An OAM frame alone leads a report grant, and a second request while it waits is
    # ignored, length included
    run.oam_send(run.oam_frame(60))
    run.read(OAM_TX_CTRL, OAM_TX_SEND | 60)
    run.read(STATUS, STATUS_OAM_TX_BUSY, STATUS_OAM_TX_BUSY)
    run.write(OAM_TX_CTRL, OAM_TX_SEND | 100)
    run.read(OAM_TX_CTRL, OAM_TX_SEND | 60)
    run.read(IRQ_STATUS, 0, IRQ_OAM_TX_DONE)
    run.settle()
    length = run.report_grant_length([60])
    start = run.grant(length, True)
    run.wait_burst_end(start, length)
    run.settle()
    run.read(OAM_TX_CTRL, 60)
    run.read(STATUS, 0, STATUS_OAM_TX_BUSY)
    run.read(IRQ_STATUS, IRQ_OAM_TX_DONE, IRQ_OAM_TX_DONE)
    run.expect_irq(1)
    run.write(IRQ_STATUS, IRQ_OAM_TX_DONE)
    run.expect_irq(0)

    # Data frames by priority, then the OAM frame, then the REPORT of three sets
    for queue, length in ((1, 300), (6, 150), (1, 90), (3, 700)):
        run.offer(queue, length)
    run.ingress_done()
    run.oam_send(run.oam_frame(128))
    run.settle()
    length = run.report_grant_length([300, 150, 90, 700, 128])
    start = run.grant(length, True)
    run.wait_burst_end(start, length)
    run.settle()
    run.read(IRQ_STATUS, IRQ_OAM_TX_DONE, IRQ_OAM_TX_DONE)
    run.write(IRQ_STATUS, IRQ_OAM_TX_DONE)

    # A grant that holds the data frames and the REPORT in two codewords but not the OAM
    # frame, which waits for the next grant
    lengths = [200, 84]
    for queue, length in zip((5, 2), lengths):
        run.offer(queue, length)
    run.ingress_done()
    oam = run.oam_frame(96)
    run.oam_send(oam)
    run.settle()
    length = run.report_grant_length(lengths)
    report = max(frames.MPCP_BODY_OCTETS, 21 + 17 * run.report_sets)
    if upstream.fits([n + 4 for n in lengths + [96, report]], run.sync_length, length, False):
        raise CaseError("the OAM frame fits the short grant")
    start = run.grant(length, True)
    run.wait_burst_end(start, length)
    run.settle()
    run.read(OAM_TX_CTRL, OAM_TX_SEND, OAM_TX_SEND)
    run.read(IRQ_STATUS, 0, IRQ_OAM_TX_DONE)

    # Grants without a REPORT: the OAM frame, then data frames alone
    start = run.grant(run.report_grant_length([96]), False)
    run.wait_burst_end(start, run.report_grant_length([96]))
    run.settle()
    run.read(OAM_TX_CTRL, 0, OAM_TX_SEND)
    for queue, length in ((4, 64), (4, 64), (7, 64), (0, 64), (4, 64), (7, 64)):
        run.offer(queue, length)
    run.ingress_done()
    length = run.report_grant_length([64] * 6)
    start = run.grant(length, False)
    run.wait_burst_end(start, length)
    run.settle()
    run.read(US_FRAMES_SENT, 12)
    run.read(US_REPORTS_SENT, 4)
    run.read(US_BURSTS_SENT, 7)

    # Full buffer: 496 of the 512 pages are queued. A frame of 24 pages runs out of pages
    # and is dropped, and the frame right behind it must get the 16 pages it returns. A
    # second frame that runs out of pages is followed by one offered after a pause.
    for number in range(16):
        run.offer(number % 6, 1984)
    run.offer(1, 1500, dropped=True)
    run.offer(7, 100)
    run.ingress_done()
    run.offer(2, 1200, dropped=True)
    run.ingress_done()
    run.offer(7, 100)
    run.ingress_done()
    run.read(US_INGRESS_DROPS, 2)
    length = run.report_grant_length([100, 100])
    start = run.grant(length, True)
    run.wait_burst_end(start, length)
    run.settle()
    run.read(US_FRAMES_SENT, 14)
    run.finish(folder)


def bursts(folder):
    run = Run("bursts", 1212)
    run.configure(fec=False, sync_length=8)
    run.acquire()
    run.traffic(4, [BROADCAST], lengths=(64, 300))

    # The REGISTER_ACK burst is 8 + 2 + 31 blocks and needs 17 quanta: grants of 16 and 10
    # quanta send nothing, and the ACK waits for the one of 17
    start = run.quantum() + 60
    _, arrival = run.gate([(start, 200, False)], discovery=True)
    run.wait_until(max(run.line.cycle_of_quantum(start + 200), arrival) + 20)
    run.register(ONU_LLID)
    run.wait(40)
    for length in (16, 10, 17):
        start = run.grant(length, False)
        run.wait_quantum(start + length, MPCP_LATENCY)
    run.settle()
    run.read(US_BURSTS_SENT, 2)
    run.read(STATUS, STATUS_REGISTERED, STATUS_REGISTERED)

    # One burst of 256 frames. The grant keeps the queue manager awake for its whole length,
    # so a frame offered long after the burst, 4,000 quanta into the grant, finds uni_us_ready
    # one cycle after uni_us_valid. The odd length above 4,096 sets bit 12 of the grant's
    # count.
    run.read(US_FRAMES_SENT, 0)
    for number in range(256):
        run.offer(number % 8, 60)
    run.ingress_done()
    start = run.grant(6001, True)
    run.wait_quantum(start + 4000)
    run.offer(2, 100)
    run.wait_quantum(start + 6001)
    run.settle()
    run.read(US_FRAMES_SENT, 256)

    # REPORTs of four sets behind random frames, after SYNC_LENGTH 8 to 40; every eighth
    # grant holds all that waits
    run.write(REPORT_CTRL, 3)
    for queue in range(8):
        for which in range(3):
            run.write(THRESHOLD + 4 * queue + which, run.rng.randint(0, 3000))
    since_drain = []
    for number in range(64):
        run.write(SYNC_LENGTH, run.rng.randint(8, 40))
        lengths = [run.rng.randint(60, 250) for _ in range(run.rng.randint(0, 11))]
        for length in lengths:
            run.offer(run.rng.randrange(8), length)
        since_drain += lengths
        run.ingress_done()
        run.settle()
        if number % 8 == 7:
            held = since_drain
            since_drain = []
        else:
            held = run.rng.sample(lengths, run.rng.randint(0, len(lengths)))
        length = run.report_grant_length(held)
        start = run.grant(length, True)
        run.wait_burst_end(start, length)

    # A lone REPORT after short synchronization patterns
    for sets in (1, 4):
        run.write(REPORT_CTRL, sets - 1)
        for sync_length in (0, 1, 2, 4):
            run.write(SYNC_LENGTH, sync_length)
            run.settle()
            start, length = _report_only(run)
            run.wait_burst_end(start, length)

    # Well over 512 pages have passed through the buffer. Frames of 16 pages now fill 496 of
    # them, none may be dropped, and one grant takes them all.
    lengths = [1000 + number for number in range(31)]
    for number, length in enumerate(lengths):
        run.offer(number % 8, length)
    run.ingress_done()
    run.read(US_INGRESS_DROPS, 0)
    length = run.report_grant_length(lengths)
    start = run.grant(length, True)
    run.wait_burst_end(start, length)
    run.finish(folder)


RUNS = {
    "workload": workload,
    "fec": fec,
    "bypass": bypass,
    "fec_switch": fec_switch,
    "registration": registration,
    "grants": grants,
    "us1g": us1g,
    "resets": resets,
    "lock": lock,
    "regs": regs,
    "oam_tx": oam_tx,
    "bursts": bursts,
}
