Evaluator rework: one-sided sets, lane_last and a shallower area unit
=====================================================================

The placement of commit e2c489a left the evaluator at -367.7 ps WNS and
64,605 synthesized cells, against the specification's 38,000. Its worst
paths started at ``lane_tag`` and ended at the launch logic and its clock
gate, because the last grandchild's tag compare decided the launch in the
cycle it landed. Behind them were the select stage, which chained three
candidates' saving keys through a best-so-far register, and the four
stages of ``rfu_area``.

These runs use the same flow and outline as *Trial netlist*: synthesis,
scan insertion, timing-driven global placement and detailed placement at
the slow corner with 5% OCV, 30 ps of setup uncertainty and an ideal clock
of 250 ps (180 ps at the clock gates). Cell counts "by the size check" leave
out buffers and ties, as ``signoff``'s size check does; its bar is 57,000,
1.5 times the specification's 38,000.

Changes
-------

One side per node (f32d9a2). A rotation under R can only qualify when
area(L) < area(R), and one under L only when area(R) < area(L), so an
operand set keeps the boxes of L, R and the larger child's two
grandchildren, 3,072 operand flops in place of 4,608. The two area units
score both candidates in one feed. The launch was first decided one cycle
later from the evaluator's own flops, which the single feed paid for.

lane_last and a two-cycle select (58441c3). The sequencer counts each
set's outstanding grandchild reads and raises ``lane_last[set]`` in the
read-lane flops that carry the last one, so the launch is decided from a
top flop in the cycle the grandchild lands, as in the original table. The
cycle that this frees is spent on a second select stage, so the savings
compare and the 192-bit winner multiplexer each get a cycle.

Savings as fixed-point values (876bcf8). Both candidates share Y's area,
so their savings compare as 24-bit values truncated at that area's scale,
with no normalization. The new compare agreed with the former key compare
on 20 million random area triples.

Area unit (3d675ee, 876bcf8, d05bdd0, 6bdf584, db51286). Stage 1 no longer rounds:
the far path uses one adder in place of two rounding adders, and both paths
hand over 11 bits and a round-up bit, which the multiplier takes as extra
rows of a carry-save tree. The lost-bits flags come from a zero test of the
sum's low bits and from the operands' lowest differing bit, stage 1
registers the one-hot extent source, the far sum and the product's final
addition are carry-select adders, and the leading- and trailing-zero counts
are trees of halves in place of priority chains. The unit test's 2,088 vectors pass,
and the unit agreed with the e2c489a unit on 8 million random boxes, 3.6
million of them with a finite nonzero area. On its own, without wires or
scan flops, the unit went from -66.2 ps to +7.0 ps in every stage.

Constraints (a6db530). ``lane_last`` had no input delay in the first runs
after 58441c3, so its launch paths were not timed. It now takes the lanes'
550 ps budget, and the launch logic has +9.5 ps after placement.

Results
-------

=========  =======  ==========  =========  ==================  =======
commit     stage    WNS (ps)    TNS (ns)   cells (size check)  flops
=========  =======  ==========  =========  ==================  =======
e2c489a    synth                           64,605 (56,533)     7,710
e2c489a    place    -367.7      -230.2     73,014              7,710
f32d9a2    synth                           55,932 (49,966)     5,928
f32d9a2    place    -324.4      -187.4     64,858              5,928
58441c3    synth                           53,481 (47,614)     5,876
876bcf8    synth                           51,871 (46,167)     5,876
876bcf8    place    -168.8      -58.8      59,001              5,876
d05bdd0    synth                           51,601 (45,908)     5,876
d05bdd0    place    -215.6      -81.6      58,976              5,876
6bdf584    synth                           52,148 (46,418)     5,876
6bdf584    place    -188.5      -55.1      58,901              5,876
db51286    synth                           53,581 (47,705)     5,876
db51286    place    -106.0      -25.9      59,935              5,876
=========  =======  ==========  =========  ==================  =======

The placements of 6bdf584 and db51286 include a6db530. Hold before any
repair went from -5.5 ps to +8.0 ps.

The bench passes all eleven runs after every commit. ``bench_treelet_cycles``
went from 2,416 to 2,389, and the latency run reports the same bounds as
before (26 of 30 cycles after the last child, 34 of 40 after the later
leaf). With ``AREA_UNITS`` = 1 in a local build the bench also passed, at
2,437 cycles.

Worst groups after placement of db51286 (endpoint, slack in ps)::

    g_unit[0].u_area.prod[0][21]        -106.0   area stage 2
    lane_valid, lane_tag to operand      -105.2   clock gate enables
    g_unit[0].u_area.far_window[0][23]  -101.2   area stage 1, far path
    g_unit[0].u_area.near_man[0][28]     -91.9   area stage 1, near path
    nbox_box[174]                        -68.4   early union
    g_unit[0].u_area.out_area[14]        -51.3   area stage 4
    pick_area[14]                        -47.4   savings compare
    g_unit[1].u_area.first_man[7]        -36.7   area stage 3
    unit_box[0][278]                     -24.0   candidate union
    have[3][1]                           -18.7   arrival flags
    next_entry[1]                        +13.5   launch, from lane_last
    res_valid                            +83.5   result flops

Cause of what is left
---------------------

In the evaluator's netlist without wires every group of db51286 meets the
clock, by 11 ps at worst, and placement takes 100 to 120 ps from the area
unit's first two stages: about 40 ps for the scan flops and the rest for
wires and fanout buffers in a 112 by 183 um outline at 41% utilization. The
slack of logic that did not change moved by up to 80 ps between synthesis
runs (the savings compare went from -3 to -82 ps without wires between
876bcf8 and d05bdd0), and adders off the deepest cone were often mapped as
ripple chains, which we take to be the mapper's area recovery. Each figure
above comes from one run and is not a margin. d05bdd0's worst path ran
through the far-path adder, which that commit did not change and which was
mapped as a ripple chain in that run.

The lane-tag compare still reaches the operand clock gates, which see the
clock about 70 ps early, and now ties with area stage 2. A per-set and
per-slot arrival flag from the sequencer's lane flops would take the
compare out of the evaluator. The savings compare is at -47 ps, so the
hysteresis compare has no margin yet.

Not run: placement of ``rfu_area`` on its own, the slice with the new area
unit, clock tree, hold repair, routing, and the top level on the new
evaluator views. The size check was run on the netlists of e2c489a, f32d9a2
and 58441c3, and the later counts without buffers and ties come from the
synthesis statistics in the same way.
