"""Reed-Solomon coding over GF(2^m) for the downstream and upstream FEC."""


class Field:
    def __init__(self, bits, polynomial):
        self.bits = bits
        self.size = 1 << bits
        self.order = self.size - 1
        self.exp = [0] * (2 * self.order)
        self.log = [0] * self.size
        value = 1
        for power in range(self.order):
            self.exp[power] = value
            self.log[value] = power
            value <<= 1
            if value & self.size:
                value ^= polynomial
        for power in range(self.order, 2 * self.order):
            self.exp[power] = self.exp[power - self.order]

    def multiply(self, a, b):
        if a == 0 or b == 0:
            return 0
        return self.exp[self.log[a] + self.log[b]]

    def inverse(self, a):
        if a == 0:
            raise ZeroDivisionError("no inverse of 0")
        return self.exp[self.order - self.log[a]]

    def power(self, exponent):
        return self.exp[exponent % self.order]

    def evaluate(self, coefficients, x):
        """Polynomial with coefficients[i] the x^i term."""
        result = 0
        for coefficient in reversed(coefficients):
            result = self.multiply(result, x) ^ coefficient
        return result


def _trim(polynomial):
    while len(polynomial) > 1 and polynomial[-1] == 0:
        polynomial.pop()
    return polynomial


class ReedSolomon:
    """Shortened RS code. A codeword is a list of symbols, the first one the
    coefficient of the highest power, parity symbols last."""

    def __init__(self, field, parity_symbols, length):
        self.field = field
        self.parity_symbols = parity_symbols
        self.correctable = parity_symbols // 2
        self.length = length
        self.data_symbols = length - parity_symbols
        generator = [1]
        for root in range(parity_symbols):
            factor = [field.power(root), 1]
            product = [0] * (len(generator) + 1)
            for i, a in enumerate(generator):
                for j, b in enumerate(factor):
                    product[i + j] ^= field.multiply(a, b)
            generator = product
        self.generator = generator

    def parity(self, data):
        if len(data) != self.data_symbols:
            raise ValueError("expected %d data symbols" % self.data_symbols)
        field = self.field
        remainder = [0] * self.parity_symbols
        for symbol in data:
            feedback = symbol ^ remainder[-1]
            for i in range(self.parity_symbols - 1, 0, -1):
                remainder[i] = remainder[i - 1] ^ field.multiply(feedback, self.generator[i])
            remainder[0] = field.multiply(feedback, self.generator[0])
        return list(reversed(remainder))

    def encode(self, data):
        return list(data) + self.parity(data)

    def syndromes(self, codeword):
        field = self.field
        result = []
        for j in range(self.parity_symbols):
            root = field.power(j)
            value = 0
            for symbol in codeword:
                value = field.multiply(value, root) ^ symbol
            result.append(value)
        return result

    def locator(self, syndromes):
        """Berlekamp-Massey: the error locator, lowest power first."""
        field = self.field
        current = [1]
        previous = [1]
        length = 0
        shift = 1
        previous_discrepancy = 1
        for step in range(len(syndromes)):
            discrepancy = syndromes[step]
            for i in range(1, length + 1):
                if i < len(current):
                    discrepancy ^= field.multiply(current[i], syndromes[step - i])
            if discrepancy == 0:
                shift += 1
                continue
            scale = field.multiply(discrepancy, field.inverse(previous_discrepancy))
            candidate = current + [0] * max(0, len(previous) + shift - len(current))
            for i, coefficient in enumerate(previous):
                candidate[i + shift] ^= field.multiply(scale, coefficient)
            if 2 * length <= step:
                previous = current
                length = step + 1 - length
                previous_discrepancy = discrepancy
                shift = 1
            else:
                shift += 1
            current = candidate
        return _trim(current), length

    def decode(self, received):
        """Returns (codeword, corrected positions) or (received, None) when
        the word is uncorrectable. Positions are list indices."""
        field = self.field
        syndromes = self.syndromes(received)
        if not any(syndromes):
            return list(received), []
        locator, length = self.locator(syndromes)
        degree = len(locator) - 1
        if degree > self.correctable or degree != length:
            return list(received), None

        # Chien search over the positions of the shortened word
        roots = []
        for index in range(self.length):
            power = self.length - 1 - index
            inverse_location = field.power(-power)
            if field.evaluate(locator, inverse_location) == 0:
                roots.append((index, power))
        if len(roots) != degree:
            return list(received), None

        # Forney, first consecutive root alpha^0
        evaluator = [0] * self.parity_symbols
        for i, s in enumerate(syndromes):
            for j, l in enumerate(locator):
                if i + j < self.parity_symbols:
                    evaluator[i + j] ^= field.multiply(s, l)
        derivative = [locator[i] if i % 2 == 1 else 0 for i in range(1, len(locator))]
        corrected = list(received)
        for index, power in roots:
            location = field.power(power)
            inverse_location = field.power(-power)
            denominator = field.evaluate(derivative, inverse_location)
            if denominator == 0:
                return list(received), None
            numerator = field.multiply(location, field.evaluate(evaluator, inverse_location))
            value = field.multiply(numerator, field.inverse(denominator))
            if value == 0:
                return list(received), None
            corrected[index] ^= value
        return corrected, [index for index, _ in roots]


    def solve(self, syndromes):
        """Reformulated inversionless Berlekamp-Massey, as the decoder runs it.
        Returns (locator, evaluator, length), length None when the locator's
        length is above the correctable count."""
        field = self.field
        t = self.correctable
        size = 3 * t + 1
        delta = list(syndromes) + [0] * (size + 1 - len(syndromes))
        delta[3 * t] = 1
        theta = delta[:size]
        gamma = 1
        k = 0
        for _ in range(2 * t):
            discrepancy = delta[0]
            updated = [field.multiply(gamma, delta[i + 1]) ^ field.multiply(discrepancy, theta[i])
                       for i in range(size)] + [0]
            if discrepancy and k >= 0:
                theta = delta[1:size + 1]
                gamma = discrepancy
                k = -k - 1
            else:
                k += 1
            delta = updated
        length = None if k < 0 else (2 * t - k) // 2
        return delta[t:2 * t + 1], delta[:t], length

    def decode_in_line(self, received):
        """The decoder's output: (codeword, corrected positions), positions None
        for an uncorrectable word. The search corrects each root as its word
        leaves, before the root count is known, so a word whose roots do not
        match the locator's length keeps those corrections."""
        field = self.field
        locator, evaluator, length = self.solve(self.syndromes(received))
        if length is None:
            return list(received), None
        corrected = list(received)
        roots = []
        for index in range(self.length):
            power = self.length - 1 - index
            inverse_location = field.power(-power)
            even = field.evaluate([c if i % 2 == 0 else 0 for i, c in enumerate(locator)], inverse_location)
            odd = field.evaluate([c if i % 2 == 1 else 0 for i, c in enumerate(locator)], inverse_location)
            if even != odd:
                continue
            roots.append(index)
            if odd:
                scaled = field.multiply(field.evaluate(evaluator, inverse_location),
                                        field.power(-self.parity_symbols * power))
                corrected[index] ^= field.multiply(scaled, field.inverse(odd))
        if len(roots) != length:
            return corrected, None
        return corrected, roots


GF256 = Field(8, 0x11D)
RS_DATA_OCTETS = 216
RS_PARITY_OCTETS = 32
RS_CODEWORD_OCTETS = 248
EPON_RS = ReedSolomon(GF256, RS_PARITY_OCTETS, RS_CODEWORD_OCTETS)
