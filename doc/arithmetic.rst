Box and area arithmetic
=======================

Every box in the unit is six FP32 values in the order min x, min y, min z,
max x, max y, max z, packed from bit 0 upward (min x in bits 31:0, max z in
bits 191:160). Every area is a 16-bit bfloat16 value. One module,
``rfu_area``, computes every area in the design, so the slices and the
evaluator agree bit for bit, and the reference model in ``model/`` follows the
rules below exactly.

Union
-----

The union of two boxes takes the FP32 minimum of the two min fields and the
FP32 maximum of the two max fields, axis by axis. It is exact, since it only
selects one of its inputs. The rules for the special values are:

* -0 and +0 compare equal. The union returns the field of the first operand
  when the two compare equal, so ``union(A, B)`` takes A's zero.
* If either field is a NaN, the result field is the canonical quiet NaN
  ``0x7FC00000``.
* Infinities and subnormals are ordinary ordered values.

The first operand is always the node that keeps its place: ``union(L, R)`` for
a node's own box, and ``union(X, S)`` for a rotation candidate, where X is the
child that moves down and S the grandchild that stays under Y.

Area
----

The area of a box is ``2 (xy + yz + zx)`` where x, y and z are its extents.
All intermediate values are in a format we call F11: a non-negative number
with 11 significant bits (a hidden one and 10 fraction bits), FP32's exponent
range for normal numbers (2^-126 up to just under 2^128), no subnormals, zero
and +infinity. Rounding to F11 is always toward +infinity:

* zero stays zero;
* a positive value below 2^-126 becomes 2^-126;
* any other value v becomes the smallest F11 value that is not below v, and
  a value above the largest finite F11 value (``(2 - 2^-10) 2^127``) becomes
  +infinity.

The steps are:

1. **NaN.** If any of the six fields is a NaN, the area is ``0x7FC0``.
2. **Inverted box.** If on any axis max < min, the area is ``0x0000``. An
   empty box has no surface. -0 and +0 are equal here too.
3. **Extents.** For each axis, ``e = RU11(max - min)``, where the difference
   is taken exactly. If max equals min (both infinite of one sign included),
   e is zero. If either is infinite and they differ, e is +infinity.
4. **Products.** ``p_xy = RU11(x y)``, ``p_yz = RU11(y z)``,
   ``p_zx = RU11(z x)``, each product taken exactly. Zero times infinity is
   zero, and infinity times a nonzero value is infinity.
5. **Sums.** ``s1 = RU11(p_xy + p_yz)``, then ``s2 = RU11(s1 + p_zx)``.
   Infinity plus anything is infinity.
6. **Doubling.** ``a = 2 s2`` exactly. A result at or above 2^128 is
   +infinity.
7. **Result.** ``RU8(a)``: rounded toward +infinity to 8 significant bits,
   which is the bfloat16 significand, and encoded as bfloat16 with sign 0.
   +infinity is ``0x7F80``, and a value that rounds up to 2^128 is
   +infinity too. Since a nonzero a is at least 2^-125, the result is never
   subnormal.

A leaf's input area field is ignored, and its area is computed from its
box.

Worked examples, which the model's unit tests also use:

========================================  =============  ==================
box (min x y z, max x y z)                 area           bfloat16
========================================  =============  ==================
0 0 0, 1 1 1                               6              ``0x40C0``
0 0 0, 1 2 3                               22             ``0x41B0``
0 0 0, 1 1 0 (flat)                        2              ``0x4000``
1 0 0, 0 1 1 (inverted on x)               0              ``0x0000``
0 0 0, 1.001 1 1                           6.03125        ``0x40C1``
0 0 0, +inf 1 1                            +infinity      ``0x7F80``
NaN in min y                               NaN            ``0x7FC0``
========================================  =============  ==================

In the fifth row the x extent is the FP32 value nearest 1.001 rounded up to
11 bits, 1.001953125. Then s1 = 2.001953125, s2 = 3.00390625 and a =
6.0078125, which rounds up to 8 significant bits as 6.03125, ``0x40C1``.

Comparing areas
---------------

Areas with sign 0 compare as unsigned 16-bit integers, except that a NaN
(exponent all ones, fraction nonzero) is never below anything and nothing is
below it.

Rotation choice
---------------

A node N with children L (child0) and R (child1) has up to four candidate
rotations. Each swaps one child X with a grandchild G under the other child
Y, and rebuilds Y:

========  ==========  ===========  ===============  =================
rotation  X (moves)   G (rises)    Y' box           compared with
========  ==========  ===========  ===============  =================
0         L           RL           union(L, RR)     area(R)
1         L           RR           union(L, RL)     area(R)
2         R           LL           union(R, LR)     area(L)
3         R           LR           union(R, LL)     area(L)
========  ==========  ===========  ===============  =================

Here LL and LR are L's child0 and child1, and RL and RR are R's. Rotations 0
and 1 exist only when R is internal, and 2 and 3 only when L is internal.
No rotation is tried when rotations are disabled in the CONFIG register.

A rotation qualifies when the candidate area is below the area of the child
it rebuilds, both read as stored in that child's link word (for Y) or as
computed by ``rfu_area`` (for Y'). Its saving is ``old - new`` taken exactly
and then rounded toward zero to 16 significant bits, with an exponent range
wide enough that no saving underflows or overflows, except that a saving from
an infinite old area is +infinity. The qualifying rotation with the largest
saving wins, and equal savings go to the lower rotation number. With none
qualifying, N keeps its children.

Since a box never has a smaller area than a box it contains, a rotation on the
R side (0 or 1) qualifies only when area(L) < area(R), and one on the L side
only when area(R) < area(L). Candidates therefore compete only within a side.

Applying a rotation changes these links:

* G takes X's child slot in N.
* X takes G's child slot in Y, and Y' gets the candidate box and area.
* X's parent becomes Y, and G's parent becomes N.

For rotation 0, N's children become (RL, R), R's become (L, RR), L's parent
becomes R and RL's parent becomes N. N's own box is ``union(L, R)`` in every
case, since the rotation does not change the set of leaves under N, and N's
area is computed from that box in N's slice.
