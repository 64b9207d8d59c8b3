Twenty-first pass: a balanced treelet with its internal nodes in two slices
==========================================================================

The slice of a node is its index modulo 4, and indices are free apart from
the root's, so a treelet can put every internal node in two slices and every
leaf in the other two. This pass adds such treelets to the sustained
workload, measures where their cycles go, and changes the slice's port
arbiter. The bound is still missed. The build folder of the earlier passes
was lost with its machine, so the layout figures of those passes stand by
their commits, and this pass lays the slice out again on the new arbiter.

The new treelets
----------------

Eight rotating balanced treelets of 1,023 nodes join the workload (4e9bfcf).
Their leaves are unit cubes on one line, placed so that all 255 nodes with
grandchildren rotate, and the bench fails a treelet that rotates fewer. The
internal nodes take indices in slices 1 and 2. The leaf pairs go to slices
3 and 0 by turns (three draws in the bit-reversed leaf order, one each in
three other orders), or the child0 leaves to slice 3 and the child1 leaves
to slice 0 (two orders). On 508fe02 they take 2,556 to 2,760 cycles.

Where the cycles go
-------------------

Counters on a copy of the bench and RTL (outside the repository) ran three
rotation-heavy treelets of ``tests/cases`` renumbered the same way, in the
bit-reversed order and in the order of internal records, child0 and child1
leaves. In the bit-reversed order on 508fe02, slice 1 of the first treelet:

=========================================  =====
box SRAM cycles (writes 384, fetch 352)    1,256
link SRAM cycles (offers 255)              1,510
records sent                               520
cycles an emitter read waited              447
cycles a fetch read waited                 200
cycles a ready node stood offered          734
=========================================  =====

Neither SRAM port is full: the treelet runs 2,876 cycles and the first issue
is at cycle 788. The issue arbiter is. Its 511 issues run from cycle 788 to
2,854, and an operand set is held 12.7 cycles on average (6,467 set-cycles),
of which 7.1 wait for L and R and 2.7 for the grandchildren. With four sets
that allows one issue in about 3.2 cycles, and the arbiter had a standing
offer but no free set, no fetch room or no select in 477 cycles. Per 100
cycles it issued 25 to 35 nodes with 3.1 to 3.7 sets busy from cycle 800 to
2,000, and nothing was offered in about 570 cycles, most of them in the
last 600.

Changes tried on the probe
--------------------------

=============================================  ==============  ========
change                                         two-slice, b-r  workload
=============================================  ==============  ========
508fe02                                        2,818-2,911     2,491
emitter after fetch reads and link ops         2,735-2,759     2,464
and the picker's link read before the emitter  2,704-2,778     2,484
and NLINK and FULL before fetch reads          2,702-2,759     2,501
=============================================  ==============  ========

The first change is kept (34dbfe1): the emitter starts a read only in a
cycle with no fetch request, and the link queue no longer waits for it.
The set hold falls to 11.5 cycles. The other two were not kept, since they
cost the workload's existing treelets more than they gave.

On 34dbfe1 the bench's eight new treelets take 2,545 to 2,680 cycles, the
worst with the leaf pairs by bit-reversed parent, and the workload's other
treelets at most 2,464 (``signoff run --only bench``; 15 of 16 items pass).
Coverage and mutants give no verdict while the workload run fails. The
late-change benches give the same cycles, with all 255 rotations kept under
hysteresis.

What is left
------------

The same counters on the first treelet with heap indices, on 34dbfe1, in
the bit-reversed order:

==========================================  ========  ==========
figure                                      heap      two slices
==========================================  ========  ==========
cycles, first record in to last record out  2,446     2,754
issues, first to last cycle                 788-2,346 788-2,726
cycles per issue                            3.05      3.79
operand set held, cycles per issue          10.3      11.5
of which waiting for L and R                4.8       6.2
cycles with no offer standing               282       571
==========================================  ========  ==========

So a slice pair that serves nearly every operand read holds each operand
set about one cycle longer, and the parents become ready later, so that
nothing is offered in twice as many cycles. Both limits sit in the four
operand sets and the fetch pipeline behind them. More sets grow the
evaluator, which is already over its cell estimate, and a shorter fetch
needs the grandchild reads to start before the child link words return.
Neither was tried.

Evaluator
---------

The evaluator was started again from its committed files at 8 threads. Its
global route read -11.9 ps of setup (TNS -0.10 ns) and +7.7 ps of hold at
FF, against -13.0 ps at 6 threads (c08650f), after 27 minutes. Its detailed
route was stopped after the first pass (5,654 markers, 64 minutes, 28.6 GB),
so that the machine's memory could take the slice's route.

Slice
-----

The slice was laid out again on 34dbfe1 at 8 threads. It places at +2.4 ps
(43.4%), reads -5.3 ps at global route, and its detailed route ended with 0
violations in 66.5 minutes (18.5 GB), at -14.3 ps of setup and +4.4 ps of
hold on its parasitics. The routed repair made 92 new or resized cells.
Its incremental route stopped three times on pins without access::

   [ERROR DRT-1231] Pin u_emit.rec_box\[123\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_link_queue.held_area\[2\]\[10\]$_DFFE_PP_/SI does not have access point

and the third on ``u_state.loaded[185]`` SE, so the stage fell back to a
route of every net, which ended with 0 violations (72.7 minutes for the
stage). It then read +5.3 ps of setup and +5.5 ps of hold, and sizing
changed no cell. The final database was being written when the pass ended,
so this layout has no sign-off run, and its sign-off would be open while
the workload run fails.
