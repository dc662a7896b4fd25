WORD_SYMBOLS = 96
TBL_W = 10
TABLE_ENTRIES = 44
CAPTURE_SAMPLES = 1024

SRC_USER = 6
SRC_CONSTANT = 7

# degree and feedback terms, s(n) = xor of s(n - t)
PRBS = {
    0: (7, (7, 6)),
    1: (9, (9, 5)),
    2: (13, (13, 12, 2, 1)),
    3: (15, (15, 14)),
    4: (23, (23, 18)),
    5: (31, (31, 28)),
}

GRAY = (0, 1, 3, 2)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


class Prbs:
    def __init__(self, code, seed):
        self.degree, self.terms = PRBS[code]
        mask = (1 << self.degree) - 1
        seed &= mask
        if seed == 0:
            seed = mask
        # history[i] holds s(n - degree + i), so history[-1] is the last bit
        self.history = [(seed >> i) & 1 for i in range(self.degree)]

    def bit(self):
        value = 0
        for term in self.terms:
            value ^= self.history[self.degree - term]
        self.history = self.history[1:] + [value]
        return value

    def bits(self, count):
        return [self.bit() for _ in range(count)]


class LaneConfig:
    def __init__(self, word):
        self.source = word & 7
        self.q = (word >> 4) & 1
        self.gray = (word >> 5) & 1
        self.precode = (word >> 6) & 1
        self.rows = ((word >> 8) & 0xFF) + 1
        self.level = (word >> 16) & 3


def lane_cfg(source, q=0, gray=0, precode=0, rows=1, level=0):
    return source | q << 4 | gray << 5 | precode << 6 | (rows - 1) << 8 | level << 16


class LaneSource:
    """Lane word stream of one run, from its start."""

    def __init__(self, cfg_word, seed, pattern_rows=None):
        self.cfg = LaneConfig(cfg_word)
        self.prbs = Prbs(self.cfg.source, seed) if self.cfg.source < SRC_USER else None
        self.pattern = pattern_rows or []
        self.row = 0
        self.last_precoded = 0

    def raw_symbols(self):
        cfg = self.cfg
        if self.prbs is not None:
            if cfg.q:
                bits = self.prbs.bits(2 * WORD_SYMBOLS)
                return [2 * bits[2 * i] + bits[2 * i + 1] for i in range(WORD_SYMBOLS)]
            return [3 * b for b in self.prbs.bits(WORD_SYMBOLS)]
        if cfg.source == SRC_USER:
            row = self.pattern[self.row]
            self.row = (self.row + 1) % cfg.rows
            return unpack_word(row)
        return [cfg.level] * WORD_SYMBOLS

    def coded_symbols(self, raw):
        cfg = self.cfg
        binary = self.prbs is not None and not cfg.q
        if cfg.gray and not binary and cfg.source != SRC_CONSTANT:
            raw = [GRAY[s] for s in raw]
        if not cfg.precode:
            return raw
        out = []
        for g in raw:
            self.last_precoded = (g - self.last_precoded) % 4
            out.append(self.last_precoded)
        return out

    def word(self):
        return self.coded_symbols(self.raw_symbols())

    def words(self, count):
        return [self.word() for _ in range(count)]


def precode(symbols, previous=0):
    out = []
    for g in symbols:
        previous = (g - previous) % 4
        out.append(previous)
    return out


def unprecode(symbols, previous=0):
    out = []
    for p in symbols:
        out.append((p + previous) % 4)
        previous = p
    return out


def pack_word(symbols):
    value = 0
    for i, s in enumerate(symbols):
        value |= (s & 3) << (2 * i)
    return value


def unpack_word(value, count=WORD_SYMBOLS):
    return [(value >> (2 * i)) & 3 for i in range(count)]


def table_address(tap, symbol):
    if tap == 2:
        raise ValueError("the main tap has a 16-entry table")
    m = tap if tap < 2 else tap - 1
    return 16 + 4 * m + symbol


def fir_sum(entries, num_taps, window):
    """window(k) gives s(n + k) for k = -num_post .. 2"""
    total = entries[4 * window(-1) + window(0)]
    total += entries[table_address(0, window(2))]
    total += entries[table_address(1, window(1))]
    for tap in range(3, num_taps):
        total += entries[table_address(tap, window(2 - tap))]
    return total


def fir_sample(entries, num_taps, window):
    return max(0, min(255, fir_sum(entries, num_taps, window) + 128))


def partition_samples(entries, num_taps, stream, base):
    """48 samples of the partition whose input word starts at lane index base"""
    samples = []
    for j in range(48):
        n = base - 2 + 2 * j
        samples.append(fir_sample(entries, num_taps, lambda k, n=n: stream(n + k)))
    return samples


def lane_outputs(entries, num_taps, words):
    """even and odd partition samples for each word of a run that follows idle words"""

    def stream(index):
        if index < 0 or index >= WORD_SYMBOLS * len(words):
            return 0
        return words[index // WORD_SYMBOLS][index % WORD_SYMBOLS]

    outputs = []
    for t in range(len(words)):
        even = partition_samples(entries, num_taps, stream, WORD_SYMBOLS * t)
        odd = partition_samples(entries, num_taps, stream, WORD_SYMBOLS * t + 1)
        outputs.append((even, odd))
    return outputs


def pack_samples(samples):
    value = 0
    for j, d in enumerate(samples):
        value |= (d & 0xFF) << (8 * j)
    return value


def tap_word(weight, target=0, update=0):
    return (weight & 0x3FF) | (target & 0xFFFF) << 10 | (update & 1) << 26


def level_word(level):
    return level & 0x3FF


def adjust_word(adjustments):
    """adjustments[p] for p = 0..3, each 7-bit signed"""
    value = 0
    for p, a in enumerate(adjustments):
        value |= (a & 0x7F) << (7 * p)
    return value


def build_tables(words):
    """44 shadow entries from a lane's sixteen tap memory words"""
    weights = [signed(words[k], 10) for k in range(8)]
    levels = [signed(words[8 + s], 10) for s in range(4)]
    entries = [0] * TABLE_ENTRIES
    for c in range(4):
        main = (weights[2] * levels[c]) >> 9
        for p in range(4):
            adjust = signed(words[12 + c] >> (7 * p), 7)
            entries[4 * p + c] = saturate(main + adjust, TBL_W)
    for tap in range(8):
        if tap == 2:
            continue
        for s in range(4):
            entries[table_address(tap, s)] = saturate((weights[tap] * levels[s]) >> 9, TBL_W)
    return entries


def adapt_pass(words, capture, cursor, spacing, step, num_taps):
    """one sign-sign zero-forcing step of every enabled tap below num_taps"""
    words = list(words)
    for tap in range(num_taps):
        word = words[tap]
        if not (word >> 26) & 1:
            continue
        sample = signed(capture[(cursor + (tap - 2) * spacing) % CAPTURE_SAMPLES], 16)
        error = sample - signed(word >> 10, 16)
        weight = signed(word, 10)
        if error > 0:
            weight = saturate(weight - step, TBL_W)
        elif error < 0:
            weight = saturate(weight + step, TBL_W)
        words[tap] = (word & ~0x3FF) | (weight & 0x3FF)
    return words
