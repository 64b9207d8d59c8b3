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

Second round: arrival flags, pins and the area unit's deeper paths
==================================================================

This round started from the placement of db51286 (-106.0 ps, -25.9 ns) with
the same flow, outline and clock assumptions as above.

Changes
-------

Arrival flags (2e40fab). The sequencer in the top decodes each returning
tag into ``slot_arrive``, one flop per operand set and slot beside the
read-lane flops, and the evaluator loads its operands from those flags.
The tag compare no longer sits in front of the operand clock gates. The
paths from ``slot_arrive`` have +193.1 ps in the run of 2e40fab, where the
lane tags had -105.2 ps. ``lane_valid`` and ``lane_tag`` stay as ports and
are compared with the flags by two assertions in simulation.

Pins of lane_last (aba9c8c). With ``lane_last[k]`` in the pin group of lane
k, the pins were on both lane edges, and the launch decision reached -97.1
ps at a clock gate and -66.3 ps at ``next_entry``. They are now on the north
edge beside ``launch_allow``, next to ``slot_arrive``.

Product tree (f56a243). The extents are 11-bit significands, so each
product has eleven partial-product rows and the two round-up rows, and
a_up b_up fits in the empty bit 0 of row 1. Thirteen rows take five levels
of 3:2 compressors in place of six. The new multiplier equals the former one
and the exact product on all 2^24 inputs.

Early union pick (be5eddf). The set for union(L, R) is picked one cycle
ahead into one-hot flops. The 384-bit select still has to be buffered from
four flops, which takes about 280 ps after placement. The early union was
at -96.5 ps in the run of aba9c8c and at -55.5 ps in the last run, so the
change has no clear gain beyond the noise.

Y's area after the choice (7272c43). The 16-bit area multiplexer moved from
behind the savings compare into the result cycle, since the area units'
output flops still hold both areas then. The compare now ends at
``pick_second`` and ``pick_valid``.

Near path, backed out (7990bbf, 0f377db). Forming the near-path difference
and its lowest differing bit for both alignments, so that the exponent
compare only picks one, cost about 500 cells per area unit. In its
placement the near path was still at -100.4 ps and the far path, which
limits stage 1 anyway, at -110.8 ps, so it was taken out again. The unit
with it equalled the unit of db51286 on 12 million random boxes (474,858
finite nonzero areas).

Kept side, backed out (9da23b7, d7ddf4c). Registering the kept side of each
set, which selects 384 operand bits, moved its 16-bit area compare onto the
``lane_link`` input path, which then reached -246.2 ps at ``keep_left``. It
is formed from the flops again.

Launch (9da23b7, d7ddf4c). ``launch_set`` and ``launch_entry`` load every
cycle, because they are read only while ``launch`` is high, so the launch
decision drives no clock gate there (-84.2 ps before, +58.9 ps after). The
launch valid is written so that ``lane_last`` is two gates from its end,
and an assertion checks it against the picked set.

Results
-------

=========  =======  ==========  =========  ==================  =======
commit     stage    WNS (ps)    TNS (ns)   cells (size check)  flops
=========  =======  ==========  =========  ==================  =======
db51286    place    -106.0      -25.9      59,935              5,876
2e40fab    synth                           53,922 (48,017)     5,876
2e40fab    place    -132.1      -32.2      60,187              5,876
7272c43    synth                           54,398 (48,399)     5,865
aba9c8c    place    -96.5       -50.1      59,534              5,865
9da23b7    synth                           56,027 (49,859)     5,873
9da23b7    place    -246.2      -34.5      63,191              5,873
d7ddf4c    synth                           54,643 (48,613)     5,866
d7ddf4c    place    -87.4       -30.9      61,197              5,866
=========  =======  ==========  =========  ==================  =======

The placement of aba9c8c is the RTL of 7272c43 with the new pins. Hold
before any repair is -9.3 ps in the last run, against +8.0 ps at db51286;
we have not looked at which paths these are. Counts without buffers and
ties come from the synthesis statistics.

Worst groups after placement of d7ddf4c (endpoint, slack in ps)::

    g_unit[1].u_area.first_man[0]        -87.4   area stage 3
    g_unit[0].u_area.prod[0][44]         -87.0   area stage 2
    g_unit[1].u_area.near_man[0][13]     -82.5   area stage 1, near path
    g_unit[0].u_area.far_window[0][32]   -76.6   area stage 1, far path
    unit_box[0][274]                     -74.8   candidate union
    nbox_box[60]                         -55.5   early union
    pick_second                          -31.9   savings compare
    set_free                             -28.5   launch, from lane_last
    g_unit[0].u_area.out_area[5]         -22.0   area stage 4
    next_entry[1]                         +6.4   launch
    operand clock gates (ENA)            +97.0   from slot_arrive

The lane-tag paths are gone, the launch paths meet the clock but for
``set_free`` (-28.5 ps), and the savings compare has 15 ps more than at
db51286, which is still not the margin that the hysteresis compare needs.
Every group that is left is in the area units or behind a 384-bit select
(``unit_box``, ``nbox_box``). Stage 2 went from -106.0 ps to -87.0 ps, and
stage 3 moved from -36.7 ps to -87.4 ps without any change to it, which
shows how much the slack of one stage still moves between runs. Each figure
comes from one run. The bench passes all runs after every commit at 2,389
cycles, and a local build with ``AREA_UNITS`` = 1 passes at 2,437 cycles.

Not run: the slice with the new area unit, clock tree, hold repair, routing
and the top level with ``slot_arrive``. The floorplan check of the
evaluator was not run; it has no width for ``lane_last``, so it stops at
that port.
