#!/usr/bin/env python3
"""Stimulus and expected results for the onu_fec_dec unit bench."""

import argparse
import random
from pathlib import Path

# GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1, alpha = 0x02
EXP = [0] * 512
LOG = [0] * 256
value = 1
for power in range(255):
    EXP[power] = value
    LOG[value] = power
    value <<= 1
    if value & 0x100:
        value ^= 0x11D
for power in range(255, 512):
    EXP[power] = EXP[power - 255]

T = 16
DATA_BLOCKS = 27
PARITY_BLOCKS = 4
DATA_OCTETS = 8 * DATA_BLOCKS
CODEWORD_OCTETS = DATA_OCTETS + 2 * T
PARITY_HEADERS = [0b00, 0b11, 0b11, 0b00]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    return 0 if a == 0 else EXP[255 - LOG[a]]


def alpha(n):
    return EXP[n % 255]


def evaluate(coefficients, x):
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result


def generator_polynomial():
    poly = [1]
    for i in range(2 * T):
        product = [0] * (len(poly) + 1)
        for degree, coefficient in enumerate(poly):
            product[degree + 1] ^= coefficient
            product[degree] ^= mul(coefficient, alpha(i))
        poly = product
    return poly


GENERATOR = generator_polynomial()


def encode(data):
    """Systematic codeword, first octet = coefficient of x^247."""
    remainder = [0] * (2 * T)
    for octet in data:
        feedback = octet ^ remainder[0]
        remainder = remainder[1:] + [0]
        for i in range(2 * T):
            remainder[i] ^= mul(feedback, GENERATOR[2 * T - 1 - i])
    return list(data) + remainder


def syndromes(codeword):
    result = []
    for j in range(2 * T):
        accumulator = 0
        for octet in codeword:
            accumulator = mul(accumulator, alpha(j)) ^ octet
        result.append(accumulator)
    return result


def ribm(syndrome):
    """Reformulated inversionless Berlekamp-Massey, as the RTL runs it."""
    elements = 3 * T + 1
    delta = [0] * (elements + 1)
    theta = [0] * elements
    for i in range(2 * T):
        delta[i] = syndrome[i]
        theta[i] = syndrome[i]
    delta[3 * T] = 1
    theta[3 * T] = 1
    k = 0
    gamma = 1
    for _ in range(2 * T):
        discrepancy = delta[0]
        new_delta = [mul(gamma, delta[i + 1]) ^ mul(discrepancy, theta[i]) for i in range(elements)] + [0]
        if discrepancy != 0 and k >= 0:
            theta = delta[1:elements + 1]
            gamma = discrepancy
            k = -k - 1
        else:
            k = k + 1
        delta = new_delta
    return delta[T:2 * T + 1], delta[0:T], k


def search(received):
    """Decoder outcome: (kind, length, search corrections by octet index).

    kind is 'ok', 'too_many' (locator length above 16) or 'mismatch'
    (roots in the 248 positions differ from the length)."""
    locator, evaluator, k = ribm(syndromes(received))
    corrections = [0] * CODEWORD_OCTETS
    roots = 0
    for index in range(CODEWORD_OCTETS):
        position = CODEWORD_OCTETS - 1 - index
        x_inverse = alpha(-position)
        even = evaluate([c if d % 2 == 0 else 0 for d, c in enumerate(locator)], x_inverse)
        odd = evaluate([c if d % 2 == 1 else 0 for d, c in enumerate(locator)], x_inverse)
        if even == odd:
            roots += 1
            shifted = mul(evaluate(evaluator, x_inverse), alpha(-2 * T * position))
            corrections[index] = mul(shifted, inverse(odd))
    if k < 0:
        return 'too_many', 0, corrections
    length = (2 * T - k) // 2
    if roots != length:
        return 'mismatch', length, corrections
    return 'ok', length, corrections


def parity_error_for(target):
    """Error values on positions x^31 .. x^0 whose syndromes equal target (Gaussian elimination)."""
    size = 2 * T
    rows = [[alpha(j * position) for position in range(size)] + [target[j]] for j in range(size)]
    for column in range(size):
        pivot = next(r for r in range(column, size) if rows[r][column])
        rows[column], rows[pivot] = rows[pivot], rows[column]
        scale = inverse(rows[column][column])
        rows[column] = [mul(scale, v) for v in rows[column]]
        for r in range(size):
            if r != column and rows[r][column]:
                factor = rows[r][column]
                rows[r] = [v ^ mul(factor, w) for v, w in zip(rows[r], rows[column])]
    by_position = [rows[position][size] for position in range(size)]
    return list(reversed(by_position))


def payloads(octets):
    words = []
    for block in range(len(octets) // 8):
        word = 0
        for octet in range(8):
            word |= octets[8 * block + octet] << (8 * octet)
        words.append(word)
    return words


def data_header(rng):
    return rng.choice([0b10, 0b01])


class Stream:
    """Cycle-by-cycle input with the decoder's expected behaviour."""

    def __init__(self, rng, delay, spacings):
        self.rng = rng
        self.delay = delay
        self.spacings = spacings
        self.cycles = []
        self.blocks = []

    def idle(self, count):
        self.cycles.extend([(0, 0, 0, 0)] * count)

    def block(self, header, payload, codeword=None):
        self.cycles.append((0, 1, header, payload))
        self.blocks.append((len(self.cycles) - 1, header, payload, codeword))
        self.idle(self.rng.choice(self.spacings) - 1)

    def clear_at(self, cycle):
        self.cycles.insert(cycle, (1, 0, 0, 0))
        self.blocks = [(c + (c >= cycle), h, p, w) for c, h, p, w in self.blocks]

    def junk(self, count):
        for _ in range(count):
            self.block(data_header(self.rng), self.rng.getrandbits(64))

    def codeword(self, errors, parity_headers=PARITY_HEADERS, burst=False, long_locator=False, data_root=False):
        rng = self.rng
        data = [rng.randrange(256) for _ in range(DATA_OCTETS)]
        sent = encode(data)
        received = list(sent)
        if data_root:
            # A failed search that still finds a root in the data, whose correction is applied
            while True:
                received = list(sent)
                for index in rng.sample(range(CODEWORD_OCTETS), errors):
                    received[index] ^= rng.randrange(1, 256)
                kind, _, corrections = search(received)
                if kind == 'mismatch' and any(corrections[:DATA_OCTETS]):
                    break
            positions = []
        elif long_locator:
            # Syndromes 0, ..., 0, 1 have linear complexity 32
            error = parity_error_for([0] * (2 * T - 1) + [1])
            received[DATA_OCTETS:] = [r ^ e for r, e in zip(received[DATA_OCTETS:], error)]
            errors = sum(1 for e in error if e)
            positions = []
        elif burst:
            start = rng.randrange(CODEWORD_OCTETS - errors)
            positions = range(start, start + errors)
        else:
            positions = rng.sample(range(CODEWORD_OCTETS), errors)
        for index in positions:
            received[index] ^= rng.randrange(1, 256)
        kind, length, corrections = search(received)
        if errors <= T:
            assert kind == 'ok' and length == errors, (kind, length, errors)
            assert [r ^ c for r, c in zip(received, corrections)] == sent
        else:
            assert kind != 'ok', 'miscorrection; pick another seed'
        record = {'kind': kind, 'length': length, 'corrections': corrections}
        words = payloads(received)
        for number in range(DATA_BLOCKS):
            self.block(data_header(rng), words[number], (record, number))
        for number in range(PARITY_BLOCKS):
            self.block(parity_headers[number], words[DATA_BLOCKS + number], (record, DATA_BLOCKS + number))


def frame(stream):
    """Apply the alignment rule and list the expected outputs and verdicts."""
    clears = [cycle for cycle, entry in enumerate(stream.cycles) if entry[0]]
    events = [(cycle, None) for cycle in clears] + [(block[0], block) for block in stream.blocks]
    events.sort(key=lambda event: event[0])
    aligned = False
    history = []
    index = 0
    missed = 0
    epoch = 0
    current = []
    outputs = []
    verdicts = []
    for cycle, block in events:
        if block is None:
            aligned = False
            history = []
            index = 0
            missed = 0
            current = []
            epoch += 1
            continue
        _, header, payload, codeword = block
        history = (history + [header])[-4:]
        pattern = history == PARITY_HEADERS
        if not aligned:
            if pattern:
                aligned = True
                index = 0
                missed = 0
            continue
        current.append((cycle, header, payload, codeword))
        if index < DATA_BLOCKS + PARITY_BLOCKS - 1:
            index += 1
            continue
        record = current[0][3][0]
        assert all(item[3] is not None and item[3][0] is record for item in current), 'test stream lost sync'
        verdicts.append((epoch, cycle, record))
        word_corrections = payloads(record['corrections'])
        for number, (block_cycle, block_header, block_payload, _) in enumerate(current[:DATA_BLOCKS]):
            if epoch < len(clears) and block_cycle + stream.delay > clears[epoch]:
                continue
            expected = block_payload
            if record['kind'] != 'too_many':
                expected = block_payload ^ word_corrections[number]
            outputs.append((block_cycle, block_header, expected))
        current = []
        index = 0
        if pattern:
            missed = 0
        elif missed == 3:
            aligned = False
        else:
            missed += 1
    return outputs, verdicts, clears


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', type=Path, required=True)
    parser.add_argument('--delay', type=int, required=True)
    parser.add_argument('--seed', type=int, default=7)
    parser.add_argument('--spacing', type=int, nargs='+', default=[6, 7], help='cycles between blocks, drawn at random')
    args = parser.parse_args()
    rng = random.Random(args.seed)
    stream = Stream(rng, args.delay, args.spacing)

    # Hunt, then back-to-back codewords of every error class
    stream.idle(9)
    stream.junk(11)
    stream.codeword(0)
    for errors in [0, 1, 8, 16, 17, 16, 24, 3, 16]:
        stream.codeword(errors)
    stream.codeword(40, burst=True)
    stream.codeword(20, data_root=True)
    stream.codeword(0, long_locator=True)
    stream.codeword(2, parity_headers=[0b00, 0b11, 0b10, 0b00])
    stream.codeword(16)

    # Clear in mid-codeword with about 40 blocks in flight
    stream.codeword(5)
    cut = len(stream.cycles) + 130
    stream.codeword(7)
    stream.clear_at(cut)

    # Realign, then four missed patterns lose alignment
    for errors in [0, 16, 33, 1]:
        stream.codeword(errors)
    for errors in [4, 0, 9, 2]:
        stream.codeword(errors, parity_headers=[0b00, 0b11, 0b01, 0b00])
    stream.codeword(6)
    stream.codeword(12)
    stream.codeword(0)
    stream.idle(args.delay + 80)

    outputs, verdicts, clears = frame(stream)
    kinds = {}
    for _, _, record in verdicts:
        kinds[record['kind']] = kinds.get(record['kind'], 0) + 1
    assert kinds.get('too_many', 0) >= 1 and kinds.get('mismatch', 0) >= 1, kinds

    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / 'stimulus.hex', 'w') as handle:
        for clear, valid, header, payload in stream.cycles:
            handle.write(f'{clear << 3 | valid << 2 | header:01x}{payload:016x}\n')
    with open(args.out / 'outputs.hex', 'w') as handle:
        for cycle, header, expected in outputs:
            handle.write(f'{cycle:08x}{header:01x}{expected:016x}\n')
    with open(args.out / 'verdicts.hex', 'w') as handle:
        for epoch, cycle, record in verdicts:
            required = epoch == len(clears) or cycle + args.delay <= clears[epoch]
            bad = record['kind'] != 'ok'
            handle.write(f'{epoch:01x}{int(required):01x}{int(bad):01x}{record["length"] if not bad else 0:02x}\n')
    with open(args.out / 'sizes.txt', 'w') as handle:
        handle.write(f'{len(stream.cycles)} {len(outputs)} {len(verdicts)}\n')
    print(f'{len(stream.cycles)} cycles, {len(outputs)} delivered blocks, {len(verdicts)} codewords {kinds}')


if __name__ == '__main__':
    main()
