from collections import Counter
from dataclasses import dataclass, field
from fractions import Fraction

import numpy as np

# CONSTANTS

FP32_NEG_INF = 0xFF800000
FP32_ONE = 0x3F800000
TOKENS = 2048
PARTITIONS = 8
ROWS = 256
ELEMENTS = 64
SLOTS = 8

STATUS_NAN = 1
STATUS_SATURATED = 2
STATUS_LENGTH = 4
STATUS_ZERO_SUM = 8

POWER_TABLE = np.array([
    65536, 66250, 66971, 67700, 68438, 69183, 69936, 70698,
    71468, 72246, 73032, 73828, 74632, 75444, 76266, 77096,
    77936, 78785, 79642, 80510, 81386, 82273, 83169, 84074,
    84990, 85915, 86851, 87796, 88752, 89719, 90696, 91684,
    92682, 93691, 94711, 95743, 96785, 97839, 98905, 99982,
    101070, 102171, 103283, 104408, 105545, 106694, 107856, 109031,
    110218, 111418, 112631, 113858, 115098, 116351, 117618, 118899,
    120194, 121502, 122825, 124163, 125515, 126882, 128263, 129660,
    131072], dtype=np.int64)

# Rounding events (ties, flushes) by operation, read by the case generator.
STATS = Counter()


def _int(x):
    return np.asarray(x, dtype=np.int64)


def bit_length(n):
    """Bit length of non-negative int64 values, by integer halving."""
    n = _int(n).copy()
    length = np.zeros(n.shape, dtype=np.int64)
    for shift in (32, 16, 8, 4, 2, 1):
        big = (n >> shift) != 0
        n = np.where(big, n >> shift, n)
        length += np.where(big, shift, 0)
    return length + (n != 0)


def _shl(value, shift):
    return np.left_shift(_int(value), _int(shift))


def _round_to_bits(n, precision, name):
    """RNE of n to `precision` significant bits.

    Returns (q, k) with the result q * 2^k (q has exactly `precision` bits
    unless n is zero).
    """
    n = _int(n)
    k = bit_length(n) - precision
    drop = np.maximum(k, 0)
    q = _shl(n >> drop, np.maximum(-k, 0))
    rem = n & (_shl(1, drop) - 1)
    half = np.where(drop > 0, _shl(1, np.maximum(drop - 1, 0)), 0)
    tie = (drop > 0) & (rem == half)
    up = (drop > 0) & ((rem > half) | (tie & ((q & 1) == 1)))
    STATS[name + "_tie"] += int(np.count_nonzero(tie))
    q = q + up
    carry = (q >> precision) != 0
    q = np.where(carry, q >> 1, q)
    k = k + carry
    return q, k


# FP32

def fp32_fields(bits):
    bits = _int(bits)
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    mantissa = np.where(exponent == 0, 0, (bits & 0x7FFFFF) | 0x800000)
    return sign, exponent, mantissa


def fp32_round(sign, n, exponent, name="fp32"):
    """FP32 bits nearest to (-1)^sign * n * 2^exponent.

    Magnitudes below 2^-126 after rounding, and every zero, give +0.
    """
    q, k = _round_to_bits(n, 24, name)
    biased = _int(exponent) + k + 23 + 127
    zero = (_int(n) == 0) | (biased < 1)
    STATS[name + "_flush"] += int(np.count_nonzero((_int(n) != 0) & (biased < 1)))
    if np.any(~zero & (biased >= 255)):
        raise OverflowError("FP32 overflow in " + name)
    bits = (_int(sign) << 31) | (np.clip(biased, 0, 254) << 23) | (q & 0x7FFFFF)
    return np.where(zero, 0, bits)


def fp32_mul(a, b, name="mul"):
    sign_a, exp_a, man_a = fp32_fields(a)
    sign_b, exp_b, man_b = fp32_fields(b)
    if np.any((exp_a == 255) | (exp_b == 255)):
        raise ValueError("infinite or NaN operand in " + name)
    return fp32_round(sign_a ^ sign_b, man_a * man_b, exp_a + exp_b - 300, name)


def fp32_add(a, b, name="add"):
    a = _int(a)
    b = _int(b)
    sign_a, exp_a, man_a = fp32_fields(a)
    sign_b, exp_b, man_b = fp32_fields(b)
    if np.any((exp_a == 255) | (exp_b == 255)):
        raise ValueError("infinite or NaN operand in " + name)

    # order by magnitude
    swap = (exp_b > exp_a) | ((exp_b == exp_a) & (man_b > man_a))
    sign_big = np.where(swap, sign_b, sign_a)
    sign_small = np.where(swap, sign_a, sign_b)
    exp_big = np.where(swap, exp_b, exp_a)
    man_big = np.where(swap, man_b, man_a)
    man_small = np.where(swap, man_a, man_b)
    distance = np.minimum(exp_big - np.where(swap, exp_a, exp_b), 60)

    # align with a sticky half unit
    # Bits shifted out of the smaller operand are replaced by half a unit, 28
    # bits below the last place of the larger one. No rounding boundary lies
    # that deep, so the sum rounds exactly as the exact sum would.
    small = man_small << 27
    aligned = small >> distance
    lost = (aligned << distance) != small
    big = man_big << 28
    small = (aligned << 1) | lost

    total = np.where(sign_big == sign_small, big + small, big - small)
    result = fp32_round(sign_big, total, exp_big - 150 - 28, name)
    return np.where(man_small == 0, np.where(swap, b, a) * (man_big != 0), result)


def fp32_order(bits):
    """Signed integer key that orders FP32 values, minus infinity included."""
    bits = _int(bits)
    magnitude = bits & 0x7FFFFFFF
    return np.where((bits >> 31) & 1, -magnitude, magnitude)


def fp32_max(a, b):
    return np.where(fp32_order(b) > fp32_order(a), _int(b), _int(a))


def fp32_to_fixed(bits):
    """Value times 2^18 as an exact integer (scores and maxima only)."""
    sign, exponent, mantissa = fp32_fields(bits)
    if np.any(exponent > 150):
        raise ValueError("magnitude of 2^24 or more")
    shift = exponent - 132
    up = _shl(mantissa, np.maximum(shift, 0))
    value = up >> np.maximum(-shift, 0)
    if np.any((value << np.maximum(-shift, 0)) != up):
        raise ValueError("value is not a multiple of 2^-18")
    return np.where(sign == 1, -value, value)


def fp32_value(bits):
    """Exact value of FP32 bits as a Fraction (tests and reports)."""
    bits = int(bits)
    exponent = (bits >> 23) & 0xFF
    if exponent == 255:
        raise ValueError("not finite")
    if exponent == 0:
        return Fraction(0)
    value = Fraction((bits & 0x7FFFFF) | 0x800000) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


# E4M3

def e4m3_decode(code):
    """E4M3 code to the signed integer X of X * 2^-9, NaN read as zero."""
    code = _int(code)
    exponent = (code >> 3) & 0xF
    fraction = code & 7
    magnitude = np.where(exponent == 0, fraction,
                         _shl(8 + fraction, np.maximum(exponent - 1, 0)))
    magnitude = np.where((code & 0x7F) == 0x7F, 0, magnitude)
    return np.where(code & 0x80, -magnitude, magnitude)


def e4m3_encode(sign, magnitude):
    """Encode an exact E4M3 magnitude X (units of 2^-9); zero gives 0x00."""
    magnitude = _int(magnitude)
    shift = np.maximum(bit_length(magnitude) - 4, 0)
    fraction = np.where(magnitude < 8, magnitude, (magnitude >> shift) - 8)
    exponent = np.where(magnitude < 8, 0, shift + 1)
    if np.any((magnitude >= 8) & (_shl(fraction + 8, shift) != magnitude)):
        raise ValueError("not an E4M3 value")
    if np.any(magnitude > 229376):
        raise ValueError("E4M3 out of range")
    code = (_int(sign) << 7) | (exponent << 3) | fraction
    return np.where(magnitude == 0, 0, code)


def e4m3_to_fp32(code):
    x = e4m3_decode(code)
    return fp32_round((x < 0).astype(np.int64), np.abs(x), -9, "e4m3")


# BF16

def bf16_fields(bits):
    bits = _int(bits)
    return (bits >> 15) & 1, (bits >> 7) & 0xFF, bits & 0x7F


def bf16_round(sign, n, exponent, name="bf16"):
    """BF16 bits nearest to (-1)^sign * n * 2^exponent, flushed below 2^-126."""
    q, k = _round_to_bits(n, 8, name)
    biased = _int(exponent) + k + 7 + 127
    zero = (_int(n) == 0) | (biased < 1)
    if np.any(~zero & (biased >= 255)):
        raise OverflowError("BF16 overflow")
    bits = (_int(sign) << 15) | (np.clip(biased, 0, 254) << 7) | (q & 0x7F)
    return np.where(zero, 0, bits)


# QUERY CONVERSION

def convert_elements(query, scale, with_ties=False):
    """BF16 query elements times the BF16 scale, rounded to E4M3.

    Returns (codes, nan, saturated) arrays of the shape of `query`, and a
    mask of the products that fell exactly between two E4M3 values if
    `with_ties` is set.
    """
    query = _int(query)
    sign_q, exp_q, frac_q = bf16_fields(query)
    sign_c, exp_c, frac_c = bf16_fields(np.broadcast_to(_int(scale), query.shape))
    sign = sign_q ^ sign_c

    # classes
    nan_q = (exp_q == 255) & (frac_q != 0)
    nan_c = (exp_c == 255) & (frac_c != 0)
    inf_q = (exp_q == 255) & (frac_q == 0)
    inf_c = (exp_c == 255) & (frac_c == 0)
    zero_q = exp_q == 0
    zero_c = exp_c == 0
    nan = nan_q | nan_c | (inf_q & zero_c) | (inf_c & zero_q)
    infinite = ~nan & (inf_q | inf_c)
    finite = ~nan & ~infinite & ~zero_q & ~zero_c

    # exact product n * 2^e
    n = np.where(finite, (128 + frac_q) * (128 + frac_c), 0)
    e = exp_q + exp_c - 268
    length = bit_length(n)
    top = length - 1 + e
    over = finite & ((top >= 9) | ((top == 8) & (n > _shl(448, np.clip(length - 9, 0, 16)))))
    saturated = infinite | over

    # RNE on the E4M3 grid, spacing 2^-9 at the bottom
    grid = np.maximum(top - 3, -9)
    shift = np.clip(grid - e, 1, 20)
    r = n >> shift
    rem = n & (_shl(1, shift) - 1)
    half = _shl(1, shift - 1)
    tie = finite & ~over & (rem == half)
    STATS["qconv_tie"] += int(np.count_nonzero(tie))
    r = r + ((rem > half) | (tie & ((r & 1) == 1)))
    magnitude = np.where(finite & ~over, _shl(r, np.clip(grid + 9, 0, 14)), 0)

    code = e4m3_encode(sign, magnitude)
    code = np.where(saturated, (sign << 7) | 0x7E, code)
    code = np.where(nan, 0, code)
    if with_ties:
        return code, nan, saturated, tie
    return code, nan, saturated


def convert_query(elements, scale):
    """Convert the 64 elements of one query; returns (codes, status bits)."""
    codes, nan, saturated = convert_elements(elements, scale & 0xFFFF)
    status = (STATUS_NAN if nan.any() else 0) | (STATUS_SATURATED if saturated.any() else 0)
    return codes, status


# DOT PRODUCT

def dot_integer(query_codes, key_codes):
    """Exact integer sum of Xq * Xk over the last axis."""
    return np.sum(e4m3_decode(query_codes) * e4m3_decode(key_codes), axis=-1)


def score_from_integer(total):
    total = _int(total)
    return fp32_round((total < 0).astype(np.int64), np.abs(total), -18, "dot")


def dot_score(query_codes, key_codes):
    return score_from_integer(dot_integer(query_codes, key_codes))


# POWER OF TWO

def power_of_two_fixed(difference):
    """E(D) as FP32 bits for D >= 0 given as the exact integer D * 2^18."""
    n = _int(difference) >> 2
    gone = n >= 126 << 16
    i = np.minimum(n >> 16, 125)
    f = n & 0xFFFF

    u = 65536 - f
    j = np.minimum(u >> 10, 63)
    r = u & 1023
    y = POWER_TABLE[j] + (((POWER_TABLE[j + 1] - POWER_TABLE[j]) * r) >> 10)
    interpolated = ((126 - i) << 23) | ((y - 65536) << 7)
    exact = (127 - i) << 23

    result = np.where(f == 0, exact, interpolated)
    return np.where(gone, 0, result)


def power_of_two(a, b):
    """E(a - b) as FP32 bits; a and b are scores or maxima, a >= b."""
    a = _int(a)
    b = _int(b)
    no_max = b == FP32_NEG_INF
    difference = fp32_to_fixed(np.where(no_max, 0, a)) - fp32_to_fixed(np.where(no_max, 0, b))
    if np.any(~no_max & (difference < 0)):
        raise ValueError("E of a negative difference")
    return np.where(no_max, 0, power_of_two_fixed(np.maximum(difference, 0)))


# SOFTMAX AND MERGE

def softmax_step(m, l, s, masked=None):
    """One pair of a slot; returns (m', l', alpha, p).

    A masked pair takes the score minus infinity, alpha 1.0 and p +0 by
    selection, whatever its own score was.
    """
    if masked is not None:
        s = np.where(masked, FP32_NEG_INF, s)
    m_new = fp32_max(m, s)
    alpha = power_of_two(m_new, m)
    p = power_of_two(m_new, s)
    if masked is not None:
        alpha = np.where(masked, FP32_ONE, alpha)
        p = np.where(masked, 0, p)
    l_new = fp32_add(fp32_mul(l, alpha, "mul_l"), p, "add_l")
    return m_new, l_new, alpha, p


def merge_step(accumulators, alpha, p, values, first, masked=None):
    """Value merge of one pair; `values` are FP32 bits of the value elements.

    The p * v term of a masked pair is +0 by selection.
    """
    weighted = fp32_mul(_int(p)[..., None], values, "mulv")
    if masked is not None:
        weighted = np.where(_int(masked)[..., None] != 0, 0, weighted)
    if first:
        return weighted
    scaled = fp32_mul(accumulators, _int(alpha)[..., None], "mul_a")
    return fp32_add(scaled, weighted, "add_a")


# PARTITION

@dataclass
class PartitionState:
    """Per-slot state of a set of partitions after the last token.

    Arrays are indexed [partition, slot] (m, l) and [partition, slot, j] (A).
    """
    m: np.ndarray
    l: np.ndarray
    accumulators: np.ndarray


def row_limits(lengths, part_ids):
    """Rows below the context length, [partition, slot].

    Local row t of partition part_id is token 256 * part_id + t. A length of
    zero keeps the whole set.
    """
    lengths = _int(lengths)
    part_ids = _int(part_ids)
    below = np.clip(lengths[None, :] - ROWS * part_ids[:, None], 0, ROWS)
    return np.where(lengths[None, :] == 0, ROWS, below)


def partition_pass(keys, values, query_codes, lengths=None, part_ids=None):
    """Run one pass over the rows of one or more partitions.

    keys, values: E4M3 codes [partitions, 256, 64] (or [256, 64] for one).
    query_codes: E4M3 codes [slots, 64] in slot order.
    lengths: context length of each slot, for the engine with the
    variable-length change; None gives the first release, which scores
    every row. part_ids: index of each partition (0 up by default).
    """
    keys = _int(keys)
    values = _int(values)
    single = keys.ndim == 2
    if single:
        keys = keys[None]
        values = values[None]
    query = e4m3_decode(_int(query_codes))

    limits = None
    if lengths is not None:
        if part_ids is None:
            if single:
                raise ValueError("a single partition needs its part_id")
            part_ids = np.arange(keys.shape[0])
        limits = row_limits(lengths, np.atleast_1d(part_ids))

    totals = np.matmul(e4m3_decode(keys), query.T)
    scores = score_from_integer(totals)
    value_bits = e4m3_to_fp32(values)

    shape = (keys.shape[0], query.shape[0])
    m = np.full(shape, FP32_NEG_INF, dtype=np.int64)
    l = np.zeros(shape, dtype=np.int64)
    accumulators = np.zeros(shape + (ELEMENTS,), dtype=np.int64)
    for row in range(keys.shape[1]):
        masked = None if limits is None else row >= limits
        m, l, alpha, p = softmax_step(m, l, scores[:, row, :], masked)
        accumulators = merge_step(accumulators, alpha, p, value_bits[:, row, None, :], row == 0, masked)

    if single:
        return PartitionState(m[0], l[0], accumulators[0])
    return PartitionState(m, l, accumulators)


def global_maximum(m):
    """M over the partition axis (axis 0); minus infinity is the least value."""
    result = _int(m)[0]
    for part in _int(m)[1:]:
        result = fp32_max(result, part)
    return result


def drain(state, maximum):
    """Drain of every slot: g, mul(l, g) and mul(A[j], g).

    `maximum` holds M per slot. Returns (g, lg, ag) with the shapes of
    state.l and state.accumulators.
    """
    g = power_of_two(np.broadcast_to(_int(maximum), state.m.shape), state.m)
    lg = fp32_mul(state.l, g, "mul_drain")
    ag = fp32_mul(state.accumulators, g[..., None], "mul_drain")
    return g, lg, ag


def ml_word(m, l):
    return (int(l) << 32) | int(m)


def drain_words(lg, ag):
    """The 33 link words of one slot's drain from one partition."""
    words = [int(lg)]
    for w in range(1, 33):
        words.append((int(ag[2 * w - 1]) << 32) | int(ag[2 * w - 2]))
    return words


# TOP

def tree_sum(parts):
    """Fixed eight-way sum over axis 0."""
    x = _int(parts)
    if x.shape[0] != PARTITIONS:
        raise ValueError("tree sum takes eight partials")
    first = fp32_add(fp32_add(x[0], x[1], "add_top"), fp32_add(x[2], x[3], "add_top"), "add_top")
    second = fp32_add(fp32_add(x[4], x[5], "add_top"), fp32_add(x[6], x[7], "add_top"), "add_top")
    return fp32_add(first, second, "add_top")


def bf16_divide(y, total):
    """y / total rounded RNE to BF16 from the exact quotient (total nonzero)."""
    sign_y, exp_y, man_y = fp32_fields(y)
    sign_t, exp_t, man_t = fp32_fields(np.broadcast_to(_int(total), _int(y).shape))
    if np.any(man_t == 0):
        raise ZeroDivisionError("L is zero")
    numerator = man_y << 36
    quotient = numerator // man_t
    sticky = (numerator % man_t) != 0

    # The remainder is folded in as a half unit below the quotient, so that
    # an inexact quotient never reads as a tie.
    return bf16_round(sign_y ^ sign_t, (quotient << 1) | sticky, exp_y - exp_t - 37, "div")


def normalize(y, total):
    """Result elements and the zero-sum flag from Y[0..63] and L."""
    if (int(total) & 0x7FFFFFFF) == 0:
        return np.zeros(ELEMENTS, dtype=np.int64), True
    return bf16_divide(y, total), False


# MESSAGES

def pack_elements(elements, width):
    """Pack a list of integers of `width` bits into one little-endian word."""
    word = 0
    for k, element in enumerate(elements):
        word |= (int(element) & ((1 << width) - 1)) << (width * k)
    return word


def unpack_elements(word, width, count):
    mask = (1 << width) - 1
    return [(word >> (width * k)) & mask for k in range(count)]


@dataclass
class Query:
    slot: int
    elements: list            # 64 BF16 bit patterns
    tag: int = 0
    last: bool = False
    length: int = 0
    reserved: int = 0         # header bits [255:32]

    def beats(self):
        header = (self.slot & 7) | (int(self.last) << 3) | ((self.tag & 0xFF) << 8)
        header |= (self.length & 0xFFFF) << 16
        header |= self.reserved << 32
        data = [pack_elements(self.elements[16 * b:16 * b + 16], 16) for b in range(4)]
        return [header] + data

    @classmethod
    def from_beats(cls, beats):
        header = beats[0]
        elements = []
        for beat in beats[1:5]:
            elements += unpack_elements(beat, 16, 16)
        return cls(slot=header & 7, elements=elements, tag=(header >> 8) & 0xFF,
                   last=bool((header >> 3) & 1), length=(header >> 16) & 0xFFFF,
                   reserved=header >> 32)


@dataclass
class Result:
    slot: int
    tag: int
    status: int
    elements: list            # 64 BF16 bit patterns

    def beats(self):
        header = self.slot | (self.tag << 8) | (self.status << 16)
        data = [pack_elements(self.elements[16 * b:16 * b + 16], 16) for b in range(4)]
        return [header] + data


def kv_beats(keys, values):
    """Fill beats of tokens 0..N-1 (four a token) from E4M3 codes [N, 64]."""
    beats = []
    for key, value in zip(_int(keys), _int(values)):
        beats += [pack_elements(key[:32], 8), pack_elements(key[32:], 8),
                  pack_elements(value[:32], 8), pack_elements(value[32:], 8)]
    return beats


def kv_tokens(beats):
    """E4M3 key and value codes [N, 64] from fill beats."""
    count = len(beats) // 4
    keys = np.zeros((count, ELEMENTS), dtype=np.int64)
    values = np.zeros((count, ELEMENTS), dtype=np.int64)
    for t in range(count):
        keys[t] = unpack_elements(beats[4 * t], 8, 32) + unpack_elements(beats[4 * t + 1], 8, 32)
        values[t] = unpack_elements(beats[4 * t + 2], 8, 32) + unpack_elements(beats[4 * t + 3], 8, 32)
    return keys, values


# ENGINE

@dataclass
class PassRecord:
    """Everything one pass produced, for partition-level checks."""
    slots: list
    query_codes: np.ndarray   # [slots, 64]
    state: PartitionState     # [partition, slot]
    maximum: np.ndarray       # M per slot
    g: np.ndarray             # [partition, slot]
    lg: np.ndarray            # [partition, slot]
    ag: np.ndarray            # [partition, slot, 64]
    total: np.ndarray         # L per slot
    y: np.ndarray             # [slot, 64]
    results: list = field(default_factory=list)
    limits: np.ndarray = None  # [partition, slot], with the variable-length change only

    def link_words(self, partition):
        """Link words of one partition in order: (m, l) words, then drains."""
        words = [ml_word(self.state.m[partition, s], self.state.l[partition, s])
                 for s in range(len(self.slots))]
        for s in range(len(self.slots)):
            words += drain_words(self.lg[partition, s], self.ag[partition, s])
        return words


def run_pass(keys, values, scale, queries, variable_length=False, ignore_length=False):
    """One pass: queries in arrival order, the last one carrying the last flag.

    ignore_length is the CONTROL bit as each query's header command leaves
    the top, one bool for the pass or one a query. It zeroes the length that
    the partitions see, while status bit [18] reports the field as received.
    """
    if isinstance(ignore_length, (bool, np.bool_)):
        ignore_length = [ignore_length] * len(queries)
    if len(ignore_length) != len(queries):
        raise ValueError("ignore_length takes one value a query")
    loaded = {}
    for query, ignored in zip(queries, ignore_length):
        codes, status = convert_query(np.array(query.elements), scale)
        if query.length:
            status |= STATUS_LENGTH
        sent = 0 if ignored else query.length & 0xFFFF
        loaded[query.slot] = (query.tag, status, codes, sent)
    slots = sorted(loaded)
    query_codes = np.array([loaded[s][2] for s in slots])
    lengths = [loaded[s][3] for s in slots] if variable_length else None

    shape = (PARTITIONS, ROWS, ELEMENTS)
    state = partition_pass(_int(keys).reshape(shape), _int(values).reshape(shape), query_codes,
                           lengths, np.arange(PARTITIONS))
    maximum = global_maximum(state.m)
    g, lg, ag = drain(state, maximum)
    total = tree_sum(lg)
    y = tree_sum(ag)

    record = PassRecord(slots, query_codes, state, maximum, g, lg, ag, total, y)
    if variable_length:
        record.limits = row_limits(lengths, np.arange(PARTITIONS))
    for index, slot in enumerate(slots):
        tag, status, _, _ = loaded[slot]
        elements, zero_sum = normalize(y[index], total[index])
        if zero_sum:
            status |= STATUS_ZERO_SUM
        record.results.append(Result(slot, tag, status, [int(e) for e in elements]))
    return record


def run_engine(kv, scale, passes, variable_length=False, ignore_length=False):
    """Results of a run.

    kv: the 8,192 fill beats of tokens 0..2047 (or a (keys, values) pair of
    code arrays). passes: lists of Query objects or of five-beat lists, in
    arrival order. variable_length selects the engine with the change, in
    which each query's length field limits its tokens; by default the first
    release, which only flags a nonzero field. ignore_length is bit [0] of
    CONTROL in the metal engine (variable_length set), one bool for the run
    or one entry a pass as run_pass takes it. The other engines have no
    CONTROL, so it stays False for them. Returns one PassRecord a pass;
    record.results is in slot order.
    """
    keys, values = kv if isinstance(kv, tuple) else kv_tokens(kv)
    if len(keys) != TOKENS:
        raise ValueError("the KV set must hold 2048 tokens")
    passes = list(passes)
    if isinstance(ignore_length, (bool, np.bool_)):
        ignore_length = [ignore_length] * len(passes)
    if len(ignore_length) != len(passes):
        raise ValueError("ignore_length takes one entry a pass")
    records = []
    for queries, ignored in zip(passes, ignore_length):
        queries = [q if isinstance(q, Query) else Query.from_beats(q) for q in queries]
        flags = [q.last for q in queries]
        if not queries or not flags[-1] or any(flags[:-1]):
            raise ValueError("exactly the last query of a pass carries the last flag")
        records.append(run_pass(keys, values, scale, queries, variable_length, ignored))
    return records
