"""Bit-exact reference model of the refit and rotation unit."""

import math
import random
import struct
from fractions import Fraction
from typing import NamedTuple

INF = math.inf
NAN_F32 = 0x7FC00000
NAN_BF16 = 0x7FC0
INF_BF16 = 0x7F80
F11_MIN = Fraction(1, 2**126)
F11_MAX = (2 - Fraction(1, 2**10)) * 2**127
TWO_128 = Fraction(2**128)
MAX_NODES = 1024


class Record(NamedTuple):
    index: int
    box: int
    parent: int
    child0: int
    child1: int
    area: int


# FP32 fields

def f32_is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def f32_decode(bits):
    """Value of FP32 bits as a Fraction, +-math.inf, or None for a NaN."""
    sign = -1 if (bits >> 31) & 1 else 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0xFF:
        return None if fraction else sign * INF
    if exponent == 0:
        return sign * Fraction(fraction, 2**149)
    return sign * Fraction(fraction | 0x800000) * Fraction(2) ** (exponent - 150)


def f32_encode(value, negative_zero=False):
    """FP32 bits of an exactly representable value (None encodes the canonical NaN)."""
    if value is None:
        return NAN_F32
    if isinstance(value, float) and math.isinf(value):
        return 0x7F800000 if value > 0 else 0xFF800000
    value = Fraction(value)
    if value == 0:
        return 0x80000000 if negative_zero else 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = max(_floor_log2(magnitude), -126)
    significand = magnitude / Fraction(2) ** (exponent - 23)
    if significand.denominator != 1 or significand >= 2**24 or exponent > 127:
        raise ValueError(f"{value} is not an FP32 value")
    significand = int(significand)
    if significand < 2**23:
        return sign | significand
    return sign | (exponent + 127) << 23 | (significand - 2**23)


def f32_from_float(value):
    """Python float rounded to the nearest FP32, as bits."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


# Boxes

def box_fields(box):
    """Six FP32 fields: min x, min y, min z, max x, max y, max z."""
    return [(box >> (32 * i)) & 0xFFFFFFFF for i in range(6)]


def box_pack(fields):
    box = 0
    for i, bits in enumerate(fields):
        box |= (bits & 0xFFFFFFFF) << (32 * i)
    return box


def box_from_floats(*values):
    return box_pack([f32_from_float(v) for v in values])


def union(first, second):
    """Union of two boxes; equal fields keep the first operand's bits."""
    a = box_fields(first)
    b = box_fields(second)
    fields = []
    for i in range(6):
        if f32_is_nan(a[i]) or f32_is_nan(b[i]):
            fields.append(NAN_F32)
            continue
        value_a = f32_decode(a[i])
        value_b = f32_decode(b[i])
        take_second = value_b < value_a if i < 3 else value_b > value_a
        fields.append(b[i] if take_second else a[i])
    return box_pack(fields)


# F11 and bfloat16 rounding

def _is_inf(value):
    return isinstance(value, float) and value == INF


def _floor_log2(value):
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return exponent


def _ceil_to_bits(value, bits):
    step = Fraction(2) ** (_floor_log2(value) - bits + 1)
    return math.ceil(value / step) * step


def ru11(value):
    """Round a non-negative Fraction (or math.inf) up to F11."""
    if _is_inf(value):
        return INF
    if value == 0:
        return Fraction(0)
    if value < F11_MIN:
        return F11_MIN
    rounded = _ceil_to_bits(value, 11)
    return INF if rounded > F11_MAX else rounded


def bf16_round_up(value):
    """bfloat16 bits of a non-negative value rounded up to 8 significant bits."""
    if _is_inf(value):
        return INF_BF16
    if value == 0:
        return 0
    rounded = _ceil_to_bits(value, 8)
    if rounded >= TWO_128:
        return INF_BF16
    exponent = _floor_log2(rounded)
    if exponent < -126:
        raise ValueError("subnormal bfloat16 result")
    fraction = (rounded / Fraction(2) ** exponent - 1) * 128
    return (exponent + 127) << 7 | int(fraction)


def bf16_is_nan(bits):
    return (bits >> 7) & 0xFF == 0xFF and bits & 0x7F != 0


def bf16_decode(bits):
    """Value of bfloat16 bits as a Fraction, +-math.inf, or None for a NaN."""
    return f32_decode(bits << 16)


def _extent(low, high):
    if high == low:
        return Fraction(0)
    if _is_inf(high) or _is_inf(-low):
        return INF
    return ru11(high - low)


def _product(a, b):
    if a == 0 or b == 0:
        return Fraction(0)
    if _is_inf(a) or _is_inf(b):
        return INF
    return ru11(a * b)


def _sum(a, b):
    if _is_inf(a) or _is_inf(b):
        return INF
    return ru11(a + b)


def area_steps(box):
    """Intermediate values of the area: dict with extents, products, sums, a and the result."""
    fields = box_fields(box)
    if any(f32_is_nan(bits) for bits in fields):
        return {"result": NAN_BF16}
    values = [f32_decode(bits) for bits in fields]
    lows = values[:3]
    highs = values[3:]
    if any(high < low for low, high in zip(lows, highs)):
        return {"result": 0}

    x, y, z = (_extent(low, high) for low, high in zip(lows, highs))
    p_xy = _product(x, y)
    p_yz = _product(y, z)
    p_zx = _product(z, x)
    s1 = _sum(p_xy, p_yz)
    s2 = _sum(s1, p_zx)
    a = INF if _is_inf(s2) or 2 * s2 >= TWO_128 else 2 * s2
    return {"extents": (x, y, z), "products": (p_xy, p_yz, p_zx),
            "s1": s1, "s2": s2, "a": a, "result": bf16_round_up(a)}


def area(box):
    """Area of a box as bfloat16 bits."""
    return area_steps(box)["result"]


# Rotation choice

def area_below(a, b):
    """Area a is below area b; a NaN is never below anything and nothing is below it."""
    if bf16_is_nan(a) or bf16_is_nan(b):
        return False
    return a < b


def saving(old, new):
    """old - new rounded toward zero to 16 significant bits; +inf when old is infinite."""
    old_value = bf16_decode(old)
    if _is_inf(old_value):
        return INF
    difference = old_value - bf16_decode(new)
    if difference <= 0:
        return Fraction(0)
    step = Fraction(2) ** (_floor_log2(difference) - 15)
    return math.floor(difference / step) * step


def hysteresis_threshold(old):
    """old / 16, exact for zero and subnormal areas; math.inf when infinite, None for a NaN."""
    value = bf16_decode(old)
    return None if value is None else value / 16


def qualifies(old, new, hysteresis=False):
    """A candidate of area new qualifies against old, the area of the child it rebuilds.

    With hysteresis the saving must be more than old / 16. An infinite old area
    has an infinite saving and an infinite threshold, so it never qualifies.
    """
    if not area_below(new, old):
        return False
    if not hysteresis:
        return True
    return saving(old, new) > hysteresis_threshold(old)


def rotation_candidates(l_box, r_box, l_grand=None, r_grand=None):
    """(rotation, Y' box) for each rotation that exists; *_grand is (child0 box, child1 box)."""
    candidates = []
    if r_grand is not None:
        rl, rr = r_grand
        candidates.append((0, union(l_box, rr)))
        candidates.append((1, union(l_box, rl)))
    if l_grand is not None:
        ll, lr = l_grand
        candidates.append((2, union(r_box, lr)))
        candidates.append((3, union(r_box, ll)))
    return candidates


def choose_rotation(l_box, r_box, l_area, r_area, l_grand=None, r_grand=None, hysteresis=False):
    """Winning (rotation, Y' box, Y' area), or None when no rotation qualifies."""
    best = None
    best_saving = None
    for rotation, box in rotation_candidates(l_box, r_box, l_grand, r_grand):
        old = r_area if rotation < 2 else l_area
        new = area(box)
        if not qualifies(old, new, hysteresis):
            continue
        gain = saving(old, new)
        if best is None or gain > best_saving:
            best = (rotation, box, new)
            best_saving = gain
    return best


# Refit

def _check_tree(nodes):
    if 0 not in nodes:
        raise ValueError("no root record")
    for key, record in nodes.items():
        if key != record.index or not 0 <= key < MAX_NODES:
            raise ValueError(f"bad index {key}")
        if (record.child0 == 0) != (record.child1 == 0):
            raise ValueError(f"node {key} has one child")
    seen = {0}
    stack = [0]
    while stack:
        index = stack.pop()
        record = nodes[index]
        if record.child0 == 0:
            continue
        if record.child0 == record.child1:
            raise ValueError(f"node {index} has one child twice")
        for child in (record.child0, record.child1):
            if child not in nodes:
                raise ValueError(f"node {index} links to missing node {child}")
            if child in seen:
                raise ValueError(f"node {child} is reached twice")
            if nodes[child].parent != index:
                raise ValueError(f"node {child} has parent {nodes[child].parent}, not {index}")
            seen.add(child)
            stack.append(child)
    if len(seen) != len(nodes):
        raise ValueError("records not reachable from the root")


def _post_order(nodes):
    order = []
    stack = [(0, False)]
    while stack:
        index, expanded = stack.pop()
        record = nodes[index]
        if record.child0 == 0:
            continue
        if expanded:
            order.append(index)
        else:
            stack.append((index, True))
            stack.append((record.child1, False))
            stack.append((record.child0, False))
    return order


def refit(tree, rotate_enable=True, hysteresis=False):
    """Final record of every node and the (N, rotation or None) decisions in evaluation order."""
    nodes = {key: Record(*record) for key, record in tree.items()}
    _check_tree(nodes)

    boxes = {}
    areas = {}
    parents = {}
    children = {}
    for index, record in nodes.items():
        parents[index] = record.parent
        children[index] = [record.child0, record.child1]
        if record.child0 == 0:
            boxes[index] = record.box
            areas[index] = area(record.box)

    def grandchildren(index):
        if children[index][0] == 0:
            return None
        return tuple(boxes[child] for child in children[index])

    decisions = []
    for n in _post_order(nodes):
        left, right = children[n]
        boxes[n] = union(boxes[left], boxes[right])
        areas[n] = area(boxes[n])
        choice = None
        if rotate_enable:
            choice = choose_rotation(boxes[left], boxes[right], areas[left], areas[right],
                                     grandchildren(left), grandchildren(right), hysteresis)
        if choice is None:
            decisions.append((n, None))
            continue

        # apply rotation
        rotation, y_box, y_area = choice
        x_slot = 0 if rotation < 2 else 1
        g_slot = rotation % 2
        x = children[n][x_slot]
        y = children[n][1 - x_slot]
        g = children[y][g_slot]
        children[n][x_slot] = g
        children[y][g_slot] = x
        parents[x] = y
        parents[g] = n
        boxes[y] = y_box
        areas[y] = y_area
        decisions.append((n, rotation))

    final = {index: Record(index, boxes[index], parents[index], children[index][0],
                           children[index][1], areas[index])
             for index in sorted(nodes)}
    return final, decisions


def applied_rotations(decisions):
    """Rotations applied in one treelet, as the 16-bit ROTATIONS register counts them."""
    return sum(1 for _, rotation in decisions if rotation is not None) & 0xFFFF


# Tree builders

def random_box(rng, span=1000.0, min_log2=-6, max_log2=6):
    """Random box of normal FP32 values with positive extents."""
    centre = [rng.uniform(-span, span) for _ in range(3)]
    half = [2.0 ** rng.uniform(min_log2, max_log2) for _ in range(3)]
    lows = [c - h for c, h in zip(centre, half)]
    highs = [c + h for c, h in zip(centre, half)]
    return box_from_floats(*lows, *highs)


def make_tree(links, leaf_boxes, root_parent=0):
    """Input records from {internal: (child0, child1)} and {leaf: box}; inner box and area 0."""
    parents = {0: root_parent}
    for index, (child0, child1) in links.items():
        parents[child0] = index
        parents[child1] = index
    tree = {}
    for index, (child0, child1) in links.items():
        tree[index] = Record(index, 0, parents[index], child0, child1, 0)
    for index, box in leaf_boxes.items():
        tree[index] = Record(index, box, parents[index], 0, 0, 0)
    return tree


def balanced_tree(levels, seed):
    """2**levels - 1 nodes, children of i at 2i+1 and 2i+2, random leaf boxes."""
    if not 1 <= levels <= 10:
        raise ValueError("levels must be 1 to 10")
    rng = random.Random(seed)
    first_leaf = 2 ** (levels - 1) - 1
    links = {i: (2 * i + 1, 2 * i + 2) for i in range(first_leaf)}
    leaves = {i: random_box(rng) for i in range(first_leaf, 2 ** levels - 1)}
    return make_tree(links, leaves)


def random_tree(leaf_count, seed):
    """Random shape from repeated splits of a random leaf, randomly numbered, root 0."""
    if not 1 <= leaf_count <= MAX_NODES // 2:
        raise ValueError("leaf count must be 1 to 512")
    rng = random.Random(seed)
    links = {}
    leaves = [0]
    next_node = 1
    while len(leaves) < leaf_count:
        node = leaves.pop(rng.randrange(len(leaves)))
        links[node] = (next_node, next_node + 1)
        leaves += [next_node, next_node + 1]
        next_node += 2
    numbers = list(range(1, next_node))
    rng.shuffle(numbers)
    mapping = {0: 0}
    mapping.update({old: new for old, new in zip(range(1, next_node), numbers)})
    shaped = make_tree(links, {leaf: random_box(rng) for leaf in sorted(leaves)})
    return renumber(shaped, mapping)


def chain_tree(leaf_count, seed):
    """Chain of internal nodes 0, 2, 4, ..., each with one leaf; the chain side is random."""
    if not 2 <= leaf_count <= MAX_NODES // 2:
        raise ValueError("leaf count must be 2 to 512")
    rng = random.Random(seed)
    links = {}
    last = leaf_count - 2
    for k in range(last + 1):
        leaf = 2 * k + 1
        down = 2 * k + 2
        links[2 * k] = (leaf, down) if rng.random() < 0.5 else (down, leaf)
    leaves = {2 * k + 1: random_box(rng) for k in range(last + 1)}
    leaves[2 * last + 2] = random_box(rng)
    return make_tree(links, leaves)


def renumber(tree, mapping):
    """Tree with every index i replaced by mapping[i]; mapping[0] must be 0."""
    if mapping.get(0) != 0:
        raise ValueError("the root must stay 0")

    def new(index):
        return mapping[index] if index else 0

    result = {}
    for index, record in tree.items():
        record = Record(*record)
        parent = record.parent if index == 0 else mapping[record.parent]
        result[mapping[index]] = Record(mapping[index], record.box, parent,
                                        new(record.child0), new(record.child1), record.area)
    return result
