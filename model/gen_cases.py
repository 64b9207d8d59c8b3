#!/usr/bin/env python3
"""Writes the area and union test vectors into tests/cases/."""

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import rfu_model as m  # noqa: E402

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

INF = 0x7F800000
NEG_INF = 0xFF800000
NEG_ZERO = 0x80000000
ONE = 0x3F800000
MAX_FINITE = 0x7F7FFFFF
NANS = (0x7FC00000, 0x7F800001, 0xFFC00000, 0x7FFFFFFF, 0xFFFFFFFF)


def f32(value):
    return m.f32_from_float(value)


def negate(bits):
    return bits ^ 0x80000000


def axes(x, y, z):
    """Box from three (min, max) pairs of FP32 bits."""
    return m.box_pack([x[0], y[0], z[0], x[1], y[1], z[1]])


def place(axis, pair, others):
    pairs = list(others)
    pairs.insert(axis, pair)
    return axes(*pairs)


def random_finite(rng):
    while True:
        bits = rng.getrandbits(32)
        if (bits >> 23) & 0xFF != 0xFF:
            return bits


def random_subnormal(rng):
    return rng.getrandbits(23) | rng.getrandbits(1) << 31


def ordered(low, high):
    """The pair in min, max order."""
    return (high, low) if m.f32_decode(high) < m.f32_decode(low) else (low, high)


def grid_value(rng, low_exponent, high_exponent, bits=11):
    """A value with the given number of significant bits."""
    exponent = rng.randint(low_exponent, high_exponent)
    significand = rng.randint(2 ** (bits - 1), 2**bits - 1)
    return significand * 2.0 ** (exponent - bits + 1)


# Area vectors

def worked_examples():
    nan = float("nan")
    inf = math.inf
    rows = [(0, 0, 0, 1, 1, 1), (0, 0, 0, 1, 2, 3), (0, 0, 0, 1, 1, 0), (1, 0, 0, 0, 1, 1),
            (0, 0, 0, 1.001, 1, 1), (0, 0, 0, inf, 1, 1), (0, nan, 0, 1, 1, 1)]
    return [m.box_from_floats(*row) for row in rows]


def nan_boxes(rng):
    boxes = []
    base = [0, 0, 0, ONE, ONE, ONE]
    for field in range(6):
        for nan in NANS:
            fields = list(base)
            fields[field] = nan
            boxes.append(m.box_pack(fields))
        inverted = [ONE, ONE, ONE, 0, 0, 0]
        inverted[field] = NANS[0]
        boxes.append(m.box_pack(inverted))
        infinite = [NEG_INF, NEG_INF, NEG_INF, INF, INF, INF]
        infinite[field] = NANS[1]
        boxes.append(m.box_pack(infinite))
    for _ in range(20):
        fields = [random_finite(rng) for _ in range(6)]
        fields[rng.randrange(6)] = rng.choice(NANS) | rng.getrandbits(22)
        boxes.append(m.box_pack(fields))
    return boxes


def infinity_boxes():
    pairs = [(NEG_INF, 0), (0, INF), (INF, INF), (NEG_INF, NEG_INF), (NEG_INF, INF),
             (INF, ONE), (ONE, NEG_INF), (MAX_FINITE, INF), (NEG_INF, negate(MAX_FINITE))]
    others = [((0, 0), (0, 0)), ((0, 0), (0, ONE)), ((0, ONE), (0, ONE)),
              ((0, 1), (0, 1)), ((NEG_INF, INF), (0, 0)), ((0, MAX_FINITE), (0, ONE))]
    return [place(axis, pair, other) for axis in range(3) for pair in pairs for other in others]


def zero_sign_boxes():
    pairs = [(NEG_ZERO, 0), (0, NEG_ZERO), (NEG_ZERO, NEG_ZERO), (NEG_ZERO, ONE),
             (negate(ONE), NEG_ZERO)]
    return [axes(x, y, z) for x in pairs for y in pairs for z in pairs]


def subnormal_boxes(rng):
    boxes = []
    special = [(0, 1), (0x80000001, 1), (0, 0x007FFFFF), (0x00000001, 0x00800000),
               (0x807FFFFF, 0x007FFFFF), (0x007FFFFF, 0x00800000), (0x00800000, 0x00800001),
               (0x80000001, 0x00800000), (0x00400000, 0x00C00000)]
    for pair in special:
        for other in (((0, 0), (0, ONE)), ((0, ONE), (0, ONE)), (pair, pair),
                      ((0, 1), (0, 0))):
            boxes.append(place(0, pair, other))
    for _ in range(120):
        fields = [random_subnormal(rng) for _ in range(6)]
        if rng.random() < 0.5:
            fields[rng.randrange(6)] = random_finite(rng)
        boxes.append(axes(*(ordered(fields[i], fields[i + 3]) for i in range(3))))
    return boxes


def inverted_boxes(rng):
    boxes = []
    for axis in range(3):
        for pair in [(ONE, 0), (0x3F800001, ONE), (0, 0x80000001), (INF, MAX_FINITE),
                     (1, 0), (NEG_ZERO, 0x80000001), (0, NEG_INF)]:
            for other in (((0, ONE), (0, ONE)), ((NEG_INF, INF), (NEG_INF, INF))):
                boxes.append(place(axis, pair, other))
        for _ in range(10):
            low, high = ordered(random_finite(rng), random_finite(rng))
            if low != high:
                others = [ordered(random_finite(rng), random_finite(rng)) for _ in range(2)]
                boxes.append(place(axis, (high, low), others))
    return boxes


def equal_boxes(rng):
    boxes = []
    for _ in range(40):
        pairs = []
        for _ in range(3):
            if rng.random() < 0.5:
                value = random_finite(rng)
                pairs.append((value, value))
            else:
                pairs.append(ordered(random_finite(rng), random_finite(rng)))
        boxes.append(axes(*pairs))
    return boxes


def huge_boxes(rng):
    boxes = []
    large = (2 - 2.0**-10) * 2.0**127
    extents = [(0, MAX_FINITE), (negate(MAX_FINITE), MAX_FINITE), (0xFF000000, 0x7F000000),
               (0, f32(large)), (0, f32(large) + 1), (f32(-2.0**126), f32(2.0**126)),
               (f32(-2.0**127), f32(large - 2.0**127)), (f32(-2.0**127), f32(2.0**127) - 1)]
    for pair in extents:
        for other in (((0, 0), (0, 0)), ((0, 0), (0, ONE)), ((0, 0x3A800000), (0, 0)),
                      ((0, 1), (0, 0)), ((0, 0x00800000), (0, 0))):
            boxes.append(place(0, pair, other))
    # products, sums and the doubling around 2^128
    for high_x in (2.0**63, 2.0**64, (2 - 2.0**-7) * 2.0**63, (2 - 2.0**-10) * 2.0**63,
                   (2 - 2.0**-8) * 2.0**63, 1.5 * 2.0**63):
        for high_y in (2.0**62, 2.0**63, 2.0**64, 1.5 * 2.0**62):
            for high_z in (0.0, 2.0**-20, 2.0**61, 2.0**63):
                boxes.append(m.box_from_floats(0, 0, 0, high_x, high_y, high_z))
    for _ in range(60):
        highs = [grid_value(rng, 58, 66, rng.choice((8, 11, 24))) for _ in range(3)]
        boxes.append(m.box_from_floats(0, 0, 0, *highs))
    return boxes


def tiny_boxes(rng):
    boxes = []
    for _ in range(50):
        highs = [2.0 ** rng.uniform(-90, -40) for _ in range(3)]
        if rng.random() < 0.3:
            highs[rng.randrange(3)] = 0.0
        boxes.append(m.box_from_floats(0, 0, 0, *highs))
    for exponent in (-126, -125, -100, -64, -63, -62):
        boxes.append(m.box_from_floats(0, 0, 0, 2.0**exponent, 2.0**exponent, 0))
        boxes.append(m.box_from_floats(0, 0, 0, 2.0**exponent, 1, 2.0**exponent))
    return boxes


def random_normal_boxes(rng):
    boxes = []
    for _ in range(300):
        span = rng.choice((1.0, 100.0, 1e4, 1e9, 1e18))
        boxes.append(m.random_box(rng, span=span, min_log2=-24, max_log2=24))
    return boxes


def random_bit_boxes(rng):
    boxes = []
    for _ in range(200):
        fields = [random_finite(rng) for _ in range(6)]
        boxes.append(axes(*(ordered(fields[i], fields[i + 3]) for i in range(3))))
    for _ in range(60):
        # moderate exponents so that most areas are finite
        fields = [rng.getrandbits(23) | rng.randint(100, 150) << 23 | rng.getrandbits(1) << 31
                  for _ in range(6)]
        boxes.append(axes(*(ordered(fields[i], fields[i + 3]) for i in range(3))))
    return boxes


def power_of_two_boxes(rng):
    boxes = []
    for _ in range(250):
        pairs = []
        for _ in range(3):
            edge = f32(2.0 ** rng.randint(-40, 40)) + rng.randint(-3, 3)
            if rng.random() < 0.5:
                pairs.append((0, edge))
            else:
                low = f32(rng.choice((-1, 1)) * 2.0 ** rng.randint(-60, 10))
                pairs.append(ordered(low, f32(m.f32_decode(low) + m.f32_decode(edge))))
        boxes.append(axes(*pairs))
    return boxes


def rounding_boundary_boxes(rng):
    boxes = []
    # extents on or one FP32 ulp off the 11-bit grid
    for _ in range(150):
        pairs = []
        for _ in range(3):
            edge = f32(grid_value(rng, -10, 10)) + rng.choice((-1, 0, 1))
            pairs.append((0, edge))
        boxes.append(axes(*pairs))
    # exact differences just either side of a grid value
    for _ in range(100):
        pairs = []
        for _ in range(3):
            high = f32(grid_value(rng, -10, 10))
            low = f32(rng.choice((-1.0, 1.0)) * 2.0 ** rng.randint(-149, -30))
            pairs.append((low, high))
        boxes.append(axes(*pairs))
    # areas on or next to an 8-bit value
    for _ in range(150):
        exponent = rng.randint(-20, 20)
        x = grid_value(rng, exponent, exponent, 4)
        y = grid_value(rng, -3, 3, 4)
        z = rng.choice((0.0, grid_value(rng, -3, 3, 3)))
        nudge = rng.choice((0, 0, 1))
        boxes.append(axes((0, f32(x) + nudge), (0, f32(y)), (0, f32(z))))
    return boxes


def aligned_sticky_boxes():
    # Min y has the larger magnitude, so the far path aligns max y to it, and
    # bit 6 of the aligned max y alone decides whether y rounds up. For a
    # difference that bit is inverted, so max y has a zero there and the low
    # bits of min y leave y just above the grid. Each area is on the bfloat16
    # grid unless y rounds up.
    half = Fraction(1, 2)
    y_pairs = [
        # opposite signs, a sum
        (-1, half**19),
        (-1, half**4 + half**19),
        (Fraction(-3, 2), half**6 + half**19),
        (-(2 - half**10), half**10 + half**19),
        # both negative, a difference
        (-(2 + half**22), -half**2),
        (-(1 + 3 * half**23), -(half**8 + half**22)),
        (-(2 + 5 * half**22), -half**20),
        (-(2 + half**22), -half**40),
        (-(2**21 + half**2), -2**19),
    ]
    boxes = [axes((0, ONE), tuple(m.f32_encode(value) for value in pair), (0, 0))
             for pair in y_pairs]
    # y in two products
    boxes.append(axes((0, ONE), (m.f32_encode(-3), m.f32_encode(half**5 + half**18)), (0, ONE)))
    return boxes


def area_cases():
    rng = random.Random(20240)
    groups = [worked_examples(), nan_boxes(rng), infinity_boxes(), zero_sign_boxes(),
              subnormal_boxes(rng), inverted_boxes(rng), equal_boxes(rng), huge_boxes(rng),
              tiny_boxes(rng), random_normal_boxes(rng), random_bit_boxes(rng),
              power_of_two_boxes(rng), rounding_boundary_boxes(rng), aligned_sticky_boxes()]
    boxes = dict.fromkeys(box for group in groups for box in group)
    return [(box, m.area(box)) for box in boxes]


# Union vectors

def union_cases():
    rng = random.Random(20241)
    pairs = []
    for field in range(6):
        base = m.box_from_floats(-1, -1, -1, 1, 1, 1)
        fields = m.box_fields(base)
        for first, second in ((NEG_ZERO, 0), (0, NEG_ZERO), (NEG_ZERO, NEG_ZERO)):
            a = list(fields)
            b = list(fields)
            a[field] = first
            b[field] = second
            pairs.append((m.box_pack(a), m.box_pack(b)))
        for nan in NANS:
            a = list(fields)
            a[field] = nan
            pairs.append((m.box_pack(a), base))
            pairs.append((base, m.box_pack(a)))
            pairs.append((m.box_pack(a), m.box_pack(a)))
        for special in (INF, NEG_INF, 0x00000001, 0x80000001, MAX_FINITE, negate(MAX_FINITE)):
            a = list(fields)
            a[field] = special
            pairs.append((m.box_pack(a), base))
            pairs.append((base, m.box_pack(a)))
    while len(pairs) < 250:
        pairs.append((m.random_box(rng, span=10.0), m.random_box(rng, span=10.0)))
    while len(pairs) < 400:
        pairs.append((m.box_pack([rng.getrandbits(32) for _ in range(6)]),
                      m.box_pack([rng.getrandbits(32) for _ in range(6)])))
    while len(pairs) < 500:
        choices = (0, NEG_ZERO, ONE, negate(ONE), INF, NEG_INF, 1, 0x80000001, NANS[0])
        pairs.append((m.box_pack([rng.choice(choices) for _ in range(6)]),
                      m.box_pack([rng.choice(choices) for _ in range(6)])))
    return [(a, b, m.union(a, b)) for a, b in pairs]


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    areas = area_cases()
    with open(CASES / "area_vectors.hex", "w") as out:
        out.write("// Generated by model/gen_cases.py: box[191:0] area[15:0]\n")
        for box, value in areas:
            out.write(f"{box:048x} {value:04x}\n")
    unions = union_cases()
    with open(CASES / "union_vectors.hex", "w") as out:
        out.write("// Generated by model/gen_cases.py: a[191:0] b[191:0] union(a, b)[191:0]\n")
        for a, b, u in unions:
            out.write(f"{a:048x} {b:048x} {u:048x}\n")
    print(f"{len(areas)} area vectors, {len(unions)} union vectors in {CASES}")


if __name__ == "__main__":
    main()
