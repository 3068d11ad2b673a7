#!/usr/bin/env python3

import os
import random
import struct
import sys
from collections import Counter
from fractions import Fraction

FP32_MAX = 0x7F7FFFFF
FP32_MIN_NEGATIVE = 0xFF7FFFFF
SCALE_ERROR_CODE = 0xFF
KEY_ZERO = 0x80000000

E2M1_HALVES = (0, 1, 2, 3, 4, 6, 8, 12)

# tie and edge events seen by the arithmetic, read by the vector generator
stats = Counter()


# e2m1 elements

def e2m1_halves(code):
    magnitude = E2M1_HALVES[code & 0x7]
    if code & 0x8:
        return -magnitude
    return magnitude


def e2m1_code(halves):
    code = E2M1_HALVES.index(abs(halves))
    if halves < 0:
        code |= 0x8
    return code


def elements(tdata):
    return [(tdata >> (4 * i)) & 0xF for i in range(64)]


def pack_elements(codes):
    tdata = 0
    for i, code in enumerate(codes):
        tdata |= (code & 0xF) << (4 * i)
    return tdata


def block_sum(query_codes, key_codes):
    return sum(e2m1_halves(q) * e2m1_halves(k) for q, k in zip(query_codes, key_codes))


# fp32 rounding

def fp32_round(negative, magnitude, exponent, operation=None):
    """Round magnitude * 2**exponent to FP32 bits, ties to even, flush and saturate."""
    if magnitude == 0:
        return 0

    shift = magnitude.bit_length() - 24
    if shift > 0:
        kept = magnitude >> shift
        rest = magnitude - (kept << shift)
        half = 1 << (shift - 1)
        if rest == half and operation is not None:
            stats[(operation, "tie_up" if kept & 1 else "tie_down")] += 1
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> 24:
            kept >>= 1
            shift += 1
    else:
        kept = magnitude << -shift

    biased = exponent + shift + 23 + 127
    if biased >= 255:
        if operation is not None:
            stats[(operation, "saturate")] += 1
        return FP32_MIN_NEGATIVE if negative else FP32_MAX
    if biased <= 0:
        if operation is not None:
            stats[(operation, "flush")] += 1
        return 0
    return (int(negative) << 31) | (biased << 23) | (kept & 0x7FFFFF)


def fp32_unpack(bits):
    """Return (negative, magnitude, exponent) with value = magnitude * 2**exponent."""
    biased = (bits >> 23) & 0xFF
    if biased == 0:
        return False, 0, 0
    return bool(bits >> 31), (1 << 23) | (bits & 0x7FFFFF), biased - 150


def fp32_add(a, b):
    negative_a, magnitude_a, exponent_a = fp32_unpack(a)
    negative_b, magnitude_b, exponent_b = fp32_unpack(b)
    exponent = min(exponent_a, exponent_b)
    signed_a = magnitude_a << (exponent_a - exponent)
    signed_b = magnitude_b << (exponent_b - exponent)
    if negative_a:
        signed_a = -signed_a
    if negative_b:
        signed_b = -signed_b
    total = signed_a + signed_b
    if total == 0 and (magnitude_a or magnitude_b):
        stats[("add", "cancel")] += 1
    if rounds_on_last_sticky(abs(total), max(abs(signed_a), abs(signed_b))):
        stats[("add", "last_sticky")] += 1
    return fp32_round(total < 0, abs(total), exponent, "add")


def rounds_on_last_sticky(total, larger):
    """True for a sum that carries out and rounds up only for a set bit three or more places below the round bit."""
    if larger == 0 or total.bit_length() <= larger.bit_length():
        return False
    shift = total.bit_length() - 24
    if shift < 1:
        return False
    kept = total >> shift
    rest = total - (kept << shift)
    half = 1 << (shift - 1)
    return kept & 1 == 0 and half < rest < half + (half >> 2)


def fp32_add_rounds_on_last_sticky(a, b):
    negative_a, magnitude_a, exponent_a = fp32_unpack(a)
    negative_b, magnitude_b, exponent_b = fp32_unpack(b)
    if negative_a != negative_b or not magnitude_a or not magnitude_b:
        return False
    exponent = min(exponent_a, exponent_b)
    signed_a = magnitude_a << (exponent_a - exponent)
    signed_b = magnitude_b << (exponent_b - exponent)
    return rounds_on_last_sticky(signed_a + signed_b, max(signed_a, signed_b))


def fp32_mul(a, b):
    negative_a, magnitude_a, exponent_a = fp32_unpack(a)
    negative_b, magnitude_b, exponent_b = fp32_unpack(b)
    return fp32_round(negative_a != negative_b, magnitude_a * magnitude_b,
                      exponent_a + exponent_b, "mul")


def relu(bits):
    if bits >> 31:
        return 0
    return bits


# block scaling

def block_value(total, query_scale, key_scale):
    """Scaled block sum in FP32 bits; a 0xFF scale code gives +0."""
    if query_scale == SCALE_ERROR_CODE or key_scale == SCALE_ERROR_CODE:
        stats[("block", "scale_error")] += 1
        return 0
    if total == 0:
        return 0

    exponent = query_scale + key_scale - 256
    biased = abs(total).bit_length() - 1 + exponent + 127
    stats[("block_biased", biased)] += 1
    return fp32_round(total < 0, abs(total), exponent)


# head weight

def weight_fp32(bf16):
    """Return (fp32 bits, weight_error) for a BF16 head weight."""
    exponent = (bf16 >> 7) & 0xFF
    if exponent == 0:
        return 0, False
    if exponent == 0xFF:
        return 0, True
    return bf16 << 16, False


# beat fields

def beat_scales(tuser):
    return tuser & 0xFF, (tuser >> 8) & 0xFF


def beat_weight(tuser):
    return (tuser >> 16) & 0xFFFF


def beat_is_query(tuser):
    return bool((tuser >> 32) & 1)


def beat_has_scale_error(tuser):
    scale0, scale1 = beat_scales(tuser)
    return scale0 == SCALE_ERROR_CODE or scale1 == SCALE_ERROR_CODE


def make_tuser(scale0, scale1, weight=0, query=False):
    return (int(query) << 32) | ((weight & 0xFFFF) << 16) | ((scale1 & 0xFF) << 8) | (scale0 & 0xFF)


# score of one token

def head_value(query_tdata, query_tuser, key_tdata, key_tuser):
    query_codes = elements(query_tdata)
    key_codes = elements(key_tdata)
    query_scales = beat_scales(query_tuser)
    key_scales = beat_scales(key_tuser)
    values = []
    for block in range(2):
        low = 32 * block
        total = block_sum(query_codes[low:low + 32], key_codes[low:low + 32])
        values.append(block_value(total, query_scales[block], key_scales[block]))
    return relu(fp32_add(values[0], values[1]))


def weighted_heads(query, key_tdata, key_tuser):
    """query is four (tdata, tuser) beats, heads 0..3 in order."""
    weighted = []
    for query_tdata, query_tuser in query:
        head = head_value(query_tdata, query_tuser, key_tdata, key_tuser)
        weight, _ = weight_fp32(beat_weight(query_tuser))
        weighted.append(fp32_mul(head, weight))
    return weighted


def score(query, key_tdata, key_tuser):
    weighted = weighted_heads(query, key_tdata, key_tuser)
    return fp32_add(fp32_add(weighted[0], weighted[1]), fp32_add(weighted[2], weighted[3]))


def score_key(bits):
    if bits >> 31:
        return ~bits & 0xFFFFFFFF
    return bits | 0x80000000


# selection

def select(keys, k):
    count = len(keys)
    if k >= count:
        return list(range(count))

    threshold = sorted(keys, reverse=True)[k - 1]
    above = sum(1 for key in keys if key > threshold)
    ties_left = k - above
    chosen = []
    for index, key in enumerate(keys):
        if key > threshold:
            chosen.append(index)
        elif key == threshold and ties_left > 0:
            chosen.append(index)
            ties_left -= 1
    return chosen


def index_beats(indices):
    """Pack indices into (tdata, tkeep, tlast) beats of four 16-bit fields."""
    beats = []
    for start in range(0, len(indices), 4):
        group = indices[start:start + 4]
        tdata = 0
        for field, index in enumerate(group):
            tdata |= (index & 0x1FFF) << (16 * field)
        last = start + 4 >= len(indices)
        tkeep = (1 << (2 * len(group))) - 1 if last else 0xFF
        beats.append((tdata, tkeep, last))
    return beats


# stream framing

class Request:
    def __init__(self, k, length):
        self.k = k
        self.length = length
        self.query = []
        self.keys = []
        self.early = False
        self.surplus = 0

    def scores(self):
        return [score(self.query, tdata, tuser) for tdata, tuser in self.keys]

    def keys_of_scores(self):
        return [score_key(bits) for bits in self.scores()]

    def indices(self):
        return select(self.keys_of_scores(), self.k)


def frame_stream(beats, config):
    """Split (tdata, tuser, tlast) beats taken at the port into requests.

    config is (k, length), or a function of the beat position that returns the
    (k, length) held by the core when that beat is taken.  Returns the requests
    whose segment has ended, the request still taking beats (or None) and the
    event counts.  Surplus beats are counted on the request they follow.
    """
    events = Counter()
    requests = []
    request = None
    phase = "query"

    for position, (tdata, tuser, tlast) in enumerate(beats):
        if phase == "surplus":
            events["surplus"] += 1
            requests[-1].surplus += 1
            if tlast:
                phase = "query"
            continue

        if phase == "query":
            if not beat_is_query(tuser):
                events["frame_error"] += 1
                continue
            if request is None:
                k, length = config(position) if callable(config) else config
                request = Request(k, length)
            if tlast:
                events["frame_error"] += 1
            if beat_has_scale_error(tuser):
                events["scale_error"] += 1
            if weight_fp32(beat_weight(tuser))[1]:
                events["weight_error"] += 1
            request.query.append((tdata, tuser))
            if len(request.query) == 4:
                phase = "key"
            continue

        if beat_is_query(tuser):
            events["frame_error"] += 1
        if beat_has_scale_error(tuser):
            events["scale_error"] += 1
        request.keys.append((tdata, tuser))
        if len(request.keys) == request.length:
            requests.append(request)
            request = None
            phase = "query" if tlast else "surplus"
        elif tlast:
            request.early = True
            events["early_last"] += 1
            requests.append(request)
            request = None
            phase = "query"

    return requests, request, events


# test vectors

def beat_hex(tdata, tuser, tlast):
    return "%080x" % ((int(tlast) << 289) | (tuser << 256) | tdata)


def solve_block(query_halves, target, rng):
    """Find 32 key element codes whose block sum with query_halves is target."""
    order = sorted(range(32), key=lambda i: -abs(query_halves[i]))
    capacity = [0] * 33
    for position in range(31, -1, -1):
        capacity[position] = capacity[position + 1] + 12 * abs(query_halves[order[position]])
    choices = sorted({h * sign for h in E2M1_HALVES for sign in (1, -1)})
    halves = [0] * 32

    def search(position, remaining):
        if position == 32:
            return remaining == 0
        if abs(remaining) > capacity[position]:
            return False
        q = query_halves[order[position]]
        if q == 0:
            halves[order[position]] = rng.choice(choices)
            return search(position + 1, remaining)
        for value in sorted(choices, key=lambda v: abs(remaining - q * v)):
            halves[order[position]] = value
            if search(position + 1, remaining - q * value):
                return True
        return False

    if not search(0, target):
        raise ValueError("no key block gives sum %d" % target)
    return [e2m1_code(h) for h in halves]


def random_codes(rng, count):
    return [rng.randrange(16) for _ in range(count)]


def build_query(rng):
    all_codes = list(range(16))
    head0 = [0x7] * 32 + [0xF] * 32
    head1 = all_codes + [0x7] * 16 + list(reversed(all_codes)) + [0x7] * 16
    head2 = [0x7] * 32 + [(0x3, 0xA, 0x5, 0x9, 0xE, 0x1, 0xC, 0x6)[i % 8] for i in range(32)]
    head3 = random_codes(rng, 64)
    heads = [
        (head0, 127, 127, 0x3F40),
        (head1, 127, 127, 0x3FC0),
        (head2, 126, 127, 0xBFC0),
        (head3, 1, 254, 0x8001),
    ]
    return [(pack_elements(codes), make_tuser(scale0, scale1, weight, True))
            for codes, scale0, scale1, weight in heads]


def head_halves(query, head, block):
    codes = elements(query[head][0])[32 * block:32 * block + 32]
    return [e2m1_halves(code) for code in codes]


def key_beat(block0, block1, scale0, scale1):
    return pack_elements(block0 + block1), make_tuser(scale0, scale1)


def expect_event(query, beat, event):
    before = stats[event]
    score(query, *beat)
    assert stats[event] > before, "token %s never reaches %s %s" % ((beat_hex(beat[0], beat[1], False),) + event)


def build_pool(query, rng):
    tokens = []
    h1_block0 = head_halves(query, 1, 0)
    h1_block1 = head_halves(query, 1, 1)

    # block sum extremes and every code in both signs
    tokens.append(key_beat([0x7] * 32, [0x7] * 32, 127, 127))
    tokens.append(key_beat([0xF] * 32, [0xF] * 32, 127, 127))
    tokens.append(key_beat([0x7] * 32, [0xF] * 32, 120, 120))
    tokens.append(key_beat([0xF] * 32, [0x7] * 32, 130, 124))
    for rotation in range(16):
        codes = [(i + rotation) % 16 for i in range(64)]
        tokens.append(key_beat(codes[:32], codes[32:], 125 + rotation % 5, 126 + rotation % 3))

    # flush edge
    # a head 0 sum of 12 lands at biased exponent ek + 1, and head 2 at ek
    one_half = [0x1] + [0x0] * 31
    for scale in (0, 1, 2, 3):
        tokens.append(key_beat(one_half, [0x0] * 32, scale, 127))
        tokens.append(key_beat([0x0] * 32, one_half, 127, scale))
    for scale in (0, 1, 2, 5):
        tokens.append(key_beat(random_codes(rng, 32), random_codes(rng, 32), scale, scale))

    # saturation edge
    for scale in (251, 252, 253, 254):
        tokens.append(key_beat(one_half, [0x0] * 32, scale, 127))
        tokens.append(key_beat([0x0] * 32, one_half, 127, scale))
    for scale in (249, 252, 254):
        tokens.append(key_beat(random_codes(rng, 32), random_codes(rng, 32), scale, scale))
    tokens.append(key_beat([0x7] * 32, [0x0] * 32, 254, 127))

    # scale code 0xff on key blocks
    for scale0, scale1 in ((0xFF, 127), (127, 0xFF), (0xFF, 0xFF), (0xFF, 120), (131, 0xFF)):
        tokens.append(key_beat(random_codes(rng, 32), random_codes(rng, 32), scale0, scale1))

    # head 1 block add ties
    # 2049 shifted by 13 needs 25 bits, so an odd low block sum sits exactly half way
    for low, direction in ((1, "tie_down"), (3, "tie_up"), (-1, "tie_up"), (-3, "tie_down")):
        block0 = solve_block(h1_block0, 2049, rng)
        block1 = solve_block(h1_block1, low, rng)
        tokens.append(key_beat(block0, block1, 123 + 13, 123))
        expect_event(query, tokens[-1], ("add", direction))

    # head 1 multiply ties
    # an odd 24-bit head value times the weight 1.5 needs 25 bits, so every product is a tie
    for low, direction in ((1, "tie_up"), (3, "tie_down"), (5, "tie_up"), (7, "tie_down")):
        block0 = solve_block(h1_block0, 2049, rng)
        block1 = solve_block(h1_block1, low, rng)
        tokens.append(key_beat(block0, block1, 118 + 12, 118))
        expect_event(query, tokens[-1], ("mul", direction))

    # cancellation in the head 1 block add
    for total in (96, 1000, -37):
        block0 = solve_block(h1_block0, total, rng)
        block1 = solve_block(h1_block1, -total, rng)
        tokens.append(key_beat(block0, block1, 127, 127))
        expect_event(query, tokens[-1], ("add", "cancel"))

    # heads 0 and 2 cancel in the score sum
    # head 2 sees half of the head 0 block value, and its weight is minus twice as large
    negative_positions = [i for i in range(32) if h1_block0[i] < 0]
    for magnitude, scale in ((0x2, 127), (0x7, 140), (0x4, 90)):
        block0 = [0x0] * 32
        for i in negative_positions[:3]:
            block0[i] = magnitude
        tokens.append(key_beat(block0, [0x0] * 32, scale, rng.randrange(100, 150)))
        assert score(query, *tokens[-1]) == 0
        expect_event(query, tokens[-1], ("add", "cancel"))

    # head 0 and 1 sums rounded up by low sticky bits
    # block 1 weighs 2^12 to 2^18 above block 0 and takes head 2 below zero, so the score is that sum
    search = random.Random(86)
    for head0_larger in (False, False, True, True):
        while True:
            tail = (0x0, 0x1, 0x8, 0x9) if head0_larger else range(8)
            block0 = random_codes(search, 32)
            block1 = [search.randrange(8, 16) for _ in range(16)] + [search.choice(tail) for _ in range(16)]
            scale0 = search.randrange(104, 118)
            beat = key_beat(block0, block1, scale0, scale0 + search.randrange(12, 19))
            weighted = weighted_heads(query, *beat)
            if (weighted[2] == 0 and weighted[3] == 0 and (weighted[0] > weighted[1]) == head0_larger
                    and fp32_add_rounds_on_last_sticky(weighted[0], weighted[1])):
                break
        tokens.append(beat)
        assert score(query, *beat) == fp32_add(weighted[0], weighted[1])
        expect_event(query, beat, ("add", "last_sticky"))

    # ordinary tokens
    while len(tokens) < 496:
        tokens.append(key_beat(random_codes(rng, 32), random_codes(rng, 32),
                               rng.randrange(118, 136), rng.randrange(118, 136)))
    return tokens


def add_tie_groups(query, pool, k, rng):
    """Copy pool tokens so that groups of equal keys sit at and around position k."""
    keys = [score_key(score(query, tdata, tuser)) for tdata, tuser in pool]
    ranked = sorted(keys, reverse=True)

    def key_with_above(count):
        for key in ranked:
            if sum(1 for other in keys if other > key) >= count and keys.count(key) == 1:
                return key
        raise ValueError("no unique key below rank %d" % count)

    upper = key_with_above(k - 9)
    threshold = key_with_above(k - 8)
    lower = key_with_above(k - 7)
    groups = ((upper, 4), (threshold, 7), (lower, 5))

    tokens = list(pool)
    for key, copies in groups:
        source = pool[keys.index(key)]
        for _ in range(copies):
            tokens.insert(rng.randrange(len(tokens) + 1), source)
    return tokens, [key for key, _ in groups]


def check_vector_coverage(query, tokens, keys, k, groups):
    for side, beats in (("query", query), ("key", tokens)):
        codes = set()
        for tdata, _ in beats:
            codes.update(elements(tdata))
        assert codes == set(range(16)), "%s beats miss an e2m1 code" % side

    sums = set()
    for query_tdata, _ in query:
        for key_tdata, _ in tokens:
            for low in (0, 32):
                sums.add(block_sum(elements(query_tdata)[low:low + 32], elements(key_tdata)[low:low + 32]))
    assert 4608 in sums and -4608 in sums, "block sums miss the 14-bit extremes"

    biased = {value for (kind, value) in stats if kind == "block_biased"}
    for edge in (0, 1, 2, 253, 254, 255):
        assert edge in biased, "no block value at biased exponent %d" % edge
    assert min(biased) < 0 and max(biased) > 255, "no block value beyond the edges"

    for event in (("add", "tie_up"), ("add", "tie_down"), ("mul", "tie_up"),
                  ("mul", "tie_down"), ("add", "cancel"), ("add", "last_sticky"), ("mul", "saturate"),
                  ("add", "saturate"), ("block", "scale_error")):
        assert stats[event] > 0, "vectors never reach %s %s" % event

    threshold = sorted(keys, reverse=True)[k - 1]
    above = sum(1 for key in keys if key > threshold)
    assert threshold == groups[1], "k-th key is not the middle tie group"
    assert above < k < above + keys.count(threshold), "tie group does not straddle k"
    assert any(key > threshold and keys.count(key) > 1 for key in keys)
    assert any(key < threshold and keys.count(key) > 1 for key in keys)
    assert any(key < KEY_ZERO for key in keys), "no negative score"
    assert keys.count(KEY_ZERO) > 1, "no zero score"


def write_vectors(outdir):
    rng = random.Random(20481)
    k = 100
    length = 512

    query = build_query(rng)
    pool = build_pool(query, rng)
    tokens, groups = add_tie_groups(query, pool, k, rng)
    assert len(tokens) == length

    beats = [(tdata, tuser, False) for tdata, tuser in query]
    beats += [(tdata, tuser, position == length - 1) for position, (tdata, tuser) in enumerate(tokens)]

    stats.clear()
    requests, open_request, events = frame_stream(beats, (k, length))
    assert len(requests) == 1 and open_request is None
    assert events["frame_error"] == 0 and events["surplus"] == 0 and events["early_last"] == 0
    request = requests[0]
    keys = request.keys_of_scores()
    indices = select(keys, k)
    assert len(indices) == k
    check_vector_coverage(query, tokens, keys, k, groups)

    os.makedirs(outdir, exist_ok=True)
    files = {
        "numerics_beats.hex": [beat_hex(*beat) for beat in beats],
        "numerics_keys.hex": ["%08x" % key for key in keys],
        "numerics_indices.hex": ["%04x" % index for index in indices],
        "numerics_config.hex": ["%04x" % k, "%04x" % length],
    }
    for name, lines in files.items():
        with open(os.path.join(outdir, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")

    print("vectors: %d beats, %d keys, %d indices, scale errors %d" %
          (len(beats), len(keys), len(indices), events["scale_error"]))
    ties = ", ".join("%s %s %d" % (op, kind, stats[(op, kind)])
                     for op, kind in (("add", "tie_down"), ("add", "tie_up"),
                                      ("mul", "tie_down"), ("mul", "tie_up"), ("add", "last_sticky")))
    print("vectors: %s" % ties)


# self-test

def reference_fraction(bits):
    biased = (bits >> 23) & 0xFF
    if biased == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | (bits & 0x7FFFFF)) * Fraction(2) ** (biased - 150)
    return -value if bits >> 31 else value


def reference_round(value):
    """Round an exact rational to FP32 bits by the rules, using fractions only."""
    if value == 0:
        return 0
    negative = value < 0
    magnitude = -value if negative else value

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1

    scaled = magnitude / Fraction(2) ** (exponent - 23)
    whole = scaled.numerator // scaled.denominator
    fraction = scaled - whole
    if fraction > Fraction(1, 2) or (fraction == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    rounded = Fraction(whole) * Fraction(2) ** (exponent - 23)

    if rounded >= Fraction(2) ** 128:
        return FP32_MIN_NEGATIVE if negative else FP32_MAX
    if rounded < Fraction(2) ** -126:
        return 0
    if whole == 1 << 24:
        whole >>= 1
        exponent += 1
    return (int(negative) << 31) | ((exponent + 127) << 23) | (whole & 0x7FFFFF)


def host_float_check(a, b, operation):
    """Host single rounding of an exact double result, or None where it does not apply."""
    x = struct.unpack("<f", struct.pack("<I", a))[0]
    y = struct.unpack("<f", struct.pack("<I", b))[0]
    exact = Fraction(x) + Fraction(y) if operation == "add" else Fraction(x) * Fraction(y)
    double = x + y if operation == "add" else x * y
    if Fraction(double) != exact or exact == 0:
        return None
    if not Fraction(2) ** -126 <= abs(exact) < Fraction(2) ** 127:
        return None
    return struct.unpack("<I", struct.pack("<f", double))[0]


HAND_CASES = [
    ("add", 0x3F800000, 0x33800000, 0x3F800000),
    ("add", 0x3F800000, 0x34400000, 0x3F800002),
    ("add", 0x3F800001, 0x33800000, 0x3F800002),
    ("add", 0x4B000000, 0x3F000000, 0x4B000000),
    ("add", 0x4B000001, 0x3F000000, 0x4B000002),
    ("add", 0x40490FDB, 0xC0490FDB, 0x00000000),
    ("add", 0x00C00000, 0x80800000, 0x00000000),
    ("add", 0x01000000, 0x80800000, 0x00800000),
    ("add", 0x7F7FFFFF, 0x7F7FFFFF, 0x7F7FFFFF),
    ("add", 0xFF7FFFFF, 0xFF7FFFFF, 0xFF7FFFFF),
    ("add", 0x7F7FFFFF, 0x73000000, 0x7F7FFFFF),
    ("add", 0x7F7FFFFF, 0x72FFFFFF, 0x7F7FFFFF),
    ("add", 0x7F7FFFFF, 0xFF7FFFFF, 0x00000000),
    ("add", 0x00000000, 0x00000000, 0x00000000),
    ("add", 0x00000000, 0xC0000000, 0xC0000000),
    ("add", 0x3F800000, 0xBF7FFFFF, 0x33800000),
    ("mul", 0x3F800001, 0x3FC00000, 0x3FC00002),
    ("mul", 0x3F800003, 0x3FC00000, 0x3FC00004),
    ("mul", 0x3F800002, 0x3FC00000, 0x3FC00003),
    ("mul", 0x3F800001, 0x3F800001, 0x3F800002),
    ("mul", 0x7F7FFFFF, 0x40000000, 0x7F7FFFFF),
    ("mul", 0x7F7FFFFF, 0xC0000000, 0xFF7FFFFF),
    ("mul", 0x00800000, 0x3F000000, 0x00000000),
    ("mul", 0x3F7FFFFF, 0x00800000, 0x00000000),
    ("mul", 0x3F7FFFFF, 0x00800001, 0x00800000),
    ("mul", 0x00800000, 0x40000000, 0x01000000),
    ("mul", 0x00000000, 0xBFC00000, 0x00000000),
    ("mul", 0x40400000, 0xBEC00000, 0xBF900000),
]


def random_fp32(rng):
    choice = rng.random()
    if choice < 0.05:
        return 0
    sign = rng.getrandbits(1) << 31
    if choice < 0.15:
        biased = rng.choice((1, 2, 3, 252, 253, 254))
    elif choice < 0.6:
        biased = rng.randrange(100, 156)
    else:
        biased = rng.randrange(1, 255)
    fraction = rng.getrandbits(23)
    if rng.random() < 0.2:
        fraction = rng.choice((0, 1, 0x7FFFFF, 0x400000, 0x3FFFFF))
    return sign | (biased << 23) | fraction


def random_pair(rng):
    a = random_fp32(rng)
    mode = rng.random()
    if mode < 0.3 and a:
        biased = (a >> 23) & 0xFF
        shifted = min(254, max(1, biased - rng.randrange(0, 27)))
        b = (rng.getrandbits(1) << 31) | (shifted << 23) | rng.getrandbits(23)
    elif mode < 0.45 and a:
        b = (a ^ 0x80000000) + rng.randrange(-3, 4)
        if not 1 <= (b >> 23) & 0xFF <= 254:
            b = a ^ 0x80000000
    else:
        b = random_fp32(rng)
    return a, b


def show(value):
    if isinstance(value, int):
        return "%08x" % value
    return repr(value)


def selftest(count=40000, seed=1):
    rng = random.Random(seed)
    passed = 0
    failed = 0

    def check(label, got, expected, a=0, b=0):
        nonlocal passed, failed
        if got == expected:
            passed += 1
            return
        failed += 1
        if failed <= 20:
            print("MISMATCH %s (%s, %s): model %s, expected %s" % (label, show(a), show(b), show(got), show(expected)))

    for operation, a, b, expected in HAND_CASES:
        function = fp32_add if operation == "add" else fp32_mul
        check("hand " + operation, function(a, b), expected, a, b)
        check("hand " + operation + " swapped", function(b, a), expected, b, a)

    for _ in range(count):
        a, b = random_pair(rng)
        exact_sum = reference_fraction(a) + reference_fraction(b)
        exact_product = reference_fraction(a) * reference_fraction(b)
        total = fp32_add(a, b)
        product = fp32_mul(a, b)
        check("add", total, reference_round(exact_sum), a, b)
        check("mul", product, reference_round(exact_product), a, b)
        for operation, result in (("add", total), ("mul", product)):
            host = host_float_check(a, b, operation)
            if host is not None:
                check(operation + " host", result, host, a, b)

    for _ in range(count // 10):
        total = rng.randrange(-4608, 4609)
        query_scale = rng.randrange(0, 255)
        key_scale = rng.randrange(0, 255)
        expected = reference_round(Fraction(total) * Fraction(2) ** (query_scale + key_scale - 254) / 4)
        check("block", block_value(total, query_scale, key_scale), expected, query_scale, key_scale)

    for _ in range(count // 10):
        a = random_fp32(rng)
        b = random_fp32(rng)
        order = (reference_fraction(a) > reference_fraction(b)) - (reference_fraction(a) < reference_fraction(b))
        key_order = (score_key(a) > score_key(b)) - (score_key(a) < score_key(b))
        check("key order", key_order, order, a, b)

    for _ in range(200):
        length = rng.randrange(1, 40)
        keys = [rng.choice((0x80000000, 0x80000001, 0x7FFFFFFF, 0xC0000000, 0xC0000000))
                for _ in range(length)]
        k = rng.randrange(1, 45)
        ranked = sorted(range(length), key=lambda i: (-keys[i], i))[:k]
        check("select", select(keys, k), sorted(ranked), length, k)

    for label, got, expected in framing_cases():
        check("frame " + label, got, expected)

    print("selftest: %d passed, %d failed" % (passed, failed))
    return failed == 0


def framing_cases():
    query = [(0, make_tuser(127, 127, 0x3F80, True))] * 4
    key = (0, make_tuser(127, 127))
    cases = []

    beats = [q + (False,) for q in query] + [key + (False,)] * 2 + [key + (True,)]
    requests, _, events = frame_stream(beats, (4, 3))
    cases.append(("normal", (len(requests), len(requests[0].keys), events["surplus"]), (1, 3, 0)))

    beats = [q + (False,) for q in query] + [key + (False,), key + (True,)] + [q + (False,) for q in query] + [key + (True,)]
    requests, _, events = frame_stream(beats, (4, 8))
    cases.append(("early", ([len(r.keys) for r in requests], events["early_last"]), ([2, 1], 2)))

    beats = [q + (False,) for q in query] + [key + (False,)] * 5 + [key + (True,)] + [q + (False,) for q in query] + [key + (False,)]
    requests, open_request, events = frame_stream(beats, (4, 2))
    cases.append(("surplus", (len(requests), events["surplus"], len(open_request.keys)), (1, 4, 1)))

    stray = (0, make_tuser(127, 127, 0, False), True)
    beats = [stray] + [query[0] + (True,)] + [q + (False,) for q in query[1:]] + [(0, make_tuser(0xFF, 1, 0, True), True)]
    requests, _, events = frame_stream(beats, (1, 5))
    cases.append(("errors", (len(requests), events["frame_error"], events["scale_error"], requests[0].early),
                  (1, 3, 1, True)))

    configs = {0: (7, 1), 5: (9, 1)}
    beats = [q + (False,) for q in query] + [key + (True,)] + [q + (False,) for q in query] + [key + (True,)]
    requests, _, _ = frame_stream(beats, lambda position: configs[position])
    cases.append(("config", [r.k for r in requests], [7, 9]))
    return cases


def main(arguments):
    if len(arguments) == 2 and arguments[0] == "vectors":
        write_vectors(arguments[1])
        return 0
    if len(arguments) == 1 and arguments[0] == "selftest":
        return 0 if selftest() else 1
    print("usage: bonobo_idx_model.py vectors OUTDIR")
    print("       bonobo_idx_model.py selftest")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
