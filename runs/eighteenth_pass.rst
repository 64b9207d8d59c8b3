Eighteenth pass: the balanced treelets with their leaf pairs by bit-reversed parent
===================================================================================

The workload now sends the rotation-heavy treelets in a fourth order: the
internal records, then the child0 and then the child1 leaves, with the
parents of leaves in bit-reversed order. A third rotation-heavy treelet,
unit cubes on one line (``rotation_heavy_3.hex``), joins the two found by
search. On the RTL of 16051fc that order took 2,593, 2,596 and 2,549
cycles, against the limit of 2,500, so the workload run failed (cda699d).
This pass finds where those cycles go, changes the slice's emitter and its
input rule, and brings the worst treelet to 2,491 cycles. The figures of
the variants are from a copy of the bench and the RTL outside the
repository, with counters bound into the slices, the issue arbiter and the
top's ports; those of the committed RTL are from the bench run by
``signoff``.

Where the cycles went
---------------------

In a heap-numbered treelet, the child0 leaf of parent p = 255 + j is in
slice 3 for even j and slice 1 for odd j, and its child1 leaf in slice 0 or
2. The bit-reversed order takes all even j before all odd j, so the leaves
of 128 parents in a row go to one slice. That slice's box SRAMs take a
leaf write in every cycle for 128 cycles. The counters, per 100 cycles of
rotation heavy 1 from ``tl_start``, showed three effects:

* No record left in cycles 500 to 600, 24 in 600 to 700 and 59 in 700 to
  800, since the slice that held the new leaves could not read them while
  its SRAMs took leaf writes, and a slice sends at most one record every
  second cycle.
* From cycle 800 to 1,000 the arbiter found no free operand set in 90 and
  54 of each 100 cycles. Every ready node then had a child in the slice
  that took the child1 leaves, and its fetch read waited (100 of 100 cycles
  in slice 0) until the run of leaves moved on.
* From cycle 1,500 to the end the output port was busy in 95 to 100 of
  each 100 cycles, and the link SRAMs were idle in only 3 to 26. The
  emitter's reads took 17 to 29 of them.

The changes
-----------

1. The emitter keeps a copy of the link word that its slice wrote last,
   and reads only the box SRAMs when it sends that node, its usual first
   choice (f0f25e2). Any other write to the node drops the copy.
2. The lane's side pipe carries a leaf's box next to its area, and the
   emitter takes the leaf's whole record there when its record flop is
   free. That LEAF's link write then marks no node dirty (acd6e5e).
3. A new slice output, ``in_room``, falls for a cycle after a fetch read
   waited for the box SRAMs, and the top's write lanes then send that
   slice no input record in the next cycle. Evaluator ops are not held.

The variants, as cycles from first record in to last record out for
rotation heavy 1 and 2 (bit-reversed order, then the order of all internal
records, child0 and child1 leaves by index):

====  ===============================================================  ============  ============
run   change                                                           bit-reversed  by index
====  ===============================================================  ============  ============
base  16051fc                                                          2,593, 2,596  2,488, 2,482
1     emitter's copy of the last link word (kept)                      2,517, 2,505  2,400, 2,403
2     as 1, with copies of the last 4 words                            2,528, 2,516  2,403, 2,407
3     as 1, with copies of the last 8 words                            2,530, 2,522  2,409, 2,413
4     as 1, the emitter's first choice only after NLINK or LEAF        2,563, 2,566  2,456, 2,462
5     as 1, the emitter's first choice only after NLINK                2,595, 2,593  2,468, 2,492
6     as 1, and leaf records from the area pipe                        2,509, 2,491  2,357, 2,352
7     as 1, wr_room held low while a fetch read waits for the box      2,530, 2,561  2,396, 2,404
8     as 1, input records held back while a fetch read waits           2,535, 2,562  2,387, 2,407
9     as 6 and 8 (kept)                                                2,491, 2,472  2,386, 2,375
====  ===============================================================  ============  ============

More copied words did not help, because the emitter's other reads go to the
lowest dirty address, which is rarely among the last words written. Holding
the emitter's first choice back for the other ops (runs 4 and 5) was meant
to let more records merge before their read. It did not: 1,740 to 1,749
records went out against 1,711 to 1,724. Runs 7 and 8 alone delayed the
last leaves, which start the rotating nodes. With the leaf records sent
from the area pipe, the same rule let the fetch reads through without
leaving the output port idle. Six or five operand sets, tried at the
fifteenth pass, would need the evaluator's operand storage reworked, since
it is written for four sets, and were not run.

A reading of the three rules, case by case, found no functional fault. It
found that a read waiting behind a run of leaves holds input records back
for as long as it waits, since the records already sent still write their
boxes first, where the documents said one cycle, and that ``in_room`` also
falls behind an NBOX or FULL box write, which holds an input record back
for nothing. The documents now state the first, and the second is left
(design review, case 24).

On the full bench at acd6e5e the workload reads:

==========================  =============  ============  ========================  ============
treelet                     breadth first  leaves first  internal, child0, child1  bit-reversed
==========================  =============  ============  ========================  ============
rotation heavy 1            2,211          2,300         2,386                     2,491
rotation heavy 2            2,232          2,305         2,375                     2,478
rotation heavy 3 (line)     2,190          2,273         2,340                     2,455
random boxes, worst of two  1,996          2,149         2,223
==========================  =============  ============  ========================  ============

``FIGURE treelet_cycles`` is 2,491, within 2,500 by 9 cycles, and every
bench run passes. The latency run gives 26 of 30 and 35 of 40 cycles, as
before. Eleven more line treelets, from seeds 30000 to 30010 of the same
construction and run in the copy of the bench only, took 2,432 to 2,469 in
the bit-reversed order, against 2,563 to 2,601 on the RTL of 16051fc. The
margin is small, and no order other than the four of the workload was
searched.

Slice layout on the new RTL
---------------------------

The first placement of the new RTL read -240.2 ps from ``rec_take``, which
arrives 550 ps into the cycle from the top, to a clock-gate enable of the
link queue. As a queue kind, the leaf-sent flag reached the queue's go and
push logic through 22 gates. The flag became a bit of its own that only
clears the LEAF's dirty mark (8a34b60), and the bench gave the same cycle
counts.

The box pipe and the link copy added 870 flops (5,526 against 4,656) and
took the slice from 43.6% to 47.9% at placement. The clock tree took it to
51.7% and global route to 51.9%, at -64.8 ps on an area-unit path whose
first flop, an x1 SDFH, drove 17.1 fF at 223 ps of slew. The core was
widened from 166.32 to 181.44 um (3,360 sites), sized so that the routed
slice ends near 46%:

==============  ==================  ==================
stage           core 166.32 um      core 181.44 um
==============  ==================  ==================
placement       +1.1 ps, 47.9%      +1.0 ps, 42.6%
clock tree      +0.1 ps, 51.7%      +0.1 ps, 45.9%
global route    -64.8 ps, 51.9%     -3.0 ps, 46.1%
==============  ==================  ==================

Setup is at SS, and global route had no overflow. The detailed route on
the wider core ended with 0 violations (73 min, 17.8 GB at 6 threads). Its
routed repair's incremental route stopped on a pin without access point::

   eco: no access point on u_state.over_seen\[12\]$_DFF_P_/SE

and the stage went on to route every net again. CI's floorplan check then
failed on that outline, since it holds the placed slice to 46% +-3::

   FAIL utilization: 42.6% against 46% +-3

so the core was narrowed to 178.42 um (3,304 sites, die 180.576 um), and
the run was stopped. On that core the slice placed at 43.5% with +8.4 ps,
and the check passes 29 of 29 items. The clock tree read 0.0 ps at 46.8%,
and global route -4.2 ps (TNS -4.9 ps) and +1.1 ps of hold at FF at 46.9%,
with no overflow, its worst path again from ``area_box`` into the area
unit. ``runs/pictures/rfu_slice_wide_global_route.png`` shows that database
(``flow/pictures/save_layout.py``): the three SRAMs along the west edge and
the logic spread over the rest of the core, with room left along its south
edge. The detailed route ended with 0 violations (68.6 min, 17.6 GB at 6
threads), and the routed repair was starting at the end of this pass. The top's floorplan takes the slice's
width from its abstract, so the die grows by twice 12.1 um; the top was not
run again.

Evaluator: the wider core and the operand selects
-------------------------------------------------

The evaluator ran from synthesis to global route in a copy of the
repository at 4e82b8e, with its core 103.68 um wide, at 6 threads. With the
wider core alone it repeated the seventeenth pass's probe exactly. Its
worst path started at ``feed_step[3]``: the capture flop's clock came 77 ps
before the launch flop's, and the one-hot step flop's select went through
four buffers to 768 gates of the L, R and grandchild selects (12, 26 and 33
loads, the last at 59 fF and 169 ps of slew), 408 ps in all. The hold
repair stopped on ``busy[0]`` and ``busy[1]``, where ``rst`` (input delay 0)
meets ``lane_last`` in the gate ahead of each flop, so a delay on the net's
driver ran into the setup of ``lane_last``.

``feed_left`` and ``feed_right`` now drive the L and R selects. They load
from ``launch_pick`` and the set's side in the cycle that ``feed_step`` and
``moving_left`` do, so each equals their product in every cycle, and
``feed_step`` keeps only the grandchild selects:

==============  ====================  ====================
stage           wider core            and the select split
==============  ====================  ====================
placement       +1.0 ps, 47.1%        +1.2 ps, 47.0%
clock tree      -14.9 ps, -19.1 ps    -22.9 ps, +10.0 ps
global route    -97.2 ps, -26.6 ps    -28.5 ps, +1.9 ps
TNS at GR       -11.01 ns             -2.04 ns
cells at GR     72,785                71,869
==============  ====================  ====================

Setup is at SS and hold at FF. The incremental routes after the repairs
lost 8 ps in place of 78, with no congestion warning, and the global route
had no overflow. The worst path is now ``feed_step[2]`` to ``unit_box``
through the grandchild selects, which the step flop still drives for both
area units (384 loads, 263 ps of select distribution). The hold stop did not
recur, because the placement changed. A delay cell ahead of the ``rst``
pin, tried on the first run's clock tree, took ``busy[1]`` from -33 to
+3.7 ps and ``busy[0]`` from -28 to +6.9 ps, but it was not taken into the
flow, since it would change the shared stage scripts and rerun the slice.
The top-level bench passed 16 of 16 items and the evaluator's own 15 of
15, and a Yosys equivalence check against the RTL before the split matched
all 19,573 points, all outside the repository.

The wider block also made the through records, which cross it with no
flop, miss by 7 to 10 ps. They now enter by 490 ps in place of 500, so the
block has 180 ps for 104 um, and the top 10 ps less ahead of its west edge.

The flow on c08650f, in the repository, with that budget:

==============  =========  ========  =========  ======  ======
stage           setup      TNS       hold (FF)  util.   cells
==============  =========  ========  =========  ======  ======
placement       +0.7 ps    0         +4.9 ps    47.0%   67,047
clock tree      -10.9 ps   -0.01 ns  +10.0 ps   50.1%   71,604
global route    -13.0 ps   -0.05 ns  +7.8 ps    50.3%   71,895
==============  =========  ========  =========  ======  ======

Its worst path at global route runs inside an area unit, from
``unit_box[0][121]`` to ``g_unit[0].u_area.pick_lo[0][0]``, and no
incremental route after the repairs ended with congestion. The detailed
route, which needs about 29 GB, was not started, since the slice's flow
held the memory.

Checks of this pass's own scripts
---------------------------------

``make reset-sim`` passes on the RTL of 6d7f141 (103 samples, no unknown
control output), and ``make scan-check-rfu_slice STAGE=place`` shifts both
chains of the placed slice, 2,763 flops each, with no failure.

Not run
-------

No level was signed off on this pass's RTL. The slice's routed repair,
swaps, sizing, final database and sign-off run, the evaluator's detailed
route and everything after it, the hysteresis change on a new evaluator,
and the top were not run. The partitions' views for the top were not made
again. No input order other than the workload's four was searched for a
slower one.
