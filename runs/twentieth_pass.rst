Twentieth pass: the evaluator's routed repair, and where the top's west overflow comes from
===========================================================================================

This pass runs the evaluator's routed repair on its 103.68 um core
(c08650f) to the end of its incremental route, finds why that route cost
170 ps of setup and changes the repair, and finds what fills the west
middle channel of the top. The evaluator's figures come from the flow's
own logs and a timing session on its repaired database. The top's come
from copies of the flow in their own build folders with the slice's
routed views and the evaluator's placed views, as in the nineteenth pass
(e61fe05).

Evaluator: routed repair
------------------------

The repair read the same figures as in the last pass (-45.7 ps of setup,
TNS -4.52 ns, -3.7 ps of hold) and made the same changes: 9 drivers sized
up, 168 new or resized cells, the wires of 172 nets and of 438 nets of 149
neighbouring cells taken up. Its incremental route stopped in its second
pass, after 43 minutes, on a scan pin that the repair had not touched::

   [INFO DRT-0199]   Number of violations = 7384.
   [INFO DRT-0195] Start 1st optimization iteration.
   [ERROR DRT-1231] Pin feed_right\[0\]$_SDFF_PP0_/SI does not have access point

The stage's loop then went straight to its fallback, a route of every net
on its guides, which on this core takes about 3.7 hours. The loop now runs
the incremental route up to three times, each time with the nets of the
pins that stopped it taken up as well, before it falls back (29ab1f6). The
second run took up ``_000530_`` for that pin and went past the point where
the first had stopped:

====  ==========  ==========  ===========
pass  markers     minutes     cpu / wall
====  ==========  ==========  ===========
1     7,384       15.6        5.7
2     813         20.7        5.7
3     574         10.9        5.6
4     98          10.3        4.9
5     31          55.4        1.0
6     9           2.8         1.2
7     9           1.5         1.1
8     0           14.1        5.5
====  ==========  ==========  ===========

The stage took 137 minutes (8,214 s) at a peak of 32.5 GB. As in the full
route, one pass (the fifth) ran on about one thread for most of an hour.

The route cost far more than it was meant to. On the new route's
parasitics the swaps' stage reads::

   worst slack max -216.8
   worst slack min 9.2
   tns max -22290.2

against -45.7 ps before the repair. The worst path runs from the lane
input ``lane_link[102]`` into ``slot_lane[3][6]``::

     8   47.1   23.0   48.7 1050.3 v wire22156/Y (BUFx8_ASAP7_75t_SL)
     1    0.6   32.3  311.6 1361.9 v _101215_/Y (AO22x1_ASAP7_75t_R)

``wire22156`` is one of the 60 buffers that the repair put in within its
10% slew and load margin, after one size step of 9 drivers had already
cleared every slew and load miss. The buffer stands at (32.2, 89.6) um,
next to the old driver, and its eight loads at about (62, 153) um, so the
whole 94 um run is on the buffer's output. Of the 60 new buffers, 59 stand
more than 50 um from their farthest load (median 73.9 um, at most 122.6
um). The margin buffering only moved each long wire behind a new cell.

The swaps then took setup to -149.4 ps with 608 cells, and the sizing
stage resized 300 cells to -129.2 ps before its route of their nets and
their neighbours' (585 nets). That route read 14,739 markers after its
first pass, twice as many as the repair's, and was stopped in its second
pass, since the repair that it built on had to be made again.

The routed repair now buffers only when sizing leaves a slew or load
miss, which it did not on the evaluator, and the evaluator's list
(``flow/rfu_eval/eco_take_up.txt``) names the scan pin that stopped the
first route, so that make needs no failed attempt to find it (b0cbf6e).
The slice's repair still buffers, since sizing left 28 slew misses there.
On the same routed database the new repair reads the same -45.7 ps,
sizes the same 9 drivers, puts in 91 hold buffers and no other buffer, and
takes up the wires of 273 nets of 95 neighbouring cells (610 nets before).
Its incremental route ran at 12 threads. The first attempt read 2,495 and
409 markers after its first two passes (12.4 and 13.7 minutes) and then
stopped on another pin that the repair had not changed::

   [ERROR DRT-1231] Pin g_unit\[0\].u_area.third_exp\[1\]$_DFFE_PP_/D does not have access point

The loop's second attempt, with both pins' nets taken up, went on past
that point: 2,496, 409, 341, 20 and 15 markers after its first five
passes, the fifth taking 13.8 minutes on one thread, and 0 after its
seventh (79 minutes, peak 33.9 GB). On that route's extraction::

   worst slack max -56.7
   worst slack min 9.2
   tns max -6710.7

against -216.8 ps with the margin buffers, and 502 swaps took setup to
-12.6 ps (TNS -0.04 ns) with +7.9 ps of hold. The sizing stage was still
running when this pass ended. The evaluator's list now names the second
pin too, so that the next run's first attempt is this run's second.

Top: where the west overflow comes from
---------------------------------------

The congestion report of the top's global route on the slice's routed
views (e61fe05) lists 1,672 overflowed gcells. Binned by 20 um, two thirds
of the overflow lies between x = 120 and 180 um and y = 80 and 125 um, at
the east end of the west middle channel (y = 106.2 to 117.9 um) and over
the edges of slices 0 and 2 next to it. The rest is over the evaluator,
8 to 48 um in from its west edge (295 nets, 144 of them write-lane nets),
and at the corridor's west edge over the slices (60 nets).

Of the 1,131 nets named in the first region, 753 join unnamed cells only.
A walk from each of the 2,005 cells in that part of the channel to the
nearest named flop or partition pin, eight cells deep each way, ties 1,326
of them to the fetch sequencer's pending tables, their searches and the
request multiplexers (``pending_addr``, ``pending_row`` and
``grand_index`` into ``rd_addr`` and ``rd_tag_in``), and 241 to the input
buffer's entries and its head select into the write lanes
(``read_pointer`` into ``wr_box``). The channel's cells there are dense:
1,970 cells between x = 120 and 180 um, against 157 to 280 in each 20 um
further west.

The load is wiring rather than cell density. Counted by pin extent, 590
nets cross the line x = 170 um within y = 95 to 130 um: 168 bits of the
merged west record on their way to the evaluator's through-record pins,
46 of the sequencer, 22 of the input stage and 351 that join unnamed
cells. At the mirror line of the east middle channel (x = 320 um), which
has no overflow, 375 nets cross, 247 of them the west record on its way
to the output stage. The 11.7 um channel has 752 tracks of M2, M4 and M6
before the setup's 0.25 adjustment, the rails and the cells' own pins.

Probe: a partial placement blockage
-----------------------------------

To thin the cells at the channel's east end, a copy of the flow put a
partial blockage of 30% over x = 110 to 180.6 um of the west middle
channel during both global placements, and removed it before the
legalizer, which treats it as a hard blockage (it failed on 188 cells
with the blockage still in place). The cells between x = 120 and 180 um
went from 1,970 to 724, and the overflow moved west with them:

============================  ==============  ==============
figure                        e61fe05         probe
============================  ==============  ==============
placement WNS (ps)            -190.0          -314.8
placement TNS (ns)            -26.1           -52.3
clock tree WNS (ps)           -266.8          -310.2
global route WNS (ps)         -1,414.8        -853.1
overflow                      1,805           2,603
overflow on M6                1,508           2,237
============================  ==============  ==============

Most of the new overflow lies between x = 120 and 140 um, where the spread
cells now stand. As with the lower placement densities of the tenth and
fourteenth passes, spreading the channel's logic lengthens the wires that
run along the channel and adds to the overflow. The probe is not taken
into the flow.

So the west middle channel cannot hold the sequencer's request logic, the
input stage's head select and the merged west record together. The east
side shows that the record alone fits. Either the record leaves the
middle channel before the evaluator (the slices' record pins and the
evaluator's through-record pins both move, which means a new layout of
both partitions), or the sequencer's request logic moves out of the
middle channel into the strips beside the request pins. The sequencer's
RTL said that its halves place in those strips, which the placement does
not do, and that comment is gone (25d5e73).

Top: tag hits from a flop
-------------------------

The worst path at placement ran from a lane's tag flop through the tag
compare of every operand set and child, with a 108.6 ps wire on its way.
The sequencer now decodes each returning tag into one flop per lane, set
and child (32 flops), loaded from the same ``rd_valid`` and ``rd_tag`` as
the lane flops, so the child link selects and the link-back count start
at a flop (e076ccc). The lanes' contents are unchanged cycle for cycle:
``signoff run --only lock,design,bench`` passes 16 of 16 items with the
same worst treelet (2,491 cycles), and CI's mutant runs catch 26 of 30
and 17 of 20 as before. Placed on the same views as e61fe05:

=====================  ==========  ==========
figure                 e61fe05     e076ccc
=====================  ==========  ==========
placement WNS (ps)     -190.0      -192.9
placement TNS (ns)     -26.1       -18.0
=====================  ==========  ==========

The worst path now starts at the area bits of slice 1's lane
(``lane_link[84]``, in the east channel at y = 190 um) and ends at slice
3's request flop ``rd_tag_in[17]`` in the south strip (y = 18 um). It
spends about 400 ps in three wires: 176 ps from the lane flop to the area
compare, 92 ps after the compare and 133 ps into the request flop. The
sequencer's request logic spans the die between the four lanes and the
four slices' request pins, so the path is bounded by where the logic
stands rather than by its depth.

Not run
-------

The evaluator's sizing stage after the new repair did not finish, so
its final database, sign-off, views and the hysteresis change on it were
not reached. The top was not run on a routed view of the
evaluator, and not past global route. The sequencer change was placed but
not taken to global route. CI ran on 25d5e73, e076ccc and 39cc06c, and
both late-change benches on e076ccc. The routed repair's script changes
(29ab1f6, b0cbf6e) were run only in these evaluator runs.
