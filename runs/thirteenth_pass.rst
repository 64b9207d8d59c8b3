Thirteenth pass: the top's clock by region, and the increment network
====================================================================

The twelfth pass left the top at -161.1 ps after its clock tree and
-891.4 ps at global route, with -349.0 ps of hold at FF, on the slice's
routed views. This pass finds that most of that came from the top's clock
tree, builds the tree again by region of the channels, and shortens the
increment network in the RTL. It also routes the evaluator on its new
outline. Top figures rest on the partitions' views and on their
typical-corner SRAM models, so they are estimates.

Cause
-----

On the clock tree of 39618b9 the registers' clock latency at SS ran from
447 to 767 ps (319.5 ps of skew in ``cts_clocks.txt``), and after global
route from 527 to 1,030 ps. Three paths of the clock tree report::

   g_lanes[0].u_write_lanes.head_select[4] -> wr_link[8]  launch 774.6  capture 594.0  -190.3 ps
   u_sequencer.lane_tag[15] -> lane_last[3]                launch 920.2  capture 574.9   -86.2 ps
   head_select[2] -> u_input.in_ready                      launch 779.6  capture 679.0   -87.3 ps

So the skew alone cost up to 345 ps on paths that have little logic.

The tree builder took the whole die as one region. Its branch points lay
over the partitions, where the top routes only on M7 north to south and on
M6 in the corridors. Probes of the tree alone on the placement of 39618b9
(1 to 2 threads, latency of the registers at SS after legalization):

=====================================================  ========  ========  ============
tree builder options                                   p1 (ps)   p99 (ps)  clock cells
=====================================================  ========  ========  ============
stock (as in the flow)                                 505.6     663.9     (not counted)
sink clustering                                        431.7     626.2     2,233
sink clustering, branches across the partitions        462.0     579.1     2,233
same, no dummy loads                                   450.6     578.0     1,328
=====================================================  ========  ========  ============

The last set went into the flow (1061ad3). After the clock tree the top
went from -13.1 to -5.6 ns of TNS at SS, and from -23.0 to +10.0 ps of hold
at FF. At global route, however, the latency spread over 552 ps. One level
of the tree, ``clkbuf_1_0_0_clk`` in the west channel, drove leaf buffers
in the middle channel on both sides of the evaluator and in the south
strip, and its global route was 935 um long (126.6 fF, 454 ps to the next
buffer). The tree's Steiner estimate took the short way over the
evaluator, which the top cannot route across.

Fix
---

The top's registers sit in eight regions: the north and south strips, each
in a west and an east half, the two vertical channels and the two middle
channels. ``flow/scripts/top_cts.tcl`` (cca297e) now finds the regions from
the partitions' outlines and builds a tree for each from a root buffer at
its centroid, fed by a trunk with a buffer at each corner and about every
60 um along the channels. A clock gate whose registers lie in several
regions is copied into each of them with the same enables (35 copies), so
that every gate sits among its own registers. The tree builder, given its
roots by name, does not follow the clock gates, so their outputs are named
too. The balance loop then brings each region's mean register arrival and
each partition's pin arrival plus insertion delay to the latest of them.

On the same placement (39618b9):

===================================  ===============  ===============  ===============
figure                               one tree         one tree,        regions
                                     (39618b9)        clustered
                                                      (1061ad3)        (cca297e)
===================================  ===============  ===============  ===============
setup after the tree (SS)            -161.1 ps        -163.2 ps        -283.1 ps
setup TNS after the tree             -13.13 ns        -5.65 ns         -26.57 ns
hold after the tree (FF)             -23.0 ps         +10.0 ps         +10.0 ps
latency spread at global route       503.9 ps         551.7 ps         234.7 ps
setup at global route (SS)           -891.4 ps        -578.1 ps        -503.8 ps
setup TNS at global route            -243.71 ns       -285.16 ns       -70.60 ns
hold at global route (FF)            -349.0 ps        -356.7 ps        -14.6 ps
overflow at global route             1,072            981              1,076
===================================  ===============  ===============  ===============

After the tree the region trees read worse, all of it on the increment
network of the old RTL, since the slices now sit on trunks of their own.
At global route they are far better in hold and TNS. The worst path there
is a detoured net left unbuffered (722 ps on one stage), because the
repair after global route is still skipped on overflow.

Increment network
-----------------

Each context waited for its commit tokens in one table of sixteen, which
placement put in the north strip between the four slices. A slice's
``commit_ctx`` reached it across the die and the increment flops of the
parent's slice came back down. The table is now split by parent slice
(``rfu_top_landing``, eefe8e8), with a fifth table for node 0. Each owns
only the contexts whose parent is in its slice, with its own copies of
their state, and placement can put it beside that slice's increment pins.
Because synthesis runs without ABC here and keeps the structure written in
the RTL, the lowest landed context is now picked by a tree of two-way
selects, and the OR of the lower contexts is formed in doubling steps
(8de7b98). The sequencer writes a waiting read's address for every new
read, so that the slices' late ``rd_room`` reaches only the pending bits.

The ports and cycles of the increment network are unchanged. A randomized
comparison of the new module against the old one, both driven by the same
stimulus that keeps to the protocol, matched on every cycle over six
seeds of 500,000 cycles and four more after the select tree. It found
each of three deliberate faults within 900 cycles. The bench passes 16 of
16 with ``bench_treelet_cycles`` 2466 as before. On the RTL of eefe8e8 the
mutants were 25 of 30 and 19 of 20, with a survivor in context 10 of a
landing table, which the bench never reaches. The draw of 8de7b98 in CI
catches 26 of 30 (86.7%, the bar is 26) and 18 of 20 in control, so that
item left the pending list.

The top from synthesis on the evaluator's placed views, with the region
trees of cca297e for the last two columns:

===========================  ==============  ==============  ==============
figure                       39618b9         eefe8e8         8de7b98
===========================  ==============  ==============  ==============
cells at placement           30,461          32,298          32,097
setup at placement (SS)      -92.3 ps        -43.4 ps        -7.3 ps
setup after the tree (SS)    -161.1 ps       -188.3 ps       -183.9 ps
setup TNS after the tree     -13.13 ns       -42.96 ns       -8.90 ns
hold after the tree (FF)     -23.0 ps        +10.0 ps        +10.0 ps
===========================  ==============  ==============  ==============

The worst path after the tree still starts at a slice's ``commit_ctx``,
which leaves the slice 435 ps after its clock pin, and crosses from slice
0 to the landing table of slice 2 through about twelve cells. The slices
budget 600 ps of output delay on these ports, which leaves the top about
580 ps for a crossing of the die and the landing logic. That does not fit.
The way out is either a landing decision inside the slices, which changes
their ports, or one more register on this path, which breaks the 22-cycle
bound that a rotating node meets exactly. Neither was done in this pass.

The next paths are clock-gate enables that start at the landing tables'
busy bits and run through the issue arbiter's pick of a free context
(-137.9 ps), the issue select (-93.8 ps) and the output stage's select
(-92.4 ps).

Top on both partitions' routed views
------------------------------------

With the evaluator's final views of this pass and the slice's of 2fdf14d,
the top was built again from synthesis to global route (8de7b98,
``make -f flow/rfu_top/stages.mk global_route``, 3 threads):

===========================  ==============  ==============
figure                       39618b9 (1)     8de7b98
===========================  ==============  ==============
setup at placement (SS)      -92.3 ps        -21.2 ps
setup after the tree (SS)    -161.1 ps       -142.4 ps
setup TNS after the tree     -13.13 ns       -4.30 ns
hold after the tree (FF)     -23.0 ps        +10.0 ps
latency spread, tree         319.5 ps        124.8 ps
overflow at global route     1,072           936
setup at global route (SS)   -891.4 ps       -713.8 ps
setup TNS at global route    -243.71 ns      -157.90 ns
hold at global route (FF)    -349.0 ps       -49.8 ps
latency spread, global rte   503.9 ps        290.5 ps
===========================  ==============  ==============

(1) On the evaluator's placed views.

The top now meets the placement target of -50 ps. At global route the
repair is still skipped on overflow, so the setup figure there is that of
unbuffered detours.

Evaluator on its new outline
----------------------------

The evaluator's detailed route on its global route of 2fdf14d took 14
passes (33,067, 9,532, 8,956, 821, 197, 56 and 37 markers, then 2, 1 and
0) in 117 minutes at 8 threads and 28.6 GB, and its database read -72.9 ps
of setup and -3.2 ps of hold on extracted parasitics. The routed repair
added 127 slew buffers in 134 nets and 130 hold buffers, took up the wires
of 257 nets on its new cells and of 617 nets on 207 neighbouring cells,
and routed them again. That incremental route began at 19,700 markers and
needed 15 passes (87 minutes, 31.4 GB) to reach none. The stage then has
no setup repair.

``signoff run signoff/rfu_eval.toml`` on 529a499 passes 22 checks,
among them DRC (38 of 190 windows), LVS, routing, IR drop (0.27%),
equivalence, crossings, the bench, coverage and gate-level simulation.
Hold is +5.8 ps at FF. The mutants are 26 of 30 and 14 of 20 (70%), so the
control draw's pending row went, and so did port skew. It fails::

   fail setup/func/SS: -0.39479 ns (at least 0), lane_box[473] to operand_box[0][473]$_DFFE_PP_/D; 984 of 12864 endpoints miss, by 106.1 ns in all
   fail output_setup/func/SS: -0.18978 ns (at least 0), south_nbox_box[74]$_DFFE_PP_/QN to south_nbox_box[74]; 47 of 1397 endpoints miss
   fail slew/func/SS: 581 pins over; worst _097323_/B1 1.232 ns (at most 0.32)
   fail slew/func/TT: 63.169 ps (at most 60), south_res_rotation[0]$_DFFE_PP_/CLK; 1 of 6415 pins over

On the worst path, a slew buffer of the routed repair, ``wire25068``
(BUFx2), drives 70 fF after the repair's route, and the next stage takes
561.7 ps. The routed repair had sized it on global-route estimates. The
evaluator's own utilization check reads 55.0% against 52% +-3 on the final
database (51.3% at placement). The repair's slew buffering on the lane
inputs, and a setup repair after its route, are the next step. Not run in
this pass: a second routed repair, which would take another 90 minutes of
routing.

Detailed route probe of the top
-------------------------------

The top's detailed route ran on the global route of 8de7b98 built on the
evaluator's placed views (1,115 overflows), at 6 threads, beside the
evaluator's sign-off run and CI, and was stopped in its fifth pass.
Markers after each pass, against the same route on 39339cc:

=========================  ==============  ==============
markers after pass         39339cc         8de7b98
=========================  ==============  ==============
first                      155,093         124,543
second                     21,267          20,686
third                      16,501          17,144
fourth                     6,696           6,878
=========================  ==============  ==============

By region after the third pass: north strip 5,241, west vertical channel
3,765, south strip 3,329, middle channel 1,672 (east half) and 1,452 (west
half), east vertical channel 585, and 1,100 over the partitions (178 in the
evaluator's corridors, 141 in the slices'). By layer, M3 holds 7,213, M2
4,502 and M4 2,528. As before, most markers lie among the top's own cells
in the strips and channels. The new clock tree and increment network left
the route's course as it was, and the passes ran 14 to 36 minutes each, so
a route to the end was not in reach here.
