"""Self-test of the reference model against independent computations."""

import itertools
import os
import random
import shutil
import sys
import tempfile
import unittest
import zlib

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

from fossano import (cases, check, crc, frames, galois, hexfiles, line8b10b, pcs,  # noqa: E402
                     runs, upstream)


def carryless_multiply(a, b, polynomial=0x11D, bits=8):
    product = 0
    for i in range(bits):
        if b >> i & 1:
            product ^= a << i
    for i in range(2 * bits - 2, bits - 1, -1):
        if product >> i & 1:
            product ^= polynomial << (i - bits)
    return product


def reflect(value, bits):
    return int(format(value, "0%db" % bits)[::-1], 2)


class Checksums(unittest.TestCase):
    def test_crc32_matches_zlib(self):
        rng = random.Random(1)
        self.assertEqual(crc.crc32(b"123456789"), 0xCBF43926)
        for length in (0, 1, 7, 60, 1514):
            data = bytes(rng.getrandbits(8) for _ in range(length))
            self.assertEqual(crc.crc32(data), zlib.crc32(data))

    def test_crc8_matches_division(self):
        # Plain MSB-first division by x^8 + x^2 + x + 1 on reflected octets
        def division(octets):
            state = 0
            for octet in octets:
                state ^= reflect(octet, 8)
                for _ in range(8):
                    state = ((state << 1) ^ 0x107) if state & 0x80 else state << 1
            return reflect(state & 0xFF, 8)

        rng = random.Random(2)
        for _ in range(200):
            octets = [rng.getrandbits(8) for _ in range(5)]
            self.assertEqual(crc.crc8(octets), division(octets))

    def test_fcs_sent_low_octet_first(self):
        body = list(range(60))
        value = zlib.crc32(bytes(body))
        self.assertEqual(crc.fcs_octets(body), list(value.to_bytes(4, "little")))
        self.assertTrue(crc.fcs_good(body + crc.fcs_octets(body)))


class Scrambling(unittest.TestCase):
    @staticmethod
    def reference(bits, history):
        out = list(history)
        for bit in bits:
            out.append(bit ^ out[-39] ^ out[-58])
        return out[len(history):]

    def test_scrambler_matches_bitwise_recurrence(self):
        rng = random.Random(3)
        scrambler = pcs.Scrambler()
        history = [1] * 58
        for _ in range(50):
            payload = rng.getrandbits(64)
            bits = [payload >> i & 1 for i in range(64)]
            expected = self.reference(bits, history)
            history = (history + expected)[-58:]
            got = scrambler.scramble(payload)
            self.assertEqual([got >> i & 1 for i in range(64)], expected)

    def test_descrambler_synchronizes_within_one_block(self):
        rng = random.Random(4)
        scrambler = pcs.Scrambler(rng.getrandbits(58))
        descrambler = pcs.Descrambler(rng.getrandbits(58))
        payloads = [rng.getrandbits(64) for _ in range(20)]
        result = [descrambler.descramble(scrambler.scramble(p)) for p in payloads]
        self.assertEqual(result[1:], payloads[1:])
        self.assertEqual(result[0] >> 58, payloads[0] >> 58)

    def test_gearbox_round_trip(self):
        rng = random.Random(5)
        blocks = [(rng.choice((1, 2)), rng.getrandbits(64)) for _ in range(40)]
        packer = pcs.WordPacker()
        for block in blocks:
            packer.push(pcs.block_bits(block), 66)
        words = packer.flush()
        self.assertEqual(len(words), 83)
        reader = pcs.BitReader(words)
        self.assertEqual([reader.block(66 * k) for k in range(40)], blocks)
        self.assertEqual(words[0] & 3, blocks[0][0])


class ReedSolomon(unittest.TestCase):
    def test_field_against_carryless_product(self):
        field = galois.GF256
        for a in range(0, 256, 7):
            for b in range(256):
                self.assertEqual(field.multiply(a, b), carryless_multiply(a, b))

    def test_generator_roots(self):
        code = galois.EPON_RS
        self.assertEqual(len(code.generator), 33)
        for j in range(32):
            root = galois.GF256.power(j)
            value = 0
            for coefficient in reversed(code.generator):
                value = carryless_multiply(value, root) ^ coefficient
            self.assertEqual(value, 0)

    def test_codewords_have_zero_syndromes(self):
        rng = random.Random(6)
        code = galois.EPON_RS
        for _ in range(5):
            word = code.encode([rng.getrandbits(8) for _ in range(216)])
            for j in range(32):
                root = galois.GF256.power(j)
                value = 0
                for symbol in word:
                    value = carryless_multiply(value, root) ^ symbol
                self.assertEqual(value, 0)

    def test_corrects_up_to_sixteen(self):
        rng = random.Random(7)
        code = galois.EPON_RS
        for errors in list(range(17)) + [16] * 10:
            word = code.encode([rng.getrandbits(8) for _ in range(216)])
            received = list(word)
            positions = rng.sample(range(248), errors)
            for position in positions:
                received[position] ^= rng.randrange(1, 256)
            corrected, found = code.decode(received)
            self.assertEqual(corrected, word)
            self.assertEqual(sorted(found), sorted(positions))

    def test_beyond_sixteen_is_flagged_or_a_near_codeword(self):
        rng = random.Random(8)
        code = galois.EPON_RS
        for errors in (17, 18, 20, 32, 60):
            for _ in range(3):
                received = code.encode([rng.getrandbits(8) for _ in range(216)])
                for position in rng.sample(range(248), errors):
                    received[position] ^= rng.randrange(1, 256)
                corrected, found = code.decode(received)
                if found is None:
                    self.assertEqual(corrected, received)
                else:
                    self.assertFalse(any(code.syndromes(corrected)))
                    self.assertLessEqual(sum(a != b for a, b in zip(corrected, received)), 16)

    def test_in_line_decoder_agrees_when_correctable(self):
        rng = random.Random(12)
        code = galois.EPON_RS
        for errors in (0, 1, 5, 16, 16):
            word = code.encode([rng.getrandbits(8) for _ in range(216)])
            received = list(word)
            for position in rng.sample(range(248), errors):
                received[position] ^= rng.randrange(1, 256)
            self.assertEqual(code.decode_in_line(received), code.decode(received))

    def test_in_line_decoder_keeps_search_corrections(self):
        # Twenty errors give a locator of length 16 whose roots do not all lie on the
        # shortened word; the roots that do are still corrected
        rng = random.Random(13)
        code = galois.EPON_RS
        kept = 0
        for _ in range(20):
            received = code.encode([rng.getrandbits(8) for _ in range(216)])
            for position in rng.sample(range(248), 20):
                received[position] ^= rng.randrange(1, 256)
            output, found = code.decode_in_line(received)
            self.assertIsNone(found)
            self.assertIsNone(code.decode(received)[1])
            kept += output != received
        self.assertGreater(kept, 0)

    def test_single_error_against_exhaustive_search(self):
        rng = random.Random(9)
        code = galois.EPON_RS
        word = code.encode([rng.getrandbits(8) for _ in range(216)])
        received = list(word)
        received[rng.randrange(248)] ^= rng.randrange(1, 256)
        target = code.syndromes(received)
        matches = []
        for position in range(248):
            power = 247 - position
            for value in range(1, 256):
                syndromes = []
                for j in range(32):
                    term = value
                    for _ in range(j * power % 255):
                        term = carryless_multiply(term, 2)
                    syndromes.append(term)
                    if term != target[j]:
                        break
                if syndromes == target:
                    matches.append((position, value))
        self.assertEqual(len(matches), 1)
        corrected, found = code.decode(received)
        self.assertEqual(found, [matches[0][0]])
        self.assertEqual(corrected, word)

    def test_small_code_against_brute_force(self):
        # RS(15,11) over GF(16) shortened to 12 symbols, so that every
        # pattern of up to two errors can be searched
        field = galois.Field(4, 0x13)
        code = galois.ReedSolomon(field, 4, 12)
        rng = random.Random(10)
        table = {}
        for position in range(12):
            for value in range(1, 16):
                single = [0] * 12
                single[position] = value
                table[(position, value)] = tuple(code.syndromes(single))
        by_position = [{table[(p, v)]: v for v in range(1, 16)} for p in range(12)]

        def brute_force(received):
            target = tuple(code.syndromes(received))
            if not any(target):
                return list(received)
            for (position, value), syndromes in table.items():
                if syndromes == target:
                    fixed = list(received)
                    fixed[position] ^= value
                    return fixed
            for first, second in itertools.combinations(range(12), 2):
                for value in range(1, 16):
                    rest = tuple(a ^ b for a, b in zip(target, table[(first, value)]))
                    other = by_position[second].get(rest)
                    if other is not None:
                        fixed = list(received)
                        fixed[first] ^= value
                        fixed[second] ^= other
                        return fixed
            return None

        for _ in range(400):
            received = code.encode([rng.randrange(16) for _ in range(8)])
            for position in rng.sample(range(12), rng.randrange(5)):
                received[position] ^= rng.randrange(1, 16)
            expected = brute_force(received)
            corrected, found = code.decode(received)
            if expected is None:
                self.assertIsNone(found)
            else:
                self.assertEqual(corrected, expected)


class EightTen(unittest.TestCase):
    # Codes written abcdei fghj, negative running disparity first
    KNOWN = {
        (0x00, False): ("1001110100", "0110001011"),
        (0xB5, False): ("1010101010", "1010101010"),
        (0x50, False): ("0110110101", "1001000101"),
        (0xC5, False): ("1010010110", "1010010110"),
        (0xF1, False): ("1000110111", "1000110001"),
        (0xBC, True): ("0011111010", "1100000101"),
        (0xFB, True): ("1101101000", "0010010111"),
        (0xFD, True): ("1011101000", "0100010111"),
        (0xF7, True): ("1110101000", "0001010111"),
    }

    def test_known_codes(self):
        for (value, control), texts in self.KNOWN.items():
            for disparity, text in zip((-1, 1), texts):
                code, _ = line8b10b.encode(value, control, disparity)
                self.assertEqual(code, int(text[::-1], 2), "%02X %d" % (value, disparity))

    def test_balance_and_inverse(self):
        rng = random.Random(11)
        disparity = -1
        stream = []
        for _ in range(5000):
            control = rng.random() < 0.1
            value = rng.choice(line8b10b.CONTROL_VALUES) if control else rng.getrandbits(8)
            code, after = line8b10b.encode(value, control, disparity)
            self.assertEqual(line8b10b.decode(code, disparity), (value, control, after))
            self.assertEqual(disparity + 2 * bin(code).count("1") - 10, after)
            stream += [code >> i & 1 for i in range(10)]
            disparity = after
        run = longest = 1
        for a, b in zip(stream, stream[1:]):
            run = run + 1 if a == b else 1
            longest = max(longest, run)
        self.assertLessEqual(longest, 5)


class Bursts(unittest.TestCase):
    def frames(self, rng):
        result = [upstream.BurstFrame(cases.US_DATA, 0x0123, [rng.getrandbits(8) for _ in range(n)])
                  for n in (60, 61, 333, 1500)]
        body = frames.mpcpdu(frames.MAC_CONTROL_ADDRESS, 0x02464F4E5520, frames.REPORT, 0,
                             frames.report_fields([[1, 2, 3, 4, 5, 6, 7, 8]]))
        result.append(upstream.BurstFrame(cases.US_REPORT, 0x0123, body, True))
        return result

    def test_10g_round_trip(self):
        rng = random.Random(12)
        sent = self.frames(rng)
        words, bits = upstream.burst_10g(sent, 20, 5000)
        self.assertEqual(bits, 66 * upstream.burst_blocks_10g([f.line_octets for f in sent], 20))
        burst = upstream.decode_10g(words, bits)
        self.assertEqual(burst.problems, [])
        self.assertEqual(burst.sync, 20)
        self.assertEqual([f.octets for f in burst.frames], [f.octets for f in sent])
        report = burst.frames[-1]
        self.assertEqual(frames.field(report.octets, 16, 4), 5000 + 2 * report.position // 5)

    def test_1g_round_trip(self):
        rng = random.Random(13)
        sent = self.frames(rng)
        words, bits = upstream.burst_1g(sent, 8, 7000)
        self.assertEqual(bits, 10 * upstream.burst_codes_1g([f.line_octets for f in sent], 8))
        self.assertEqual(bits % 40, 0)
        burst = upstream.decode_1g(words, bits)
        self.assertEqual(burst.problems, [])
        self.assertEqual(burst.sync, 8)
        self.assertEqual([f.octets for f in burst.frames], [f.octets for f in sent])
        self.assertTrue(all(f.position % 4 == 0 for f in burst.frames))
        report = burst.frames[-1]
        self.assertEqual(frames.field(report.octets, 16, 4), 7000 + report.position // 2)

    def test_report_thresholds(self):
        queues = [[100, 100, 100]] + [[] for _ in range(7)]
        thresholds = [[124, 300, 0]] + [[0, 0, 0]] * 7
        values = frames.report_values(queues, thresholds, 3, False)
        self.assertEqual([v[0] for v in values], [7, 13, 19])
        values = frames.report_values(queues, thresholds, 3, True)
        self.assertEqual([v[0] for v in values], [62, 124, 186])


class Cases(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()

    def tearDown(self):
        shutil.rmtree(self.folder)

    def small_run(self):
        run = cases.Run("small", 77)
        run.configure(fec=True)
        run.acquire()
        run.discover(0x0123)
        run.traffic(6, [0x0123, frames.BROADCAST_LLID], lengths=(64, 300))
        run.offer(2, 100)
        run.offer(5, 70)
        run.ingress_done()
        start = run.grant(200, True)
        run.wait_quantum(start + 200)
        run.finish(self.folder)

    def corrupt(self, name, line, count=1):
        path = os.path.join(self.folder, name)
        with open(path) as handle:
            lines = handle.read().splitlines()
        data = [number for number, text in enumerate(lines) if not text.startswith("//")]
        for number in data[line:line + count]:
            lines[number] = "%0*X" % (len(lines[number]), int(lines[number], 16) ^ 0x100)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    def test_generated_case_passes_and_corruption_fails(self):
        self.small_run()
        self.assertEqual(check.check_case(self.folder), [])
        files = check.load(self.folder)
        required = [line for line in files["ds_frames.hex"]
                    if not hexfiles.unpack(line, 96, 8) & hexfiles.FRAME_OPTIONAL]
        # More octets than the decoder corrects
        cycle = hexfiles.unpack(required[-1], 64, 32)
        self.corrupt("rx_words.hex", cycle + 4, 20)
        self.assertNotEqual(check.check_case(self.folder), [])

    def test_corrupted_burst_fails(self):
        self.small_run()
        files = check.load(self.folder)
        self.corrupt("us_burst.hex", len(files["us_burst.hex"]) - 30)
        problems = check.check_case(self.folder)
        self.assertTrue(any("parity" in problem for problem in problems), problems)

    def test_corrupted_expectation_fails(self):
        self.small_run()
        files = check.load(self.folder)
        required = [line for line in files["ds_frames.hex"]
                    if not hexfiles.unpack(line, 96, 8) & hexfiles.FRAME_OPTIONAL]
        self.corrupt("ds_expected.hex", hexfiles.unpack(required[0], 32, 32) + 3)
        self.assertNotEqual(check.check_case(self.folder), [])

    def test_mpcpdu_of_other_length_is_not_taken(self):
        body = frames.mpcpdu(frames.MAC_CONTROL_ADDRESS, 0x024F4C540001, frames.GATE, 1000,
                             frames.gate_fields([(1100, 40, True)]))
        self.assertIsNotNone(frames.parse_mpcpdu(frames.with_fcs(body)))
        for padding in range(1, 5):
            self.assertIsNone(frames.parse_mpcpdu(frames.with_fcs(body + [0] * padding)))

    def test_ack_waits_for_a_grant_that_holds_it(self):
        run = cases.Run("ack", 78)
        run.configure(fec=False, sync_length=8)
        run.acquire()
        start = run.quantum() + 60
        run.gate([(start, 200, False)], discovery=True)
        run.wait_quantum(start + 200, 200)
        run.register(0x0123)
        run.wait(200)
        for length in (16, 10, 17):
            start = run.grant(length, False)
            run.wait_quantum(start + length, 200)
        run.finish(self.folder)
        self.assertEqual([grant.outcome for grant in run.grants[1:]],
                         [cases.OUTCOME_NONE, cases.OUTCOME_NONE, cases.OUTCOME_BURST])
        self.assertEqual([frame.kind for frame in run.grants[3].frames], [cases.US_REGISTER_ACK])
        self.assertEqual(check.check_case(self.folder), [])

    def test_late_start_is_discarded(self):
        run = cases.Run("late", 79)
        run.configure(fec=False)
        run.acquire()
        run.discover(0x0123)
        for ahead in range(1, 6):
            run.gate([(run.quantum() + 3 - ahead, 60, True)])
        self.assertTrue(all(grant.outcome == cases.OUTCOME_NONE for grant in run.grants[-5:]))
        with self.assertRaises(cases.CaseError):
            run.gate([(run.quantum() + 10, 60, True)])

    def test_frames_of_a_reset_burst_stay_queued(self):
        run = cases.Run("reset", 80)
        run.configure(fec=False)
        run.acquire()
        run.discover(0x0123)
        run.offer(7, 500)
        run.offer(6, 500)
        run.ingress_done()
        start = run.grant(800, True)
        run.reset_in_burst(start, 20, 5)
        run.wait_quantum(start + 800)
        start = run.grant(1500, True)
        run.wait_quantum(start + 1500)
        run.finish(self.folder)
        cut, after = run.grants[-2:]
        self.assertEqual((cut.outcome, cut.frames), (cases.OUTCOME_RESET, []))
        self.assertEqual([frame.reference.queue for frame in after.frames[:2]], [7, 6])
        self.assertEqual(check.check_case(self.folder), [])

    def test_committed_cases(self):
        # Other folders under tests/cases hold inputs of the flow's own checks
        root = os.path.join(ROOT, "tests", "cases")
        names = sorted(runs.RUNS)
        self.assertTrue(names, "no committed cases")
        for name in names:
            self.assertEqual(check.check_case(os.path.join(root, name)), [], name)


if __name__ == "__main__":
    unittest.main()
