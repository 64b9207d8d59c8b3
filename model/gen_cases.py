#!/usr/bin/env python3
"""Writes the area and union test vectors and the rotation-heavy treelets into tests/cases/."""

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


# Rotation-heavy balanced treelets. The search scores swaps with a binary64
# copy of the area and the rotation choice, which is exact on boxes of quarter
# units below 1,024, and the count written to each file comes from refit.

HEAP_LEAVES = 512
FIRST_LEAF = HEAP_LEAVES - 1
UPPER_NODES = HEAP_LEAVES // 2 - 1
ROTATION_SEEDS = (20242, 20243)
ROTATION_SWAPS = 20000


def round_up(value, bits):
    if value == 0:
        return 0.0
    mantissa, exponent = math.frexp(value)
    return math.ldexp(math.ceil(math.ldexp(mantissa, bits)), exponent - bits)


def plain_area(box):
    x = round_up(box[3] - box[0], 11)
    y = round_up(box[4] - box[1], 11)
    z = round_up(box[5] - box[2], 11)
    s1 = round_up(round_up(x * y, 11) + round_up(y * z, 11), 11)
    s2 = round_up(s1 + round_up(z * x, 11), 11)
    return round_up(2 * s2, 8)


def plain_union(a, b):
    return (min(a[0], b[0]), min(a[1], b[1]), min(a[2], b[2]),
            max(a[3], b[3]), max(a[4], b[4]), max(a[5], b[5]))


def plain_saving(old, new):
    difference = old - new
    exponent = math.frexp(difference)[1]
    return math.ldexp(math.floor(math.ldexp(difference, 16 - exponent)), exponent - 16)


class HeapRefit:
    """Refit of the balanced treelet numbered as a heap, one node at a time.

    Each node keeps its box, its area and its children's boxes as they stand
    right after its own evaluation, since that is all its parent reads.
    """

    def __init__(self, cubes):
        size = 2 * HEAP_LEAVES - 1
        self.box = [None] * size
        self.area = [0.0] * size
        self.inner = [None] * size
        self.rotated = [False] * size
        for k, cube in enumerate(cubes):
            self.place(FIRST_LEAF + k, cube)
        for n in range(FIRST_LEAF - 1, -1, -1):
            self.evaluate(n)
        self.count = sum(self.rotated)

    def place(self, index, cube):
        self.box[index] = cube
        self.area[index] = plain_area(cube)

    def evaluate(self, n):
        left = 2 * n + 1
        right = left + 1
        left_box = self.box[left]
        right_box = self.box[right]
        best = None
        best_saving = 0.0
        # rotations 0 to 3 in order, so that the lower one keeps a tie
        for side, other, old, inner in ((right, left_box, self.area[right], self.inner[right]),
                                        (left, right_box, self.area[left], self.inner[left])):
            if inner is None:
                continue
            for slot in (1, 0):
                candidate = plain_union(other, inner[slot])
                candidate_area = plain_area(candidate)
                if candidate_area >= old:
                    continue
                saving = plain_saving(old, candidate_area)
                if best is None or saving > best_saving:
                    best = (side, slot, candidate)
                    best_saving = saving
        box = plain_union(left_box, right_box)
        self.box[n] = box
        self.area[n] = plain_area(box)
        self.rotated[n] = best is not None
        if best is None:
            self.inner[n] = (left_box, right_box)
        elif best[0] == right:
            self.inner[n] = (self.inner[right][1 - best[1]], best[2])
        else:
            self.inner[n] = (best[2], self.inner[left][1 - best[1]])

    def swap(self, first, second):
        """Swaps two leaves and refits their ancestors; returns the saved state."""
        nodes = set()
        for index in (first, second):
            while index:
                index = (index - 1) // 2
                nodes.add(index)
        nodes = sorted(nodes, reverse=True)
        saved = [(n, self.box[n], self.area[n], self.inner[n], self.rotated[n]) for n in nodes]
        cube = self.box[first]
        self.place(first, self.box[second])
        self.place(second, cube)
        for n in nodes:
            self.count -= self.rotated[n]
            self.evaluate(n)
            self.count += self.rotated[n]
        return first, second, saved

    def undo(self, step):
        first, second, saved = step
        cube = self.box[first]
        self.place(first, self.box[second])
        self.place(second, cube)
        for n, box, area, inner, rotated in saved:
            self.count += rotated - self.rotated[n]
            self.box[n] = box
            self.area[n] = area
            self.inner[n] = inner
            self.rotated[n] = rotated


def random_cube(rng):
    """Cube of 1 to 20 units with its low corner in [0, 1000), on quarter units."""
    side = rng.randint(4, 80)
    low = [rng.randint(0, 3999) for _ in range(3)]
    return tuple(quarters / 4 for quarters in low + [value + side for value in low])


def heap_tree(boxes):
    links = {i: (2 * i + 1, 2 * i + 2) for i in range(FIRST_LEAF)}
    return m.make_tree(links, {FIRST_LEAF + k: box for k, box in enumerate(boxes)})


def rotation_heavy_boxes(seed, swaps=ROTATION_SWAPS):
    """Leaf boxes of a balanced treelet and the rotations that refit applies to it."""
    rng = random.Random(seed)
    search = HeapRefit([random_cube(rng) for _ in range(HEAP_LEAVES)])
    for _ in range(swaps):
        first = FIRST_LEAF + rng.randrange(HEAP_LEAVES)
        second = FIRST_LEAF + rng.randrange(HEAP_LEAVES)
        if first == second:
            continue
        count = search.count
        step = search.swap(first, second)
        if search.count < count:
            search.undo(step)
    boxes = [m.box_from_floats(*cube) for cube in search.box[FIRST_LEAF:]]
    _, decisions = m.refit(heap_tree(boxes))
    rotations = m.applied_rotations(decisions)
    if rotations != search.count:
        raise RuntimeError(f"seed {seed}: refit applies {rotations} rotations, "
                           f"the search counted {search.count}")
    return boxes, rotations


# Unit cubes on one line along x. A subtree placed from o over D in
# direction s keeps one child on (o, D, s) down to two leaves at o and o + sD,
# and puts the other child within about D / k of o. Swapping that near child
# with the far grandchild always shrinks the wide child, so every node with
# grandchildren rotates. Integer corners below 2^24 are exact in FP32.

LINE_SEEDS = (20244, 20245, 20246, 20247, 20248, 20249, 20250, 20251)
LINE_ORIGIN = 4_000_000
LINE_DISTANCE = 2_000_000
SECTION_LOW = 4_000_000


def line_lows(rng):
    """Low x corner of each leaf cube, for leaves FIRST_LEAF onwards."""
    lows = {}

    def place(node, height, origin, distance, direction):
        left = 2 * node + 1
        right = left + 1
        if height == 1:
            ends = [origin, origin + direction * distance]
            if rng.random() < 0.5:
                ends.reverse()
            lows[left], lows[right] = ends
            return
        same, other = (left, right) if rng.random() < 0.5 else (right, left)
        place(same, height - 1, origin, distance, direction)
        place(other, height - 1, origin + rng.randint(0, 2), distance / (2.5 + rng.random()),
              rng.choice((-1, 1)))

    place(0, int(math.log2(HEAP_LEAVES)), LINE_ORIGIN, LINE_DISTANCE, 1)
    return [round(lows[FIRST_LEAF + k]) for k in range(HEAP_LEAVES)]


def line_cube(low):
    section_low = m.f32_encode(SECTION_LOW)
    section_high = m.f32_encode(SECTION_LOW + 1)
    return m.box_pack([m.f32_encode(low), section_low, section_low,
                       m.f32_encode(low + 1), section_high, section_high])


def rotation_line_boxes():
    """Seed, leaf boxes and rotations of the first line treelet where every upper node rotates."""
    for seed in LINE_SEEDS:
        boxes = [line_cube(low) for low in line_lows(random.Random(seed))]
        _, decisions = m.refit(heap_tree(boxes))
        rotations = m.applied_rotations(decisions)
        if rotations == UPPER_NODES:
            return seed, boxes, rotations
    raise RuntimeError(f"no seed of {LINE_SEEDS} rotates all {UPPER_NODES} upper nodes")


def write_rotation_case(number, generator, seed, boxes, rotations):
    path = CASES / f"rotation_heavy_{number}.hex"
    with open(path, "w") as out:
        out.write(f"// Generated by model/gen_cases.py ({generator}, seed {seed}): "
                  f"box[191:0] of leaves {FIRST_LEAF} to {2 * FIRST_LEAF} of the balanced "
                  f"treelet whose node i has children 2i+1 and 2i+2; "
                  f"{rotations} of {UPPER_NODES} rotations\n")
        for box in boxes:
            out.write(f"{box:048x}\n")
    print(f"{path.name}: {rotations} of {UPPER_NODES} upper nodes rotate")


def write_rotation_cases():
    for number, seed in enumerate(ROTATION_SEEDS, 1):
        boxes, rotations = rotation_heavy_boxes(seed)
        write_rotation_case(number, "rotation_heavy_boxes", seed, boxes, rotations)
    seed, boxes, rotations = rotation_line_boxes()
    write_rotation_case(len(ROTATION_SEEDS) + 1, "rotation_line_boxes", seed, boxes, rotations)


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
    write_rotation_cases()


if __name__ == "__main__":
    main()
