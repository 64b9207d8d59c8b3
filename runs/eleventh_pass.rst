Eleventh pass: M7 over the partitions and a crossing band
==========================================================

The tenth pass left the top's global route at 194,253 overflows after the
clock tree and found that the global router kept M7 over the partitions
about 15% used. This pass finds why, gives the router M7 back, and opens a
band through the evaluator for the top's wires between the vertical
channels. All top figures rest on the partitions' placed views and their
typical-corner SRAM models, so all are estimates.

Cause
-----

The global router's resource table for the top's placement of 9f760e1
gave M7 561,744 track segments, about as much as M2 after the pitch is
taken into account, although M7 is free over every partition. The
probes below read that placement (``i2`` of the tenth pass), wrote it as
DEF, and loaded it again with changed copies of the partitions' abstracts
(``global_route -allow_congestion`` with the flow's 0.25 adjustment on
every layer):

=============================================  =========  =========  ==========
partition obstructions in the abstracts        M6 (seg.)  M7 (seg.)  overflow, 0
=============================================  =========  =========  ==========
M1 to M6, as written (committed)               703,535    561,744    177,387
M1 to M6, M6 split in two rectangles           703,535    561,744    177,387
M1 to M6, M6 over the west half only           1,089,751  1,381,792  67,143
M1 to M5                                       1,476,262  2,210,880  20,388
M1 to M4                                       2,568,241  2,210,880  4,330
none                                           2,568,241  2,210,880  1,596
=============================================  =========  =========  ==========

An obstruction on one layer also takes the layer above it out of the
global router's capacity, fully for M6 and partly for the layers below.
Taking the M7 straps of the top's grid out changed M7 by 1% only, so the
grid was not the cause. Over the partitions the router therefore had no
track at all and kept the top's wires in the channels and strips, which
is also why the M7 probes of the tenth pass moved so little. The detailed
router reads the obstructions as drawn, so only the global route was
wrong.

Fix
---

The top's global route stage (``flow/scripts/top_global_route.tcl``) swaps
each partition for a routing view, a copy of its abstract without
obstructions, and turns each obstruction of the abstract into a full region
adjustment on its own layer. After the route the partitions get their
abstracts back, so timing, repair and the database see the real views.
With that alone the probe met 90,628 overflows at 0 passes and 63,993 at
three, 57,678 of them on M6: nets that cross the evaluator between the two
vertical channels, where the top still had no horizontal track. Traced to
their cells, they are the fetch sequencer's logic on both sides, the input
records on their way to write-lane cells in the east channel, and the
evaluator's lane tags.

The evaluator therefore keeps a band at mid height free of its own signal
wires on M6 (``flow/rfu_eval/crossing.tcl``), 40.32 um high, from 71.04 to
111.36 um above its origin, which is 91.8 to 132.1 um in the top. Its
global route stage draws an M6 obstruction there, and its abstract leaves
the band out of the M6 obstruction. The supply straps still run through
the band. Probes with the band on M6 only, each on the same placement:

=====================================  ===========  ===========  ============
band                                   0 passes     3 passes     15 passes
=====================================  ===========  ===========  ============
none (routing views only)              90,628       63,993       22,512
12 um, M4 and M6                                    27,347
24 um, M6                                           27,747
40.32 um, M6                                        21,840       7,361
=====================================  ===========  ===========  ============

With the 40.32 um band, 15 passes leave 6,520 overflows on M6, most over
slices 0 and 2, where the router laid a horizontal leg from the middle
channel to the west channel over the slice, and the middle channel near
the west channel is full (414 overflows there).

The evaluator's own global route with the band (``make -f flow/level.mk
LEVEL=rfu_eval global-route``, from its clock tree of 9f760e1) ends with
no overflow, and M6 at 15.7% of its capacity (22.3% without the band).

A reading of the change by a reader who had no part in it found three
faults, all fixed before the runs below:

* The routing views had the partitions' own names. The detailed router
  reads a block's obstructions by name, so with the copies still in the
  database it saw no obstruction over the partitions on M2 to M6 (shown
  on a small block: its M2 to M4 shapes fell from 1, 1, 3 to 0, 0, 2). The
  copies are now named ``rfu_slice_routing`` and ``rfu_eval_routing``,
  each with a renamed copy of its timing models, which the swap needs.
* 233 of the evaluator's record pins (``through_record_in`` and
  ``_out``) lay on M6 inside the band, where its own obstruction covered
  them and where the top's wires would have met them. They now sit on M4
  only, on every second track, each bit at the same height on both
  edges (``flow/rfu_eval/pins.tcl``), which moves the evaluator back to
  its floorplan stage.
* The abstract's check of the band looked only for an obstruction. It
  now also fails on any signal pin on M6 in the band and on an
  obstruction that does not span the block. On the evaluator's placement
  of 9f760e1 it failed as it should::

     Error: top_abstract.tcl, 127 abstract: pin through_record_in[100] lies on M6 in the crossing band

The band holds 630 M6 tracks. Without the straps' share and the 0.25
adjustment, about 390 are left for the top, which is the figure that the
crossing's comment gives.

Evaluator with the band
-----------------------

With its record pins on M4, the evaluator was built again from its
floorplan (65e84a6): placement +0.6 ps at 47.8% utilization, -21.8 ps after
its clock tree. Its global route stage ended with no overflow, but at
-245.8 ps of setup and -61.1 ps (SS) and -80.8 ps (FF) of hold after its
repairs, against -66.5 ps and +0.4 ps on the tenth pass's placement with
the same band. The worst setup path runs through a net of 72 um laid along
the band on M2 and M4 (147 um of M2 in its guides), and the worst hold
path through a clock leaf net under a clock gate of area unit 0 whose
delay is 144.8 ps: the band takes M6, the only layer above M4 for clock
nets, out of 22% of the block's height. Two probes on the same clock tree
(global route with 50 passes, no repair) read the cost of the band alone:

===========================  ============  ============
figure                       no band       band
===========================  ============  ============
setup WNS (SS)               -128.5 ps     -162.1 ps
setup TNS (SS)               -56.2 ns      -72.6 ns
hold WNS                     -31.2 ps      -26.0 ps
setup skew, worst path       203.2 ps      219.7 ps
===========================  ============  ============

The band costs the evaluator about 34 ps of setup at global route, and
this placement is worse than the tenth pass's with or without it. The
evaluator's detailed route on it was stopped after a minute, to leave the
memory to the top's detailed route, so the evaluator has no routed
database with the band yet. Its placement does not know about the band,
which is the next thing to change.

Top through its global route
----------------------------

With the evaluator's new placed views, the top was taken again through
placement, its clock tree and global route (``make -f flow/rfu_top/stages.mk
global_route``). The first global route stage on these views ran for
over an hour: while overflow was left after its 15 passes, the router
dropped the non-default rule of one clock net and started all its passes
again, about ten minutes a net, and the clock tree had 301 such nets. The
stage now puts the top's clock nets on the default rule before routing
(ef50521), after which it ends in 15 minutes:

===========================  ==============  ==============
figure                       9f760e1         ef50521
===========================  ==============  ==============
setup at placement (SS)      -46.0 ps        -119.3 ps
setup after the tree (SS)    -114.0 ps       -161.0 ps
hold after the tree (FF)     -50.4 ps        +1.4 ps
overflow at global route     194,253         7,534
of which on M6                               6,699
setup at global route (SS)   -462.0 ps       -1,563.4 ps
hold at global route (FF)                    -279.9 ps
===========================  ==============  ==============

The overflow left lies where the probe put it: 2,340 and 2,307 over
slices 0 and 2 (horizontal legs from the middle channel to the west
vertical channel), 1,835 over the evaluator outside the band and 374 in
the middle channel's west half. The timing at global route is worse,
since the flow skips the repair after global routing on a route with
overflow, and nets that now detour through the band or over the
partitions stay unbuffered: the worst path ends on a net of 148.9 fF into
``u_output.select_low[2]``, and slice 0's clock pin sees 1.3 ns of slew.
Placement is worse too (-119.3 ps, from ``u_slice3/commit_valid`` to the
increment network's ``inc_addr[158]``), on the evaluator's new timing
views; the top's placement was not changed in this pass.

Top detailed route
------------------

The top's detailed route then ran on that global route to its fourth pass
(``make -f flow/rfu_top/stages.mk NUM_CORES=12 detail_route``, ef50521
settings, 89 minutes, 27.6 GB):

=========================  ==============  ==============
markers after pass         ninth pass      ef50521
=========================  ==============  ==============
first (iteration 0)        3,089,716       175,965
second                                     45,813
third                                      38,073
fourth                                     24,097
=========================  ==============  ==============

The last pass's table from the router's log::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    542      0    399      0    262      0    499      0
   EOL                  0    282      0    179      0    184      0     86      0     69      0     14
   Metal Spacing       17    252      0    838      0    225      0    302      0    246      0     84
   Recheck              0    146      0    103      0     25      0      5      0      0      0      0
   Short                0   1722    128   3405    113   1629     92   1156     91   3712     61    560
   eolKeepOut           0   1137      0    935      0   1881      0   1612      0    915      0    189

Of the 21,913 markers in the report, 3,995 lie over the evaluator outside
the band and 3,552 and 2,919 over slices 2 and 0, where the global route
left its overflow, 3,169 in the west vertical channel, 2,193 in the middle
channel's west half, 2,190 in the north strip, 1,800 in the middle
channel's east half and 178 in the band. The markers fell by 37% in the
last pass, so more passes would lower them further, but those over the
partitions are wires that the global route laid where the partitions
block the layer, and only a global route without overflow removes them.
No final database, extraction or sign-off run was made on this route.
