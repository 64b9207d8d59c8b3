"""Unit tests of the reference model."""

import math
import random
import re
import struct
import unittest
from fractions import Fraction
from pathlib import Path

import rfu_model as m

INF = math.inf
NEG_ZERO = 0x80000000
ONE = 0x3F800000
CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def box(*fields):
    return m.box_pack(fields)


def floats(*values):
    return m.box_from_floats(*values)


def slab(low, high):
    """Unit cross-section box from low to high along x."""
    return m.box_from_floats(low, 0, 0, high, 1, 1)


class Fp32Test(unittest.TestCase):

    def test_decode(self):
        self.assertEqual(m.f32_decode(ONE), 1)
        self.assertEqual(m.f32_decode(0xC0400000), -3)
        self.assertEqual(m.f32_decode(0x00000001), Fraction(1, 2**149))
        self.assertEqual(m.f32_decode(0x007FFFFF), Fraction(2**23 - 1, 2**149))
        self.assertEqual(m.f32_decode(0x7F7FFFFF), (2 - Fraction(1, 2**23)) * 2**127)
        self.assertEqual(m.f32_decode(0x7F800000), INF)
        self.assertEqual(m.f32_decode(0xFF800000), -INF)
        self.assertIsNone(m.f32_decode(0x7F800001))
        self.assertIsNone(m.f32_decode(0xFFC00000))
        self.assertEqual(m.f32_decode(NEG_ZERO), 0)

    def test_encode(self):
        self.assertEqual(m.f32_encode(Fraction(1)), ONE)
        self.assertEqual(m.f32_encode(Fraction(-3)), 0xC0400000)
        self.assertEqual(m.f32_encode(Fraction(1, 2**149)), 0x00000001)
        self.assertEqual(m.f32_encode(Fraction(1, 2**126)), 0x00800000)
        self.assertEqual(m.f32_encode(0, negative_zero=True), NEG_ZERO)
        self.assertEqual(m.f32_encode(-INF), 0xFF800000)
        self.assertEqual(m.f32_encode(None), 0x7FC00000)
        self.assertRaises(ValueError, m.f32_encode, Fraction(1, 3))
        self.assertRaises(ValueError, m.f32_encode, Fraction(2**128))

    def test_bf16(self):
        self.assertEqual(m.bf16_decode(0x40C1), Fraction(193, 32))
        self.assertEqual(m.bf16_decode(0x7F80), INF)
        self.assertTrue(m.bf16_is_nan(0x7FC0))
        self.assertTrue(m.bf16_is_nan(0x7F81))
        self.assertFalse(m.bf16_is_nan(0x7F80))


class UnionTest(unittest.TestCase):

    def test_min_and_max(self):
        a = floats(0, -1, 2, 1, 3, 5)
        b = floats(-2, 0, 1, 0.5, 4, 5)
        self.assertEqual(m.union(a, b), floats(-2, -1, 1, 1, 4, 5))

    def test_zero_signs_keep_first(self):
        a = box(NEG_ZERO, 0, ONE, NEG_ZERO, 0, ONE)
        b = box(0, NEG_ZERO, ONE, 0, NEG_ZERO, ONE)
        self.assertEqual(m.union(a, b), a)
        self.assertEqual(m.union(b, a), b)

    def test_nan_is_canonical(self):
        a = box(0x7F800001, 0, 0, ONE, ONE, ONE)
        b = box(0, 0, 0, ONE, 0xFFFFFFFF, ONE)
        self.assertEqual(m.union(a, b), box(0x7FC00000, 0, 0, ONE, 0x7FC00000, ONE))
        self.assertEqual(m.union(b, a), box(0x7FC00000, 0, 0, ONE, 0x7FC00000, ONE))

    def test_infinity_and_subnormal(self):
        a = box(0xFF800000, 0x00000001, 0, 0x7F800000, 0x00000002, 0)
        b = box(0x80000001, 0x00000002, 0, ONE, 0x00000001, 0)
        self.assertEqual(m.union(a, b), box(0xFF800000, 0x00000001, 0, 0x7F800000, 0x00000002, 0))
        self.assertEqual(m.union(b, box(0, 0x80000001, 0, 0, 0, 0)),
                         box(0x80000001, 0x80000001, 0, ONE, 0x00000001, 0))


class AreaTest(unittest.TestCase):

    def test_worked_examples(self):
        self.assertEqual(m.area(floats(0, 0, 0, 1, 1, 1)), 0x40C0)
        self.assertEqual(m.area(floats(0, 0, 0, 1, 2, 3)), 0x41B0)
        self.assertEqual(m.area(floats(0, 0, 0, 1, 1, 0)), 0x4000)
        self.assertEqual(m.area(floats(1, 0, 0, 0, 1, 1)), 0x0000)
        self.assertEqual(m.area(floats(0, 0, 0, 1.001, 1, 1)), 0x40C1)
        self.assertEqual(m.area(floats(0, 0, 0, INF, 1, 1)), 0x7F80)
        self.assertEqual(m.area(box(0, 0x7FC00000, 0, ONE, ONE, ONE)), 0x7FC0)

    def test_worked_example_steps(self):
        steps = m.area_steps(floats(0, 0, 0, 1.001, 1, 1))
        self.assertEqual(steps["extents"][0], Fraction(1026, 1024))
        self.assertEqual(steps["s1"], Fraction(2050, 1024))
        self.assertEqual(steps["s2"], Fraction(3076, 1024))
        self.assertEqual(steps["a"], Fraction(6152, 1024))
        self.assertEqual(steps["result"], 0x40C1)

    def test_ru11(self):
        self.assertEqual(m.ru11(Fraction(0)), 0)
        self.assertEqual(m.ru11(Fraction(1025, 1024)), Fraction(1025, 1024))
        self.assertEqual(m.ru11(Fraction(2049, 2048)), Fraction(1025, 1024))
        self.assertEqual(m.ru11(Fraction(1025, 1024) + Fraction(1, 2**40)), Fraction(1026, 1024))
        self.assertEqual(m.ru11(Fraction(2047, 1024) + Fraction(1, 2**30)), 2)
        self.assertEqual(m.ru11(Fraction(1, 2**127)), Fraction(1, 2**126))
        self.assertEqual(m.ru11(Fraction(1, 2**126)), Fraction(1, 2**126))
        self.assertEqual(m.ru11(Fraction(1, 2**126) + Fraction(1, 2**149)),
                         Fraction(1025, 2**136))
        largest = Fraction(2047, 1024) * 2**127
        self.assertEqual(m.ru11(largest), largest)
        self.assertEqual(m.ru11(largest + Fraction(1, 2**100)), INF)
        self.assertEqual(m.ru11(Fraction(2**128)), INF)
        self.assertEqual(m.ru11(INF), INF)

    def test_extent_exact_and_one_ulp_above(self):
        # x = 1.5, then one FP32 ulp above it, with y = 1 and z = 0
        self.assertEqual(m.area(box(0, 0, 0, 0x3FC00000, ONE, 0)), 0x4040)
        self.assertEqual(m.area(box(0, 0, 0, 0x3FC00001, ONE, 0)), 0x4041)

    def test_exact_difference(self):
        # max on the 11-bit grid, min a tiny amount either side of zero
        self.assertEqual(m.area(box(0x2B800000, 0, 0, 0x40000000, ONE, 0)), 0x4080)
        self.assertEqual(m.area(box(0xAB800000, 0, 0, 0x40000000, ONE, 0)), 0x4081)

    def test_below_smallest_normal(self):
        self.assertEqual(m.area(box(0, 0, 0, 0x00080000, ONE, 0)), 0x0100)
        self.assertEqual(m.area(box(0, 0, 0, 0x0D800000, 0x0D800000, 0)), 0x0100)
        self.assertEqual(m.area(box(0, 0, 0, 1, 1, 1)), 0x01C0)
        self.assertEqual(m.area(box(0x80000001, 0, 0, 0x00000001, ONE, 0)), 0x0100)

    def test_overflow(self):
        # extent at the largest F11 value, then one FP32 ulp above
        self.assertEqual(m.area(box(0, 0, 0, 0x7F7FE000, 0x3A800000, 0)), 0x7B00)
        self.assertEqual(m.area(box(0, 0, 0, 0x7F7FE001, 0x3A800000, 0)), 0x7F80)
        # extent 2^128 from a finite box
        self.assertEqual(m.area(box(0xFF000000, 0, 0, 0x7F000000, ONE, 0)), 0x7F80)
        # products 2^126, 2^127 and 2^128
        self.assertEqual(m.area(box(0, 0, 0, 0x5F000000, 0x5F000000, 0)), 0x7F00)
        self.assertEqual(m.area(box(0, 0, 0, 0x5F000000, 0x5F800000, 0)), 0x7F80)
        self.assertEqual(m.area(box(0, 0, 0, 0x5F800000, 0x5F800000, 0)), 0x7F80)
        # largest finite result, and rounding up to 8 bits that overflows
        self.assertEqual(m.area(box(0, 0, 0, 0x5F7F0000, 0x5F000000, 0)), 0x7F7F)
        self.assertEqual(m.area(box(0, 0, 0, 0x5F7FE000, 0x5F000000, 0)), 0x7F80)
        # two products of 2^127 sum to 2^128
        self.assertEqual(m.area(box(0, 0, 0, 0x5F000000, 0x5F800000, 0x5F000000)), 0x7F80)

    def test_negative_zero(self):
        self.assertEqual(m.area(box(NEG_ZERO, NEG_ZERO, NEG_ZERO, 0, ONE, ONE)), 0x4000)
        self.assertEqual(m.area(box(0, 0, 0, NEG_ZERO, ONE, ONE)), 0x4000)
        self.assertEqual(m.area(box(NEG_ZERO, 0, 0, NEG_ZERO, NEG_ZERO, NEG_ZERO)), 0x0000)

    def test_zero_times_infinity(self):
        self.assertEqual(m.area(floats(0, 0, 0, INF, 0, 0)), 0x0000)
        self.assertEqual(m.area(floats(-INF, 0, 0, INF, 0, 0)), 0x0000)
        self.assertEqual(m.area(floats(0, 0, 0, INF, 0, 1)), 0x7F80)
        self.assertEqual(m.area(floats(INF, 0, 0, INF, 1, 1)), 0x4000)
        self.assertEqual(m.area(floats(-INF, 0, 0, -INF, 1, 1)), 0x4000)

    def test_inverted_and_nan_order(self):
        self.assertEqual(m.area(floats(0, 1, 0, INF, 0, INF)), 0x0000)
        self.assertEqual(m.area(floats(0, 0, INF, INF, INF, 1)), 0x0000)
        self.assertEqual(m.area(floats(0, 0, 0, 1, 1, -INF)), 0x0000)
        self.assertEqual(m.area(box(ONE, 0, 0, 0, ONE, 0xFF800001)), 0x7FC0)
        for field in range(6):
            fields = [0, 0, 0, ONE, ONE, ONE]
            fields[field] = 0x7F800001
            self.assertEqual(m.area(box(*fields)), 0x7FC0)


class SelectTest(unittest.TestCase):

    def test_compare(self):
        self.assertTrue(m.area_below(0x0000, 0x0001))
        self.assertTrue(m.area_below(0x7F7F, 0x7F80))
        self.assertFalse(m.area_below(0x40C0, 0x40C0))
        self.assertFalse(m.area_below(0x7FC0, 0x7F80))
        self.assertFalse(m.area_below(0x0000, 0x7FC0))
        self.assertFalse(m.area_below(0x0000, 0x7F81))

    def test_saving(self):
        self.assertEqual(m.saving(0x4228, 0x4120), 32)
        self.assertEqual(m.saving(0x7F80, 0x4000), INF)
        self.assertEqual(m.saving(0x4981, 0x4000), 1056736)
        self.assertEqual(m.saving(0x4981, 0x3F80), 1056736)
        self.assertEqual(m.saving(0x3F80, 0x0000), 1)
        self.assertEqual(m.saving(0x7F7F, 0x0100), 65279 * 2**112)

    def test_infinite_old_ties_to_lower(self):
        l_box = floats(0, 0, 0, 1, 1, 1)
        r_grand = (floats(0, 0, 0, 1, 1, 2), floats(0, 0, 0, 2, 1, 1))
        choice = m.choose_rotation(l_box, 0, 0x40C0, 0x7F80, None, r_grand)
        self.assertEqual(choice[0], 0)
        self.assertEqual(choice[2], 0x4120)


class HysteresisTest(unittest.TestCase):

    def test_threshold(self):
        self.assertEqual(m.hysteresis_threshold(0x0000), 0)
        self.assertEqual(m.hysteresis_threshold(0x0001), Fraction(1, 2**137))
        self.assertEqual(m.hysteresis_threshold(0x0010), Fraction(1, 2**133))
        self.assertEqual(m.hysteresis_threshold(0x0080), Fraction(1, 2**130))
        self.assertEqual(m.hysteresis_threshold(0x4180), 1)
        self.assertEqual(m.hysteresis_threshold(0x7F80), INF)
        self.assertIsNone(m.hysteresis_threshold(0x7FC0))

    def test_zero_old_area(self):
        self.assertFalse(m.qualifies(0x0000, 0x0000, hysteresis=True))

    def test_subnormal_old_area(self):
        # 16 and 15 times 2^-133 save 2^-133, which is exactly a sixteenth
        self.assertFalse(m.qualifies(0x0010, 0x000F, hysteresis=True))
        self.assertTrue(m.qualifies(0x0010, 0x000E, hysteresis=True))
        self.assertTrue(m.qualifies(0x0001, 0x0000, hysteresis=True))

    def test_smallest_normal_old_area(self):
        # 2^-126 against subnormal candidates of 120 and 119 times 2^-133
        self.assertFalse(m.qualifies(0x0080, 0x0078, hysteresis=True))
        self.assertTrue(m.qualifies(0x0080, 0x0077, hysteresis=True))

    def test_nan_old_area(self):
        self.assertFalse(m.qualifies(0x7FC0, 0x0000, hysteresis=True))
        self.assertFalse(m.qualifies(0x7F81, 0x4000, hysteresis=True))
        self.assertFalse(m.qualifies(0x4180, 0x7FC0, hysteresis=True))

    def test_saving_equal_to_threshold(self):
        # 16 against 15
        self.assertFalse(m.qualifies(0x4180, 0x4170, hysteresis=True))
        self.assertTrue(m.qualifies(0x4180, 0x4170))

    def test_saving_one_ulp_above(self):
        # 16 against 14.9375
        self.assertTrue(m.qualifies(0x4180, 0x416F, hysteresis=True))

    def test_normal_areas(self):
        # 10 against 6 and against 9.5, whose saving of 0.5 is below 0.625
        self.assertTrue(m.qualifies(0x4120, 0x40C0, hysteresis=True))
        self.assertFalse(m.qualifies(0x4120, 0x4118, hysteresis=True))
        self.assertTrue(m.qualifies(0x4120, 0x4118))

    def test_largest_finite_old_area(self):
        # 255 * 2^120 against 240 and 239 * 2^120
        self.assertFalse(m.qualifies(0x7F7F, 0x7F70, hysteresis=True))
        self.assertTrue(m.qualifies(0x7F7F, 0x7F6F, hysteresis=True))

    def test_infinite_old_area(self):
        self.assertFalse(m.qualifies(0x7F80, 0x4000, hysteresis=True))
        self.assertTrue(m.qualifies(0x7F80, 0x4000))

    def test_marginal_rotation_held_back(self):
        # R = (1, 10) has area 38, and rotations 0 and 1 leave 36 and 37,
        # both savings below 38 / 16
        tree = m.make_tree({0: (1, 2), 2: (3, 4)},
                           {1: slab(1.25, 9.5), 3: slab(2, 10), 4: slab(1, 2)})
        final, decisions = m.refit(tree)
        self.assertEqual(decisions, [(2, None), (0, 0)])
        self.assertEqual(final[2].box, slab(1, 9.5))
        self.assertEqual(final[2].area, 0x4210)
        final, decisions = m.refit(tree, hysteresis=True)
        self.assertEqual(decisions, [(2, None), (0, None)])
        self.assertEqual(links(final), {0: (0, 1, 2), 1: (0, 0, 0), 2: (0, 3, 4),
                                        3: (2, 0, 0), 4: (2, 0, 0)})
        self.assertEqual(final[2].area, 0x4218)
        self.assertEqual(final[1].area, 0x420C)

    def test_clear_rotation_kept(self):
        # saving 32 against 42 / 16
        tree = m.make_tree({0: (1, 2), 2: (3, 4)},
                           {1: slab(0, 1), 3: slab(10, 11), 4: slab(1, 2)})
        final, decisions = m.refit(tree, hysteresis=True)
        self.assertEqual(decisions, [(2, None), (0, 0)])
        self.assertEqual(final[2].area, 0x4120)


def links(final):
    return {index: (r.parent, r.child0, r.child1) for index, r in final.items()}


class RotationTest(unittest.TestCase):

    def test_rotation_0(self):
        tree = m.make_tree({0: (1, 2), 2: (3, 4)},
                           {1: slab(0, 1), 3: slab(10, 11), 4: slab(1, 2)})
        final, decisions = m.refit(tree)
        self.assertEqual(decisions, [(2, None), (0, 0)])
        self.assertEqual(links(final), {0: (0, 3, 2), 1: (2, 0, 0), 2: (0, 1, 4),
                                        3: (0, 0, 0), 4: (2, 0, 0)})
        self.assertEqual(final[0].box, slab(0, 11))
        self.assertEqual(final[0].area, 0x4238)
        self.assertEqual(final[2].box, slab(0, 2))
        self.assertEqual(final[2].area, 0x4120)
        self.assertEqual(final[3].area, 0x40C0)

    def test_rotation_1(self):
        tree = m.make_tree({0: (1, 2), 2: (3, 4)},
                           {1: slab(0, 1), 3: slab(1, 2), 4: slab(10, 11)})
        final, decisions = m.refit(tree)
        self.assertEqual(decisions, [(2, None), (0, 1)])
        self.assertEqual(links(final), {0: (0, 4, 2), 1: (2, 0, 0), 2: (0, 3, 1),
                                        3: (2, 0, 0), 4: (0, 0, 0)})
        self.assertEqual(final[2].box, slab(0, 2))
        self.assertEqual(final[2].area, 0x4120)
        self.assertEqual(final[0].area, 0x4238)

    def test_rotation_2(self):
        tree = m.make_tree({0: (1, 2), 1: (3, 4)},
                           {2: slab(0, 1), 3: slab(10, 11), 4: slab(1, 2)})
        final, decisions = m.refit(tree)
        self.assertEqual(decisions, [(1, None), (0, 2)])
        self.assertEqual(links(final), {0: (0, 1, 3), 1: (0, 2, 4), 2: (1, 0, 0),
                                        3: (0, 0, 0), 4: (1, 0, 0)})
        self.assertEqual(final[1].box, slab(0, 2))
        self.assertEqual(final[1].area, 0x4120)
        self.assertEqual(final[0].box, slab(0, 11))

    def test_rotation_3(self):
        tree = m.make_tree({0: (1, 2), 1: (3, 4)},
                           {2: slab(0, 1), 3: slab(1, 2), 4: slab(10, 11)})
        final, decisions = m.refit(tree)
        self.assertEqual(decisions, [(1, None), (0, 3)])
        self.assertEqual(links(final), {0: (0, 1, 4), 1: (0, 3, 2), 2: (1, 0, 0),
                                        3: (1, 0, 0), 4: (0, 0, 0)})
        self.assertEqual(final[1].box, slab(0, 2))
        self.assertEqual(final[1].area, 0x4120)

    def test_largest_saving_wins(self):
        # rotation 2 saves 8 and rotation 3 saves 20
        tree = m.make_tree({0: (1, 2), 1: (3, 4)},
                           {2: slab(5, 6), 3: slab(3, 4), 4: slab(10, 11)})
        final, decisions = m.refit(tree)
        self.assertEqual(decisions, [(1, None), (0, 3)])
        self.assertEqual(links(final), {0: (0, 1, 4), 1: (0, 3, 2), 2: (1, 0, 0),
                                        3: (1, 0, 0), 4: (0, 0, 0)})
        self.assertEqual(final[1].box, slab(3, 6))
        self.assertEqual(final[1].area, 0x4160)
        self.assertEqual(final[0].box, slab(3, 11))
        self.assertEqual(final[0].area, 0x4208)

    def test_equal_saving_goes_to_lower(self):
        tree = m.make_tree({0: (1, 2), 2: (3, 4)},
                           {1: slab(5, 6), 3: slab(0, 1), 4: slab(10, 11)})
        final, decisions = m.refit(tree)
        self.assertEqual(decisions, [(2, None), (0, 0)])
        self.assertEqual(links(final), {0: (0, 3, 2), 1: (2, 0, 0), 2: (0, 1, 4),
                                        3: (0, 0, 0), 4: (2, 0, 0)})
        self.assertEqual(final[2].box, slab(5, 11))
        self.assertEqual(final[2].area, 0x41D0)
        self.assertEqual(final[0].area, 0x4238)

    def test_truncated_saving_tie(self):
        # rotation 1 leaves area 1 and rotation 0 area 2, but both savings
        # truncate to 1056736, so rotation 0 wins
        point = m.box_from_floats(0, 0, 0, 0, 0, 0)
        rl = m.box_from_floats(0, 0, 0, 0, 2.0**-10, 512)
        rr = m.box_from_floats(0, 0, 0, 1024, 2.0**-10, 0)
        tree = m.make_tree({0: (1, 2), 2: (3, 4)}, {1: point, 3: rl, 4: rr})
        final, decisions = m.refit(tree)
        self.assertEqual(decisions, [(2, None), (0, 0)])
        self.assertEqual(links(final)[0], (0, 3, 2))
        self.assertEqual(links(final)[2], (0, 1, 4))
        self.assertEqual(final[2].box, rr)
        self.assertEqual(final[2].area, 0x4000)
        self.assertEqual(final[3].area, 0x3F80)
        self.assertEqual(final[0].area, 0x4981)

    def test_nan_old_area_never_qualifies(self):
        rr = m.box_from_floats(10, 0, math.nan, 11, 1, 1)
        tree = m.make_tree({0: (1, 2), 2: (3, 4)},
                           {1: slab(0, 1), 3: slab(1, 2), 4: rr})
        final, decisions = m.refit(tree)
        self.assertEqual(decisions, [(2, None), (0, None)])
        self.assertEqual(links(final)[0], (0, 1, 2))
        self.assertEqual(links(final)[2], (0, 3, 4))
        self.assertEqual(final[2].area, 0x7FC0)
        self.assertEqual(final[0].area, 0x7FC0)

    def test_nan_candidate_never_qualifies(self):
        l_box = m.box_from_floats(0, 0, 0, 1, math.nan, 1)
        tree = m.make_tree({0: (1, 2), 2: (3, 4)},
                           {1: l_box, 3: slab(10, 11), 4: slab(1, 2)})
        final, decisions = m.refit(tree)
        self.assertEqual(decisions, [(2, None), (0, None)])
        self.assertEqual(links(final)[0], (0, 1, 2))
        self.assertEqual(final[2].area, 0x4228)
        self.assertEqual(final[0].area, 0x7FC0)

    def test_rotate_disabled(self):
        tree = m.make_tree({0: (1, 2), 2: (3, 4)},
                           {1: slab(0, 1), 3: slab(10, 11), 4: slab(1, 2)})
        final, decisions = m.refit(tree, rotate_enable=False)
        self.assertEqual(decisions, [(2, None), (0, None)])
        self.assertEqual(links(final), {0: (0, 1, 2), 1: (0, 0, 0), 2: (0, 3, 4),
                                        3: (2, 0, 0), 4: (2, 0, 0)})
        self.assertEqual(final[2].box, slab(1, 11))
        self.assertEqual(final[2].area, 0x4228)
        self.assertEqual(final[0].area, 0x4238)

    def test_rotation_at_two_levels(self):
        # node 2 takes rotation 0, then the root scores node 2's new children
        # (5, 4) and takes rotation 1
        leaves = {1: slab(0, 1), 3: slab(30, 31), 5: slab(2, 3), 6: slab(40, 41)}
        tree = m.make_tree({0: (1, 2), 2: (3, 4), 4: (5, 6)}, leaves)
        final, decisions = m.refit(tree)
        self.assertEqual(decisions, [(4, None), (2, 0), (0, 1)])
        self.assertEqual(links(final), {0: (0, 4, 2), 1: (2, 0, 0), 2: (0, 5, 1),
                                        3: (4, 0, 0), 4: (0, 3, 6), 5: (2, 0, 0),
                                        6: (4, 0, 0)})
        self.assertEqual(final[4].box, slab(30, 41))
        self.assertEqual(final[4].area, 0x4238)
        self.assertEqual(final[2].box, slab(0, 3))
        self.assertEqual(final[2].area, 0x4160)
        self.assertEqual(final[0].box, slab(0, 41))
        self.assertEqual(final[0].area, 0x4326)

    def test_applied_rotations(self):
        leaves = {1: slab(0, 1), 3: slab(30, 31), 5: slab(2, 3), 6: slab(40, 41)}
        tree = m.make_tree({0: (1, 2), 2: (3, 4), 4: (5, 6)}, leaves)
        _, decisions = m.refit(tree)
        self.assertEqual(m.applied_rotations(decisions), 2)
        _, decisions = m.refit(tree, rotate_enable=False)
        self.assertEqual(m.applied_rotations(decisions), 0)
        self.assertEqual(m.applied_rotations([(0, None)]), 0)

    def test_leaf_area_recomputed(self):
        tree = m.make_tree({}, {0: floats(0, 0, 0, 1, 1, 1)})
        tree[0] = tree[0]._replace(area=0x1234)
        final, decisions = m.refit(tree)
        self.assertEqual(decisions, [])
        self.assertEqual(final[0].area, 0x40C0)

    def test_malformed_trees(self):
        good = m.make_tree({0: (1, 2)}, {1: slab(0, 1), 2: slab(1, 2)})
        bad_parent = dict(good)
        bad_parent[2] = good[2]._replace(parent=1)
        self.assertRaises(ValueError, m.refit, bad_parent)
        missing = {0: good[0], 1: good[1]}
        self.assertRaises(ValueError, m.refit, missing)
        one_child = dict(good)
        one_child[0] = good[0]._replace(child1=0)
        self.assertRaises(ValueError, m.refit, one_child)


class TreeTest(unittest.TestCase):

    def test_balanced_numbering(self):
        tree = m.balanced_tree(3, seed=1)
        self.assertEqual(sorted(tree), list(range(7)))
        self.assertEqual([(tree[i].child0, tree[i].child1) for i in range(3)],
                         [(1, 2), (3, 4), (5, 6)])
        self.assertEqual([tree[i].parent for i in range(1, 7)], [0, 0, 1, 1, 2, 2])
        self.assertEqual(m.balanced_tree(3, seed=1), tree)
        self.assertEqual(len(m.balanced_tree(10, seed=2)), 1023)

    def test_chain_shape(self):
        tree = m.chain_tree(5, seed=3)
        self.assertEqual(len(tree), 9)
        self.assertEqual({i for i, r in tree.items() if r.child0}, {0, 2, 4, 6})
        self.assertEqual(sorted((tree[6].child0, tree[6].child1)), [7, 8])

    def test_random_trees_against_plain_refit(self):
        # only the rebuilt children change area, and each one shrinks
        shapes = [m.balanced_tree(6, seed=4), m.random_tree(40, seed=5),
                  m.chain_tree(30, seed=6), m.random_tree(200, seed=7)]
        rotations = 0
        for tree in shapes:
            plain, _ = m.refit(tree, rotate_enable=False)
            final, decisions = m.refit(tree)
            rebuilt = set()
            for n, rotation in decisions:
                if rotation is not None:
                    rotations += 1
                    slot = 1 if rotation < 2 else 0
                    rebuilt.add((plain[n].child0, plain[n].child1)[slot])
            for index, record in final.items():
                self.assertEqual(record.area, m.area(record.box))
                if index in rebuilt:
                    self.assertTrue(m.area_below(record.area, plain[index].area))
                else:
                    self.assertEqual(record.box, plain[index].box)
                    self.assertEqual(record.area, plain[index].area)
                if record.child0:
                    self.assertEqual(final[record.child0].parent, index)
                    self.assertEqual(final[record.child1].parent, index)
            self.assertEqual(final[0].box, plain[0].box)
        self.assertGreater(rotations, 20)

    def test_rotation_heavy_cases(self):
        links = {i: (2 * i + 1, 2 * i + 2) for i in range(511)}
        for name in ("rotation_heavy_1.hex", "rotation_heavy_2.hex", "rotation_heavy_3.hex"):
            with self.subTest(name):
                lines = (CASES / name).read_text().splitlines()
                stated = re.search(r"(\d+) of 255 rotations", lines[0])
                self.assertIsNotNone(stated)
                boxes = [int(line, 16) for line in lines[1:]]
                self.assertEqual(len(boxes), 512)
                tree = m.make_tree(links, {511 + k: box for k, box in enumerate(boxes)})
                _, decisions = m.refit(tree)
                rotations = m.applied_rotations(decisions)
                self.assertEqual(rotations, int(stated.group(1)))
                self.assertGreaterEqual(rotations, 240)


# Second area method: binary64 arithmetic with an exact error term for every
# sum, so it does not share the model's rational arithmetic. It covers finite
# fields only, because NaN and infinite inputs go through the same special
# rules in both methods and are checked by the typed-in figures above.

F11_MAX_FLOAT = (2 - 2.0**-10) * 2.0**127


def two_sum(a, b):
    total = a + b
    b_part = total - a
    error = (a - (total - b_part)) + (b - b_part)
    return total, error


def round_up_float(high, low, bits):
    if high == math.inf:
        return math.inf
    if high == 0:
        return 0.0
    if high < 2.0**-126:
        return 2.0**-126
    step = math.ulp(high) * 2.0 ** (53 - bits)
    rounded = math.ceil(high / step) * step
    if rounded == high and low > 0:
        rounded = high + step
    return rounded


def ru11_float(high, low=0.0):
    rounded = round_up_float(high, low, 11)
    return math.inf if rounded > F11_MAX_FLOAT else rounded


def area_by_floats(bits):
    values = [struct.unpack("<f", struct.pack("<I", field))[0] for field in m.box_fields(bits)]
    lows = values[:3]
    highs = values[3:]
    if any(high < low for low, high in zip(lows, highs)):
        return 0
    x, y, z = (ru11_float(*two_sum(high, -low)) for low, high in zip(lows, highs))

    def product(a, b):
        return 0.0 if a == 0 or b == 0 else ru11_float(a * b)

    def add(a, b):
        return math.inf if math.inf in (a, b) else ru11_float(*two_sum(a, b))

    s2 = add(add(product(x, y), product(y, z)), product(z, x))
    a = 2 * s2
    if a >= 2.0**128:
        return 0x7F80
    if a == 0:
        return 0
    rounded = round_up_float(a, 0.0, 8)
    if rounded >= 2.0**128:
        return 0x7F80
    mantissa, exponent = math.frexp(rounded)
    return (exponent - 1 + 127) << 7 | int((2 * mantissa - 1) * 128)


def random_finite_field(rng):
    while True:
        bits = rng.getrandbits(32)
        if (bits >> 23) & 0xFF != 0xFF:
            return bits


def grid_field(rng):
    """FP32 value on or next to a coarse binary grid."""
    exponent = rng.randint(-30, 30)
    value = rng.randint(1, 2**11) * 2.0 ** (exponent - 10)
    bits = m.f32_from_float(value) + rng.choice((-1, 0, 0, 1))
    return bits ^ (rng.getrandbits(1) << 31)


def sorted_box(fields):
    values = [m.f32_decode(bits) for bits in fields]
    for axis in range(3):
        if values[axis + 3] < values[axis]:
            fields[axis], fields[axis + 3] = fields[axis + 3], fields[axis]
    return m.box_pack(fields)


class IndependentAreaTest(unittest.TestCase):

    def check(self, boxes):
        for bits in boxes:
            self.assertEqual(m.area(bits), area_by_floats(bits), f"box {bits:048x}")

    def test_random_normal_boxes(self):
        rng = random.Random(11)
        self.check([m.random_box(rng, span=rng.choice((1.0, 1e3, 1e9)),
                                 min_log2=-20, max_log2=20) for _ in range(1500)])

    def test_random_bit_patterns(self):
        rng = random.Random(12)
        self.check([sorted_box([random_finite_field(rng) for _ in range(6)])
                    for _ in range(1500)])

    def test_subnormal_boxes(self):
        rng = random.Random(13)
        boxes = []
        for _ in range(500):
            fields = [rng.getrandbits(23) | rng.getrandbits(1) << 31 for _ in range(6)]
            fields[rng.randrange(6)] = random_finite_field(rng)
            boxes.append(sorted_box(fields))
        self.check(boxes)

    def test_grid_boxes(self):
        rng = random.Random(14)
        self.check([sorted_box([grid_field(rng) for _ in range(6)]) for _ in range(1500)])


def union_by_floats(first, second):
    fields = []
    for a, b in zip(m.box_fields(first), m.box_fields(second)):
        fields.append((a, b, struct.unpack("<f", struct.pack("<I", a))[0],
                       struct.unpack("<f", struct.pack("<I", b))[0]))
    result = []
    for i, (a, b, value_a, value_b) in enumerate(fields):
        if math.isnan(value_a) or math.isnan(value_b):
            result.append(0x7FC00000)
        elif i < 3:
            result.append(b if value_b < value_a else a)
        else:
            result.append(b if value_b > value_a else a)
    return m.box_pack(result)


class IndependentUnionTest(unittest.TestCase):

    def test_random_fields(self):
        rng = random.Random(15)
        choices = (0, NEG_ZERO, ONE, 0xBF800000, 0x7F800000, 0xFF800000, 1, 0x80000001,
                   0x7F800001, 0xFFC00000)
        for _ in range(2000):
            if rng.random() < 0.5:
                a, b = (m.box_pack([rng.getrandbits(32) for _ in range(6)]) for _ in range(2))
            else:
                a, b = (m.box_pack([rng.choice(choices) for _ in range(6)]) for _ in range(2))
            self.assertEqual(m.union(a, b), union_by_floats(a, b), f"{a:048x} {b:048x}")


if __name__ == "__main__":
    unittest.main()
