Top level: results across their own vertical channel
====================================================

The top's first global route (*Top level: first clock tree and global
route*) overflowed 605,859 times, most of it over the partitions, because
about 1,900 nets had to cross the die from east to west past the
evaluator. Only the north and south channels carry horizontal tracks
there. These runs change the boundary between the evaluator and the top
and judge the floorplan again at global routing. Every figure rests on the
partitions' placed views and their typical-corner SRAM models, so all are
estimates.

Cause
-----

The evaluator's results (``res_*``, 378 bits) and early union
(``nbox_*``, 207 bits) left on its south and north edges, and one result
queue fed all four write lanes. The queue and the lane flops of two slices
therefore sat on the far side of the die from their slices, or the
results crossed to them, and every wide lane select gathered from both
vertical channels. The routing guides of the committed state (the
placement of run t13, with its 26,007 cells) show 1,196 nets that reach
from west of the evaluator to east of it. Traced through buffers, 422 of
them start or end in the write-lane logic, and most of the 404 that start
and end in logic the tracer could not name are lane selects and input
records.

The worst placement path had the same cause. ``res_rotated`` and Y's slice
chose the lane that takes Y's box in the cycle the result arrived, for 768
box flops beside four slices (-175.9 ps over 86 endpoints in run t10).

Fix
---

* The evaluator drives every result and early-union port twice, with the
  prefixes ``west_`` and ``east_``, from the same flops (commit 2753a31).
  It also loads its choice into flops of its own in the first select cycle
  and shows it a cycle ahead of ``res_valid`` on ``pick_rotated`` and
  ``pick_y_slice``.
* The top's write crossbar is two instances of ``rfu_top_write_lanes``,
  one per vertical channel. Each half keeps its own five-entry result
  queue, sees every result, takes ops for its own two slices only and
  counts the others as sent, so the op order on each lane is as before.
  The halves' launch credits are anded. Every box select of the lane flops
  is now registered, the arriving result's from the ``pick_*`` flops.
* Each copy leaves on the middle of its side edge between the two read
  lanes (commit e8f7957), and only scan remains on the evaluator's south
  edge.
* The scan ports of the slices sit at the foot of their vertical channel,
  and those of the evaluator and of the top's own chains under the
  evaluator (commits 814a451 and 75b4411).

The cycles of the latency table are unchanged. The bench (``signoff run
signoff/rfu_top.toml --only lock,design,bench``) passed 16 of 16 items at
2753a31 and again at f02f196, with a worst balanced treelet of 2,454 cycles (2,453 before) and
the worst conflict-free node 26 cycles after its last child (bound 30)
and 35 after its later leaf (bound 40). ``make unit-test`` passed.

The evaluator was built to placement and its views once
(``make -f flow/level.mk LEVEL=rfu_eval NUM_CORES=4 place``, then
``make -f flow/rfu_top/abstract.mk LEVEL=rfu_eval NUM_CORES=4 views``), and
the top placed at 814a451 (t14) and 75b4411 (t15) with
``make -f flow/rfu_top/stages.mk NUM_CORES=4 place``. The slice views are
those of the earlier runs, and their ports match the slice RTL. The
routing probe is a short script outside the flow. It reads ``place.odb``
with the setup's 0.25 adjustment on every layer and an ideal clock (no
tree), and runs ``global_route -allow_congestion -verbose`` with
``-congestion_iterations`` at 0, 3 or 15, at four threads. A probe takes
20 s at 0 iterations and under two minutes at 3. The 0-iteration probe of
t13 gives exactly the 468,795 overflows of the first routing pass of t10
in *Top level: channel paths and cell count*.

Results
-------

=================================  ==========  ==========  ==========  ==========
figure                             t13         t14         t15         t16
=================================  ==========  ==========  ==========  ==========
commit                             ce2b25d     814a451     75b4411     f02f196
top synthesis (cells)              22,494      25,709      25,709      25,655
top placed (cells)                 26,007      28,421      28,441      28,320
WNS at placement (ps)              -175.9      -74.0       -32.4       -186.2
TNS at placement (ns)              -6.6        -0.3        -0.6        -1.7
wr_box slack (ps)                  -175.9      +79.0       +84.3       +50.5
slice scan_out worst (ps)          -111.0      +7.8        -2.7        +6.6
overflow, 0 iterations             468,795     329,247     334,312
overflow, 3 iterations             494,908     368,956     375,181     372,494
nets across the evaluator          1,196       729         754         720
=================================  ==========  ==========  ==========  ==========

Run t16 places the final netlist, which differs from t15 by the ten
constant flops of commit f02f196. Its worst path is the output stage's
clock gate, from ``out_ready`` through a NOR gate that the placer left
167 ps from its load (-186.2 ps at the placement report's clock-gate
latency, -116.2 ps in a plain timing run), followed by the control's
``empty_seen`` (-84.2 ps) and ``rotate_enable`` (-78.7 ps). None of the
units on those paths changed, so the spread between t14, t15 and t16 is
the spread of single placements that *Top level: channel paths and cell
count* already found. The result paths stay positive in every run.

The evaluator (run t13-eval) synthesized to 54,148 cells and placed at
-120.0 ps (TNS -36.7 ns, 61,186 cells, 51.4% utilization), against
-87.4 ps in run t12. Its worst paths are inside ``rfu_area``, which did
not change, so we take the difference for the spread between single
placements. The clock-to-output of the new ports is 205 to 240 ps at the
smallest load in its slow view, against the 400 ps that the ports' budget
leaves. Its outline stays 89.96 x 182.52 um. The views of the earlier top
runs were those of an older, 112 um wide evaluator, so the die went from
471.7 to 449.7 um wide between t13 and t14.

Overflow by layer after three repair iterations::

    Layer   t13 (before)          t15 (after)
    M2      68.08%  176,574       54.53%   93,381
    M3      64.26%  196,628       61.51%  167,009
    M4      47.16%   57,700       47.26%   46,640
    M5      32.24%   37,012       32.32%   39,886
    M6      29.32%   21,889       31.10%   24,510
    M7      22.09%    5,105       20.38%    3,755
    Total   47.56%  494,908       44.36%  375,181

The congestion report lists the first 20,000 overflowed gcells only. By
where they lie, after three iterations:

======================  ================  ================
region                  t13, H / V        t15, H / V
======================  ================  ================
over the evaluator      29,251 / 7,938    22,264 / 8,165
over the slices         5,063 / 13,983    6,000 / 12,213
vertical channels       54 / 4,912        60 / 4,499
north channel           108 / 5           451 / 5
middle channel          37 / 8            341 / 17
======================  ================  ================

Three quarters of the horizontal overflow over the evaluator now lies
within 30 um of the middle channel's height. Of the 754 nets that still
cross in t15, about 250 carry the output records of slices 0 and 2 into
the output stage, about 260 the input records into the write-lane halves,
and about 100 the offers of slices 1 and 3 into the issue arbiter. Of the
224 nets whose guides run straight over the evaluator near the middle
channel, 148 go into the output stage and 40 carry input records. The
plan routes the records through the north and south channels, but the
router takes the straight way from one half of the middle channel to the
other over the evaluator, and three repair iterations do not move them.
The north and middle channels themselves now overflow more than before
(451 and 341 horizontal against 108 and 37). Over the slices
the overflow is vertical and within 20 um of their evaluator-facing edges.
The vertical channels are full: a horizontal cut through either of them
meets 370 to 580 nets with vertical guides (390 to 600 in t13), against
about 580 vertical tracks in 12 um on M3, M5 and M7 after the adjustment
and before the M7 power straps take their share.

Fifteen repair iterations on t15 did not finish. After nine iterations
and 461 s the router stopped with::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (495, 300) usage=65535 limit=3400

The edge's usage read 65,535, the largest value of its counter, so there
is no figure for more than three iterations.

Routability mode
----------------

The top's cells fill 27.8% of the channels, and the overflow comes from wires
that have nowhere to go, not from cell density, so these results do not
call for the placer's routability mode. Run t7 showed what it does here:
126% inflation and longer channel paths.

What is open
------------

The floorplan still does not route. Two causes are left, and neither is
the evaluator's boundary:

* The input and output records cross the die in the middle channel's
  height over the evaluator. They need a route through the north and
  south channels that the router keeps, or an input stage and an output
  stage split by half as the write crossbar now is.
* The vertical channels carry every lane, record, offer and commit of
  their two slices. Relief has to come from fewer bits per channel or
  from M7 over the slices' edges, since the specification's channels are
  at most 12 um.

The result queue now exists twice, which costs about 3,200 cells in
synthesis (25,709 against the specification's 22,000, within the size
check's 1.5 times). A half needs Y's box only when Y is in one of its
slices, but its queue holds the box of every result.

The clock tree stage, the flow's own global route with hold repair,
detailed routing and IR drop were not run on these placements.

The early check of the top's netlist (``signoff run signoff/rfu_top.toml
--early build/rfu_top/synth.v``) first failed on 10 unconstrained
endpoints, the queue flops of Y's area sign bit in both halves, which the
evaluator ties to 0. That bit is no longer queued (commit f02f196, 25,655
cells in synthesis), and the early checks of the top and of the
evaluator's netlist pass. The floorplan check passes on the evaluator's
placed database after a fix to the check itself, which stopped with a
``KeyError`` on ``lane_last`` (commit c55b0a6).
