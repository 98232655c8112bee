import bisect
import os
import sys
from fractions import Fraction

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import attn_model as am  # noqa: E402
import gen_cases  # noqa: E402

ONE = am.FP32_ONE
HALF = 0x3F000000


def bits(x):
    return int(np.asarray(x))


# POWER OF TWO

@pytest.mark.parametrize("d, expected", [
    (0, 0x3F800000),                     # E(0) = 1
    (1 << 18, 0x3F000000),               # E(1) = 0.5
    (126 << 18, 0),                      # E(126) = 0
    ((126 << 18) - 4, 0x00800000),        # 126 - 2^-16 interpolates to 2^-126
    (125 << 18, 0x01000000),             # 2^-125, exponent field 2
    (1 << 17, 0x3F350500),               # E(0.5): u = 32768, y = T[32] = 92682
    (3, 0x3F800000),                     # below 2^-16 the difference is lost
])
def test_power_of_two(d, expected):
    assert bits(am.power_of_two_fixed(d)) == expected


def test_power_of_two_without_maximum():
    assert bits(am.power_of_two(0x3F800000, am.FP32_NEG_INF)) == 0
    assert bits(am.power_of_two(0x40000000, 0x3F800000)) == HALF


def test_power_of_two_interpolation():
    # D = 2^-14: N = 4, u = 65532, j = 63, r = 1020
    y = 129660 + ((131072 - 129660) * 1020 >> 10)
    assert bits(am.power_of_two_fixed(16)) == (126 << 23) | ((y - 65536) << 7)


# FP32

def test_fp32_add_ties():
    # 1 + 2^-24 is a tie that stays on the even 1.0
    assert bits(am.fp32_add(ONE, 0x33800000)) == ONE
    # (1 + 2^-23) + 2^-24 is a tie that rounds up to 1 + 2^-22
    assert bits(am.fp32_add(0x3F800001, 0x33800000)) == 0x3F800002
    # far apart: the small operand is only sticky
    assert bits(am.fp32_add(ONE, 0x00800000)) == ONE


def test_fp32_mul_tie():
    # (1 + 2^-23) * 1.5 = 1.5 + 3 * 2^-24 lies midway, rounds to the even side
    assert bits(am.fp32_mul(0x3F800001, 0x3FC00000)) == 0x3FC00002


def test_fp32_zero_rules():
    assert bits(am.fp32_add(0x3F800000, 0xBF800000)) == 0          # x - x = +0
    assert bits(am.fp32_mul(0xBF800000, 0)) == 0                    # -1 * 0 = +0
    assert bits(am.fp32_mul(0x00800000, HALF)) == 0                  # 2^-127 flushed
    assert bits(am.fp32_mul(0x00800000, ONE)) == 0x00800000          # 2^-126 kept
    assert bits(am.fp32_add(0x00C00000, 0x80800000)) == 0            # 2^-127 flushed


def test_score_rounding():
    assert bits(am.score_from_integer(0)) == 0
    assert bits(am.score_from_integer(1 << 18)) == ONE
    # 2^26 + 4 and 2^26 + 12 lose three bits exactly at the midpoint
    assert bits(am.score_from_integer((1 << 26) + 4)) == 0x43800000
    assert bits(am.score_from_integer((1 << 26) + 12)) == 0x43800002
    assert bits(am.score_from_integer(-(1 << 18))) == 0xBF800000


# E4M3 AND QUERY CONVERSION

def convert(query, scale=0x3F80):
    code, nan, saturated = am.convert_elements(np.array([query]), scale)
    return int(code[0]), bool(nan[0]), bool(saturated[0])


@pytest.mark.parametrize("query, scale, expected", [
    (0x43E0, 0x3F80, (0x7E, False, False)),   # 448
    (0x43E8, 0x3F80, (0x7E, False, True)),    # 464 saturates
    (0xC3E8, 0x3F80, (0xFE, False, True)),    # -464
    (0x3A83, 0x3F80, (0x01, False, False)),   # 0.001 (0.00099945) is 2^-9
    (0x3A80, 0x3F80, (0x00, False, False)),   # 2^-10 is a tie to zero
    (0x3B40, 0x3F80, (0x02, False, False)),   # 1.5 * 2^-9 ties up to 2 * 2^-9
    (0x43D8, 0x3F80, (0x7E, False, False)),   # 432 ties to the even 448
    (0x7FC0, 0x3F80, (0x00, True, False)),    # NaN
    (0x3F80, 0x7FC1, (0x00, True, False)),    # NaN scale
    (0x7F80, 0x3F80, (0x7E, False, True)),    # infinity
    (0xFF80, 0x3E39, (0xFE, False, True)),    # minus infinity
    (0x7F80, 0x0000, (0x00, True, False)),    # infinity times zero
    (0x0001, 0x7F80, (0x00, True, False)),    # BF16 subnormal reads as zero
    (0x0001, 0x3F80, (0x00, False, False)),
    (0x8000, 0x3F80, (0x00, False, False)),   # -0 encodes as 0x00
    (0x3F80, 0x3E39, (0x24, False, False)),   # 0.1807 -> 0.1875
])
def test_conversion(query, scale, expected):
    assert convert(query, scale) == expected


def test_e4m3_decode():
    assert list(am.e4m3_decode([0x7E, 0xFE, 0x7F, 0xFF, 0x01, 0x08, 0x38, 0x80])) == \
        [229376, -229376, 0, 0, 1, 8, 512, 0]


# DIVISION

def test_bf16_divide():
    assert bits(am.bf16_divide(0x3F800000, 0x40400000)) == 0x3EAB       # 1/3
    assert bits(am.bf16_divide(0x3F808000, 0x3F800000)) == 0x3F80       # tie, even
    assert bits(am.bf16_divide(0x3F818000, 0x3F800000)) == 0x3F82       # tie, up
    assert bits(am.bf16_divide(0x3F808001, 0x3F800000)) == 0x3F81       # above the tie
    assert bits(am.bf16_divide(0x40400000, 0x40C00000)) == 0x3F00       # 3/6
    assert bits(am.bf16_divide(0x00800000, 0x40000000)) == 0            # flushed
    assert bits(am.bf16_divide(0, 0x3F800000)) == 0


def test_zero_sum():
    elements, zero_sum = am.normalize(np.full(64, 0x3F800000), 0)
    assert zero_sum and not elements.any()


# SLOW REFERENCE

def e4m3_value(code):
    exponent = (code >> 3) & 15
    fraction = code & 7
    if code & 0x7F == 0x7F:
        return Fraction(0)
    if exponent == 0:
        value = Fraction(fraction, 8) * Fraction(2) ** -6
    else:
        value = (1 + Fraction(fraction, 8)) * Fraction(2) ** (exponent - 7)
    return -value if code & 0x80 else value


E4M3_GRID = sorted((e4m3_value(code), code) for code in range(0x7F))


def bf16_value(h):
    exponent = (h >> 7) & 0xFF
    if exponent == 0:
        return Fraction(0)
    value = (1 + Fraction(h & 0x7F, 128)) * Fraction(2) ** (exponent - 127)
    return -value if h & 0x8000 else value


def round_fraction(x, precision):
    """RNE to `precision` bits, below 2^-126 flushed to zero."""
    if x == 0:
        return Fraction(0)
    magnitude = abs(x)
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    unit = Fraction(2) ** (exponent - precision + 1)
    whole, rest = divmod(magnitude, unit)
    if rest > unit / 2 or (rest == unit / 2 and whole % 2):
        whole += 1
    rounded = whole * unit
    if rounded < Fraction(2) ** -126:
        return Fraction(0)
    return rounded if x > 0 else -rounded


def fp32(x):
    return round_fraction(x, 24)


def slow_convert(h, scale):
    special = [x for x in (h, scale) if (x >> 7) & 0xFF == 0xFF]
    if special:
        zero = any((x >> 7) & 0xFF == 0 for x in (h, scale))
        if any(x & 0x7F for x in special) or zero:
            return 0x00
        return 0x7E | ((h ^ scale) >> 8 & 0x80)
    product = bf16_value(h) * bf16_value(scale)
    if abs(product) > 448:
        return 0x7E | (0x80 if product < 0 else 0)
    values = [v for v, _ in E4M3_GRID]
    i = bisect.bisect_left(values, abs(product))
    if values[i] != abs(product):
        low, high = E4M3_GRID[i - 1], E4M3_GRID[i]
        below, above = abs(product) - low[0], high[0] - abs(product)
        i = i - 1 if below < above or (below == above and low[1] % 2 == 0) else i
    code = E4M3_GRID[i][1]
    return code | (0x80 if product < 0 and code else 0)


def slow_power(difference):
    n = (difference * 65536).__floor__()
    if n >= 126 * 65536:
        return Fraction(0)
    i, f = divmod(n, 65536)
    if f == 0:
        return Fraction(2) ** -i
    u = 65536 - f
    j, r = divmod(u, 1024)
    table = [int(t) for t in am.POWER_TABLE]
    y = table[j] + (table[j + 1] - table[j]) * r // 1024
    return y * Fraction(2) ** (-i - 17)


def slow_engine(keys, values, scale, elements, length=0):
    """One slot over 2048 tokens, written from the arithmetic description.

    A nonzero length holds the state at every token from it on, apart from
    the write of zero at row 0, as a masked pair does.
    """
    query = [e4m3_value(slow_convert(h, scale)) for h in elements]
    partials = []
    for partition in range(8):
        m, l, acc = None, Fraction(0), [Fraction(0)] * 64
        for row in range(256):
            t = 256 * partition + row
            if length and t >= length:
                if row == 0:
                    acc = [Fraction(0)] * 64
                continue
            s = fp32(sum(q * e4m3_value(k) for q, k in zip(query, keys[t])))
            m_new = s if m is None or s > m else m
            alpha = Fraction(0) if m is None else slow_power(m_new - m)
            p = slow_power(m_new - s)
            l = fp32(fp32(l * alpha) + p)
            pv = [fp32(p * e4m3_value(v)) for v in values[t]]
            acc = pv if row == 0 else [fp32(fp32(a * alpha) + w) for a, w in zip(acc, pv)]
            m = m_new
        partials.append((m, l, acc))
    top = max(m for m, _, _ in partials if m is not None)

    def tree(x):
        return fp32(fp32(fp32(x[0] + x[1]) + fp32(x[2] + x[3]))
                    + fp32(fp32(x[4] + x[5]) + fp32(x[6] + x[7])))

    gains = [Fraction(0) if m is None else slow_power(top - m) for m, _, _ in partials]
    total = tree([fp32(l * g) for (_, l, _), g in zip(partials, gains)])
    sums = [tree([fp32(acc[j] * g) for (_, _, acc), g in zip(partials, gains)]) for j in range(64)]
    return partials, gains, [round_fraction(y / total, 8) for y in sums]


def float_bits(value, fraction_bits, bias):
    if value == 0:
        return 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= 2:
        magnitude /= 2
        exponent += 1
    while magnitude < 1:
        magnitude *= 2
        exponent -= 1
    fraction = (magnitude - 1) * 2 ** fraction_bits
    assert fraction.denominator == 1
    sign = 1 << (fraction_bits + 8) if value < 0 else 0
    return sign | ((exponent + bias) << fraction_bits) | int(fraction)


def bf16_of(value):
    return float_bits(value, 7, 127)


def fp32_of(value):
    return float_bits(value, 23, 127)


def fraction_case(seed):
    rng = np.random.default_rng(seed)
    keys = rng.integers(0, 256, (am.TOKENS, am.ELEMENTS))
    keys = np.where((keys & 0x78) > 0x48, keys & 0xBF, keys)
    values = np.zeros((am.TOKENS, am.ELEMENTS), dtype=np.int64)
    values[:, :4] = rng.integers(0, 256, (am.TOKENS, 4))
    values[:, 4] = 0x7F
    elements = [int(x) for x in rng.integers(0x3F00, 0x4080, am.ELEMENTS) | (rng.integers(0, 2, am.ELEMENTS) << 15)]
    return keys, values, elements


def test_end_to_end_against_fractions():
    keys, values, elements = fraction_case(7)
    scale = 0x3E39

    query = am.Query(2, elements, tag=0x33, last=True)
    record = am.run_engine((keys, values), scale, [[query]])[0]
    result = record.results[0]
    assert (result.slot, result.tag, result.status) == (2, 0x33, 0)

    partials, gains, quotients = slow_engine(keys.tolist(), values.tolist(), scale, elements)
    for partition, (m, l, acc) in enumerate(partials):
        assert int(record.state.m[partition, 0]) == fp32_of(m)
        assert int(record.state.l[partition, 0]) == fp32_of(l)
        assert [int(a) for a in record.state.accumulators[partition, 0]] == [fp32_of(a) for a in acc]
        assert int(record.g[partition, 0]) == fp32_of(gains[partition])

    expected = [bf16_of(x) for x in quotients]
    assert result.elements == expected
    assert any(expected[:4]) and not any(expected[4:])


# MESSAGES AND ENGINE

def test_query_beats_round_trip():
    query = am.Query(6, list(range(64)), tag=0x9C, last=True, length=0x8001)
    beats = query.beats()
    assert beats[0] == 0x80019C0E
    assert beats[1] & 0xFFFF == 0 and (beats[1] >> 16) & 0xFFFF == 1
    assert beats[4] >> 240 == 63
    assert am.Query.from_beats(beats) == query


def test_replacement_and_status():
    rng = np.random.default_rng(3)
    keys = rng.integers(0, 0x40, (am.TOKENS, am.ELEMENTS))
    values = rng.integers(0, 0x40, (am.TOKENS, am.ELEMENTS))
    plain = [0x3F80] * 64
    stale = am.Query(1, [0x7FC0] * 64, tag=1)
    fresh = am.Query(1, plain, tag=2, length=5)
    other = am.Query(0, plain, tag=3, last=True)
    record = am.run_engine((keys, values), 0x3F80, [[stale, fresh, other]])[0]
    assert [(r.slot, r.tag, r.status) for r in record.results] == [(0, 3, 0), (1, 2, am.STATUS_LENGTH)]
    assert record.results[0].elements == record.results[1].elements
    words = record.link_words(0)
    assert len(words) == 2 + 2 * 33
    assert words[0] == am.ml_word(record.state.m[0, 0], record.state.l[0, 0])


# VARIABLE LENGTH

GARBAGE_CODES = [0x7F, 0xFF, 0x80, 0x00, 0x7E, 0xFE, 0x01, 0x87]


def garbage(rng, shape):
    """Every special E4M3 pattern and random codes."""
    codes = rng.integers(0, 256, shape)
    special = rng.random(shape) < 0.5
    return np.where(special, rng.choice(GARBAGE_CODES, shape), codes)


def random_queries(rng, lengths):
    queries = []
    for slot, length in enumerate(lengths):
        elements = rng.integers(0x3F00, 0x4080, am.ELEMENTS) | (rng.integers(0, 2, am.ELEMENTS) << 15)
        queries.append(am.Query(slot, [int(x) for x in elements], tag=slot, last=slot == len(lengths) - 1,
                                length=length))
    return queries


def same_record(first, second):
    arrays = ("m", "l", "accumulators")
    return (all(np.array_equal(getattr(first.state, a), getattr(second.state, a)) for a in arrays)
            and all(np.array_equal(getattr(first, a), getattr(second, a))
                    for a in ("maximum", "g", "lg", "ag", "total", "y"))
            and first.results == second.results)


@pytest.mark.parametrize("length, part_id, limit", [
    (0, 0, 256), (0, 7, 256), (1, 0, 1), (1, 1, 0), (255, 0, 255), (256, 0, 256), (256, 1, 0),
    (257, 1, 1), (300, 1, 44), (300, 2, 0), (1792, 7, 0), (1793, 7, 1), (2047, 7, 255),
    (2048, 7, 256), (2049, 7, 256), (65535, 7, 256),
])
def test_row_limits(length, part_id, limit):
    assert int(am.row_limits([length], [part_id])[0, 0]) == limit


def test_length_zero_gives_first_release():
    keys, values, _ = fraction_case(11)
    rng = np.random.default_rng(12)
    queries = random_queries(rng, [0, 0, 2048, 2049, 65535, 0x8001, 0, 0])
    first = am.run_engine((keys, values), 0x3E39, [queries])[0]
    changed = am.run_engine((keys, values), 0x3E39, [queries], variable_length=True)[0]
    assert same_record(first, changed)
    assert (changed.limits == am.ROWS).all()
    assert [r.status for r in changed.results] == [0, 0] + [am.STATUS_LENGTH] * 4 + [0, 0]


def test_first_release_ignores_length():
    keys, values, _ = fraction_case(13)
    lengths = [1, 255, 300, 1024, 2047, 0, 7, 1100]
    with_lengths = random_queries(np.random.default_rng(14), lengths)
    without = random_queries(np.random.default_rng(14), [0] * 8)
    first = am.run_engine((keys, values), 0x3E39, [with_lengths])[0]
    plain = am.run_engine((keys, values), 0x3E39, [without])[0]
    assert [r.elements for r in first.results] == [r.elements for r in plain.results]
    assert [r.status for r in first.results] == [0 if n == 0 else am.STATUS_LENGTH for n in lengths]
    changed = am.run_engine((keys, values), 0x3E39, [with_lengths], variable_length=True)[0]
    moved = [a.elements != b.elements for a, b in zip(changed.results, plain.results)]
    assert moved == [n != 0 for n in lengths]


def test_masked_pair_holds_state():
    rng = np.random.default_rng(15)
    m = am.score_from_integer(rng.integers(-(1 << 30), 1 << 30, 8))
    l = am.fp32_round(np.zeros(8, dtype=np.int64), rng.integers(1 << 23, 1 << 24, 8), -20)
    garbage_scores = am.score_from_integer(rng.integers(-(1 << 40), 1 << 40, 8))
    masked = np.ones(8, dtype=bool)
    m_new, l_new, alpha, p = am.softmax_step(m, l, garbage_scores, masked)
    assert np.array_equal(m_new, m) and np.array_equal(l_new, l)
    assert (alpha == am.FP32_ONE).all() and (p == 0).all()

    # no maximum yet: m stays minus infinity and l +0
    start = np.full(8, am.FP32_NEG_INF)
    m_new, l_new, alpha, p = am.softmax_step(start, np.zeros(8), garbage_scores, masked)
    assert (m_new == am.FP32_NEG_INF).all() and (l_new == 0).all() and (p == 0).all()

    accumulators = am.fp32_round(rng.integers(0, 2, (8, 64)), rng.integers(1 << 23, 1 << 24, (8, 64)), -30)
    accumulators[:, :4] = 0
    value_bits = am.e4m3_to_fp32(garbage(rng, (8, 64)))
    held = am.merge_step(accumulators, alpha, p, value_bits, False, masked)
    assert np.array_equal(held, accumulators)
    assert (am.merge_step(accumulators, alpha, p, value_bits, True, masked) == 0).all()

    # a selected +0 term, even where p is not zero
    term = am.merge_step(accumulators, alpha, np.full(8, am.FP32_ONE), value_bits, True, masked)
    assert (term == 0).all()


def test_fully_masked_partition():
    rng = np.random.default_rng(16)
    keys = garbage(rng, (am.ROWS, am.ELEMENTS))
    values = garbage(rng, (am.ROWS, am.ELEMENTS))
    keys[0] = 0x7E
    values[0] = 0x7F
    codes = rng.integers(0x30, 0x40, (3, am.ELEMENTS))
    state = am.partition_pass(keys, values, codes, lengths=[300, 1, 512], part_ids=2)
    assert (state.m == am.FP32_NEG_INF).all()
    assert (state.l == 0).all() and (state.accumulators == 0).all()

    maximum = np.full(3, 0x41200000)
    g, lg, ag = am.drain(am.PartitionState(state.m[None], state.l[None], state.accumulators[None]), maximum)
    assert (g == 0).all() and (lg == 0).all() and (ag == 0).all()
    assert am.ml_word(state.m[0], state.l[0]) == 0x00000000FF800000
    assert am.drain_words(lg[0, 0], ag[0, 0]) == [0] * 33

    # the same partition with its own index scores every row
    whole = am.partition_pass(keys, values, codes, lengths=[300, 1, 512], part_ids=0)
    assert (whole.m != am.FP32_NEG_INF).all()


def test_masked_contents_never_show():
    keys, values, _ = fraction_case(17)
    rng = np.random.default_rng(18)
    for length in (1, 255, 256, 300, 1152, 2047):
        queries = random_queries(rng, [length])
        dirty_keys, dirty_values = keys.copy(), values.copy()
        dirty_keys[length:] = garbage(rng, dirty_keys[length:].shape)
        dirty_values[length:] = garbage(rng, dirty_values[length:].shape)
        clean = am.run_engine((keys, values), 0x3E39, [queries], variable_length=True)[0]
        dirty = am.run_engine((dirty_keys, dirty_values), 0x3E39, [queries], variable_length=True)[0]
        assert same_record(clean, dirty), length


def test_length_one_returns_token_zero():
    keys, values, _ = fraction_case(19)
    values[0] = [0x7F, 0xFF, 0x80, 0x7E, 0xFE, 0x01, 0x81, 0x38] * 8
    queries = random_queries(np.random.default_rng(20), [1])
    record = am.run_engine((keys, values), 0x3E39, [queries], variable_length=True)[0]
    expected = [0x0000, 0x0000, 0x0000, 0x43E0, 0xC3E0, 0x3B00, 0xBB00, 0x3F80] * 8
    assert record.results[0].elements == expected
    assert record.results[0].status == am.STATUS_LENGTH
    assert int(record.total[0]) == am.FP32_ONE


def test_latest_query_sets_length():
    keys, values, _ = fraction_case(21)
    rng = np.random.default_rng(22)
    short, whole = random_queries(rng, [5]), random_queries(rng, [0])
    replaced = [am.Query(0, short[0].elements, tag=1, length=5), am.Query(0, whole[0].elements, tag=2, last=True)]
    record = am.run_engine((keys, values), 0x3E39, [replaced], variable_length=True)[0]
    alone = am.run_engine((keys, values), 0x3E39, [whole], variable_length=True)[0]
    assert record.results[0].elements == alone.results[0].elements
    assert record.results[0].status == 0


@pytest.mark.parametrize("length", [300, 1537])
def test_masked_against_fractions(length):
    keys, values, elements = fraction_case(23)
    rng = np.random.default_rng(24)
    keys[length:] = garbage(rng, keys[length:].shape)
    values[length:] = garbage(rng, values[length:].shape)
    scale = 0x3E39
    query = am.Query(4, elements, tag=0x44, last=True, length=length)
    record = am.run_engine((keys, values), scale, [[query]], variable_length=True)[0]

    partials, gains, quotients = slow_engine(keys.tolist(), values.tolist(), scale, elements, length)
    for partition, (m, l, acc) in enumerate(partials):
        if m is None:
            assert int(record.state.m[partition, 0]) == am.FP32_NEG_INF
        else:
            assert int(record.state.m[partition, 0]) == fp32_of(m)
        assert int(record.state.l[partition, 0]) == fp32_of(l)
        assert [int(a) for a in record.state.accumulators[partition, 0]] == [fp32_of(a) for a in acc]
        assert int(record.g[partition, 0]) == fp32_of(gains[partition])
    assert record.results[0].elements == [bf16_of(x) for x in quotients]
    assert sum(m is None for m, _, _ in partials) == 8 - (length + 255) // 256


# IGNORE LENGTH

def results_of(records):
    return [[(r.slot, r.tag, r.status, r.elements) for r in record.results] for record in records]


def test_ignore_length_gives_first_release():
    keys, values, _ = fraction_case(25)
    lengths = [1, 255, 300, 0, 2047, 0x8001, 2048, 1100]
    queries = random_queries(np.random.default_rng(26), lengths)
    first = am.run_engine((keys, values), 0x3E39, [queries])[0]
    ignored = am.run_engine((keys, values), 0x3E39, [queries], variable_length=True, ignore_length=True)[0]
    assert same_record(first, ignored)
    assert (ignored.limits == am.ROWS).all()
    assert [r.status for r in ignored.results] == [0 if n == 0 else am.STATUS_LENGTH for n in lengths]


def test_ignore_length_by_query_and_pass():
    keys, values, _ = fraction_case(27)
    rng = np.random.default_rng(28)
    queries = random_queries(rng, [300, 1100])
    limited = am.run_engine((keys, values), 0x3E39, [queries], variable_length=True)[0]
    whole = am.run_engine((keys, values), 0x3E39, [queries])[0]

    # the flag of each query as its header command leaves
    mixed = am.run_engine((keys, values), 0x3E39, [queries], True, [[True, False]])[0]
    assert mixed.results == [whole.results[0], limited.results[1]]
    assert [int(x) for x in mixed.limits[:, 0]] == [am.ROWS] * am.PARTITIONS

    # a replacing query brings its own flag
    stale = am.Query(0, queries[0].elements, tag=0, length=300)
    replaced = am.run_engine((keys, values), 0x3E39, [[stale] + queries], True, [[False, True, False]])[0]
    assert replaced.results == mixed.results

    two = am.run_engine((keys, values), 0x3E39, [queries, queries], True, [True, False])
    assert results_of(two) == results_of([whole, limited])


def test_ignore_length_shapes():
    keys, values, _ = fraction_case(29)
    queries = random_queries(np.random.default_rng(30), [5])
    with pytest.raises(ValueError):
        am.run_engine((keys, values), 0x3E39, [queries], True, [True, True])
    with pytest.raises(ValueError):
        am.run_engine((keys, values), 0x3E39, [queries], True, [[True, False]])


def test_ignored_check_fails_on_limited_results():
    keys, values, _ = fraction_case(31)
    passes = [random_queries(np.random.default_rng(32), [300, 0])]
    limited = am.run_engine((keys, values), 0x3E39, passes, True)
    ignored = am.run_engine((keys, values), 0x3E39, passes, True, ignore_length=True)
    assert gen_cases.check_ignored((keys, values), 0x3E39, passes, limited, ignored) == 1
    with pytest.raises(ValueError, match="first release"):
        gen_cases.check_ignored((keys, values), 0x3E39, passes, limited, limited)
