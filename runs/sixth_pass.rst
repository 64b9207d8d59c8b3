Sixth pass: evaluator result copies, clock gates and outline
============================================================

The evaluator was built again from synthesis at 8fb404c, the first build
with the tied clock gates of 1503247 removed. The SRAM models are typical
only, so every timing figure through them is an estimate.

Evaluator: what changed
-----------------------

The sign-off run of cd20564 (*Fifth pass*) left four causes, and each has a
change in 8fb404c or 1503247:

* **Result copies.** Each result and early-union flop drove its west and
  its east port through one net across the block (80 fF, slews to 1.4 ns,
  -440.5 ps at ``east_res_y_box[45]``). The east copies now have flops of
  their own. Their enable also holds during reset, which is the only
  difference from the west copy's and keeps synthesis from merging the two
  (an attribute on the register did not). Synthesis keeps 192 box flops in
  each copy of ``res_y_box`` and ``nbox_box``.
* **Tied clock gates.** The floorplan removes the three clock gates whose
  enable synthesis tied high, and puts their registers on the gate's clock
  (``Clock gates with a constant enable removed: 3`` in the floorplan log).
* **Clock slew.** With the tree builder's own clusters, one leaf of 15
  flops spread over 11.5 x 46 um and gave 70 ps of slew at TT. The clusters
  are now at most 20 um across (``CTS_CLUSTER_DIAMETER``), and the tree has
  595 buffers.
* **Detours.** After repair, every net is routed again from scratch
  (``GRT_FINAL_REROUTE``). At cd20564 the incremental route had laid a
  result net over 66 fF that took 22.5 fF when routed afresh, and the
  global-route estimate was 95 ps worse than the routed one. Here the two
  agree within 3 ps (-216.3 and -218.6 ps).

The core is 103.68 um wide (1,920 sites, 240 steps of the top's 0.432 um
grid), against 95.04 um, for about 52% after routing. The bench passed 14 of
14 items with the new RTL (``signoff run signoff/rfu_eval.toml --only
lock,design,bench``).

Evaluator: the build
--------------------

``make -f flow/level.mk LEVEL=rfu_eval NUM_CORES=10 gds``, beside a mutant
campaign on five threads:

===================  ========  =========  =========  ==========  ==========
stage                WNS (ps)  TNS (ns)   hold (ps)  cells       util.
===================  ========  =========  =========  ==========  ==========
synthesis                                            60,324
placement            -59.9     -22.26     +0.6       70,737      48.0%
clock tree           -69.9     -38.92     +10.0      75,216      51.0%
global route         -216.3    -67.75     -17.4      75,723      51.4%
detailed route       -218.6               -18.0      75,723
routed repair        -218.5               +9.7
threshold swaps      -67.6     -10.22     +5.4       75,895      51.5%
===================  ========  =========  =========  ==========  ==========

Hold is at FF and setup at SS, from extracted parasitics after detailed
routing. The global route used 47.6% of the routing resources with no
overflow. The detailed route went 28,690, 5,616, 4,707, 196, 64, 8, 1, 1
and 0 markers in 52 minutes at ten threads (28.3 GB), and the routed
repair (slew and hold only) buffered 89 nets and added 98 hold buffers,
then 3,626, 438, 348, 5 and 0 markers in 32 minutes (31.2 GB). The swap
stage moved 2,568 cells to a faster flavor, and SLVT is 23.6% of the cells.

The worst paths after the swaps are inside the area units, from the
feed's ``unit_box`` flops into the first stage of ``rfu_area``
(``pick_lo``, ``near_exp``, ``far_window``): 27 cells, all SLVT, and
about 970 ps of logic at SS::

    unit_box[0][220]/CLK                       367.0
    unit_box[0][220]/QN     SDFHx4     64.0    431.0
    ... 25 cells of the extent subtraction and leading-one search ...
    g_unit[1].u_area.pick_lo[0][0]/D         1334.1   slack -67.6

That stage needs its logic shared out with the next one in the RTL; no
swap is left on it. The global-route figure was set by the feed itself:
``feed_step`` selects 192 bits of four operand sets for both units, and
its buffer tree and the union's compare took a path to -216.3 ps, which
the swaps recovered.

Evaluator sign-off
------------------

``signoff run signoff/rfu_eval.toml --record`` on that database gives
SIGNOFF FAIL with 21 checks passing, among them hold (+5.4 ps at FF, which
was -187.6 ps), DRC, LVS, routing, IR drop, power (8.66 mW), the gate-level
runs, equivalence, size (60,324 cells) and coverage. The project's own
``make scan-check-rfu_eval`` (four chains) and ``make targets-rfu_eval``
(utilization 51.5% against 52% within 3 points, SLVT 23.6%) pass on the
final netlist.

==============================  ==================  ==================
sign-off figure                 cd20564             8fb404c
==============================  ==================  ==================
setup, inside (ps)              -149.1 (408)        -67.6 (329)
setup, output ports (ps)        -440.5 (74)         -27.7 (126)
hold at FF (ps)                 -187.6              +5.4
slew pins over 320 ps           68, to 1.429 ns     37, to 0.521 ns
clock slew at TT (ps)           69.6 (11 pins)      94.5 (22 pins)
port-register skew (ps)         273.0 (18)          62.9 (2)
utilization                     55.1%               51.5%
==============================  ==================  ==================

The output misses are now the crossings for the top (``through_record``),
which run 105.8 um through the wider block within 20% of the period, and
the routed repair of this block makes no setup repair. The worst slew is
on a repair buffer's net of the feed select. The clock slew went the
other way: one leaf under a clock gate of the second area unit drives 19
registers over 137 um of height, so the cluster limit did not bound it,
since placement spread that gate's registers over the block. Its fix
belongs in the tree stage, with the gated leaves clustered by place.

Mutants
-------

A new bench run (``+test=candidates``) builds about 4,800 small rotation
treelets, each made so that a chosen candidate box wins in a chosen area
unit: every area vector, near-path extents with the leading one at every
place, far-path extents up to 30 scales apart, subnormal and zero extents,
product sums on the bfloat16 grid, feed unions one bit apart, tied savings,
a second candidate that wins, and an infinite old area. A treelet is kept
only when the reference model gives it the intended rotation, and the
results are checked against the model's final records as in every run.
It is the evaluator's twelfth run, and the top's rotations run goes on
into it (``+also=candidates``), since the top already has twelve.

=====================  ==================  ===================
draw (8fb404c)         before              with candidates
=====================  ==================  ===================
evaluator, all         22 of 30 (73%)      29 of 30 (97%)
evaluator, control     10 of 20 (50%)      10 of 20 (50%)
top, all               25 of 30            25 of 30
=====================  ==================  ===================

The evaluator's draw was the same in both runs. Its last survivor in the
whole draw is an equivalent change to ``compare_exists``. Eight of the ten
survivors in control lie in the new east copies and the area units' valid
flops, and none of them shows at the top's ports (``tb/pending``). The
top's survivors are those of the earlier passes.

Top: where the vertical channels fill
-------------------------------------

The top was not rebuilt. On its committed placement (t22b of *Fourth
pass*), a count of the nets with pins both above and below the height of
100 um and a pin box that overlaps the west channel's columns gives 1,055
nets. By the
partition pins and named flops on them::

    253  unnamed logic (the lane selects, traced by hand)
    220  west write-lane half (queue and lane flops)
    175  west_res_y_box, from the evaluator's result band (67 to 90 um)
         up to slice 0's write lane (127 to 141 um)
    238  records of slices 0 and 2 on their way to the merge
     38  input records for the east, into the evaluator's crossing
     ... 131 others

The channel is 11.23 um wide, which holds 312 M3, 234 M5 and 175 M7
tracks, and 541 of them after the setup's 0.25 adjustment. The write-lane
half needs its queue (1,690 flops), its lane flops and its selects in the
channel, and the queue's one result copy feeds the write lanes of slices
that lie 50 um above and below the middle.

A probe moved only the two queues (1,690 flops each) into the middle
channel next to each junction, in 38 rows at 40% density, and placed the
rest around them (scripts outside the flow, placement at four threads).
The 0-iteration route then overflowed 495,606 times against 177,161, most
of it on M2 (270,252) along the middle channel, since every queue bit
still fans out to both slices' lanes. Moving the queue's cells does not
help: the queue's traffic has to leave the channels with it.

The candidates for the next top pass are therefore the write crossbar
inside the evaluator (the probe on the side branch of *Fourth pass*, with
one queue for all four lanes in place of the two halves' copies, which
saves about 1,690 flops and brings its synthesis near the size bar), the
fetch sequencer split by side with its read-lane flops beside the lanes,
and the increment network out of the north gap.

The top was placed once more on the final evaluator's views at 8fb404c
(``make -f flow/rfu_top/stages.mk NUM_CORES=4 place``): the die is
465.3 x 208.2 um (2.24:1), the channels 11.2 to 11.9 um, WNS -51.8 ps,
and the 0-iteration probe overflows 188,494 times.

What was not run
----------------

The top's clock tree, routing and sign-off, its flat timing and the
hierarchy's scan and reset checks on final netlists were not run in this
pass.
