Sixteenth pass: the rotation-heavy treelets within 2,500 cycles
================================================================

The fifteenth pass left the rotation-heavy treelets of the workload at 2,564
cycles against 2,500. This pass finds where the cycles go, changes the
slice's port arbitration, and brings the worst balanced treelet to 2,488
cycles, so every bench run passes. The slice is then laid out again on the
new RTL. The figures of the RTL runs are from the bench at the commit named,
and, for the variants tried, from a copy of the bench and RTL outside the
repository with probes bound into the design.

Where the cycles went
---------------------

We bound counters into a copy of the design and ran rotation heavy 2 in its
worst order (all internal records, then the child0 and then the child1
leaves). The issue arbiter took 511 nodes between cycles 882 and 2,528:

=====  =======  ===========  ===========
level  nodes    first issue  last issue
=====  =======  ===========  ===========
8      256      882          1,613
7      128      1,480        2,052
6      64       1,898        2,269
5      32       2,119        2,373
4 - 0  31       2,299        2,528
=====  =======  ===========  ===========

Up to cycle 2,300, an offer stood while no operand set was free in 439 of
the cycles without an issue, and the rest were the cycle after each take.
In the last 230 cycles the arbiter had no offer in 115 cycles: the top
levels wait on the chain of evaluations below them. A set was held 7.24
cycles from issue until both child reads were in, 2.30 more until the
grandchildren were in, and 0.58 until launch. In the 1,679 cycles of the
evaluation phase, each slice's fetch reads waited behind the lane's box
writes in 79 to 192 cycles, behind link queue ops in 65 to 133 and behind
the emitter in 54 to 90, while its link SRAM stood idle in 359 to 642. The
reads that hold an operand set were waiting for queued writes, which could
have waited instead.

The change
----------

The link queue's next op now waits while an L or R read can go, and, unless
it is a LEAF or an INNER op, while the emitter has nothing to show and asks
(``fetch_first`` and ``emit_first`` from ``rfu_slice_ports``). A queued op
only waits, and the queue's room already counts every op that can arrive.
With the change a set is held 6.06 cycles to its child reads, 2.10 more to
its grandchildren and 0.44 to launch. Up to cycle 2,300 the arbiter found no
free set in 219 cycles instead of 439, and the fetch reads waited behind
link queue ops (the write phases of SETPARENT) in only 6 to 19 cycles a
slice. The root issued at cycle 2,357 instead of 2,528.

The variants run, for the worst order of rotation heavy 1 and 2:

=====  ================================================================  ============
run    change                                                            cycles
=====  ================================================================  ============
base   fifteenth pass                                                    2,539, 2,564
1      emitter serves the lowest dirty address only                      2,588, 2,577
2      queue waits for L and R reads                                     2,520, 2,506
3      as 2, queue waits for picker reads too                            2,499, 2,533
4      as 2, picker ahead of an emitter with a record showing            2,565, 2,567
5      as 3 and 4                                                        2,566, 2,551
6      as 2, but not while an emitter with nothing to show asks          2,577, 2,553
7      as 2, queue waits for an emitter with nothing to show             2,486, 2,465
8      as 7, except for LEAF and INNER ops (kept)                        2,488, 2,482
=====  ================================================================  ============

Runs 2, 6, 7 and 8 were run on the whole bench. Run 7 failed the errors run:
its stray leaves no longer met at the link queue, so the pair that the test
builds to land in one cycle landed in two, and a target issued before its
other child was written (``output record is no legitimate state of node
10``, then 386 more). Run 8 lets input records pass the emitter, which keeps
the queue's timing at the start of a treelet, and passes every run.

Three tries at a SETPARENT of one link cycle were also made, since G's
set-parent is the only link op that takes two cycles. As an upper bound, the
word was taken from the SRAM model in the simulation itself, with no
hardware: with run 2 that gave 2,483 and 2,452. A table of the last 8 or 16
link words written in each slice, kept current by every write, found G's
word for only 1 to 12 of the 50 to 70 set-parents of each slice (2,514 to
2,517 cycles), and with the words read as well for 0 to 3. G is a node that
no evaluation has touched for long, so no small table holds it, and we kept
none.

On the full bench at 12fac29 the workload reads:

==========================  =============  ============  ========================
treelet                     breadth first  leaves first  internal, child0, child1
==========================  =============  ============  ========================
rotation heavy 1            2,326          2,429         2,488
rotation heavy 2            2,347          2,414         2,482
random boxes, worst of two  2,061          2,224         2,253
==========================  =============  ============  ========================

``FIGURE treelet_cycles`` is 2,488, within the limit of 2,500, and every other
run passes, the latency run among them. The contexts run's seed still lands
two evaluations under slice 2 in one cycle: a probe on the landing tables
counted ten such cycles, against three at the fifteenth pass.

Coverage and mutants
--------------------

With every bench run passing, coverage and the mutant campaign give a
verdict again. Coverage passes. The first mutant run, on 12fac29, caught 25
of 30 (83.3% against 85%) and 17 of 20 in control logic. The new survivor
was ``east_reset_sync.stable`` stuck at 1 (``rfu_top.sv:253``), which gates
``out_valid`` from the moment ``rst_n`` falls. The bench's main monitor
skipped the first ``clk`` edge in reset, and from the second edge on the
output flop's own synchronous reset hides the mutant. The bench now also
samples the outputs 50 ps after each fall of ``rst_n``. With the mutant
applied by hand the resets run reports::

   BENCH FAIL [cycle 281, 280.92 ns] outputs not cleared as rst_n fell: in_ready 0 out_valid 1 tl_busy 0 tl_done 0

and the design passes. The second run (bench of b70b7fe) caught 26 of 30 and
17 of 20. The survivors are those of earlier passes, with their rows in
``tb/pending`` at their new line numbers. The one in the output stage's
leaf count (``rfu_top_output.sv:93``) gives the same latency and workload
figures as the design (26 and 35 cycles, 2,488). The NaN test of the first
operand in the sequencer's ``area_below`` now has a row of its own.

Late changes
------------

Both patches apply to this RTL unchanged. The bench patches were made again
against the bench with the reset-fall check, with the same content, since
their hunks had moved by 8 lines. Each revision passes 16 of 16 bench items,
and the worst treelet takes 2,315 cycles (196 to 198 rotations under
hysteresis).

Evaluator global route
----------------------

The evaluator's RTL is that of the fifteenth pass, and its global route was
run on that pass's clock tree with the electrical repair now repeated after
the timing repair. The setup repair ended at -28.0 ps on global-route
parasitics, but after the hold repair (220 buffers), the second electrical
repair and their incremental routes the stage reads -259.4 ps at SS
(-26.8 ns) and +7.1 ps of hold at FF, at 54.0% utilization. A probe on the
stage's database found 83 pins over the slew limit, up to 852 ps. The worst
path enters at ``lane_box[448]``, whose second buffer (a BUFx2 at y = 54 um)
drives two operand muxes beside it and eight 70 um away (y = 122 to 128 um)
over 48 fF of wire, so its far loads see 805 ps of slew. The nets were laid
by the incremental routes, which allow congestion and route around the
others, and no repair follows the last of them. The evaluator was not
routed further. The incremental routes after the repairs have to keep these
nets short, or the repair has to run after the last of them; a change to
the global-route script also reruns the slice, so it waits for the next
pass.

Slice layout
------------

The slice was laid out again from synthesis on 12fac29:

==============  ========  =======  ========  ===========
stage           setup     hold     cells     utilization
==============  ========  =======  ========  ===========
placement       +1.9 ps   (ideal)  36,237    43.6%
clock tree      -12.2 ps  +10.0    38,833    46.6%
global route    -20.5 ps  +9.9     39,002    46.8%
routed repair   -23.5 ps  +6.9     (read)
final           -4.4 ps   +8.7     39,061    46.9%
==============  ========  =======  ========  ===========

Setup is at SS and hold at FF. The detailed route ended with no marker
(63.6 minutes at 6 threads, 16.5 GB). The routed repair added 3 buffers and
51 hold buffers and resized 49 cells, but its incremental route stopped on a
pin without access::

   eco: no access point on u_link_queue.commit_parent\[5\]$_DFFE_PP_/SI

so the stage took up every signal wire and routed again from the guides,
with no marker after 58 minutes. The threshold-voltage swaps took the
extracted -19.8 ps to -4.4 ps. The worst path runs from ``area_box[186]``
to ``pick_hi[0][2]`` in the area unit, and every cell on it is SLVT
already.

The sign-off run (518816e, RTL of 12fac29) passes every item but one::

   FAIL  slack  35 of 36 items passed
         fail setup/func/SS: -0.004368 ns (at least 0), u_lane.area_box[186]$_DFFE_PP_/QN to
         u_lane.u_area.pick_hi[0][2]$_DFFE_PP_/D; 1 of 9637 endpoints miss

The bench, the 22 gate-level runs, mutants (28 of 30, 18 of 20 in control),
equivalence, crossings, DRC on 36 of 153 windows, LVS and IR drop (0.38% on
VDD, 0.36% on VSS) pass, as do hold (+8.7 ps at FF), slew, clocks and port
skew. The miss stands in ``tb/pending``. A second routed repair, sizing up
the area unit's path, would need another incremental route, and did not fit
in the pass.
