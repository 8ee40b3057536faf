# Cashel-SFU reference model

from typing import NamedTuple

LANES = 8
ROW_WORDS_MAX = 256
ROW_LENGTH_MAX = 2048
COEF_WORDS = 128
EXP2_SEGMENTS = 16

MODE_SOFTMAX = 0
MODE_LAYER_NORM = 1

TYPE_DATA = 0
TYPE_GAMMA = 1
TYPE_BETA = 2
TYPE_RESERVED = 3

ADDR_ID = 0x00
ADDR_MODE = 0x04
ADDR_LENGTH = 0x08
ADDR_EPSILON = 0x0C
ADDR_RECIP_N = 0x10
ADDR_COEF_INDEX = 0x14
ADDR_COEF_DATA_LO = 0x18
ADDR_COEF_DATA_HI = 0x1C
ADDR_STATUS = 0x20

ID_VALUE = 0x53465531
LENGTH_RESET = 2048
EPSILON_RESET = 0x3727C5AC

STATUS_LENGTH_ERROR = 1
STATUS_TYPE_ERROR = 2
STATUS_NAN_ROW = 4

BF16_ONE = 0x3F80
BF16_NAN = 0x7FC0

LOG2E_Q15 = 47274
T_LIMIT = (1 << 25) - 1
Y_LIMIT = (1 << 25) - 1
RSEED_BASE = 32
QSEED_BASE = 64

ZERO = "zero"
NORMAL = "normal"
INF = "inf"
NAN = "nan"


class ModelError(Exception):
    pass


def lz(value):
    return value.bit_length() - 1


def norm24(value):
    position = lz(value)
    if position >= 23:
        return value >> (position - 23)
    return value << (23 - position)


# Decode BF16 elements

class Element(NamedTuple):
    kind: str
    sign: int
    exponent: int
    mantissa: int


def decode_bf16(bits):
    sign = (bits >> 15) & 1
    exponent = (bits >> 7) & 0xFF
    fraction = bits & 0x7F
    if exponent == 0:
        return Element(ZERO, sign, 0, 0)
    if exponent == 0xFF:
        return Element(INF if fraction == 0 else NAN, sign, exponent, 0)
    return Element(NORMAL, sign, exponent, 128 + fraction)


# Form the row descriptor

def recip_of_length(length):
    shift = lz(length)
    return shift, (1 << (24 + shift)) // length


# The mean needs 2^-40 of the mean, the variance only the top 25 bits
def recip_mean_of_length(length):
    return (1 << (40 + lz(length))) // length


class Descriptor(NamedTuple):
    mode: int
    length: int
    pn: int
    recip_n: int
    recip_mean: int
    epsilon: int
    row_type: int


# Evaluate exp2

def coefficient_segment(word):
    return (word & 0xFFFF, (word >> 16) & 0xFFFF, (word >> 32) & 0xFFFF)


def exp2_q15(fraction, copy, segments):
    width = 10 - (segments.bit_length() - 1)
    index = fraction >> width
    dx = fraction & ((1 << width) - 1)
    c0, c1, c2 = copy[index]
    value = c0 + ((c1 * dx) >> (width + 1)) + ((c2 * dx * dx) >> (2 * width + 1))
    return min(value, 65535)


def softmax_t(element):
    """Return (T, nan) for one element, T in units of 2^-10."""
    if element.kind == NORMAL:
        product = element.mantissa * LOG2E_Q15
        if element.exponent >= 139:
            magnitude = product << (element.exponent - 139)
        else:
            magnitude = product >> (139 - element.exponent)
        magnitude = min(magnitude, T_LIMIT)
        return (-magnitude if element.sign else magnitude), False
    if element.kind == ZERO:
        return 0, False
    if element.kind == INF and element.sign:
        return -T_LIMIT, False
    return -T_LIMIT, True


# Accumulate in tile pass 1

class Part(NamedTuple):
    max: int
    s1: int
    s2: int
    nan: bool
    empty: bool


EMPTY_PART = Part(0, 0, 0, False, True)


class LaneAccumulator:
    def __init__(self, mode, copy, segments):
        self.mode = mode
        self.copy = copy
        self.segments = segments
        self.empty = True
        self.nan = False
        self.max = 0
        self.s1 = 0
        self.s2 = 0

    def add(self, bits):
        element = decode_bf16(bits)
        if self.mode == MODE_SOFTMAX:
            self._add_softmax(element)
        else:
            self._add_layer_norm(element)

    def _add_softmax(self, element):
        t, nan = softmax_t(element)
        self.nan |= nan
        integer = t >> 10
        contribution = exp2_q15(t & 1023, self.copy, self.segments) << 16
        if self.empty:
            self.max = integer
            self.s1 = contribution
            self.empty = False
            return
        top = max(self.max, integer)
        self.s1 = (self.s1 >> (top - self.max)) + (contribution >> (top - integer))
        self.max = top

    def _add_layer_norm(self, element):
        if element.kind in (INF, NAN):
            self.nan = True
        if element.kind == NORMAL:
            exponent = element.exponent
            mantissa = element.mantissa
        else:
            exponent = 0
            mantissa = 0
        sign = element.sign
        mag1 = mantissa << 23
        mag2 = (mantissa * mantissa) << 16
        if self.empty:
            self.max = exponent
            self.s1 = -mag1 if sign else mag1
            self.s2 = mag2
            self.empty = False
            return
        top = max(self.max, exponent)
        rise = top - self.max
        drop = top - exponent
        term = mag1 >> drop
        self.s1 = (self.s1 >> rise) + (-term if sign else term)
        self.s2 = (self.s2 >> (2 * rise)) + (mag2 >> (2 * drop))
        self.max = top

    def part(self):
        if self.empty:
            return EMPTY_PART
        return Part(self.max, self.s1, self.s2, self.nan, False)


# Reduce across the tiles

def reduce_node(a, b, mode):
    if a.empty:
        return b
    if b.empty:
        return a
    top = max(a.max, b.max)
    rise_a = top - a.max
    rise_b = top - b.max
    s1 = (a.s1 >> rise_a) + (b.s1 >> rise_b)
    if mode == MODE_SOFTMAX:
        s2 = 0
    else:
        s2 = (a.s2 >> (2 * rise_a)) + (b.s2 >> (2 * rise_b))
    return Part(top, s1, s2, a.nan or b.nan, False)


def reduce_tree(parts, mode):
    level = list(parts)
    while len(level) > 1:
        level = [reduce_node(level[k], level[k + 1], mode) for k in range(0, len(level), 2)]
    return level[0]


# Compute the row scale

class RowScale(NamedTuple):
    max: int
    offset: int
    scale_y: int
    scale_exp: int
    nan: bool


def newton_reciprocal(total, seed_of):
    if total == 0:
        return Y_LIMIT, 0
    position = lz(total)
    a = norm24(total)
    y = seed_of(RSEED_BASE + ((a >> 18) & 31)) << 8
    for _ in range(2):
        p = (a * y) >> 23
        error = 0 if p >= 1 << 25 else (1 << 25) - p
        y = (y * error) >> 24
        if y >= 1 << 25:
            y = Y_LIMIT
    return y, 31 - position


def float_add(high, low):
    """Add two (mantissa, exponent) pairs, None for zero; high wins a tie."""
    if high is None:
        return low
    if low is None:
        return high
    if low[1] > high[1]:
        high, low = low, high
    total = high[0] + (low[0] >> (high[1] - low[1]))
    if total >= 1 << 24:
        return total >> 1, high[1] + 1
    return total, high[1]


def epsilon_value(bits):
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return None
    return (1 << 23) + (bits & 0x7FFFFF), exponent - 150


def variance_value(reduced, descriptor):
    length = descriptor.length
    shift = descriptor.pn
    recip = descriptor.recip_n
    exponent = reduced.max
    difference = length * reduced.s2 * (1 << 30) - reduced.s1 * reduced.s1
    if difference <= 0:
        return None
    position = lz(difference)
    q = (norm24(difference) * recip) >> 24
    q = (q * recip) >> 24
    return norm24(q), position - 23 + 2 * exponent - 314 - 2 * shift + lz(q) - 23


def newton_rsqrt(value, seed_of):
    """Return (y, wh) with 1/sqrt(value) ~ y * 2^(-24 - wh)."""
    mantissa, exponent = value
    power = exponent + 23
    odd = power & 1
    a = mantissa << 1 if odd else mantissa
    half = (power - odd) >> 1
    y = seed_of(QSEED_BASE + odd * 32 + ((mantissa >> 18) & 31)) << 8
    for _ in range(2):
        square = (y * y) >> 24
        p = (a * square) >> 23
        error = 0 if p >= 3 << 24 else (3 << 24) - p
        y = (y * error) >> 25
        if y >= 1 << 25:
            y = Y_LIMIT
    return y, half


def softmax_scale(reduced, seed_of):
    scale_y, scale_exp = newton_reciprocal(reduced.s1, seed_of)
    return RowScale(reduced.max, 0, scale_y, scale_exp, reduced.nan)


def layer_norm_scale(reduced, descriptor, seed_of):
    offset = (reduced.s1 * descriptor.recip_mean) >> (40 + descriptor.pn)
    variance = variance_value(reduced, descriptor)
    value = float_add(variance, epsilon_value(descriptor.epsilon))
    if value is None:
        return RowScale(reduced.max, offset, Y_LIMIT, 0, reduced.nan)
    scale_y, half = newton_rsqrt(value, seed_of)
    return RowScale(reduced.max, offset, scale_y, -half + reduced.max - 157, reduced.nan)


# Round to BF16

def round_bf16(total, exponent):
    """Round total * 2^exponent to BF16, nearest even, with flush to zero."""
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = -total if sign else total
    position = lz(magnitude)
    shift = position - 7
    if shift > 0:
        rounded = magnitude >> shift
        remainder = magnitude - (rounded << shift)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and rounded & 1):
            rounded += 1
        if rounded == 256:
            rounded = 128
            position += 1
    else:
        rounded = magnitude << -shift
    biased = position + exponent + 127
    if biased <= 0:
        return sign << 15
    if biased >= 255:
        return (sign << 15) | 0x7F80
    return (sign << 15) | (biased << 7) | (rounded & 0x7F)


def add_and_round(product, beta):
    """Each term is (signed mantissa, exponent) or None for zero."""
    terms = [term for term in (product, beta) if term is not None]
    if not terms:
        return 0
    base = min(term[1] for term in terms)
    total = sum(term[0] << (term[1] - base) for term in terms)
    return round_bf16(total, base)


# Normalize in tile pass 2

def pass2_scaled(bits, mode, row, copy, segments):
    """Return z of one valid element as (sign, mz, xz), or None where z is zero."""
    element = decode_bf16(bits)
    scaled = None
    if mode == MODE_SOFTMAX:
        t, _ = softmax_t(element)
        e2 = exp2_q15(t & 1023, copy, segments)
        drop = min(row.max - (t >> 10), 255)
        if e2 != 0:
            scaled = (0, e2 << 8, -23 - drop)
    else:
        x = 0
        if element.kind == NORMAL:
            x = (element.mantissa << 23) >> (row.max - element.exponent)
            x = -x if element.sign else x
        d = x - row.offset
        if d != 0:
            magnitude = abs(d)
            scaled = (1 if d < 0 else 0, norm24(magnitude), lz(magnitude) - 23)

    if scaled is None:
        return None
    sign, mantissa, exponent = scaled
    p = mantissa * row.scale_y
    if p == 0:
        return None
    return sign, norm24(p), (lz(p) - 23) + exponent - 24 + row.scale_exp


def pass2_element(bits, mode, row, gamma, beta, copy, segments):
    """Normalize one valid element of a data row whose nan flag is clear."""
    gamma_element = decode_bf16(gamma)
    beta_element = decode_bf16(beta)
    if gamma_element.kind in (INF, NAN) or beta_element.kind in (INF, NAN):
        return BF16_NAN

    z = pass2_scaled(bits, mode, row, copy, segments)
    product = None
    if z is not None and gamma_element.kind == NORMAL:
        sign, mz, xz = z
        mp = mz * gamma_element.mantissa
        if sign ^ gamma_element.sign:
            mp = -mp
        product = (mp, xz + gamma_element.exponent - 134)

    beta_term = None
    if beta_element.kind == NORMAL:
        mb = -beta_element.mantissa if beta_element.sign else beta_element.mantissa
        beta_term = (mb, beta_element.exponent - 134)
    return add_and_round(product, beta_term)


# Pack and unpack words

def unpack_word(word):
    return [(word >> (16 * lane)) & 0xFFFF for lane in range(LANES)]


def pack_word(elements):
    word = 0
    for lane, element in enumerate(elements):
        word |= (element & 0xFFFF) << (16 * lane)
    return word


class RowTrace(NamedTuple):
    descriptor: Descriptor
    words: list
    parts: list
    reduced: Part
    scale: RowScale
    outputs: list


# Keep block state and take events

class SfuModel:
    def __init__(self, segments=EXP2_SEGMENTS):
        if segments not in (8, 16, 32):
            raise ModelError(f"EXP2_SEGMENTS {segments} is not 8, 16 or 32")
        self.segments = segments
        self.coef_store = [None] * COEF_WORDS
        self.tile_copy = [None] * segments
        self.gamma_store = [None] * ROW_WORDS_MAX
        self.beta_store = [None] * ROW_WORDS_MAX
        self.compute_in_reset = False
        self.config_in_reset = False
        self.last_trace = None
        self._reset_registers()
        self._reset_compute()

    # Apply resets

    # Settings reach the compute domain before the next event, because the testbench waits
    # for each write's cfg_ack, so one set of registers stands in for both settings banks.
    def _reset_registers(self):
        self.mode = MODE_SOFTMAX
        self.length = LENGTH_RESET
        self.epsilon = EPSILON_RESET
        self.coef_index = 0
        self.coef_lo = 0
        self.coef_hi = 0
        self.status = 0

    def _reset_compute(self):
        self.gamma_valid = False
        self.beta_valid = False
        self.row_words = []
        self.row_count = 0
        self.row_descriptor = None

    def set_resets(self, compute, config):
        """Apply reset levels: True holds that domain in reset."""
        if compute and not self.compute_in_reset:
            self._reset_compute()
        if config and not self.config_in_reset:
            self._reset_registers()
        self.compute_in_reset = compute
        self.config_in_reset = config

    def compute_reset(self):
        self.set_resets(True, self.config_in_reset)
        self.set_resets(False, self.config_in_reset)

    def config_reset(self):
        self.set_resets(self.compute_in_reset, True)
        self.set_resets(self.compute_in_reset, False)

    # Serve the register port

    def recip_n(self):
        return recip_of_length(self.length)[1]

    def register_read(self, address):
        """Return (rdata, error)."""
        if self.config_in_reset:
            raise ModelError("register access while rst_cfg_n is asserted")
        values = {
            ADDR_ID: ID_VALUE,
            ADDR_MODE: self.mode,
            ADDR_LENGTH: self.length,
            ADDR_EPSILON: self.epsilon,
            ADDR_RECIP_N: self.recip_n(),
            ADDR_COEF_INDEX: self.coef_index,
            ADDR_COEF_DATA_LO: self.coef_lo,
            ADDR_COEF_DATA_HI: self.coef_hi,
            ADDR_STATUS: self.status,
        }
        if address not in values:
            return 0, 1
        return values[address], 0

    def register_write(self, address, data):
        """Return the expected cfg_error."""
        if self.config_in_reset:
            raise ModelError("register access while rst_cfg_n is asserted")
        data &= 0xFFFFFFFF
        if address == ADDR_MODE:
            self.mode = data & 1
        elif address == ADDR_LENGTH:
            if not 1 <= data <= ROW_LENGTH_MAX:
                return 1
            self.length = data
        elif address == ADDR_EPSILON:
            if data >> 31 or ((data >> 23) & 0xFF) == 0xFF:
                return 1
            self.epsilon = data
        elif address == ADDR_COEF_INDEX:
            self.coef_index = data & (COEF_WORDS - 1)
        elif address == ADDR_COEF_DATA_LO:
            self.coef_lo = data
        elif address == ADDR_COEF_DATA_HI:
            if self.compute_in_reset:
                return 1
            self.coef_hi = data
            word = (data << 32) | self.coef_lo
            self.coef_store[self.coef_index] = word
            if self.coef_index < self.segments:
                self.tile_copy[self.coef_index] = coefficient_segment(word)
            self.coef_index = (self.coef_index + 1) % COEF_WORDS
        elif address == ADDR_STATUS:
            self.status &= ~data & 7
        else:
            return 1
        return 0

    # Take stream words

    def stream_word(self, data, row_type, last):
        """Take one input word; return the output words [(data, last)] it completes."""
        if self.compute_in_reset:
            raise ModelError("stream word while rst_n is asserted")
        if self.row_count == 0:
            if row_type == TYPE_RESERVED:
                self.status |= STATUS_TYPE_ERROR
            shift, recip = recip_of_length(self.length)
            self.row_descriptor = Descriptor(self.mode, self.length, shift, recip,
                                             recip_mean_of_length(self.length),
                                             self.epsilon, row_type)
            self.row_words = []
        self.row_count += 1
        if self.row_count <= ROW_WORDS_MAX:
            self.row_words.append(data & ((1 << 128) - 1))
        else:
            self.status |= STATUS_LENGTH_ERROR
        if not last:
            return []

        descriptor = self.row_descriptor
        if self.row_count != -(-descriptor.length // LANES):
            self.status |= STATUS_LENGTH_ERROR
        words = self.row_words
        self.row_words = []
        self.row_count = 0
        if descriptor.row_type == TYPE_GAMMA:
            self.gamma_store[:len(words)] = words
            self.gamma_valid = True
            return []
        if descriptor.row_type == TYPE_BETA:
            self.beta_store[:len(words)] = words
            self.beta_valid = True
            return []
        return self._data_row(words, descriptor)

    def _tile_copy(self):
        if None in self.tile_copy:
            index = self.tile_copy.index(None)
            raise ModelError(f"exp2 segment {index} used before it was loaded")
        return list(self.tile_copy)

    def _seed(self, index):
        word = self.coef_store[index]
        if word is None:
            raise ModelError(f"coefficient word {index} used before it was loaded")
        return word & 0xFFFF

    def _parameter(self, store, valid, default, word, lane):
        if not valid:
            return default
        if store[word] is None:
            raise ModelError(f"gamma or beta word {word} used before it was stored")
        return (store[word] >> (16 * lane)) & 0xFFFF

    def _data_row(self, words, descriptor):
        mode = descriptor.mode
        length = descriptor.length
        copy = self._tile_copy()

        # Run pass 1 with one accumulator per lane
        lanes = [LaneAccumulator(mode, copy, self.segments) for _ in range(LANES)]
        for word_index, word in enumerate(words):
            for lane, bits in enumerate(unpack_word(word)):
                if word_index * LANES + lane < length:
                    lanes[lane].add(bits)
        parts = [lane.part() for lane in lanes]

        # Reduce and form the row scale
        reduced = reduce_tree(parts, mode)
        if mode == MODE_SOFTMAX:
            scale = softmax_scale(reduced, self._seed)
        else:
            scale = layer_norm_scale(reduced, descriptor, self._seed)
        if scale.nan:
            self.status |= STATUS_NAN_ROW

        # Run pass 2
        layer_norm = mode == MODE_LAYER_NORM
        outputs = []
        for word_index, word in enumerate(words):
            results = []
            for lane, bits in enumerate(unpack_word(word)):
                if word_index * LANES + lane >= length:
                    results.append(0)
                    continue
                if scale.nan:
                    results.append(BF16_NAN)
                    continue
                gamma = BF16_ONE
                beta = 0
                if layer_norm:
                    gamma = self._parameter(self.gamma_store, self.gamma_valid, BF16_ONE,
                                            word_index, lane)
                    beta = self._parameter(self.beta_store, self.beta_valid, 0,
                                           word_index, lane)
                results.append(pass2_element(bits, mode, scale, gamma, beta, copy,
                                             self.segments))
            outputs.append((pack_word(results), word_index == len(words) - 1))

        self.last_trace = RowTrace(descriptor, words, parts, reduced, scale, outputs)
        return outputs
